Top: the command tag off the late select, the balanced tree, on the fifth-pass bank
=====================================================================================

The top was built from synthesis to its global route on the routed bank of
``bank_route_fifth`` (its abstract and its SS and FF views, each written in a
session of its own), with the flow of commit 0600508 and six threads a
stage (``make NUM_THREADS=6``). Two changes since ``top_frozen_tree`` go
into it.

* RTL (861794c, top only). At the global route of ``top_frozen_tree`` the
  worst path ran from ``u_miss.entry_valid`` through the command priority
  and the command's entry select into ``cmd_tag`` (-308.6 ps, 1,148 ps of
  logic). The banks read ``cmd_tag`` and ``cmd_fetched`` with ``TAGWRITE``
  alone, and a ``TAGWRITE`` always names the entry being prepared, so both
  registers now load every cycle from that entry and leave the field
  gate. The bench passes 16 of 16 items, coverage and mutants pass, and the
  surviving mutants are the known four (90, 91, 102, 106). The plan's
  command table says the two fields are valid with ``TAGWRITE`` only.
* Tree (``top_tree_balance``, commits d2892bb and 452e006). Clock gates are
  clustered ten within 50 um, the tree builder's delay buffers above the
  ungated registers come out, and every leaf that leads the registers' mean
  gets delay buffers toward it. This is the first run of the hook with the
  fix that measures every leaf before it inserts any delay.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_frozen_tree``
     - this run
   * - synthesized cells
     - 46,272
     - 45,559
   * - tree: leaf delay buffers
     - none
     - 98 on 97 leaves (steps of 38.5 ps), 1 builder delay buffer taken out
   * - tree: registers of ``clk`` at SS (placement estimate)
     - 550.4 to 675.3 ps, mean 616.4 ps, 34 more than 58.8 ps off it
     - 573.8 to 714.3 ps, mean 616.3 ps, 206 more than 58.8 ps off it
       (822 more than 29.4 ps, against 1,373)
   * - tree: setup after repair at SS, TNS
     - -237.3 ps, -152,611 ps
     - -227.6 ps, -142,030 ps (slot inputs into ``u_request.e1_line_above``)
   * - tree: hold after repair at SS / FF
     - +7.8 / -5.0 ps, 1,271 hold buffers
     - -2.6 / -20.9 ps, 40 hold buffers
   * - global route: overflow
     - none after 7 extra rounds
     - none after 6 extra rounds (M2 40.0%, M4 41.0%, M6 30.7% of the
       derated tracks)
   * - global route: setup before repair at SS, TNS
     - -305.0 ps, -310,404 ps
     - -274.5 ps, -263,660 ps
   * - global route: after repair, setup at SS, TNS
     - -308.6 ps, -305,137 ps (``entry_valid`` into ``cmd_tag``)
     - -273.7 ps, -248,961 ps (``u_miss.step`` into a miss entry's gate
       enable)
   * - global route: after repair, hold at SS / FF
     - -61.8 / -48.3 ps
     - -1.9 / -29.0 ps (slot byte enables and write data)
   * - global route: hold buffers, slew buffers
     - 1,096, not recorded
     - 1,179, 419 buffers on 900 nets
   * - stage times (tree, global route)
     - not recorded, 38 min
     - 42 min, 46 min

The ``cmd_tag`` class is gone. The worst path now ends at the miss
entries' gate enables: from ``u_miss.step`` through 26 cells of the
tracker's next-state logic (1,102 ps) into ``u_miss.g_entry[0].u_gate``,
whose clock pin is reached at 498.4 ps (early arrival) against 656.5 ps
at the launching register (late arrival). Slot inputs into the E1 line
compares stay at -227.6 ps at the tree, with about 540 ps of wire and
buffers from the slot 3 pins at the east end of the north edge.

A class list at the global route (the worst endpoint of each class,
``report_checks -format end`` on this database at SS with its own global
routes, outside make):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst slack
   * - miss entries' gate enables (``u_miss.g_entry[*].u_gate``)
     - 8 a copy
     - -273.7 ps
   * - pseudo-LRU state (``u_miss.u_plru.state``)
     - 768
     - -237.1 ps
   * - slot inputs into the E1 line compares
     - 33
     - -227.5 ps
   * - miss entries' lines (``u_miss.entry_line``)
     - 208
     - -203.9 ps
   * - return data from the banks (``u_return.e6_data``, lane data)
     - 505
     - -195.6 ps
   * - ``cmd_op`` and ``cmd_way`` into banks 0 and 2
     - not counted
     - -78.2 ps
   * - ``cmd_tag`` registers
     - none failing
     - +106.4 ps

The leaves came out both ways. The hook only adds delay, so leaves that lag
the mean stay as built, and 206 registers are now more than 58.8 ps off
the mean, up to 98 ps late, where the frozen tree had 34. The fewer hold
buffers at the tree (40) come from a repair that left -20.9 ps at FF; why
it stopped there was not traced. The global route's repair ended at
-29.0 ps on a few slot inputs.

The global route's placement is drawn in ``kowhai_lsu_grt_tree2.png``
(macros and blocks grey, cells blue, signal pins red).

Not run: detailed route, finish and sign-off of this top, since setup at
the global route is 274 ps short; the own checks across the levels.
