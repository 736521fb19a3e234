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

![kowhai_lsu routed with both ring handshake repairs, before fill](runs/kowhai_lsu_route_pulse.png)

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
freeze, the register ring's handshake was repaired twice. At commit 22ae9f2
its core side takes only the ring reset and answers an access that it takes
in core reset with the error bit, so that answer and access agree across a
core reset (`runs/ring_handshake.rst`). At commit 3b93cf9 that side's ring
reset comes from the node's synchronized reset, with the acknowledge set at
its first `clk` edge, so that a `ring_rst_n` pulse between two ring edges
cannot repeat a write that was already taken (`runs/ring_reset_pulse.rst`).
The interface now states that a ring reset needs a `clk` period of at most
four `ring_clk` periods (40 ns), since with a `clk` slower than about
50 ns the first access after a ring reset can be answered and not done
(`runs/ring_slow_clk.rst`, commit 811f7cb). Only comments changed in the RTL
for it, and both tops synthesize to the same netlists as before. The
bank's RTL did not change. All twelve bench runs pass at both levels, with
coverage (bank 100% of lines and branches, top 99.7% and 99.2% in run
ring_slow_clk) and mutants
(30 of 30 and 16 of 20 in control at both levels; survivors top 90, 91, 102,
106 and bank 95, 96, 100, 108, `runs/mutants.rst`).

**Bank, rev A** (`runs/bank_route_sixth.rst`, commit 2cfbab1, picture
`runs/lsu_bank_route_sixth.png`). Routed with no marker. Its whole sign-off
run is SIGNOFF OPEN with 25 checks passing and none failing, again in this
pass with the committed bench (`runs/top_route_fourth.rst`, commit 64f763d) and
with both handshake repairs (`runs/ring_reset_pulse.rst`): setup -61.1 ps at SS (`cmd_op` into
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
the sizing step, `runs/revb_eco_bank.rst`) is off the failing list. Rev B's copy of the RTL
is made from every RTL file, so the handshake repair made the bank's ECO and
its whole run again (`runs/ring_reset_pulse.rst`), with the same figures.

**Top, rev A, with both handshake repairs** (`runs/ring_reset_pulse.rst`,
commit c512ed5, picture `runs/kowhai_lsu_route_pulse.png`). The RTL change reaches the top by
a new run of the whole chain from synthesis on the committed scripts. It
routes with no marker (4,058 s of detailed routing at twelve threads), and
its whole sign-off run is SIGNOFF OPEN with 24 checks passing and none
failing: setup -287.2 ps at SS on the miss tracker's class (DR-33; TT and FF
setup pass), output setup -72.7 ps at SS on `freeze` and seven bank
chains' `scan_out`, hold -28.2, -33.8 and
-37.1 ps at SS, TT and FF on slot byte-enable inputs into E1, port skew
60.0 ps against 58.8 ps on 4 registers at SS, clock-pin slew 90.4 ps at TT
on 2 pseudo-LRU registers, slew over 320 ps on 28 pins, static IR drop 2.31%,
and the levels and record checks. The own checks on it: flat timing -287.2 ps
at SS (TT and FF setup pass, hold -41.2 ps at FF), scan shift through all
21 chains, and 24 of 29 targets, missing the bank's utilization (48.1%), the
flat port register arrivals (123 registers off the mean at SS, 107 at TT, 70
at FF) and the drop across the levels (3.07% on VDD against 3%).
The figures of the top with the first repair alone are in
`runs/ring_handshake.rst`.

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

