Top to GDS, second pass
=======================

The top was built again from synthesis in an empty build folder, on the
routed bank of ``bank_route_third``: its abstract, GDS and timing views
(``BANK_FROM=routed``, now the default), four threads a stage and twelve in
the detailed router, through fill and GDS.

Changes since ``top_route_first``
---------------------------------

* The pin placer now splits plain bus names, so the north pins run in slot
  order with ``clk``, ``freeze`` and ``rst_n`` between slots 1 and 2, at the
  middle of the north edge instead of the north-east corner. Each bank's
  trunk now reaches its pin within 20 ps of its target, and the register
  tree's root takes four delay buffers instead of six.
* The top is placed and routed on the routed bank's abstract, which the
  macros check compares with the bank's own.
* ``scan_in[20]`` and ``scan_out[20]`` are timed against ``ring_clk`` in both
  modes, since chain 20 holds the ring_clk flops.
* Each constant load gets its own tie cell (159 new cells at the top), and
  the clock cells' do-not-touch mark is cleared before ``global_connect``.
* Clock gates are ``ICGx5`` with at most 10 registers, as in the bank: 17
  gates gave 464 more copies. After the tree's timing repair,
  ``repair_design`` fixed 32 slew violations with 16 buffers.
* The banks' views carry ``scan_en`` on to ``scan_out``. With ``scan_en``
  free in the tree's setup repair, that path came to -3 ns at the functional
  period and held the repair for twelve minutes, so the setup repair now leaves
  ``scan_en`` and ``test_mode`` out. The first build of the tree was stopped
  there and the stage ran again.
* The fixed AXI fields and the unused response fields are listed under
  ``[[allow]]`` in ``signoff/kowhai_lsu.toml``.

Clock trees::

    Registers' mean clock arrival 602.2 ps at the slow corner, 4 delay buffers at the root
    block         buffers   pin_ps target_ps  tree_ps  regs_ps
    u_bank3             1    359.7    343.3    258.9    618.5
    u_bank2             1    362.6    343.3    258.9    621.5
    u_bank1             2    348.0    343.3    258.9    606.9
    u_bank0             2    349.8    343.3    258.9    608.7

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - slow setup WNS, TNS
     - hold WNS slow, fast
     - fast setup WNS
     - added
   * - clock trees, before repair
     -
     - -1,665.2 ps, -549,745 ps
     - -83.8 ps, -62.5 ps
     - -582.7 ps
     -
   * - clock trees, after repair
     - 1,681 s
     - -117.3 ps, -59,817 ps
     - -2.5 ps, -7.4 ps
     - +100.5 ps
     - 35 buffers, 4 clones, 6 hold buffers, 16 slew buffers
   * - global route, after repair
     - 1,638 s
     - -216.8 ps, -146,598 ps
     - -38.0 ps, -39.1 ps
     - +21.6 ps
     - 130 slew buffers, 658 hold buffers

The global route ended without overflow (27.8% of the derated tracks on M2
to M7, 1,568,475 um, M2 the fullest at 37.8%).

After the tree the worst setup paths are the AXI read ID into the miss
unit's field gate and its copies (-117.3 ps), where the first pass's worst
were ``scan_in[20]`` and the freeze fan-out to the request stage's gate
copies. On the global routes the worst is the request decode from
``u_request.e1_addr`` to ``req_pass``, 1,261 ps of logic launched 83 ps
after its capture, and the worst hold paths are the AXI read data and slot
write data inputs into their first registers (-39.1 ps at FF). The hold
repair had ended at +8.0 ps on its own estimate, before the incremental
route and the legalization, and the cause of the difference was not looked
into.

Detailed route
--------------

The detailed route stopped after its second iteration, as the committed
setting asks (27,439 and then 5,725 markers, against 25,029 and 4,975 in
the first pass). The stage took 124 minutes on twelve threads
(peak 24 GB), with a niced CI run of the project beside the first, and
the antenna check found no violation. Finish and fill took 294 s.

.. list-table:: Timing on the flow's own extraction
   :header-rows: 1

   * - pass
     - slow setup WNS, TNS
     - hold WNS slow, fast
     - fast setup WNS
   * - ``top_route_first``
     - -1,032.3 ps, -231,004 ps
     - -12.3 ps, -26.2 ps
     - -638.8 ps
   * - ``top_route_second``
     - -226.6 ps, -147,390 ps
     - -2.3 ps, -4.2 ps
     - +15.1 ps

The finished top has 53,792 cells with taps (6,974 um2) at 73.5%
utilization, drawn in ``kowhai_lsu_route.png``.

Partial sign-off
----------------

``signoff run --only structure,crossings,grid,macros,constrained`` (fifteen
threads, its own ``--out``) read the finished top. Structure passed with the
41 constant outputs and 7 unread inputs listed, crossings passed in the
functional mode (the shift mode only shifts the chains and was not
searched), and the grid passed with every cell on its supplies. Each of the
three failed only on its pending row of the first pass, and those rows are
removed. The macros check found the routed bank's abstract, GDS and views
consistent with the top's copy of the bank, and likewise failed only on its
first-pass row, now removed. The constrained check had not ended when this
record was committed.

Whole sign-off run
------------------

