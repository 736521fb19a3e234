# Kowhai-LSU

Kowhai-LSU is the load/store unit and the 64 KB four-way L1 data cache of a
media VLIW core, built in ASAP7 for 850 MHz at the SS corner. Two clusters
issue up to four memory operations a bundle, each a 16-byte window at any byte
address. Lines of 64 bytes interleave over four banks by 16-byte granule, each
bank a hardened partition (`lsu_bank`, placed four times in `kowhai_lsu`) with
its own tags, data ways, byte dirty bits and store buffer. A miss freezes the
whole core, so every load keeps its seven-cycle latency. The top holds the
slot and return crossbars, the freeze logic, an eight-entry miss tracker with
pseudo-LRU, refill and copyback line buffers, an AXI4 master to the L2 and a
register ring on its own clock.

![kowhai_lsu routed with the repaired ring handshake, before fill](runs/kowhai_lsu_route_ring.png)

The documents are in `doc/`: the plan (`plan.rst`), the interface
(`interface.rst`), the port budgets (`budgets.rst`), the protocol models
(`models.rst`), the review table (`design_review.rst`) and the integration
notes for the SoC (`integration.rst`).

## Status

The block is not signed off. Both levels are routed and have whole sign-off
runs, and every unmet item stands in `signoff/pending` with its figure and
cause. The figures below name the run record in `runs/` that made them.

**RTL.** Rev A's RTL is frozen a third time at commit 6418be4 (merged at
7471158), after the miss tracker's gate supersets and the pseudo-LRU's late
install. The plan as it stood then was reviewed once more from the
requirements and the plan alone (DR-32 to DR-43 in the review table, commit
26d48f6): eight findings were text, now corrected in the plan, two need no
change, and two stay open with their figures (DR-33, the miss tracker's
report merge into its entries, and DR-43, the store buffer depth). After the
freeze, the register ring's handshake was repaired at commit 22ae9f2: its
core side takes only the ring reset and answers an access that it takes in
core reset with the error bit, so that answer and access agree across a core
reset (`runs/ring_handshake.rst`). The bank's RTL did not change. All twelve
bench runs pass at both levels, with coverage (bank 100% of lines and
branches, top 99.7% and 99.0%) and mutants (30 of 30 and 16 of 20 in control
at both levels; survivors top 90, 91, 102, 106 and bank 95, 96, 100, 108,
`runs/mutants.rst`).

**Bank, rev A** (`runs/bank_route_sixth.rst`, commit 2cfbab1, picture
`runs/lsu_bank_route_sixth.png`). Routed with no marker. Its whole sign-off
run is SIGNOFF OPEN with 25 checks passing and none failing, again in this
pass with the committed bench (`runs/top_route_fourth.rst`, commit 64f763d): setup -61.1 ps at SS (`cmd_op` into
data SRAM 0), output setup -68.4 ps (`current_forward` to `res_data`, DR-17),
hold -0.8 ps at FF on 3 scan inputs, port skew 79.6 ps against 58.8 ps, and
the die at 27,054 um2 against the 27,000 um2 goal at the specification's 48%
(48.1% routed).

