Bank, fifth pass: grid over the register files, slew margins, macro hold margin
================================================================================

The bank of the frozen RTL (b7c47b0) was built again from its scan swap on,
with the flow of commit bee80cf (build ``make views-bank`` of
``/var/cache/kowhai-build``, 4 threads a stage, 8 in the detailed router).
Three changes went in, each at the cause that ``bank_route_fourth`` showed:

* The dirty-bit register files (``fakeregfile_128x64``, 8.4 um wide) have a
  grid of their own with M5 straps at a quarter of the core pitch (1.35 um),
  joined to their M4 pins and to the M6 straps. The core grid had reached
  each of them with one or two straps a net, and their pins dropped 1.31%.
  Each now meets six straps a net (282 and 288 vias against 47 and 48).
* ``repair_design`` works to 75% of the slew limit and 80% of the
  capacitance limit at the clock tree and at global route. The routed
  ``test_mode`` net at the store-buffer gate copies had come out 25% slower
  than its estimate (84 pins on one ``BUFx16f``, 386.6 ps at SS).
* The global route's hold repair gives the macros' clock pins 28 ps of hold
  uncertainty in place of the SDC's 8 ps, since sign-off had read the data
  SRAMs' write data 17.7 ps worse at FF than the global route did. A probe on
  the trial global route read at least 27.6 ps of hold at every macro input.

A fourth change was tried and dropped before the run: delaying each early
macro clock on the global routes. Read with both arrivals late, the data
SRAM of ``bank_route_fourth`` led the reference register by 27.5 ps, close
to the plan's 25 ps, so the 60 ps of that record compared an early capture
clock with a late launch clock (corrected there).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, TNS at SS
     - hold at SS / FF
     - notes
   * - clock tree, after repair
     - -54.9 ps, -3,419 ps
     - +22.4 / +5.1 ps
     - 2,511 hold buffers (1,995 in ``bank_route_fourth``), 9 min
   * - global route, after repair
     - -97.7 ps, -5,805 ps
     - +26.5 / +8.0 ps
     - no overflow, 240 hold buffers, 28 buffers for slew, 5.5 min
   * - detailed route
     - not timed
     - not timed
     - 17,251 markers after iteration 0, then 3,081, 2,734, 80, 1, 1 and 0
       (68 min at 8 threads, 17.6 GB)
   * - finished database
     - -97.0 ps, -7,433 ps
     - +14.6 / -4.6 ps
     - 32,691 cells with taps, 48.4% utilization, no slew miss

Whole sign-off run
------------------

``signoff run -j 5 signoff/lsu_bank.toml`` from a worktree at commit
cdd2074, 57 minutes::

    SIGNOFF FAIL lsu_bank (not signed off): 22 passed; failed: ir, clocks,
    electrical; open: slack, goals, record; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults

A first run was stopped after its LVS read 418,409 cells out of place: the
chain had run ``make views-bank``, which did not copy the new GDS to
``final.gds``, so sign-off read the GDS of ``bank_route_fourth``. The target
now brings ``final.odb`` and ``final.gds`` up to date too (0600508), and the
run above reads the new GDS.

.. list-table::
   :header-rows: 1

   * - check
     - ``bank_route_fourth``
     - this run
   * - ir
     - 1.31% VDD, 1.17% VSS at the dirty-bit SRAMs
     - 0.73% VDD, 0.62% VSS (fails only on its pending row, now removed)
   * - electrical
     - 81 pins over 320 ps at SS, worst 386.6 ps
     - none (fails only on its pending row, now removed)
   * - slack, hold at FF
     - -9.7 ps, 7 ``fill_data`` inputs to a data SRAM
     - -4.6 ps, 12 scan inputs of store-buffer entries; no macro input
   * - slack, output setup at SS
     - -58.2 ps, 49 endpoints
     - -30.8 ps, 14 endpoints (``current_forward`` to ``res_data``)
   * - slack, setup at SS
     - -65.3 ps, 438 endpoints, -6.86 ns
     - -95.2 ps, 327 endpoints, -6.82 ns (``cmd_op`` to data SRAM 0's
       address; ``u_control.waiting`` to ``current_forward`` -72.0 ps)
   * - clocks
     - pass: port skew 40.1 ps, register skew 66.0 ps
     - fail: port skew 99.2 ps at SS (463 of 4,837 port registers over
       58.8 ps), register skew 167.2 ps, clock-pin slew 52.3 ps
   * - goals
     - die 27,054 um2 against 27,000 um2
     - the same outline

Every other check passes: size, structure, design, equiv, rtl, placement,
grid, crossings, lvs, parasitics, corners, routing (no marker), drc, bench
(15 of 15), coverage, mutants, macros, power (48.4 mW), gatesim, sdc,
constrained and exceptions.

The tree
--------

The register tree came out much wider than in ``bank_route_fourth``, from
the same tree script. Its log shows the cause: the tree builder takes the
clock gates for macros and clustered them four to a leaf buffer within
176 um, the whole width of the bank's logic (``CTS-0029``), so a leaf buffer
drives gate copies up to 52 um apart, and a level-4 buffer drives 23 pins.
On the tree stage's estimates the registers spread from 209.5 to
371.4 ps (mean 281.9 ps, 473 more than 58.8 ps off it). The setup repair also
swapped the root buffer to SLVT, since at the bank no clock buffer is kept
out of the repair (the top keeps its own). The top's tree run
(``top_tree_balance``) found the same clustering and groups its gates ten
to a cluster within 50 um. A tree of this bank with that setting, from the
same scan-stitched database (a trial outside make), spread the registers
from 206.5 to 319.5 ps (mean 265.2 ps, none over 58.8 ps), needed 2,154
hold buffers against 2,511, and ended its repair at -53.9 ps.

A second trial added the other cause: every clock buffer from the port
down to the gates, registers and macros is kept out of the repair at both
levels, as the top had kept its own (commit 478e730). From the same
scan-stitched database, with both changes, the tree spread the registers
from 277.4 to 341.1 ps at its estimate (mean 297.4 ps, none more than
58.8 ps off it and 74 more than 29.4 ps), the repair ended at -32.9 ps
(TNS -1,346 ps) with 2,282 hold buffers, and its global route, run outside
make on that database, ended its repair at -47.7 ps (TNS -1,481 ps) against
-97.7 ps (TNS -5,805 ps) in this pass, with hold +26.0 and +6.5 ps and 264
hold buffers. Both changes are committed for the next pass, so the next
build redoes the bank from its tree. The spreads above come from a probe
that reads the tree stage's database with the clock wires at M5's
resistance, as the tree stage does.

The data SRAM 0's clock again came out earlier at sign-off than the tree had
built it: on target at the tree (285.7 ps) and 37 ps ahead of the reference
register at sign-off with both arrivals read late. Its driver stands 36 um
from its feeder, so the wire alone does not explain it; this was not traced
further.

Not run: ``--record`` (not a sign-off candidate); the own checks across the
levels, which need a routed top. The lock check reads nothing outside the
worktree and stands not applicable.