``make signoff`` ran ``signoff run -j 8 signoff/kowhai_lsu.toml`` on this
build beside the bank's whole run (``runs/make_signoff_first.rst``). It
took 7,969 s and ended SIGNOFF FAIL: 20 checks passed, constrained failed
only because its first-pass pending row no longer matched a miss (the row
is removed), and routing, ir, drc, lvs, slack, clocks, electrical, levels
and record are open, each with a pending row that names this run.

* Passed: lock, size, design, structure, equiv, rtl, bench, coverage,
  mutants, gatesim, crossings, placement, macros, grid, power, corners,
  parasitics, sdc, exceptions, goals.
* Slack: setup -226.6 ps at SS on 2,024 of 17,800 endpoints (-142.3 ns in
  all), the request decode from ``u_request.e1_addr`` to ``req_pass``;
  +1.1 ps at TT and +76.2 ps at FF; output setup -24.3 ps on 4 of 757
  outputs, a bank's ``scan_out`` to the top's; shift-mode setup +357.4 ps.
  Hold -58.6 ps at SS, -53.2 ps at TT and -53.5 ps at FF (243, 363 and 447
  endpoints), from ``slot_wdata`` and ``axi_rdata`` to their first
  registers. At FF the worst, ``axi_rdata[35]`` to
  ``u_miss.u_refill.receive_data[35]``, has its port delay referred to a
  register clocked at 307 ps while the capturing register is clocked at
  433 ps, behind a clock-gate copy and a leaf buffer that takes 80 ps.
  The flow's own report on its extraction read -4.2 ps of hold at FF. The
  cause was traced in a scratch OpenROAD session on this build: the flow
  reads the constraints before the parasitics, so ``at_mean_arrival``
  picked ``u_miss.u_refill.held_data[0]`` as the ports' reference, a
  register near the mean without wires but 61 ps (slow) and 55 ps (fast)
  after it with them. Read after the parasitics, it picks
  ``u_return.e5_offset[6]``, as sign-off does (572.7 and 332.5 ps against
  means of 567.0 and 332.5 ps). Every input port thus launched about 55 ps
  late in the flow's hold repair and reports, which hid these misses. The
  stage scripts now read the constraints after the parasitics (the clock
  tree's reports, global route, finish, the repair after routing and the
  bank's views), a change made after this build and not yet run through a
  whole one. A scratch global route of this top's clock-tree database with
  the change saw hold of -66.0 ps (slow) and -67.6 ps (fast) on the global
  routes before its repair, where this build's saw -41.8 and -56.7 ps, and
  1,041 endpoints to repair instead of 515. With ``scan_en`` free, as the
  stage leaves it for the shift paths, the repair spent its 2,511 s stage
  mostly on ``scan_en`` to the refill receive registers' scan enables and
  stopped with 51 hold buffers on ``u_bank3/scan_en`` at -47.3 ps (RSZ-0064),
  a path that sign-off never times, since both modes hold ``scan_en``
  constant. Its functional report after the repair read hold -22.9 ps
  (slow) and -13.8 ps (fast), TNS -38.8 and -58.6 ps, with setup
  unchanged at -216.8 ps. A second scratch global route with the paths
  from ``scan_en`` and ``test_mode`` left out of the hold repair (now
  committed) found 1,009 endpoints, inserted 1,333 hold buffers and ended
  at +8.0 ps on its own view, the shift paths' scan inputs the last to
  mend; its functional report after legalization and the incremental
  route read the same figures as the first, hold -22.9 ps (slow) and
  -13.8 ps (fast), worst ``slot_wdata`` into ``u_request.e1_wdata``, with
  setup -216.8 ps. The report reads the constraints again, which picks the
  ports' reference register anew on the changed wires; whether that
  accounts for the gap between the repair's view and the report was not
  checked.
* Clocks: port skew 105.7 ps at SS against 58.8 ps (102 of 1,621 port
  registers; 88.9 ps at TT, 77.6 ps at FF), clock-pin slew 117.2 ps at TT
  against 60 ps on 75 of 6,308 pins; insertion 567.0 ps and skew 171.5 ps
  at SS on the top's own registers.
* Electrical: slew over 320 ps on 506 pins at SS, 150 at TT and 156 at FF,
  on the request stage's clock-gate enables and input port buffers.
* Routing: 5,315 router markers in 27 rules, 4,768 of them in the spine
  between the bank rows (x 200 to 400 um, y 100 to 200 um), and 611 shorts;
  LVS found 286 shorts, VDD to VSS among them; the deck found 477 markers in
  10 rules in 335 of 1,674 windows.
* IR: static drop 3.96% on VDD and 3.46% on VSS against 2.0%. In the run's
  voltage map only the copyback line buffer's two mask SRAMs at the west
  (x 56 um) drop over 0.8%; each is 6.1 um wide, and the 5.4 um pitch of
  the M5 straps gives its M4 supply pins one or two straps of each net.
* Levels: the check found no run of the bank's own, since both runs had
  started together and the bank's folder was empty. A later
  ``signoff run --only levels`` (own ``--out``) read the bank's finished run
  and reported it OPEN. ``make signoff`` again starts the top's run after
  the bank's.

Figures of the run: 49,768 placed cells, 6,856.7 um2 of standard cells,
111,003.7 um2 of macros, core 160,422 um2 (530.5 x 302.4 um), die 164,039
um2 (534.8 x 306.7 um), 73.5% utilization; 1,450,978 um of wire and 705,861
vias; 29.7 mW over the workload for the top's own cells and SRAMs, the banks not included.
