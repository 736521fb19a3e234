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

![kowhai_lsu routed, second pass](runs/kowhai_lsu_route.png)

The documents are in `doc/`: the plan (`plan.rst`), the interface
(`interface.rst`), the port budgets (`budgets.rst`), the protocol models
(`models.rst`), the review table (`design_review.rst`) and the integration
notes for the SoC (`integration.rst`).

## Status

The block is not signed off. Rev A's RTL was frozen again at commit b7c47b0
(the plan's "RTL freeze"), after the eight-entry miss tracker, the request
decode ahead of the E1 registers, the bank's registered reset and fan-out
copies and the AXI outputs held low from the reset's assertion. The changed
plan was reviewed again (DR-14 to DR-31 in the review table). One change
followed at the top only (861794c): the miss tracker loads `cmd_tag` and
`cmd_fetched` every cycle from the entry it prepares, off the command
select, since the banks read them with `TAGWRITE` alone; the bank's RTL is
unchanged. All twelve bench runs pass at both levels, the service runs of
the eight-entry tracker among them, with coverage and mutants (bank 100% of
lines and branches, top 99.7% and 98.8%; mutants 30 of 30 and 16 of 20 in
control at both levels, the top's at 861794c with the known survivors 90,
91, 102 and 106; `runs/mutants.rst`).

The bank's fifth pass (`runs/bank_route_fifth.rst`, commit 6f0dfbb, picture
`runs/lsu_bank_route_fifth.png`) gave the dirty-bit register files a grid of
their own, slew and capacitance margins to the repair, and the macros more
hold margin. It routes with no marker, and its whole sign-off run is
SIGNOFF FAIL with 22 checks passing: IR drop 0.73% (was 1.31%), no slew
miss (was 81 pins), hold -4.6 ps at FF on 12 scan inputs with no macro input
failing (was -9.7 ps), output setup -30.8 ps (was -58.2 ps). The tree
came out wider than in `bank_route_fourth`, because the tree builder
clustered the clock gates four to a leaf within 176 um: port skew 99.2 ps
against 58.8 ps (the clocks check, which passed before, fails), register
skew 167.2 ps, and setup -95.2 ps at SS on `cmd_op` into data SRAM 0. A tree
trial with the gates ten within 50 um and every clock buffer kept out of the
repair spread the registers over 64 ps, ended its repair at -32.9 ps and
its global route's at -47.7 ps (-97.7 ps in the fifth pass); that setting
is committed (478e730) and makes the next build redo the bank from its
tree, so the recorded bank predates it. The die stays 27,054 um2 against the 27,000 um2 goal at the
specification's 48% (48.4% routed).

The bank's sixth pass (`runs/bank_route_sixth.rst`, commit 2cfbab1,
picture `runs/lsu_bank_route_sixth.png`) is the first routed bank with the
gates clustered ten within 50 um and every clock buffer kept out of the
repair, built from an empty build folder in 36 minutes. Its whole sign-off
run, 929 s at 8 threads, is SIGNOFF OPEN with 25 checks passing and none
failing: setup -61.1 ps at SS (`cmd_op` into data SRAM 0), output setup
-68.4 ps (`current_forward` to `res_data`), hold -0.8 ps at FF on 3 scan
inputs, port skew 79.6 ps against 58.8 ps (34 registers over, was 463),
and the die goal, each a pending row. The top rebuilt on its views reached
its global route at -296.7 ps after repair (hold +0.9 / -19.3 ps), so the
top's classes remain the main open work. Rev B on this bank
(`runs/revb_eco_bank.rst`, commit 1f4489b) adds 39 cells and removes 34
(0.12% against 1%) and routes with no marker. Its first whole run failed
`port_buffers` on two ports whose input buffers the hold repair had put
behind delay cells; the ECO route now follows such a port through them, and
the whole run is SIGNOFF OPEN with 26 checks passing and none failing: setup
-150.4 ps at SS (`frz_in` into the patched `u_control.held`), and rev A's
output setup, hold, port skew and die goal.

