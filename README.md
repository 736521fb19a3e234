# Kowhai-LSU

Kowhai-LSU is the load/store unit and the 64 KB four-way L1 data cache of a
media VLIW core, built in ASAP7 for 850 MHz at the SS corner. Two clusters
issue up to four memory operations a bundle, each a 16-byte window at any byte
address. Lines of 64 bytes interleave over four banks by 16-byte granule, each
bank a hardened partition (`lsu_bank`, placed four times in `kowhai_lsu`) with
its own tags, data ways, byte dirty bits and store buffer. A miss freezes the
whole core, so every load keeps its seven-cycle latency. The top holds the
slot and return crossbars, the freeze logic, a four-entry miss tracker with
pseudo-LRU, refill and copyback line buffers, an AXI4 master to the L2 and a
register ring on its own clock.

![lsu_bank after placement](runs/lsu_bank_place.png)

The documents are in `doc/`: the plan (`plan.rst`), the interface
(`interface.rst`), the port budgets (`budgets.rst`), the protocol models
(`models.rst`) and the review table (`design_review.rst`).

## Status

The block is not signed off. Rev A's RTL, testbench, protocol models,
constraints and flow through placement are in place; routing, clock trees,
scan stitching, the whole sign-off run and both revisions' ECOs are not done
yet. Open items stand in `signoff/pending`.

Closed:

- the specification (the interface and the design plan) and the review table;
- the two Murphi models (`make model`) and the Python reference model, whose
  six findings are in the plan and are bench cases;
- the RTL of both levels and the self-checking testbench, whose ten runs pass
  at both levels under `signoff run --only lock,design,bench`;
- constraints by mode for both levels, passing `signoff run --early`;
- synthesis and placement scripts for both levels, with the floorplan check,
  and the bank placed within 5% of the period;
- rev B's two changes as patches in `eco/revb/`, with their cell estimate.

Open:

- setup at placement is within 5% of the period in the bank (-6.6 ps) but not
  yet at the top;
- the top is over its planned size (see below), and its global route still
  overflows on the vertical layers over the banks;
- the miss tracker has four entries, not the eight of the requirements,
  because a bank holds one waiting miss, so a service never has more than
  four lines (Kowhai-LSU design plan, "Top miss service");
- the store-buffer depth stays at the planned 16 entries, while the count
  rule would set 24.

## Targets and results

Figures at placement rest on the SRAMs' typical-only timing with a 10%
derate and, at the top, on the bank's placed abstract and timing model, so
they are estimates. Each figure names the run record in `runs/` (or the check)
that made it and the commit that holds that record.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, setup at placement | 1176 ps, WNS no worse than -59 ps | bank -6.6 ps; top -343.6 ps before its repair, which did not finish | `bank_placement_repair`, 8bd21a6; `top_placement_repair`, 9e144a9 |
| load latency | 7 cycles pin to pin | 7, every load checked | bench, all runs, d57da2c |
| throughput of the sustained workload | at least 100% of the cost model | 100.00% | bench `test=workload`, 8bd21a6 |
| bench runs | pass at both levels | 10 of 10 | `signoff --only lock,design,bench`, 8bd21a6 |
| mutants | 85% of 30, 70% of 20 in control | bank 30/30 and 17/20, top 30/30 and 19/20 | `signoff --only mutants`, 8bd21a6 |
| cells a bank | about 22,000 (16 entries) | 17,287 synthesized (16 entries), 21,997 with 24 | `revb_estimate` and `make synth-bank`, d57da2c |
| cells at the top | about 18,000 | 39,964 synthesized | `make synth-top`, 8bd21a6 |
| SLVT share | at most 35% a level | bank 11.0%, top 17.0% | `make synth`, 8bd21a6 |
| partition utilization | 48% | 46.3% placed | `bank_placement`, d57da2c |
| channels between partitions | at most 8 um | within 8 um, floorplan check passes | `scripts/check_floorplan.py` on the top, d57da2c |
| global-route overflow | none | bank 0, top 150,815 | `bank_placement`, `top_spine_height`, d57da2c |
| rev B cells per ECO | at most 1% of the level | bank 80 of 172, top 344 of 399 (estimate) | `revb_estimate`, 1c0eb7b |
| static IR drop | 1.0% bank, 2.0% top | not run yet | |
| routing layers | M1 to M6 bank, M1 to M7 top | set in the flow, not routed yet | |

The top is over its planned size. Its eight 128-bit lane rotates (store data at
E2, load data at E7) and the exact pseudo-LRU, which takes four hit updates a
cycle over 256 sets, account for most of the difference; the corrected planned
size of the top is 40,000 cells. The bank at its planned depth of 16 entries
is under its estimate, and the count rule would set the depth to 24, which
is still open.

## Building and testing

The project needs these tools on the path: the installed `signoff` command
(the project's sign-off), Yosys with its built-in `read_slang`, OpenROAD,
Verilator 5, and OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`
(read in place). `make model` also needs the Debian package `rumur`.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs `signoff run --only lock,design,bench` with mutants on both levels,
synthesizes both levels, takes `lsu_bank` through global and detailed
placement, runs `signoff run --early` on both levels, and checks the placed
bank against the floorplan and scan targets with `scripts/check_floorplan.py`.

Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesizes `lsu_bank` and then `kowhai_lsu` into `build/NAME/synth.v` |
| `make place-bank`, `make place-top` | floorplan, power grid, scan flops and placement, a database after each stage |
| `make early` | `signoff run --early` on both levels |
| `make model` | the Murphi models (outside CI) and the reference model's self-test |

`build/` is made by the flow and never committed. Run records are in `runs/`.