**Bank, rev B** (`runs/revb_sizing.rst`, commit d8f6df7). The ECO on the
sixth-pass bank now sizes its own cells: it adds 41 cells and removes 34
(0.13% against 1%, none of rev A's moved or resized, no new register) and
routes with no marker. Its whole run is SIGNOFF OPEN with 26 checks passing
and none failing, and its misses are rev A's: setup -61.8 ps at SS on
`cmd_op`, output setup -68.4 ps, hold -0.9 ps at FF on 3 scan inputs, port
skew 79.6 ps and the die goal. The patched `frz_in` cone (-150.4 ps before
the sizing step, `runs/revb_eco_bank.rst`) is off the failing list.

**Top, rev A, with the repaired handshake** (`runs/ring_handshake.rst`,
commits cfcbaa5 and 3005e0a, picture `runs/kowhai_lsu_route_ring.png`). The RTL change reaches the top
by a new run of the whole chain from synthesis, on the same scripts, since
the routed databases of the earlier pass were not at hand on this machine.
It routes with no marker (63 minutes at twelve threads), and its whole
sign-off run is SIGNOFF OPEN with 24 checks passing and none failing, the
same items as the fourth pass: setup -289.3 ps at SS on the miss tracker's
class (DR-33) and -7.0 ps at TT on two slot inputs, output setup -80.2 ps on
`freeze`, hold -29.2 ps at FF on 21 endpoints, port skew 68.8 ps against
58.8 ps, clock-pin slew 128.7 ps at TT on 7 ring counter registers of one
leaf net, slew over 320 ps on 35 pins, static IR drop 2.31%, and the levels
and record checks. The own checks have not yet run on it. The bank's RTL
did not change, and the bank rebuilt on this machine gives its earlier
figures (SIGNOFF OPEN, 25 passing, none failing; rev B 26).

**Top, rev A, fourth pass** (`runs/top_route_fourth.rst`, commits 64f763d and a89ec1f, picture
`runs/kowhai_lsu_route_fourth.png`), before the handshake repair. The top is routed in detail to zero
markers for the first time, in six router iterations (54 minutes at twelve
threads): the spine's M2 end-of-line markers of the earlier passes clear
from the router's third iteration on, which the earlier passes, cut after
one or two iterations, never reached. Its whole sign-off run is SIGNOFF OPEN with 24 checks passing and none
failing (3,087 s at eleven threads). It passes
routing, DRC and LVS for the first time, with bench, gatesim, equiv, power,
sdc, constrained and goals among the other passing checks. Open: setup
-279.2 ps at SS on the miss tracker's entries (DR-33; TT and FF setup pass),
output setup -86.5 ps on `freeze`, hold -21.6 ps at FF on 63 slot inputs,
port skew 90.1 ps against 58.8 ps, slew over 320 ps on 15 pins, static IR
drop 2.31% on VDD against 2.0%, and the levels and record checks. The own
checks on both routed levels (commit a89ec1f): flat timing -271.0 ps at SS
(TT and FF setup pass, hold -23.9 ps at FF), scan shift through all 21
chains, and 24 of 29 targets, missing the bank's utilization (48.1%), the
flat port register arrivals (227 off the mean at SS) and the drop across the
levels (3.07% on VDD against 3%).

**Top, rev B, fourth pass** (`runs/revb_sizing.rst`, commits 0b2c687 and 3c83199,
picture `runs/kowhai_lsu_revb_sized_route.png`), before the handshake
repair. Rev B's top on the repaired top has no whole run yet
(`runs/ring_handshake.rst`, commit 3005e0a): both patches apply to the new RTL, and its ECO route, ended twice for lack of
memory, routes alone with no marker (flow's extraction: setup -289.3 ps at
SS, rev A's class, hold -28.9 ps at FF, slew up to 396.3 ps on the patch's
pins; see the record).
The ECO on the fourth-pass top adds 217 cells and removes 139 (0.36% against
1%, no new register, none of rev A's cells moved or resized), with a patch
proved against rev B's netlist, sizes the patch's own cells and routes with
no marker (46 minutes at eight threads). Its whole sign-off run is SIGNOFF
OPEN with 25 checks passing and none failing (was SIGNOFF FAIL with 24 in
`runs/revb_eco_top.rst`): setup -280.3 ps at SS is rev A's miss tracker
class again (the unsized patch read -472.5 ps), and hold, port skew and IR
drop are rev A's. Its own misses: the patch ties four new cells to the core
reset register's unbuffered output, which slows the reset fan-out (output
setup -92.6 ps on `axi_rready`), slew up to 400.9 ps on 58 of the patch's
pins, which sizing alone does not mend, and clock-pin slew 0.07 ps over the
limit at TT on one register.

**Hand-off views.** `make handoff` builds and checks the ten files of each
level and revision; each of the four targets has run (43 s to 413 s each),
rev B's on its ECO databases from before the sizing step, all before the
handshake repair. They have not been built on the repaired top.

**Release bars.** `signoff run --release` on both bank revisions ends
SIGNOFF FAIL on exactly the items that their whole runs list as open (slack,
clocks, goals, record; `runs/release_runs.rst`, commit 5bbe2a5). The top's release runs were
not made, since its whole runs already fail or stand open on checks that the
release bars fail.

**Not done.** `make signoff` builds and signs off both revisions of both
levels with pinned thread counts. On this machine every stage was built
from an empty build folder: the bank by its own make targets, then `make
signoff` through the top's whole run (`runs/ring_handshake.rst`), but rev
B's top route ran out of memory beside the top's whole run as the target
then scheduled it, and again beside the own checks. The steps after the
top's route now run one after another, and that schedule has not yet run
to the end, so the timeline of one invocation and release 1.0 are open.

Closed:

- the specification (the interface and the plan, with its floorplan, clock
  trees and revision B) and the review table (DR-1 to DR-43, with the test
  or run that covers each);
- the two Murphi models and the Python reference model; `make model` runs
  the reference model's cases and both Murphi models (outside CI);
- the RTL of both levels at its third freeze and the self-checking bench,
  whose twelve runs pass at both levels on the RTL and on the synthesized
  and routed netlists from every start;
- constraints by mode for both levels, passing `signoff run --early`;
- synthesis, floorplan, power grid, placement, scan, clock tree, routing,
  GDS and view scripts for both levels, with the floorplan check;
- routing to zero router markers at both levels;
- the four-state reset check (`make xcheck`) and the project's flat timing,
  scan shift and target scripts, each shown failing on a bad input;
- rev B's two changes as patches in `eco/revb/`, both levels' ECOs through
  routing with the patch's own cells sized, whole sign-off runs of both
  (SIGNOFF OPEN, none failing), and the ECO size check
  (`eco/eco_compare.py`, shown failing on a bad input);
- CI within its 20-minute aim (799 s on a clean clone of commit cfcbaa5);
- content-based rebuilds for rev A's and rev B's stages.

Open (each a row in `signoff/pending`):

- the top's setup classes: the miss tracker's report merge and early read
  into its entries and entry 0's gate (DR-33), the banks' return data into
  E6 (DR-17), fill data into the banks and the AXI input budgets; the top's
  clock tree, whose last branch nets drive their leaves unbuffered over up to
  240 um (`runs/top_route_fourth.rst`);
- the bank's setup on `cmd_op` into data SRAM 0, its output setup on
  `res_data`, its port skew and its die goal;
- the plan's clock-tree targets at both levels;
- the open review findings DR-16 to DR-18, DR-24, DR-33 and DR-43;
- mutant survivors (see above; 91 is seen but has no count in the cost
  model, the rest are argued equivalent at the ports in `runs/mutants.rst`);
- the repair after routing, outside the chain (`make repair-top`,
  `repair-bank`): on the fourth-pass top it took setup from -279.2 to
  -239.7 ps at SS, but routing every net again moved the clock tree's wires,
  and hold at FF fell from -22.4 to -34.7 ps and 167 pins broke the slew
  limit (`runs/top_route_repair.rst`, commit 56f918e); on the first freeze it made the
  bank's setup worse;
- make weaknesses: a stage script changed and changed back rebuilds its
  stages (the stamps follow content but carry the date of the last change),
  and a remade finish stage did not refresh `final.odb` in the same
  invocation;
- rev B at the top on the repaired top: its whole run (`revb_signoff`);
  the patch's new loads on register outputs now take the nearest buffered
  copy (commit 599b585), which is not yet measured, and its nets' slew,
  which the size-only repair leaves;
- the own checks on the repaired top, and its clock-pin slew on one leaf
  net of the ring counters;
- `make signoff` from an empty build folder within about five and a half
  hours, and release 1.0.

## Targets and results

Figures at placement rest on the SRAMs' typical-only timing with a 10%
derate and, at the top, on the bank's placed abstract and a timing model
written over a throwaway clock tree, so they are estimates. Each figure
names the run record in `runs/` (or the check) that made it and the commit
that holds that record.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, setup at placement | 1176.5 ps, WNS no worse than -59 ps | top with the gate supersets and centred slot pins -37.4 ps on the placed bank (`top_miss_gates_pins`, 68a2886); frozen RTL: bank -30.6 ps, top -94.1 ps (slot inputs into E1); first freeze: bank -1.0 ps, top -22.8 ps | `rtl_second_placement`, 9f815a9; `bank_route_third`, 42baa6f; `top_placement_depth24` run 4, 4f110b7 |
| load latency | 7 cycles pin to pin | 7, every load checked | bench, all runs, 6d90058 |
| throughput of the sustained workload | at least 100% of the cost model | 101.6% (L2 latency 40, bundles that miss up to eight lines) | bench `test=workload` on the frozen RTL, 598a339 |
| bench runs | pass at both levels | 12 of 12 (16 of 16 items at the top, 15 of 15 at the bank) | `signoff --only lock,design,bench,coverage,mutants` on the frozen RTL, 598a339 |
| coverage | 90% of lines and branches | frozen RTL: bank 100% and 100%, top 99.7% and 98.8% | `signoff --only coverage`, 598a339 |
| mutants | 85% of 30, 70% of 20 in control | frozen RTL: bank 30/30 and 16/20 (survivors 95, 96, 100, 108), top 28/30 and 16/20 (survivors 14, 19, 90, 91, 102, 106); top 30/30 and 16/20 at 8eac7ce and again with the tag change at 861794c (survivors 90, 91, 102, 106; coverage 99.7% and 98.8%) | `mutants`, 598a339 and 8eac7ce |
| cells a bank | about 22,000 | 22,118 synthesized; 32,279 placed with taps, buffers and the clock tree (`bank_route_sixth`, 2cfbab1) | sign-off's size figure |
| cells at the top | about 18,000 (41,000 in the corrected plan, see below) | 46,283 synthesized at the third freeze; 60,792 placed with taps, buffers and the clock tree (`top_route_fourth`, 64f763d) | sign-off's size figure |
| cells in all | about 106,000 (4 x 22,000 + 18,000); 129,000 with the top's corrected size | 134,755 synthesized (4 x 22,118 + 46,283); 189,908 placed (4 x 32,279 + 60,792), the difference being taps, port, hold and repair buffers and the clock trees | `bank_route_sixth`, `top_route_fourth` |
| SLVT share | at most 35% a level | bank 10.8%, top 15.9% (synthesis); bank 9.0%, top 9.3% (routed) | `bank_depth24`, `top_placement_depth24`; `make_signoff_first`, d6b2f48 |
| partition utilization | 48% | frozen RTL: 48.1% routed in the sixth pass (48.4% in the fifth, 48.2% in the fourth), die 27,054 um2 against the 27,000 um2 goal; first freeze 48.1% | `bank_route_sixth`, 2cfbab1; `bank_route_fifth`, 6f0dfbb; `bank_route_fourth`, 1f2b4c9; `bank_route_third`, 42baa6f |
| channels between partitions | at most 8 um | 4.32 um | `scripts/check_floorplan.py` on the top |
| global-route overflow | none | bank 0, top 0 at placement | `bank_depth24`; `top_placement_depth24` run 4 and `top_route_guard`, 4f110b7 |
| rev B cells per ECO | at most 1% of the level | bank 39 added and 34 removed of 32,287 (0.12%) on the sixth-pass bank (`revb_eco_bank`, 68a2886); top, patch stage on the fourth-pass top: 217 added and 139 removed, proved (`revb_eco_top`, 51a7186), routed with no marker, 217 added and 139 removed of 60,800 (0.36%) | `revb_eco_bank`, `revb_eco_top` |
| static IR drop | 1.0% bank, 2.0% top, 3% across the levels | bank 0.76% VDD, 0.62% VSS (`bank_route_sixth`, 2cfbab1); top 2.31% VDD at `u_bank3`, VSS within 2.0% (`top_route_fourth`, 64f763d; 3.96% in `top_route_second`) | `bank_route_sixth`; `top_route_fourth` |
| routing layers | M1 to M6 bank, M1 to M7 top | bank routed on M2 to M6 and top on M2 to M7, both with no router marker; routing, DRC and LVS pass at both levels | `bank_route_sixth`, 2cfbab1; `top_route_fourth`, 64f763d |
| bank setup and hold after routing | no negative slack at SS, TT, FF | frozen RTL, sixth pass: setup -61.1 ps at SS, output setup -68.4 ps, hold -0.8 ps (FF) (`bank_route_sixth`, 2cfbab1); fifth pass: -95.2, -30.8 and -4.6 ps (`bank_route_fifth`, 6f0dfbb); fourth pass: -65.3, -58.2 and -9.7 ps; first freeze: -108.4, -54.5 and -7.5 ps | `bank_route_fourth`, 1f2b4c9; `bank_route_third`, 42baa6f |
| clock-pin slew at TT | at most 60 ps | bank 53.3 ps (`bank_route_sixth`, 2cfbab1); top within the limit (`top_route_fourth`, 64f763d; 117.2 ps on 75 pins in `top_route_second`) | `bank_route_sixth`; `top_route_fourth` |
| top setup and hold after routing | no negative slack at SS, TT, FF | setup -279.2 ps at SS (1,637 of 18,854 endpoints), TT and FF pass; output setup -86.5 ps; hold -13.4 / -12.3 / -21.6 ps at SS / TT / FF on slot inputs (`top_route_fourth`, 64f763d); first freeze: setup -226.6 ps, hold -58.6 ps | `top_route_fourth`; `top_route_second`, d6b2f48 |
| port register skew | 58.8 ps from the mean | bank 79.6 ps at SS, 34 of 4,837 registers over (`bank_route_sixth`, 2cfbab1); top 90.1 ps at SS, 25 of 1,751 over (`top_route_fourth`, 64f763d; 105.7 ps at the first freeze) | `bank_route_sixth`; `top_route_fourth` |
| whole sign-off | SIGNOFF PASS at both levels | bank SIGNOFF OPEN, 25 checks passing and none failing (`bank_route_sixth`, 2cfbab1, and again in `top_route_fourth`); rev B bank SIGNOFF OPEN with 26 passing and none failing (`revb_eco_bank`, 68a2886); top SIGNOFF OPEN with 24 passing and none failing (`top_route_fourth`, 64f763d); rev B top SIGNOFF FAIL with 24 passing (`revb_eco_top`, 4b70e4f) | `bank_route_sixth`; `revb_eco_bank`; `top_route_fourth`; `revb_eco_top` |

The top is over its planned size. Its eight 128-bit lane rotates (store data at
E2, load data at E7) and the exact pseudo-LRU, which takes four hit updates a
cycle over 256 sets, account for most of the difference; the corrected planned
size of the top is 41,000 cells.

## Building and testing

The project needs these tools on the path: the installed `signoff` command
(the project's sign-off), Yosys with its built-in `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, and OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`
(read in place). `make model` also needs the Debian package `rumur`.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs three groups side by side, each reporting its time: `signoff run
--only lock,design,bench` with coverage and mutants on both levels; the
four-state reset check and the bad cases of the project's own checks; and
synthesis of both levels, `lsu_bank` through global and detailed placement,
`signoff run --early` on both levels, and the check of the placed bank
against the floorplan and scan targets with `scripts/check_floorplan.py`.

Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesizes `lsu_bank` and then `kowhai_lsu` into `build/NAME/synth.v` |
| `make place-bank`, `make place-top` | floorplan, power grid, scan flops and placement, a database after each stage; the top is built on the routed bank's abstract and views, or with `BANK_FROM=placed` on the placed bank's |
| `make early` | `signoff run --early` on both levels |
| `make route-bank`, `make views-bank` | the bank's scan stitching, clock tree, routing, repair on the extracted routes with a second detailed route, fill and GDS, then its abstract and one timing view a corner |
| `make route-top` | the top's scan stitching, clock trees, routing, fill and GDS with the bank's GDS |
| `make signoff` | both levels from synthesis to GDS, a whole sign-off run of each (the bank's beside the top's build, the top's after it) and every own check |
| `make model` | the Murphi models (outside CI) and the reference model's self-test |
| `make xcheck` | the four-state Icarus simulation: no control output unknown after reset |
| `make own-checks` | flat timing, scan shift and the targets that sign-off does not measure, on the routed levels (`doc/checks.rst`) |
| `make handoff` | the hand-off views of both levels and revisions, or of one with `make handoff-lsu_bank`, `handoff-kowhai_lsu`, `handoff-revb-lsu_bank` or `handoff-revb-kowhai_lsu` |

`make handoff` writes each level's views to `build/handoff/NAME/reva` and `revb`: the GDS, the abstract LEF, Liberty models at SS, TT and FF, the netlist of logic cells alone (`NAME.v`, with ties as constant assignments) and with every physical cell and its supplies (`NAME_phys.v`), the SPEF and the SDC of each mode (`NAME.func.sdc`, `NAME.shift.sdc`). The kit has only one set of extraction rules, so each level has one SPEF (`NAME_X.spef`), which is read at every timing corner. The SDC files are written by OpenROAD after it reads the project's constraints on the routed database, so every port budget stands as a plain delay from a named register's clock pin.

`build/` is made by the flow and never committed. Each stage follows the checksums of its source files (stamps in `build/stamps`), not their dates, so a build folder kept from an earlier checkout rebuilds only what the commits since then changed. Run records are in `runs/`.