Three changes at the top followed (`runs/top_miss_gates_pins.rst`, commits
7471158 and f5e89ae). The miss tracker's entry gates open on supersets of
the entry write and victim choice, the pseudo-LRU registers take an install
a cycle after its choice with a read bypass (both checked by assertions in
every bench run), and the slot address and control pins stand in the middle
of the north edge. On the sixth-pass bank the top's global route ends at
-231.3 ps after repair (TNS -80,184 ps, was -296.7 ps and -296,403 ps), hold
+8.3 / -7.7 ps with 680 hold buffers (was 1,262). The slot-input and
pseudo-LRU classes no longer lead; the worst paths are the early read's
compare into entry 0's gate, the report's entry match into the entries'
lines and the banks' return data. Padding the top's cells gave -181.2 ps
but left hold at the copyback line buffer's enable and was not adopted. Two
of the three builds (the padded one and one with the field registers and entry 0's gate changed)
needed 47 and 50 extra global-route rounds and dropped the clock net's
wide-wire rule, so the top's global route stands near its capacity. The
top is still not routed in detail.

The top of the frozen RTL with the tag change and a tree balanced at its
leaves (`runs/top_tree_balance.rst`, `runs/top_tree_second.rst`, commit
2eefb41, picture `runs/kowhai_lsu_grt_tree2.png`) reached its global route
on the fifth-pass bank with no overflow: setup -273.7 ps at SS after repair
(TNS -248,961 ps, against -308.6 ps and -305,137 ps in `top_frozen_tree`),
hold -1.9 ps at SS and -29.0 ps at FF. The `cmd_tag` class passes
(+106.4 ps). The worst classes are now the miss tracker's next-state logic
into its entries' gate enables and the pseudo-LRU state (-273.7 and
-237.1 ps), the slot inputs into the E1 line compares (-227.5 ps, mostly
wire from the slot 3 pins) and the banks' return data into E6 (-195.6 ps).
The top of the frozen RTL has not been routed in detail.

The top's layout figures below still come from the RTL of the first freeze
(683236e), as do the bank's of `bank_route_third`:

- The bank (`runs/bank_route_third.rst`, commit 42baa6f, picture `runs/lsu_bank_route.png`)
  was rebuilt from synthesis with the slot pin order, clock gates of at most
  ten registers and views that carry the scan ports. It routes with no
  marker and passes every check but four, each on the pending list, so its
  whole run ends SIGNOFF OPEN: setup -108.4 ps at SS on the reset and freeze
  inputs to the clock-gate copies' enables and on the freeze select to the
  data SRAMs, output setup -54.5 ps, hold -7.5 ps at FF on two SRAM write
  data inputs, clock-pin slew 69.4 ps at TT on 9 pins, port skew 65.9 ps,
  and slew over 320 ps on the gates' enable and test nets.
- The top (`runs/top_route_second.rst`, whole run recorded in commit d6b2f48, picture `runs/kowhai_lsu_route.png`)
  is built on the routed bank's abstract and views and reaches GDS with its
  detailed router stopped after two iterations by the committed setting.
  Its whole sign-off run ends SIGNOFF FAIL, and every miss is on the pending
  list: setup -226.6 ps at SS on the request decode to `req_pass` (+1.1 ps
  at TT, +76.2 ps at FF), hold -58.6 ps at the slot write data and AXI read
  data inputs, whose registers are clocked up to 106 ps after the mean that
  the port budgets name (port skew 105.7 ps against 58.8 ps), clock-pin
  slew 117.2 ps on 75 pins, slew over 320 ps on the request stage's gate
  enables, 5,315 router markers and 611 shorts in the spine (LVS 286
  shorts, 477 deck markers), static IR drop 3.96% against 2.0% at the
  copyback line buffer's SRAMs, and the levels check, which needs the
  bank's own run to pass. Its constrained check failed only on a stale
  pending row, now removed. The first pass's record is
  `runs/top_route_first.rst`.
