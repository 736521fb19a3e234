Top of the frozen RTL: clock tree on the routed bank
====================================================

The top of the frozen RTL (b7c47b0) was synthesized, placed and given its
clock tree on the routed bank of ``bank_route_fourth`` (its abstract and its
SS and FF views, each written in a session of its own), with the flow of
commit 817c136 and the third pass's settings (placement density 0.40). The
die is 537.4 by 307.0 um, 164,979 um2 against the goal of 165,000 um2.

.. list-table::
   :header-rows: 1

   * - figure at the clock tree
     - ``top_route_third`` (first freeze)
     - this run
   * - gate copies
     - 17 gates into 464 more copies
     - 25 gates into 656 more copies
   * - registers' mean clock arrival at SS
     - 600.7 ps
     - 612.6 ps (plan 560 ps)
   * - banks' registers off that mean
     - 5.9 to 20.8 ps
     - -16.2 to +15.2 ps
   * - setup before repair at SS
     - -1,734.0 ps
     - -2,633.2 ps
   * - setup after repair at SS, TNS
     - -116.3 ps
     - -237.3 ps, -152,611 ps
   * - hold after repair at SS / FF
     - +7.4 / -5.6 ps
     - +7.8 / -5.0 ps
   * - hold buffers
     - not recorded
     - 1,271
   * - fast-corner setup
     - not recorded
     - -15.0 ps

The repair ended on the slot inputs' class, now 237.3 ps short at SS
(``slot_addr[127]`` into ``u_request.e1_line_above[29]``). Two terms make
it up. The pin of slot 3's address stands at the east end of the north edge,
and four 16x and 12x buffers carry it about 400 um to the compares, 430 ps
in all. And the E1 registers that take the compares are clocked at
503.4 ps, 112.5 ps ahead of the 615.9 ps from which the port budget counts,
so the tree's copies of the request stage's gate lead the mean by more than
the plan's 60 ps. The first term needs the compares near each slot's pins
or after the E1 registers (a structural change, since grouping the pins
failed in ``top_pin_groups``); the second is the tree's.

Global route
------------

The global route needed 7 extra rounds and 7 min 47 s and left no
overflow, with 41.4% of M2's derated tracks in use, 39.2% of M4 and 30.4%
of M6 (third pass: 37.5%, 36.1% and 30.6%). On the global routes, before
their repair, setup read -305.0 ps at SS (TNS -310,404 ps) and hold
-49.5 ps at SS and -45.5 ps at FF. The repair inserted 1,096 hold buffers and then
read setup -308.6 ps at SS (``u_miss.entry_valid[5]`` into ``cmd_tag[16]``,
the miss tracker's command to the banks; TNS -305,137 ps), hold -61.8 ps at
SS and -48.3 ps at FF on a few slot write-data inputs (TNS -75.5 ps and
-84.8 ps), and fast-corner setup -30.5 ps. The stage took 38 minutes.

The global route's placement is drawn in ``kowhai_lsu_grt_frozen.png``
(macros and blocks grey, cells blue, signal pins red). The spine's cells
again stand in dense bands along its north edge and across its middle.

Not run: detailed route, finish and sign-off of this top; the trees'
figures against the plan beyond the mean arrival.
