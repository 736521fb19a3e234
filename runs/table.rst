Runs
====

Every run is at the slow corner (SS, 0.63 V, 100 C) against the functional
SDC. Placement runs use placement parasitics and ideal clocks, and their hold
is the ideal-clock hold slack; the bank's clock-tree and global-route rows
use propagated clocks and the worst hold of both corners. Area is the placed
standard-cell area with the utilization of cells, taps and macros over the
core. The DRC column gives the detailed router's own count where a run
reached it. Top figures rest on the bank's placed abstract and placement
timing model and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - ``bank_port_buffering``, gain-based trees
     - lsu_bank
     - placement
     - -645.5
     - -612,286
     - not reported
     - 0
     - not run
     - 3,487
   * - ``bank_port_buffering``, ports only
     - lsu_bank
     - placement
     - -534.4
     - -512,889
     - not reported
     - 0
     - not run
     - 3,453 (46.4%)
   * - ``bank_placement_density``, 0.32
     - lsu_bank
     - placement
     - -674.0
     - -661,509
     - not reported
     - 0
     - not run
     - 3,542 (46.7%)
   * - ``bank_placement_density``, 0.42
     - lsu_bank
     - placement
     - -753.2
     - -685,281
     - not reported
     - 0
     - not run
     - 3,496 (46.6%)
   * - ``bank_macro_order``, data pairs in the middle
     - lsu_bank
     - placement
     - -516.7
     - -509,659
     - 13.8
     - 57
     - not run
     - 3,504 (46.5%)
   * - ``bank_macro_order``, data pairs at the ends
     - lsu_bank
     - placement
     - -477.1
     - -412,424
     - 13.8
     - 0
     - not run
     - 3,446 (46.3%)
   * - ``bank_placement``
     - lsu_bank
     - placement
     - -430.9
     - -261,611
     - 13.8
     - 0
     - not run
     - 3,459 (46.3%)
   * - ``bank_placement_repair``
     - lsu_bank
     - placement
     - -6.6
     - -6.7
     - 13.9
     - 0
     - not run
     - 3,493 (46.1%)
   * - ``top_first_placement``, scan swap
     - kowhai_lsu
     - scan swap (stopped)
     -
     -
     -
     -
     - not run
     -
   * - ``top_first_placement``, constraints
     - kowhai_lsu
     - global placement (stopped)
     -
     -
     -
     -
     - not run
     -
   * - ``top_first_placement``, legalization
     - kowhai_lsu
     - detailed placement (failed)
     -
     -
     -
     -
     - not run
     -
   * - ``top_spine_height``, 51.03 um
     - kowhai_lsu
     - placement
     - -770.4
     - -472,763
     - -281.5
     - 234,871
     - not run
     - 6,569 (87.3%)
   * - ``top_spine_height``, 97.74 um
     - kowhai_lsu
     - placement
     - -610.7
     - -688,834
     - -261.0
     - 150,815
     - not run
     - 6,743 (73.9%)
   * - ``top_spine_height``, 97.74 um, margins and gaps blocked
     - kowhai_lsu
     - placement
     - -617.4
     - -514,169
     - -258.2
     - 194,888
     - not run
     - 6,728 (73.9%)
   * - ``top_placement_repair``, before repair
     - kowhai_lsu
     - detailed placement (repair not finished)
     - -343.6
     - -24,435
     - not reported
     - not reported
     - not run
     - not reported
   * - ``bank_depth24``
     - lsu_bank
     - placement
     - -33.4
     - -365.4
     - 13.9
     - 0
     - not run
     - 4,376 (45.8%)
   * - ``top_placement_depth24``, run 1
     - kowhai_lsu
     - placement
     - -96.5
     - -668.2
     - 41.5
     - 150,139
     - not run
     - 6,823 (73.4%)
   * - ``top_placement_depth24``, run 2
     - kowhai_lsu
     - placement
     - -38.8
     - -51.6
     - 40.9
     - 151,357
     - not run
     - 6,653 (73.3%)
   * - ``top_placement_depth24``, run 3
     - kowhai_lsu
     - placement
     - -18.6
     - -37.7
     - 41.8
     - 152,372
     - not run
     - 6,387 (73.2%)
   * - ``top_placement_depth24``, run 4
     - kowhai_lsu
     - placement
     - -22.8
     - -86.1
     - 41.6
     - 0
     - not run
     - 6,411 (73.2%)
   * - ``bank_route_first``, clock tree
     - lsu_bank
     - clock tree
     - -84.3
     - -7,036.4
     - -11.4
     - 
     - not run
     - 
   * - ``bank_route_first``, global route
     - lsu_bank
     - global route (detailed route not finished)
     - -105.6
     - -12,601.5
     - 8.0
     - 0
     - 17,555 after the first detailed-route iteration
     - 
   * - ``bank_signoff_first``
     - lsu_bank
     - GDS (detailed route cut to two passes), whole sign-off
     - -103.1
     - -3,079
     - -17.8
     - 0
     - 3,230 router, 214 deck
     - 48.9%
   * - ``bank_route_second``, clock tree
     - lsu_bank
     - clock tree
     - -82.7
     - -6,420.1
     - 3.8
     - 
     - not run
     - 
   * - ``bank_route_second``
     - lsu_bank
     - GDS, whole sign-off
     - -133.1
     - -7,263
     - 2.4
     - 0
     - 0 router, 0 deck
     - 4,691 (47.3%)
   * - ``top_route_first``, global route
     - kowhai_lsu
     - global route
     - -1,217.6
     - -207,629
     - 7.0
     - 0
     - not run
     - 
   * - ``top_route_first``
     - kowhai_lsu
     - GDS (detailed route cut to two iterations), whole sign-off
     - -1,054.7
     - -232,000
     - -26.2
     - 0
     - 4,975 router
     - 6,816 (73.5%)
   * - ``bank_route_third``, placement
     - lsu_bank
     - placement
     - -1.0
     - -2.9
     - 14.0
     - 0
     - not run
     - 45.8%
   * - ``bank_route_third``, clock tree
     - lsu_bank
     - clock tree
     - -53.5
     - -10,860
     - 6.5
     -
     - not run
     -
   * - ``bank_route_third``
     - lsu_bank
     - GDS, whole sign-off
     - -108.4
     - -25,590
     - -7.5
     - 0
     - 0 router, 0 deck
     - 4,883 (48.1%)
   * - ``top_route_second``, clock trees
     - kowhai_lsu
     - clock trees
     - -117.3
     - -59,817
     - -7.4
     -
     - not run
     -
   * - ``top_route_second``, global route
     - kowhai_lsu
     - global route
     - -216.8
     - -146,598
     - -39.1
     - 0
     - not run
     -
   * - ``top_route_second``, flow's extraction
     - kowhai_lsu
     - GDS (detailed route cut to two iterations)
     - -226.6
     - -147,390
     - -4.2
     - 0
     - 5,725 router
     - 6,974 (73.5%)
   * - ``top_route_second``, whole sign-off
     - kowhai_lsu
     - GDS, whole sign-off (SIGNOFF FAIL)
     - -226.6
     - -142,300
     - -58.6
     - 0
     - 5,315 router, 477 deck
     - 6,857 (73.5%)
   * - ``make_signoff_first``, flat timing across the levels
     - both
     - GDS, own flat-sta check
     - -226.6
     - -174,788
     - -48.4
     -
     - not run
     -
   * - ``top_route_second``, scratch global route, constraints after parasitics
     - kowhai_lsu
     - global route
     - -216.8
     - -146,543
     - -22.9
     - 0
     - not run
     -
   * - ``top_route_second``, scratch global route, test inputs out of hold repair
     - kowhai_lsu
     - global route
     - -216.8
     - -146,543
     - -22.9
     - 0
     - not run
     -
   * - ``revb_eco_bank``, first trial on rev A's routed bank (failed equiv)
     - lsu_bank
     - rev B ECO to GDS and views
     - -133.2
     - -53,074
     - -7.4
     -
     - 0 router
     - 48.1%
   * - ``revb_eco_bank``, second trial, patch proved
     - lsu_bank
     - rev B ECO to GDS and views
     - -135.2
     - -48,845
     - -7.4
     -
     - 0 router
     - 48.1%
   * - ``revb_eco_bank``, on the fourth-pass bank (split wires routed again)
     - lsu_bank
     - rev B ECO to GDS and views
     - -119.1
     - -9,249
     - -10.3
     -
     - 0 router
     - 48.2%
   * - ``revb_eco_bank``, on the fifth-pass bank
     - lsu_bank
     - rev B ECO to GDS and views
     - -115.8
     - -8,307
     - -4.6
     -
     - 0 router
     - 48.4%
   * - ``revb_eco_top``, trial on rev A's routed top
     - kowhai_lsu
     - rev B patch stage (470 cells added, proved)
     -
     -
     -
     -
     - not run
     -
   * - ``top_route_third``, density 0.40
     - kowhai_lsu
     - global route, after repair
     - -194.7
     - -106,164
     - -5.6 (FF)
     - 0
     - not reached
     - not reported
   * - ``rtl_second_placement``, frozen RTL
     - lsu_bank
     - placement
     - -30.6
     - -60
     - +13.8
     - 0
     - not run
     - 4,450 (45.8%)
   * - ``rtl_second_placement``, frozen RTL
     - kowhai_lsu
     - placement (on the placed bank)
     - -94.1
     - -3,718
     - +41.3
     - 0
     - not run
     - 7,153 (73.6%)
   * - ``bank_route_fourth``, frozen RTL
     - lsu_bank
     - routed, GDS
     - -65.9
     - -8,131
     - -10.2 (FF)
     - 0
     - 0
     - 5,070 (48.2%)
   * - ``bank_route_fifth``, register-file grid, slew and hold margins
     - lsu_bank
     - routed, GDS
     - -97.0
     - -7,433
     - -4.6 (FF)
     - 0
     - 0
     - 5,118 (48.4%)
   * - ``bank_route_sixth``, gates ten within 50 um, clock buffers out of the repair
     - lsu_bank
     - whole sign-off (SIGNOFF OPEN, 25 passed)
     - -68.4
     - -2,730
     - -0.8 (FF)
     - 0
     - 0
     - 4,950 (48.1%)
   * - ``top_pin_groups``, slot pins mid-edge
     - kowhai_lsu
     - placement (on the placed bank)
     - -69.5
     - -1,116
     - +41.6
     - 311 (estimate)
     - not run
     - 7,127 (73.5%)
   * - ``top_frozen_tree``, frozen RTL on the routed bank
     - kowhai_lsu
     - clock tree
     - -237.3
     - -152,611
     - -5.0 (FF)
     - 0 (global route)
     - not run
     - not reported
   * - ``top_frozen_tree``, frozen RTL on the routed bank
     - kowhai_lsu
     - global route, after repair
     - -308.6
     - -305,137
     - -61.8
     - 0
     - not run
     - not reported
   * - ``top_tree_balance``, gates clustered, leaves delayed
     - kowhai_lsu
     - clock tree
     - -222.0
     - -78,464
     - -11.3 (FF)
     - not reached
     - not run
     - not reported
   * - ``top_tree_balance``, gates clustered, leaves delayed
     - kowhai_lsu
     - global route, stopped in extra round 21 of 50
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not reported
   * - ``top_tree_second``, tag off the late select, balanced tree
     - kowhai_lsu
     - clock tree
     - -227.6
     - -142,030
     - -20.9 (FF)
     - 0 (global route)
     - not run
     - not reported
   * - ``top_tree_second``, tag off the late select, balanced tree
     - kowhai_lsu
     - global route, after repair
     - -273.7
     - -248,961
     - -29.0 (FF)
     - 0
     - not run
     - not reported
   * - ``revb_eco_bank``, on the sixth-pass bank, ports through their hold cells
     - lsu_bank
     - rev B whole sign-off (SIGNOFF OPEN, 26 passed)
     - -150.4
     - -3,912
     - -0.9 (FF)
     - 0
     - 0
     - not reported
   * - ``top_miss_gates_pins``, gate supersets, late pseudo-LRU install, centred slot pins
     - kowhai_lsu
     - global route, after repair
     - -231.3
     - -80,184
     - -7.7 (FF)
     - 0
     - not run
     - not reported
   * - ``top_miss_gates_pins``, field registers and entry 0's gate (not adopted)
     - kowhai_lsu
     - clock tree (global route stopped in its repair)
     - -155.6
     - -31,128
     - -22.3 (FF)
     - 0 (after 50 extra rounds)
     - not run
     - not reported
   * - ``top_miss_gates_pins``, the same with cells padded (not adopted)
     - kowhai_lsu
     - global route, after repair
     - -181.2
     - -73,114
     - -32.7 (FF)
     - 0 (after 47 extra rounds)
     - not run
     - not reported
   * - ``top_route_fourth``, tree repeaters on nets over 50 um (not adopted)
     - kowhai_lsu
     - clock tree (global route stopped)
     - -221.7
     - -28,580
     - -10.4 (FF)
     -
     - not run
     - not reported
   * - ``top_route_fourth``, flow's extraction
     - kowhai_lsu
     - GDS (detailed route to zero markers in six iterations)
     - -279.2
     - -100,094
     - -22.4 (FF)
     - 0
     - 0 router
     - 7,767 (73.9%)
   * - ``top_route_fourth``, the bank's whole sign-off again (bench changed)
     - lsu_bank
     - GDS, whole sign-off (SIGNOFF OPEN, 25 passing, none failing)
     - -68.4
     - not reported
     - -0.8 (FF)
     - 0
     - 0 router, 0 deck
     - 4,950 (48.1%)
   * - ``top_route_fourth``, whole sign-off
     - kowhai_lsu
     - GDS, whole sign-off (SIGNOFF OPEN, 24 passing, none failing)
     - -279.2
     - -99,910
     - -21.6 (FF)
     - 0
     - 0 router, 0 deck
     - 7,649 (73.9%)
   * - ``top_route_fourth``, flat timing across the levels
     - both
     - GDS, own flat-sta check
     - -271.0
     - -105,728
     - -23.9 (FF)
     -
     - not run
     -
   * - ``revb_eco_top``, on the fourth-pass top, whole sign-off
     - kowhai_lsu rev B
     - GDS, whole sign-off (SIGNOFF FAIL, 24 passing)
     - -472.5
     - -123,500
     - -23.4 (FF)
     - 0
     - 0 router, 0 deck
     - 7,656 (73.9%)
   * - ``revb_eco_top``, on the fourth-pass top, flow's extraction
     - kowhai_lsu rev B
     - ECO route to zero markers, GDS
     - -472.5
     - -123,775
     - -24.2 (FF)
     - 0
     - 0 router
     - not reported
   * - ``top_route_repair``, repair after routing, every net routed again (not adopted)
     - kowhai_lsu
     - detailed route to zero markers in eight iterations, flow's extraction
     - -239.7
     - -64,737
     - -34.7 (FF)
     - 0
     - 0 router
     - not reported
   * - ``revb_sizing``, bank ECO with the patch's cells sized, flow's extraction
     - lsu_bank rev B
     - ECO route to zero markers, GDS
     - -68.2
     - -3,731
     - -0.9 (FF)
     - 0
     - 0 router
     - 5,050 (48.1%)
   * - ``revb_sizing``, bank whole sign-off
     - lsu_bank rev B
     - GDS, whole sign-off (SIGNOFF OPEN, 26 passing, none failing)
     - -68.4
     - not reported
     - -0.9 (FF)
     - 0
     - 0 router, 0 deck
     - 4,950 (48.1%)
   * - ``revb_sizing``, top ECO with the patch's cells sized, flow's extraction
     - kowhai_lsu rev B
     - ECO route to zero markers, GDS
     - -280.3
     - -125,982
     - -24.1 (FF)
     - 0
     - 0 router
     - 7,775 (73.9%)
   * - ``revb_sizing``, top whole sign-off
     - kowhai_lsu rev B
     - GDS, whole sign-off (SIGNOFF OPEN, 25 passing, none failing)
     - -280.3
     - -125,300
     - -25.0 (FF)
     - 0
     - 0 router, 0 deck
     - 7,657 (73.9%)
   * - ``ring_handshake``, bank rebuilt on a new machine, whole sign-off
     - lsu_bank
     - GDS, whole sign-off (SIGNOFF OPEN, 25 passing, none failing)
     - -68.4
     - not reported
     - -0.8 (FF)
     - 0
     - 0 router, 0 deck
     - 4,950 (48.1%)
   * - ``ring_handshake``, rev B bank rebuilt, whole sign-off
     - lsu_bank rev B
     - GDS, whole sign-off (SIGNOFF OPEN, 26 passing, none failing)
     - -68.4
     - not reported
     - -0.9 (FF)
     - 0
     - 0 router, 0 deck
     - 4,950 (48.1%)
   * - ``ring_handshake``, top with the repaired handshake, flow's extraction
     - kowhai_lsu
     - GDS (detailed route to zero markers, 63 minutes at twelve threads)
     - -289.3
     - -103,296
     - -29.2 (FF)
     - 0
     - 0 router
     - 7,739 (73.9%)
   * - ``ring_handshake``, top whole sign-off
     - kowhai_lsu
     - GDS, whole sign-off (SIGNOFF OPEN, 24 passing, none failing)
     - -289.3
     - -102,900
     - -29.2 (FF)
     - 0
     - 0 router, 0 deck
     - 7,622 (73.9%)
   * - ``ring_handshake``, rev B top ECO on the repaired top, flow's extraction
     - kowhai_lsu rev B
     - GDS (ECO route to zero markers alone; two earlier tries ended for lack of memory); no whole run
     - -289.3
     - -106,375
     - -28.9 (FF)
     - 0
     - 0 router
     - 7,745 (73.9%)
   * - ``ring_reset_pulse``, rev B bank again on the new RTL copy, whole sign-off
     - lsu_bank rev B
     - GDS, whole sign-off (SIGNOFF OPEN, 26 passing, none failing)
     - -68.4
     - not reported
     - -0.9 (FF)
     - 0
     - 0 router, 0 deck
     - 4,950 (48.1%)
   * - ``ring_reset_pulse``, top with both handshake repairs, flow's extraction
     - kowhai_lsu
     - GDS (new run from synthesis, detailed route to zero markers, 4,058 s at twelve threads)
     - -287.2
     - -117,504
     - -37.9 (FF)
     - 0
     - 0 router
     - not read
   * - ``ring_reset_pulse``, top whole sign-off
     - kowhai_lsu
     - GDS, whole sign-off (SIGNOFF OPEN, 24 passing, none failing)
     - -287.2
     - -117,100
     - -37.1 (FF)
     - 0
     - 0 router, 0 deck
     - 7,678 (74.0%)
   * - ``ring_reset_pulse``, rev B top ECO on the new top, flow's extraction
     - kowhai_lsu rev B
     - GDS (ECO route to zero markers, 3,899 s at eight threads)
     - -288.4
     - -122,882
     - -38.3 (FF)
     - 0
     - 0 router
     - not read
   * - ``ring_reset_pulse``, rev B top whole sign-off
     - kowhai_lsu rev B
     - GDS, whole sign-off (SIGNOFF OPEN, 25 passing, none failing)
     - -288.4
     - -122,600
     - -39.9 (FF)
     - 0
     - 0 router, 0 deck
     - 7,686 (74.0%)
   * - ``ring_reset_pulse``, bank whole sign-off again on the new RTL
     - lsu_bank
     - GDS, whole sign-off (SIGNOFF OPEN, 25 passing, none failing)
     - -68.4
     - not reported
     - -0.8 (FF)
     - 0
     - 0 router, 0 deck
     - 4,950 (48.1%)
   * - ``ring_slow_clk``, bank whole sign-off again with the slow-clock test
     - lsu_bank
     - GDS, whole sign-off (SIGNOFF OPEN, 25 passing, none failing)
     - -68.4
     - not reported
     - -0.8 (FF)
     - 0
     - 0 router, 0 deck
     - 4,950 (48.1%)
   * - ``ring_slow_clk``, rev B bank whole sign-off again with the slow-clock test
     - lsu_bank rev B
     - GDS, whole sign-off (SIGNOFF OPEN, 26 passing, none failing)
     - -68.4
     - not reported
     - -0.9 (FF)
     - 0
     - 0 router, 0 deck
     - 4,950 (48.1%)
   * - ``ring_slow_clk``, top and rev B top with the slow-clock test (netlists as in ``ring_reset_pulse``)
     - kowhai_lsu and rev B
     - bench (both) and coverage and mutants (rev A) pass; whole runs stopped unfinished
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