- `make signoff` ran to the end once (`runs/make_signoff_first.rst`, commit d6b2f48), on a
  build folder whose stages were all current, so it rebuilt nothing and ran
  the two whole runs and the flat timing check, which fails; the scan shift
  and target checks, which it then skipped, ran right after it, and
  `make signoff` now runs every own check (`-k`). The scan shift passes through all 21 chains of
  the routed top; the target checks fail on the bank's utilization (48.1%),
  the port registers' flat clock arrivals and the IR drop across the levels
  (4.85%). It has not yet run from an empty build folder in one invocation;
  each stage has been built from empty by the same make targets.

Rev B's two changes are ECO stages on the routed databases
(`eco/revb/README.rst`, `runs/revb_eco_bank.rst`, commit cec304a). On the
fifth-pass bank the bank's ECO adds 39 cells and removes 34 (0.12% of
32,699 against 1%), routes with no marker after the stage reroutes the nets
whose wires rev A's route had split across their own pins (the DRT-1231
stop of the last attempt), and its whole sign-off run is SIGNOFF FAIL with
23 checks passing: bench 15 of 15 with rev B's rules (`+rev=b`, throughput
101.6%), equiv, frozen, electrical, routing, drc and lvs among them; power
(48.4 mW) and ir (0.73%) pass in a run of their own once the configuration
named the rev B workload; clocks fails on rev A's tree, and setup is
-114.1 ps at SS. `make handoff-lsu_bank handoff-revb-lsu_bank` builds and
checks the bank's ten hand-off files of each revision. The top's ECO has
run only its patch stage (`runs/revb_eco_top.rst`): a proved patch of 470
added and 145 removed cells against a limit of 538, on the first freeze.

After these runs the stage scripts were changed to read the constraints
after the parasitics, since the flow had referred the top's input ports to
a register 55 ps after the mean clock arrival and so did not see their hold
misses (`runs/top_route_second.rst`, commits 032a31d and 161d473), and the
global route's hold repair leaves out the paths from `scan_en` and
`test_mode`, which both modes hold constant. The bank's chain to GDS now
takes the repair after routing, clock-gate copies are also cut to a 45 um
span, and the copyback mask files have straps of their own. A third pass of
the top on the first freeze's RTL (`runs/top_route_third.rst`, commit 4555fcd,
picture `runs/kowhai_lsu_grt_third.png`) reached its
global route with hold at +9.0 ps (SS) and -5.6 ps (FF) after repair
(-22.9 and -13.8 ps in the scratch routes before), and the flow's own
power-grid analysis put the worst drop at the mask files at 0.77% against
4.7% on the old grid; its detailed route had not ended when this was
written (iteration 0 25,081 markers, iteration 1 4,815). Neither level's recorded build has run with these changes. Every unmet item, the rev B, hand-off and release items among them, stands in `signoff/pending`.

Open items stand in `signoff/pending`. Not done yet: a converged detailed
route of the top and the hold, port skew, slew and IR-drop work that its
whole run asks for; the bank's clock-pin slew on 9 pins and its setup on the
reset and freeze inputs; the repair after routing; and rev B's top ECO
past its patch stage.

Closed:

- the specification (the interface and the design plan) and the review table
  (DR-1 to DR-13, and three further cases that the plan already handled);
- the two Murphi models and the Python reference model, whose findings are
  in the plan and are bench cases; `make model` runs the reference model's
  seventeen cases of the eight-entry tracker and one bad case that must be
  rejected, then both Murphi models (outside CI);
- the RTL of both levels and the self-checking testbench, whose twelve runs
  pass at both levels under `signoff run --only lock,design,bench`, and on
  the bank's synthesized and routed netlists from every start;
- the store buffer at 24 entries, from the cell count rule;
- constraints by mode for both levels, passing `signoff run --early`;
- synthesis, placement, scan, clock tree, routing and GDS scripts for both
  levels, with the floorplan check;
- the four-state reset check (`make xcheck`) and the project's flat timing,
  scan shift and target scripts, each shown failing on a bad input; the scan
  shift passes through the routed bank's four chains and all 21 chains of
  the routed top (`make_signoff_first`, d6b2f48);
- rev B's two changes as patches in `eco/revb/`, with their cell estimate.

Open:

- both levels' sign-off misses, each a row in `signoff/pending` (the
  sixth-pass bank's run and rev B's on it are SIGNOFF OPEN on slack, clocks,
  goals and record; the top's last whole run, of the first freeze, FAIL; see
  Status);
