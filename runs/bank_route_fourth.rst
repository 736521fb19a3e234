Bank, fourth pass: the frozen RTL routed
========================================

The bank was built from synthesis on the RTL frozen at b7c47b0, with the flow
of commit 817c136, in an empty stage chain (every stage's sources had
changed since ``bank_route_third``). It is the first routed bank of the
frozen RTL: 22,127 synthesized cells with 6,441 flops and 46 clock gates,
scan-stitched into four chains.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, TNS at SS
     - hold at SS / FF
     - notes
   * - placement (ideal clocks)
     - -1.0 ps, -2.9 ps
     - +14.0 ps
     - core 26,267 um2 at 48% projected
   * - clock tree, before repair
     - -666.0 ps, -336,278 ps
     - -67.8 / -45.2 ps
     - 44 gates cut into 757 more copies (at most 10 registers within 45 um)
   * - clock tree, after repair
     - -48.6 ps, -3,510 ps
     - +21.5 / +4.9 ps
     - 1,995 hold buffers
   * - global route, after repair
     - -98.3 ps, -7,751 ps
     - +16.6 / +8.0 ps
     - no overflow, 167 hold buffers
   * - detailed route (finished database)
     - -65.9 ps, -8,131 ps
     - +5.8 / -10.2 ps
     - 16,379 markers after iteration 0, none after iteration 6 (72 min at
       8 threads, 17.3 GB)
   * - repair after routing (not taken)
     - -172.9 ps, -6,829 ps
     - +12.7 / -11.3 ps
     - 136 hold buffers, every net routed again (69 min)

The worst setup class on the routed bank is ``cmd_op`` into the data SRAMs'
addresses at the west end (-65.9 ps), eight gates and about 200 ps of wire
and buffers from the pin. The reports show the data SRAM's clock at
248.2 ps against 301.8 ps for the reference register, but the first is the
capture clock with the early derate (0.95) and the second the launch clock
with the late derate (1.05). With both read late the SRAM comes 27.5 ps
ahead of the reference register, close to the plan's 25 ps, so the tree
met its balance; the 5% derate on each side costs the path about 29 ps.
(An earlier reading of these reports took the 54 ps difference for a tree
imbalance of about 60 ps.) Hold misses only at the fast corner, on
``fill_data`` into the SRAMs' write data (-10.2 ps, 4 endpoints).

Repair after routing
--------------------

The chain to GDS took the repair after routing since ``bank_route_third``.
Here it made the worst slack worse, from -65.9 to -172.9 ps: its setup
repair ended at -50.0 ps on its own estimate, but a gate copy that it cloned
(``clone11684``, an ``AO21x1``) to drive store-buffer entry 6's gate enables
took 241.5 ps on the routed wires, and the clock-gate check of those
enables then failed by 172.9 ps with 477.9 ps of slew. The stage also wrote
its database after extraction, which drops the detailed router's patches,
and sign-off's first whole run on that database (stopped after its layout
checks) read 14,145 M2 minimum-area markers, 5,516 corner-spacing markers,
11,663 ``V1.M2.EN.2`` deck markers and three M2 items of the database
missing from the GDS. The repair now writes its database before extraction,
and the chain finishes from the detailed router's database (commit
b2fbbdd). The repair stage has not been run again with that change.

A make weakness showed on the way: after the finish stage was remade,
``build/lsu_bank/final.odb`` was not copied in the same invocation, so the
views of that invocation were written from the stale database and a second
``make route-bank views-bank`` was needed. The views recorded here come from
that second invocation.

Whole sign-off run
------------------

``signoff run -j 10 signoff/lsu_bank.toml`` on the finished database, from
a checkout of commit b2fbbdd's tree with the bench of 8eac7ce, took 30
minutes and ends::

    SIGNOFF FAIL lsu_bank (not signed off): 22 passed; failed: ir, clocks,
    goals; open: slack, electrical, record; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - ``bank_route_third`` (first freeze)
     - this run
   * - slack, setup at SS
     - -108.4 ps, 859 endpoints, -25.6 ns
     - -65.3 ps (``cmd_op`` to a data SRAM's address), 438 endpoints, -6.86 ns
   * - slack, output setup at SS
     - -54.5 ps, 67 endpoints
     - -58.2 ps (``current_forward`` to ``res_data``), 49 endpoints
   * - slack, hold at FF
     - -7.5 ps, 2 endpoints
     - -9.7 ps (``fill_data`` to a data SRAM's write data), 7 endpoints
   * - clocks
     - port skew 65.9 ps, clock-pin slew 69.4 ps on 9 pins
     - port skew 40.1 ps (at most 58.8), clock-pin slew 40.3 ps (at most
       60); the check fails only on its stale pending row, now removed
   * - electrical
     - 39 pins over 320 ps at SS
     - 81 pins at SS, worst 386.6 ps, ``test_mode`` at the store-buffer
       entries' gate copies' ``SE`` pins
   * - ir
     - 0.89%
     - 1.31% on VDD and 1.17% on VSS (at most 1.0%), at the dirty-bit SRAMs
   * - goals
     - not set
     - die 27,054 um2 against the goal of 27,000 um2
   * - routing, drc, lvs
     - pass
     - pass (no router marker; drc on 60 of 297 windows, as the check draws
       them)

Every other check passes: size, structure, design, parasitics, corners,
crossings, rtl, equiv, grid, placement, bench (15 of 15 items), coverage,
mutants, macros, power (48.3 mW), gatesim, sdc, constrained and exceptions.
The lock check reads nothing from outside the checkout in this run and
stands not applicable. The register tree's mean arrival is 277.0 ps at SS
against the plan's 280 ps, and its skew 66.0 ps against the plan's 60 ps.

A first whole run on the database of the repair after routing was stopped
once its layout checks had read the missing patches (routing 4 of 17 items,
drc 2 of 7, lvs 6 of 7); its slack read -173.2 ps.

Not run: the own checks across the levels (flat timing, scan shift, targets),
which need a routed top of the frozen RTL, and ``--record``, since the run
is not a sign-off candidate.