The two scratch global routes started from the second pass's clock-tree
database and were not drawn; each global route ended with no overflow
(27.8% of the derated tracks), and their hold is the functional report's
after repair, at the slow corner.
The rev B rows are the ECO finish stage's report on its own extraction,
with hold at the fast corner.
The flat timing row is ``make_signoff_first``'s, at SS for setup and the
worst corner (FF) for hold.

The routed bank of ``bank_route_third`` is drawn in ``lsu_bank_route.png``
and the routed top of ``top_route_second`` in ``kowhai_lsu_route.png``. The
bank's current placement is drawn in ``lsu_bank_place.png`` and the top's
first-pass placement in ``kowhai_lsu_place.png`` (macros and blocks grey, cells blue, signal pins
red).
The frozen RTL's placements are drawn in ``lsu_bank_place_frozen2.png`` and
``kowhai_lsu_place_frozen2.png``, and the third pass's global-route
placement of the top in ``kowhai_lsu_grt_third.png``.
The frozen RTL's routed bank of ``bank_route_fourth`` is drawn in
``lsu_bank_route_frozen2.png`` (fill included) and the top's global-route
placement of ``top_frozen_tree`` in ``kowhai_lsu_grt_frozen.png``. The
fifth pass's routed bank is drawn in ``lsu_bank_route_fifth.png`` and the
global-route placement of ``top_tree_second`` in ``kowhai_lsu_grt_tree2.png``. The rev B bank on the
fifth-pass bank is drawn in ``lsu_bank_revb_route.png``. The global route of
``top_miss_gates_pins`` is drawn in ``kowhai_lsu_grt_gates.png`` and its
padded build in ``kowhai_lsu_grt_pad.png``; rev B on the sixth-pass bank is
drawn in ``lsu_bank_revb_route_sixth.png``, and the routed top of
``top_route_fourth`` (before fill) in ``kowhai_lsu_route_fourth.png`` and
its rev B ECO (fill included) in ``kowhai_lsu_revb_route.png``. The rev B top with the sized
patch of ``revb_sizing`` is drawn in ``kowhai_lsu_revb_sized_route.png``
(fill included), and the routed top of ``ring_handshake`` (before fill) in
``kowhai_lsu_route_ring.png``.
The routed top of ``ring_reset_pulse`` (before fill) is drawn in
``kowhai_lsu_route_pulse.png``.