- the top is over its planned size (see below);
- the top: a detailed route and a whole sign-off run, and the classes that
  its global route misses by up to 231.3 ps (the early read's compare into
  entry 0's gate, the report's entry match into the entries' lines, the
  banks' return data, top registers into the bank inputs, the AXI input
  budgets; `runs/top_miss_gates_pins.rst`, 68a2886); the global route's
  margin, since two of three recent builds needed 47 and 50 extra rounds and
  dropped the clock net's wide-wire rule;
- a new RTL freeze: the top's RTL changed at 7471158 (gate supersets and the
  pseudo-LRU's late install), and the changed plan has not had a fresh
  review;
- the repair after routing, now outside the chain: it must judge its gate
  copies on routed wires before it can return; and a make weakness, where a
  remade finish stage did not refresh `final.odb` in the same invocation;
- the open review findings DR-16 to DR-18 (freeze fan-out into the store
  buffer, the side flags' path to the top's lane gates, clock terms in the
  budgets) and DR-24 (the store buffer depth has no functional reason);
- mutant survivors 95, 96, 100 and 108 of the bank and 90, 91, 102 and 106
  of the top; 14 and 19 are now caught, 91 is seen but has no count in the
  cost model, and the rest are argued equivalent at the ports
  (`runs/mutants.rst`);
- the clock-tree targets of the plan (bank skew 167.2 ps in the fifth pass
  against 60 ps, 66.0 ps in the fourth; top 171.5 ps against 100 ps at the
  first freeze), a converged detailed route of the top, and
  `make signoff` from an empty build folder within about five and a half
  hours;
- rev B at the top beyond its proved patch and its whole sign-off run,
  `make signoff` with the ECO stages, the top's hand-off views of both
  revisions and release 1.0; the integration notes stand, but most of their
  layout figures come from the first freeze's routed levels.