**Top, rev B** (`runs/ring_reset_pulse.rst`, commit c512ed5). Both patches apply to the RTL
with both handshake repairs, and the ECO on rev A's new top adds 199 cells
and removes 134 (199 changed against the goal of 538, no new register, none
of rev A's cells moved or resized), with a patch proved against rev B's
netlist, and routes with no marker. Its whole sign-off run is SIGNOFF OPEN
with 25 checks passing and none failing. Setup -288.4 ps at SS, hold, port
skew, clock-pin slew and IR drop are rev A's. Its own misses: the patch's
loads on the core reset register's output set output setup -85.4 ps on
`axi_rready`, though they now take the nearest buffered copy of that net,
and the patch's nets keep slew up to 543.5 ps, which the size-only repair
does not mend. On the fourth-pass top the same ECO added 217 cells and
removed 139 (`runs/revb_sizing.rst`).

**Hand-off views.** `make handoff` builds and checks the ten files of each
level and revision. All four targets ran on the databases of
`runs/ring_reset_pulse.rst`: the banks' beside the top's route, the top's
(about 8 minutes) beside rev B's ECO route, and rev B's top (about 6 minutes)
beside both top whole runs. All 40 files were checked non-empty by the
targets. `make handoff` has not run in one invocation from an empty build
folder.

**Release bars.** `signoff run --release` on both bank revisions ends
SIGNOFF FAIL on exactly the items that their whole runs list as open (slack,
clocks, goals, record; `runs/release_runs.rst`, commit 5bbe2a5). The top's release runs were
not made, since its whole runs already fail or stand open on checks that the
release bars fail.

**Not done.** `make signoff` builds and signs off both revisions of both
levels with pinned thread counts, but it has not run to the end in one
invocation from an empty build folder, so its timeline and release 1.0 are
open. The stages of the current databases were run from their own make
targets, with the top's whole run and the own checks started by hand, as
`runs/ring_reset_pulse.rst` lists. Rev B's top routes in about 31 GB, so the
target runs the steps after the top's route one after another. In this pass
a top whole run beside that route was again ended by the kernel for lack of
memory.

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
- CI within its 20-minute aim (732 s on a clean clone of commit c512ed5);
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
- rev B's top: its output setup on `axi_rready` from the core reset
  register and the slew of the patch's nets (`runs/ring_reset_pulse.rst`,
  commit c512ed5);
- the top's clock-pin slew on one pseudo-LRU leaf net, its slew over the
  limit on 28 pins, its hold at every corner, its static IR drop and the
  own checks' flat timing, port register arrivals and drop across the
  levels, with no repair after routing in the chain (same run);
- the limits of the ring reset tests: the slow-clock test passes any `clk`
  up to 50.4 ns, so it would not see the limit loosened, and the pulse test
  measures the bundle counting delay itself and runs at one `ring_clk`
  period (`ring_reset_test`);
- both tops' whole sign-off runs with the slow-clock test in the bench: not
  made, so the last whole runs of the tops are those of run ring_reset_pulse
  on the same netlists (`runs/ring_slow_clk.rst`, commit 92adb5b);
