Top: miss-entry gate enables, late pseudo-LRU installs and centred slot pins
============================================================================

The top was built from synthesis to its global route on the routed bank of
``bank_route_sixth``, rebuilt for this run from an empty build folder at
commit ce5a663 (``make -j 3 views-bank``, 41 minutes, the same figures as
before: finish setup -68.2 ps, hold +13.7 / -0.8 ps). The top ran at commit
7471158 with ``make NUM_THREADS=4 build/kowhai_lsu/5_1_grt.odb`` (58 minutes
beside the rev B bank's ECO). Three changes went in, each at a class of the
last class list (``top_tree_second``).

* Miss-entry gates (RTL). The worst path ran from ``u_miss.step`` through
  26 cells of the tracker's next-state logic into the enable of a miss
  entry's clock gate, whose clock pin leads the launching register by about
  158 ps (-273.7 ps). The gate now opens on any registered report and on any
  pending choice of its entry, and the exact entry write and victim choice
  select the data behind it, with the whole cycle. Two assertions check that
  each exact condition implies its superset.
* Pseudo-LRU installs (RTL). The 768 tree registers took each install in
  the cycle of its victim choice (-237.1 ps). An install is now registered
  and written a cycle later, and a read of the same set in between sees it
  through a bypass. The late write keeps the order of the tree's updates only
  if a victim's install meets no hit in its own cycle or the next, and two
  assertions check that. A first form that also covered the sweep's clears
  fired in ``test=reset_core`` at cycle 720, where hits still in flight from
  before the core reset meet the sweep. The sweep clears every set and is
  left out of the premise; the assertions as committed hold in every bench run.
* Slot pins (flow). The slot inputs reached the line compares ahead of the
  E1 registers through about 540 ps of wire from slot 3's pins at the east
  end of the north edge (-227.5 ps). ``pins_top.tcl`` now puts the slot
  valid, store, address and byte-enable pins in the middle of the north edge
  (x 227 to 313 um), slot by slot, and each slot's write and load data
  outward of them. The same order was tried on the first freeze's RTL at a
  placement density of 0.55 (``top_pin_groups``), where its global route
  kept 143 overflowing edges after 50 rounds. At the density of 0.40 this
  run's global route clears its overflow in 4 extra rounds (the third build
  below needed 50).

The top bench (``signoff run signoff/kowhai_lsu.toml --only bench``) passes
16 of 16 items with throughput 101.6%, before and after the second gate
change.

Placement
---------

Two worktrees were placed on the placed bank's abstract (``make
NUM_THREADS=4 place-top classes-top BANK_FROM=placed``): the commit before
the changes and the first two changes (gate enables from reports, centred
pins; the pseudo-LRU change came later). A scratch script outside make
grouped the failing endpoints by register at placement (ideal clocks):

.. list-table::
   :header-rows: 1

   * - figure at placement
     - before (ce5a663)
     - gates and pins
   * - setup WNS / TNS
     - -166.5 ps / -35,134 ps
     - -37.4 ps / -141 ps
   * - ``u_request.e1_line_above``, ``below``, ``same``
     - -166.5, -153.7, -109.4 ps, from ``slot_addr[119]``
     - none failing
   * - ``u_miss.u_plru.state``
     - -68.7 ps (768)
     - none failing
   * - ``u_return.e6_data``
     - -33.6 ps (15)
     - none failing
   * - ``freeze``, bank to bank ``frz_in``
     - -38.1, -47.1 ps
     - -37.4, -9.4 ps

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - sixth-pass bank, ce5a663 (``bank_route_sixth``)
     - this run
   * - tree: setup after repair at SS (TNS)
     - -137.4 ps (-149,575 ps)
     - -137.9 ps (-27,666 ps)
   * - tree: hold at SS / FF
     - +8.3 / -21.9 ps
     - -2.2 / -10.9 ps
   * - global route: usage, overflow
     - not recorded, none
     - 29.0% of the derated tracks (M2 38.9%), none
   * - global route: setup after repair at SS (TNS)
     - -296.7 ps (-296,403 ps)
     - -231.3 ps (-80,184 ps)
   * - global route: hold at SS / FF
     - +0.9 / -19.3 ps
     - +8.3 / -7.7 ps
   * - global route: hold buffers
     - 1,262
     - 680
   * - cells after the global route (no fill or taps)
     - 57,173
     - 56,763

The tree's worst path is now an AXI input, ``axi_rid[0]`` at its 590 ps
budget into the refill's field-gate enable (-137.9 ps). After the global
route the worst path runs from ``u_bank1/miss_line[13]`` (517.6 ps after the
bank's clock pin, then 300 ps of port buffers and wire) through the early
read's copyback compare (``early_send``) into entry 0's gate enable
(-231.3 ps). This is the one term of the entry gate's enable that is still
exact. Next come ``u_miss.report_line`` into ``u_miss.entry_line`` through
the report's entry match and placement count (-196.9 ps), now at a data
input. A scratch class list of the global route's database (propagated
clocks, placement parasitics, so about 100 ps kinder than the stage's own
report) orders the inner classes so: ``fill_data`` into bank 0 (119
endpoints), the return data ``u_return.e6_data`` and the lane registers
(337 and 310 endpoints), the miss-entry gates (7), ``u_miss.entry_line``
(89) and ``u_miss.tree_state`` (3). Its output-port figures are not valid,
because the script did not apply the ports' clock latencies. The global
route's placement is drawn in ``kowhai_lsu_grt_gates.png`` (macros and
blocks grey, cells blue, signal pins red).