Closed in the second freeze's work: the eight-entry miss tracker, the
request decode's class at placement (+143.9 ps against +60 ps), the review of
the changed plan (DR-14 to DR-31, fourteen fixed), the bench, coverage and
mutants on the frozen RTL, CI within its 20-minute aim on an idle machine
(1,059 s on a clean clone of e23c1cd, `runs/ci_parallel.rst`), content-based
rebuilds, and the bank's rev B ECO trial (`runs/revb_eco_bank.rst`). Since
then: the bank's static drop within its 1.0% and no slew miss
(`bank_route_fifth`), the top's `cmd_tag` class (`top_tree_second`), the rev
B bank routed on rev A's routed bank with a whole sign-off run and its bench
under rev B's rules (`revb_eco_bank`), and the bank's hand-off views of both
revisions. This session: the bank's tree with the gates ten within 50 um
built through routing (`bank_route_sixth`), the top's slot-input and
pseudo-LRU classes (`top_miss_gates_pins`, 68a2886), and rev B on the
sixth-pass bank, SIGNOFF OPEN with none failing (`revb_eco_bank`, 68a2886).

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
| cells a bank | about 22,000 | 22,127 synthesized (21,920 at the first freeze) | `rtl_second_placement`, 9f815a9 |
| cells at the top | about 18,000 | 45,559 synthesized with the tag change; 46,272 at the freeze (41,264 at the first freeze) | `top_tree_second`, 2eefb41; `rtl_second_placement`, 9f815a9 |
| SLVT share | at most 35% a level | bank 10.8%, top 15.9% (synthesis); bank 9.0%, top 9.3% (routed) | `bank_depth24`, `top_placement_depth24`; `make_signoff_first`, d6b2f48 |
| partition utilization | 48% | frozen RTL: 48.1% routed in the sixth pass (48.4% in the fifth, 48.2% in the fourth), die 27,054 um2 against the 27,000 um2 goal; first freeze 48.1% | `bank_route_sixth`, 2cfbab1; `bank_route_fifth`, 6f0dfbb; `bank_route_fourth`, 1f2b4c9; `bank_route_third`, 42baa6f |
| channels between partitions | at most 8 um | 4.32 um | `scripts/check_floorplan.py` on the top |
| global-route overflow | none | bank 0, top 0 at placement | `bank_depth24`; `top_placement_depth24` run 4 and `top_route_guard`, 4f110b7 |
| rev B cells per ECO | at most 1% of the level | bank 39 added of 32,287 (0.12%) on the sixth-pass bank (`revb_eco_bank`, 68a2886), 39 of 32,699 on the fifth-pass bank; top 470 added of 53,800 (0.87%, patch stage only, first freeze) | `revb_eco_bank`, cec304a; `revb_eco_top` |
| static IR drop | 1.0% bank, 2.0% top, 3% across the levels | frozen RTL: bank 0.76% VDD, 0.62% VSS (`bank_route_sixth`, 2cfbab1), 0.73% (`bank_route_fifth`, 6f0dfbb), 1.31% before the register files' grid (`bank_route_fourth`, 1f2b4c9); first freeze: bank 0.89%; top 3.96%; 4.85% across the levels | `bank_route_third`, 42baa6f; `top_route_second` and `make_signoff_first`, d6b2f48 |
| routing layers | M1 to M6 bank, M1 to M7 top | bank routed on M2 to M6, no router marker (`bank_route_sixth`, 2cfbab1; also `bank_route_fourth`, 1f2b4c9, and `bank_route_fifth`, 6f0dfbb); top routed on M2 to M7 with 5,315 router markers left | `bank_route_third`, 42baa6f; `top_route_second`, d6b2f48 |
| bank setup and hold after routing | no negative slack at SS, TT, FF | frozen RTL, sixth pass: setup -61.1 ps at SS, output setup -68.4 ps, hold -0.8 ps (FF) (`bank_route_sixth`, 2cfbab1); fifth pass: -95.2, -30.8 and -4.6 ps (`bank_route_fifth`, 6f0dfbb); fourth pass: -65.3, -58.2 and -9.7 ps; first freeze: -108.4, -54.5 and -7.5 ps | `bank_route_fourth`, 1f2b4c9; `bank_route_third`, 42baa6f |
| clock-pin slew at TT | at most 60 ps | frozen RTL: bank 53.3 ps (`bank_route_sixth`, 2cfbab1), 52.3 ps (`bank_route_fifth`, 6f0dfbb), 40.3 ps (`bank_route_fourth`, 1f2b4c9); first freeze: bank 69.4 ps (9 of 6,314 pins); top 117.2 ps (75 of 6,308 pins) | `bank_route_third`, 42baa6f; `top_route_second`, d6b2f48 |
| top setup and hold after routing | no negative slack at SS, TT, FF | not routed since the first freeze; after global route -231.3 ps setup, hold +8.3 / -7.7 ps (`top_miss_gates_pins`, 68a2886); first freeze: setup -226.6 ps at SS; hold -58.6 ps at SS; flat -226.6 ps and -48.4 ps | `top_route_second`, d6b2f48; `make_signoff_first`, d6b2f48 |
| port register skew | 58.8 ps from the mean | frozen RTL: bank 79.6 ps at SS, 34 of 4,837 registers over (`bank_route_sixth`, 2cfbab1), 99.2 ps (`bank_route_fifth`, 6f0dfbb), 40.1 ps (`bank_route_fourth`, 1f2b4c9); first freeze: bank 65.9 ps; top 105.7 ps; flat 722 registers over at SS | `bank_route_third`, 42baa6f; `top_route_second`, d6b2f48; `make_signoff_first`, d6b2f48 |
| whole sign-off | SIGNOFF PASS at both levels | frozen RTL: bank SIGNOFF OPEN, 25 checks passing and none failing (`bank_route_sixth`, 2cfbab1), rev B on it SIGNOFF OPEN with 26 passing and none failing (`revb_eco_bank`, 68a2886), SIGNOFF FAIL with 22 passing (`bank_route_fifth`, 6f0dfbb); first freeze: bank SIGNOFF OPEN; top SIGNOFF FAIL | `bank_route_third`, 42baa6f, and `make_signoff_first`, d6b2f48; `top_route_second`, d6b2f48 |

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
