Bank to GDS, third pass
=======================

The bank was built again from synthesis in an empty build folder with the
flow of this commit, four threads a stage and eight in the detailed router,
and then went through a whole ``signoff run signoff/lsu_bank.toml`` (four
threads), which ran beside the top's build. It took 66 minutes. Verdict: ``SIGNOFF OPEN``, since every failure is on the
pending list.

Changes since ``bank_route_second``
-----------------------------------

* The pin placer's bit split read only escaped bus names, so every bit of
  the request group stood where the database listed it and the slot order
  never applied. With plain names split too, the request pins run slot by
  slot, and placement setup came to -1.0 ps (TNS -2.9 ps) against -33.4 ps
  in ``bank_depth24``.
* Clock gates take at most 10 registers and are ``ICGx5`` cells, for the
  60 ps clock-pin slew at TT: 35 gates gave 680 more copies. A build with
  ``ICGx8DC`` and up to 16 registers (403 copies) left the tree's repair at
  -83.9 ps (TNS -28,940 ps), because the DC gates ask about 110 ps of
  enable setup against 62 ps, and the enables are the bank's closest paths.
* After the tree's timing repair, ``repair_design`` fixes slew and
  capacitance (9 buffers on 2 nets here). The database came from a scratch
  run of the same script on the same scan database.
* The global route keeps 0.15 of each layer spare, where placement keeps
  0.25. With 0.25 it ended twice with 48 overflows of one or two tracks
  after 50 rounds (once with clock nets allowed on M2 and M3 too), all in
  the 17 um channel under the second data SRAM, which every net from the
  west pins and the west SRAMs to the bank's middle passes.
* The timing views are written without the functional case analysis, and
  with the top inputs' delay on ``scan_en`` and ``test_mode``, so that the
  views carry ``clk`` to ``scan_out`` and the test inputs' setup and hold.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - slow setup WNS, TNS
     - hold WNS slow, fast
     - added
   * - clock tree, before repair
     -
     - -1,062.4 ps, -431,585 ps
     - -79.2 ps, -60.1 ps
     -
   * - clock tree, after repair
     - 891 s
     - -53.5 ps, -10,860 ps
     - +24.1 ps, +6.5 ps
     - 184 buffers, 33 clones, 2,281 hold buffers
   * - global route, after repair
     - 238 s
     - -96.6 ps, -22,677 ps
     - +28.0 ps, +8.0 ps
     - 139 hold buffers
   * - detailed route, extracted
     - 4,961 s
     - -104.8 ps, -24,112 ps
     - +13.2 ps, -10.8 ps
     -
   * - sign-off (SS, TT, FF)
     - 3,933 s
     - -108.4 ps (859 of 14,333 endpoints); output -54.5 ps (67 of 345)
     - +16.5, +14.0, -7.5 ps
     -

The global route ended without overflow after two extra rounds (M2 27.2%,
M3 23.9%, M4 29.4%, M5 7.0%, M6 31.5%, 473,125 um). The detailed route
converged in six iterations (16,370, 3,057, 2,416, 109, 4 and 0 markers)
with a peak of 17 GB. It took 83 minutes, against 34 in the second pass,
partly because a CI run of the project shared the machine for its first
half. The bank has 31,963 placed cells with taps (fill aside), 4,983 um2 of
cells and 7,584 um2 of macros in a core of 26,137 um2, a utilization of
48.1%. Sign-off counts 28,551 placed cells (4,883 um2, taps aside) in a die
of 263.1 by 102.3 um (26,922 um2).

Sign-off
--------

Passed: lock, design, bench, coverage, mutants, gate simulation, size,
equivalence, RTL, structure, crossings, placement, macros, grid, routing
(no marker), power (47.9 mW), static IR drop (0.89% against 1.0%), DRC, LVS,
corners, parasitics, sdc, constrained and exceptions. The antenna check
reads no rule for the kit and is not applicable, and so is the levels check
on a block with no hardened block inside.

Open, each a row in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - figure, against ``bank_route_second``
     - cause
   * - slack
     - setup -108.4 ps at SS (-133.1 ps), 859 of 14,333 endpoints,
       -25.6 ns in all (-7.3 ns); output setup -54.5 ps (-51.8 ps); hold
       -7.5 ps at FF on 2 endpoints (+2.4 ps)
     - ``rst_n`` and ``frz_in`` to the clock-gate copies' enables, whose
       number rose from 318 to 715, and through the freeze select to the
       data SRAMs; ``current_store`` to ``res_data`` in a frozen cycle;
       ``fill_data`` to a data SRAM's write data at FF
   * - clocks
     - clock-pin slew 69.4 ps at TT on 9 of 6,314 pins (115.6 ps on 3,845);
       port skew 65.9 ps against 58.8 ps on 10 of 4,794 port registers
     - a clock-gate copy whose 9 registers span 47 um, the remainder of a
       cut by location
   * - electrical
     - slew over 320 ps on 39 pins at SS and 53 at FF, worst 343.5 ps (5 pins)
     - the enables and the ``test_mode`` net of the 715 gates, with no repair
       after routing
   * - record
     - no row
     - not a sign-off candidate

Skew is 98.5 ps, insertion 279.8 ps at SS. The project's scan shift
(``make scan-shift-bank``) passes through the four chains of the routed
netlist (1,578 and 1,579 flops). The routed bank is drawn in
``lsu_bank_route.png``.

Not done: the repair after routing (``make repair-bank``) was not run on
this bank. The clock-tree database came from a scratch run of
``cts.tcl`` (same script and input), and after the bank was routed the
setup repair at the tree learned to leave ``scan_en`` and ``test_mode``
out; the bank times neither input in its functional mode, so its stages
were marked current without a run.

Trial of the repair after routing
---------------------------------

A later scratch run of ``route_repair.tcl`` (``make repair-bank`` into a
scratch build folder) on this bank's routed database, on three threads
beside the two whole runs, gave these figures on the flow's own
extraction. The detailed route of every net went from 16,564 markers after
its first iteration to none, and no antenna was left; the run took
10,807 s.

.. list-table::
   :header-rows: 1

   * - point
     - slow setup WNS, TNS
     - fast hold WNS, TNS
   * - routed, before repair
     - -104.8 ps, -24,112 ps
     - -10.8 ps, -25.2 ps
   * - after repair and a new route
     - -98.6 ps, -8,086 ps
     - -5.2 ps, -5.2 ps

The hold repair inserted 56 buffers but could not mend the worst endpoint,
a data SRAM's ``wd_in[72]``; the setup repair resized 415 cells. The run
stopped on its last report line, because its script was edited while it
ran, so the repaired database was not written and no sign-off run read it.
These figures also predate the change that reads the constraints after the
parasitics. The trial ran on three threads, not the eight that the
committed setting gives, so a run at eight may differ.
