Top: repair after routing on the fourth-pass top (not adopted)
==============================================================

The routed top of ``top_route_fourth`` (setup -279.2 ps at SS, hold -22.4 ps
at FF and 15 pins over the slew limit by the flow's extraction) was repaired
on its extracted wires, as a scripted stage on the routed database. Three
attempts were run, each stopped or judged on the tool's own lines. The
result is not in the chain: the top still finishes from ``5_route``, and the
stages run with ``make repair-top`` (``flow/route.mk``).

The repair
----------

``flow/scripts/route_repair.tcl`` (commits c5a56d7, 15ee1a6, 29bd6fe) reads
``5_route.odb``, extracts it, reads the SPEF at both corners and opens an
incremental global route, so that nets that the repair changes take
global-route estimates. It runs ``repair_design`` (slew and capacitance to
three quarters of their limits), ``repair_timing -setup`` (20% of the
failing endpoints, no pin swaps) and ``repair_timing -hold`` last (margin
8 ps, the shift paths included, the macros' clock pins at 28 ps of hold
uncertainty as at global route), then legalizes the new and resized cells
with every other cell locked. The repair's lines, the same in all three
attempts::

    Routed, before repair:
    slow  setup  WNS   -279.2 ps  TNS  -100093.6 ps
    slow  hold   WNS    -10.7 ps  TNS      -13.5 ps
    fast  hold   WNS    -22.4 ps  TNS     -281.2 ps
    [INFO RSZ-0034] Found 722 slew violations.
    [INFO RSZ-0039] Resized 141 instances.
    [INFO RSZ-0038] Inserted 198 buffers in 632 nets.
    [INFO RSZ-0094] Found 1604 endpoints with setup violations.
    [INFO RSZ-0051] Resized 3745 instances: 1560 up, 2 up match, 0 down, 2183 VT
    After setup repair, wires of changed nets estimated:
    slow  setup  WNS   -142.7 ps  TNS   -31369.5 ps
    slow  hold   WNS    -58.2 ps  TNS     -186.4 ps
    fast  hold   WNS    -67.8 ps  TNS    -1265.8 ps
    [INFO RSZ-0046] Found 388 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 464 hold buffers.
    After hold repair, wires of changed nets estimated:
    slow  setup  WNS   -142.7 ps  TNS   -28536.1 ps
    slow  hold   WNS      8.4 ps  TNS        0.0 ps
    fast  hold   WNS      8.0 ps  TNS        0.0 ps
    Legalized 2855 cells, 54607 cells held in place
    Cells added, resized or moved: 2855, nets changed: 5767

The repair took about 20 minutes, most of it in the setup repair's 745
rounds.

First attempt: route only the changed nets, with the level's adjustment
-------------------------------------------------------------------------

The 5,767 changed nets and 85 nets whose wires were cut on a pin at a
gcell line (5,849 in all) had their wires taken off, and ``global_route
-end_incremental`` was to route them among the kept wires. After 50
minutes it had printed nothing more, and a stack taken with gdb showed it in
``grt::FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::updateDirtyRoutes``.
The global router counts the kept wires against each edge's capacity
(``findNetsObstructions``), and the level's 25% spare-capacity adjustment
then counted the same tracks again, so the maze rounds found no room. It was
stopped.

Second attempt: no adjustment for the incremental route
-------------------------------------------------------

With the adjustment set to zero for the ECO's global route, and the route
bounded to the level's 50 rounds and allowed to end congested
(``eco_route_layers`` and ``eco_route_changed``), the incremental global
route ended at once with no overflow (1,568 nets routed; the rest lie within
one gcell). The detailed router then reported::

    Completing 10% with 213184 violations.
    Completing 20% with 1078960 violations.
    elapsed time = 00:05:45, memory = 28957.60 (MB).

against 1,078 at the same point of rev B's ECO on the same top, and was
stopped. Its cause was not traced; the difference from rev B's ECO is that
2,855 existing cells were resized or moved under the kept wires, where rev
B's 217 new cells went into windows cleared of fill.

Third attempt: every net routed again
-------------------------------------

The repaired placement (``5_3_repair_place.odb``) was kept as a stage of
its own, and ``flow/scripts/route_repair_route.tcl`` takes every wire off
and runs the level's own global route and detailed route again, as in its
chain. ``make build/kowhai_lsu/5_3_repair.odb`` took 3,790 s at twelve
threads, peak 28.5 GB. The global route needed 10 of its 50 extra rounds and
ended with no overflow; the detailed route::

    [INFO DRT-0199]   Number of violations = 31295.
    [INFO DRT-0199]   Number of violations = 6466.
    [INFO DRT-0199]   Number of violations = 5194.
    [INFO DRT-0199]   Number of violations = 166.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    Antenna violations after routing: 0

The flow's extraction::

    After repair:
    slow  setup  WNS   -239.7 ps  TNS   -64736.9 ps
    slow  hold   WNS     -3.9 ps  TNS       -5.0 ps
    fast  setup  WNS     82.9 ps  TNS        0.0 ps
    fast  hold   WNS    -34.7 ps  TNS     -220.7 ps

and 167 pins over the 320 ps slew limit (15 before), worst 589.8 ps at
``input519/A``; 69 of them are input buffers and hold cells on the slot
ports.

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction)
     - ``top_route_fourth``
     - after the repair
   * - setup WNS at SS
     - -279.2 ps
     - -239.7 ps
   * - setup TNS at SS
     - -100,093.6 ps
     - -64,736.9 ps
   * - hold WNS at SS / FF
     - -10.7 / -22.4 ps
     - -3.9 / -34.7 ps
   * - pins over the slew limit
     - 15
     - 167

The worst setup path is now a slot input, ``slot_addr[24]`` into
``u_request.e1_line_above[17]``, whose register is clocked at 590.4 ps
against the 717.1 ps to which the port budget refers; the next,
``slot_valid[2]`` into ``u_request.e1_hi_at[6]``, runs through three of the
hold repair's HB2xp67 cells (115.9, 56.8 and 112.1 ps). The worst hold at FF
is the copyback line buffer's ``ce_in`` behind an up-sized BUFx24 (-34.7 ps).

Cause and what follows
----------------------

Routing every net again also routed the clock tree's nets again, so every
register's clock arrival moved from what the repair had timed, and the new
global route gave the slot ports longer wires behind the hold cells than the
repair's estimates. The repair gained 39.5 ps of setup WNS and a third of
the TNS, but lost hold at FF and the slew limit, so it is not adopted. What
the next attempt needs, from these figures: keep the clock nets' wires (the
repair does not touch the tree), run ``repair_design`` again after the hold
repair so that the hold cells' nets meet the slew limit, and make the hold
repair's delay cells stand beside their loads rather than on the long port
wires.