Cell padding
------------

The detailed routes of the spine (``top_route_second``, ``top_route_third``)
ended with most of their markers on M2 end-of-line rules in the spine's two
dense bands, while most of its rows stay empty, and a lower target density
had not spread them. A second build of the same top (commit d764a90, in a
worktree of its own with three threads a stage, beside this run) padded the
cells two sites a side in global placement and one site in detailed
placement, the tree and the global route's legalization. The bank does not
set the padding, and its stages were kept from rebuilding (``make -o`` on the
stamps of the five changed stage scripts), so both builds stand on the same
bank.

.. list-table::
   :header-rows: 1

   * - figure at the global route, after repair
     - this run (7471158)
     - padded (d764a90)
   * - tree: setup at SS (TNS)
     - -137.9 ps (-27,666 ps)
     - -136.8 ps (-40,680 ps)
   * - usage, overflow
     - 29.0% (M2 38.9%), none
     - 29.2% (M2 41.2%), none
   * - setup at SS (TNS)
     - -231.3 ps (-80,184 ps)
     - -181.2 ps (-73,114 ps)
   * - hold at SS / FF
     - +8.3 / -7.7 ps
     - -11.7 / -32.7 ps
   * - global route: extra rounds to clear overflow
     - 4 (2.5 min)
     - 47 (57 min), with the clock net's non-default rule dropped
       (``GRT-0273 Disabled NDR (to reduce congestion) for net: clk``)
   * - whole build, synthesis to global route
     - 58 min (four threads)
     - 105 min (three threads)

The padded top's worst setup paths are ``req_data`` into bank 3 (-181.2 ps),
bank 3's return data into ``u_return.e6_data`` (-172.7 ps) and the early
read into entry 0's gate (-154.4 ps). Its hold repair stopped at the copyback
line buffer's ``ce_in`` (-33.0 ps at the repair's own estimate, ``RSZ-0064``
unable to repair within margin), and the input ports' write data keep
-25.4 ps at FF. The cells now fill more of the spine's rows
(``kowhai_lsu_grt_pad.png``: macros and blocks grey, cells blue, signal pins
red). Whether the padding lowers the router's M2 markers can be told only by
a detailed route, which was not run. The padding gained 50 ps of setup but
left hold at the line buffer's enable, and its global route took 47 extra
rounds and dropped the clock's wide-wire rule, so it was taken out again
(f5e89ae) and is not part of the flow. The third build below, without
padding, ran into the same long global route and the same dropped rule, so
the global route's trouble is not the padding's own: the top's global route
stands near its capacity, and small changes of the placement tip it either
way.

Field registers and entry 0's gate
----------------------------------

A third build (commit 3ee1b04, in a worktree of its own at eight threads,
not merged) took the next two steps: the eleven command field registers
(``cmd_set``, ``cmd_way``, ``cmd_newline``) select their hold value instead
of sitting behind ``u_miss.u_field_gate``, whose enable the late AXI ID
missed by 137.9 ps at the tree, and entry 0's gate opens on any new miss
(``detect``) with the early read's exact condition behind it. The bench
passes 16 of 16 items with an assertion that the early read implies a new
miss.

.. list-table::
   :header-rows: 1

   * - figure
     - this run (7471158)
     - third build (3ee1b04)
   * - tree: setup at SS (TNS)
     - -137.9 ps (-27,666 ps), ``axi_rid[0]`` into the field gate
     - -155.6 ps (-31,128 ps), ``axi_rid[0]`` into ``cmd_set[2]``
   * - tree: hold at SS / FF
     - -2.2 / -10.9 ps
     - -16.0 / -22.3 ps
   * - global route: extra rounds, clock rule
     - 4, kept
     - 50, dropped (``GRT-0273``)
   * - global route: setup before repair at SS
     - -242.1 ps
     - -1,563.6 ps

The field registers fail on the same AXI input by more than their gate did,
since the path through the entry select is the port's budget and not the
gate's lead, and its global route, too, lost the clock's wide-wire rule.
The build was stopped in the global route's repair, so the effect of entry
0's gate change at the global route was not read, and neither change was
taken into the flow.

The top is not yet a candidate for a detailed route. The next steps at their
causes are the global route's margin (the reason that some placements
drop the clock's wide-wire rule), entry 0's gate change on a placement
whose global route keeps that rule, the report's entry match one stage
earlier, and the return data, whose structural fix is
DR-17.

The changed RTL of commit 7471158 passes the top's lock, design, bench,
coverage and mutants checks (``make check-top``, 818 s), with the known
four surviving mutants (90, 91, 102 and 106).

Not run: detailed route, finish and sign-off of this top.