- the hand-off views from `make handoff` in one invocation (`handoff_views`);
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
| cells at the top | about 18,000 (41,000 in the corrected plan, see below) | 46,150 synthesized with both ring handshake repairs, 61,045 in the routed database before fill with taps, buffers and the clock tree (`ring_reset_pulse`, c512ed5); 46,283 synthesized at the third freeze | sign-off's size figure |
| cells in all | about 106,000 (4 x 22,000 + 18,000); 129,000 with the top's corrected size | 134,755 synthesized (4 x 22,118 + 46,283); 189,908 placed (4 x 32,279 + 60,792), the difference being taps, port, hold and repair buffers and the clock trees | `bank_route_sixth`, `top_route_fourth` |
| SLVT share | at most 35% a level | bank 10.8%, top 15.9% (synthesis); bank 9.0%, top 9.3% (routed) | `bank_depth24`, `top_placement_depth24`; `make_signoff_first`, d6b2f48 |
| partition utilization | 48% | frozen RTL: 48.1% routed in the sixth pass (48.4% in the fifth, 48.2% in the fourth), die 27,054 um2 against the 27,000 um2 goal; first freeze 48.1% | `bank_route_sixth`, 2cfbab1; `bank_route_fifth`, 6f0dfbb; `bank_route_fourth`, 1f2b4c9; `bank_route_third`, 42baa6f |
| channels between partitions | at most 8 um | 4.32 um | `scripts/check_floorplan.py` on the top |
| global-route overflow | none | bank 0, top 0 at placement | `bank_depth24`; `top_placement_depth24` run 4 and `top_route_guard`, 4f110b7 |
| rev B cells per ECO | at most 1% of the level | bank 41 added and 34 removed, none of rev A's moved or resized, sized (`ring_reset_pulse`, c512ed5, as in `revb_sizing`); top 199 added and 134 removed on the top with both handshake repairs, 199 against the goal of 538, patch proved (`ring_reset_pulse`, c512ed5); 217 added and 139 removed on the fourth-pass top (`revb_eco_top`, 51a7186) | `ring_reset_pulse`, `revb_eco_top` |
| static IR drop | 1.0% bank, 2.0% top, 3% across the levels | bank 0.76% VDD, 0.62% VSS (`bank_route_sixth`, 2cfbab1); top 2.31% VDD at `u_bank3`, VSS within 2.0% (`ring_reset_pulse`, c512ed5; 3.96% in `top_route_second`); 3.07% VDD across the levels (own check) | `bank_route_sixth`; `ring_reset_pulse` |
| routing layers | M1 to M6 bank, M1 to M7 top | bank routed on M2 to M6 and top on M2 to M7, both with no router marker; routing, DRC and LVS pass at both levels | `bank_route_sixth`, 2cfbab1; `ring_reset_pulse`, c512ed5 |
| bank setup and hold after routing | no negative slack at SS, TT, FF | frozen RTL, sixth pass: setup -61.1 ps at SS, output setup -68.4 ps, hold -0.8 ps (FF) (`bank_route_sixth`, 2cfbab1); fifth pass: -95.2, -30.8 and -4.6 ps (`bank_route_fifth`, 6f0dfbb); fourth pass: -65.3, -58.2 and -9.7 ps; first freeze: -108.4, -54.5 and -7.5 ps | `bank_route_fourth`, 1f2b4c9; `bank_route_third`, 42baa6f |
| clock-pin slew at TT | at most 60 ps | bank 53.3 ps (`bank_route_sixth`, 2cfbab1); top 90.4 ps on 2 pseudo-LRU registers of one leaf (`ring_reset_pulse`, c512ed5; within the limit in `top_route_fourth`) | `bank_route_sixth`; `ring_reset_pulse` |
| top setup and hold after routing | no negative slack at SS, TT, FF | setup -287.2 ps at SS (1,596 of 18,874 endpoints), TT and FF pass; output setup -72.7 ps; hold -28.2 / -33.8 / -37.1 ps at SS / TT / FF on slot byte-enable inputs (`ring_reset_pulse`, c512ed5); fourth pass: setup -279.2 ps, hold -21.6 ps at FF (`top_route_fourth`, 64f763d) | `ring_reset_pulse`; `top_route_fourth` |
| port register skew | 58.8 ps from the mean | bank 79.6 ps at SS, 34 of 4,837 registers over (`bank_route_sixth`, 2cfbab1); top 60.0 ps at SS, 4 of 1,750 over, TT and FF within (`ring_reset_pulse`, c512ed5; 90.1 ps in `top_route_fourth`, 105.7 ps at the first freeze) | `bank_route_sixth`; `ring_reset_pulse` |
| whole sign-off | SIGNOFF PASS at both levels | bank SIGNOFF OPEN, 25 checks passing and none failing (`bank_route_sixth`, 2cfbab1, and again in `ring_reset_pulse`); rev B bank SIGNOFF OPEN with 26 passing and none failing, top SIGNOFF OPEN with 24 passing and none failing, rev B top SIGNOFF OPEN with 25 passing and none failing (`ring_reset_pulse`, c512ed5) | `bank_route_sixth`; `ring_reset_pulse` |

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
