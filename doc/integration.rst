Kowhai-LSU integration notes
============================

Kowhai-LSU is the data side of one media VLIW core, the load/store unit and a
64 KB four-way L1 data cache, built in ASAP7 for 850 MHz at the SS corner
(0.63 V, 100 C). You place its top level, ``kowhai_lsu``, as one hard block
for each core, with the north edge against the core that it serves, the south
edge towards the L2 and the west edge on the register ring. The top contains
four copies of the bank partition ``lsu_bank`` (``u_bank0`` to ``u_bank3``),
which you reach only through the top's pins. What the ports do is given in the
Kowhai-LSU interface, and these notes do not repeat it.

The block is not signed off. Its RTL is frozen at rev A in commit b7c47b0
(section "RTL freeze" of the Kowhai-LSU design plan), and that RTL has so far
been synthesized and placed only (run rtl_second_placement). The routed
figures below come from the RTL of the first freeze, commit 683236e, and each
table says which RTL a figure rests on. Timing figures through an SRAM are
estimates, because the SRAMs' Liberty views are generated from the macro sizes
and not characterised. No make target builds the hand-off views yet (LEF,
Liberty, netlist, SPEF and SDC of the top). The outline, pins and grid below
are therefore taken from the flow's settings and from the routed top of run
top_route_second.

Outline
-------

The banks stand in two rows of two, with an east-west spine between the rows
that carries the request and result buses, the top's logic and its four macros
(two line buffers and two mask files). The north banks (``u_bank0`` west,
``u_bank1`` east) are placed R0 and the south banks (``u_bank2`` west,
``u_bank3`` east) MX, so that the pin edge of each bank faces the spine. The
banks of a row stand 4.32 um apart, against the specification's limit of 8 um
for channels between partitions. The refill line buffer stands at the east end
of the spine, and the copyback line buffer at the west end with its two mask
files across an 18 um pin channel from it. Banks and macros carry a 2 um halo,
and the core lies 2.16 um inside the die on each side.

The spine's height is derived at each build from the nets that cross its
middle, which may take 65% of the M4 and M6 tracks there. Before the first
freeze this gave 97.74 um for 1,734 crossing nets (run top_spine_height).

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core
     - specification's limit
     - run
     - RTL
   * - ``kowhai_lsu``
     - 534.8 x 306.7 um (164,039 um2)
     - 530.5 x 302.4 um (160,422 um2)
     - die at most 165,000 um2
     - top_route_second
     - first freeze (683236e)
   * - ``kowhai_lsu``
     - not recorded
     - 161,350 um2 at placement
     - die at most 165,000 um2
     - rtl_second_placement
     - frozen (b7c47b0)
   * - ``lsu_bank``
     - 263.1 x 102.3 um (26,922 um2)
     - 26,137 um2
     - die at most 27,000 um2
     - bank_route_third
     - first freeze (683236e)
   * - ``lsu_bank``
     - 264.4 x 102.3 um (27,054 um2)
     - 26,267 um2
     - die at most 27,000 um2 (missed by 0.2%)
     - bank_route_fourth
     - frozen (b7c47b0)

The bank's outline of the frozen RTL is recorded. The top's follows from the
bank's by the same rules, but its width and height have not been recorded
on the routed bank. Use the first freeze's top outline for planning only.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - order along the edge
   * - north
     - M7
     - ``clk``, ``rst_n``, ``slot_*``, ``load_*``, ``freeze``
     - 1,231
     - slot by slot from west to east, with ``clk``, ``rst_n`` and
       ``freeze`` between slots 1 and 2 at the middle
   * - south
     - M7
     - ``axi_*``
     - 394
     - the write address, write data and write response channels in the
       west beside the copyback buffer, then the read channels in the east
       beside the refill buffer
   * - west
     - M6
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - 36
     - within the spine
   * - east
     - M6
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 44
     - within the spine

The north and south pins spread over the whole edge from 4.32 um inside each
corner. They keep 0.6 um clear of each pair of M7 supply straps, because over
a bank the top has no horizontal layer and runs each port net straight down
its pin's column on M7. The west and east pins stay between the bank rows,
where the top owns M6. The 1,705 pins of the routed top passed the project's
check of pin sides and layers (run make_signoff_first, first freeze). The pin
positions of the frozen RTL have not been recorded.

Layers and blockages
--------------------

.. list-table::
   :header-rows: 1

   * - use
     - ``kowhai_lsu``
     - ``lsu_bank``
   * - signal routing
     - M2 to M7
     - M2 to M6
   * - clock routing
     - M4 to M7
     - M4 to M6
   * - rails
     - M1 and M2
     - M1 and M2
   * - power straps
     - M5, M6 and M7
     - M5 and M6
   * - supply pins
     - M7
     - M6
   * - signal pins
     - M7 north and south, M6 west and east
     - M5, on the edge that faces the spine

M1 carries only the cells' pins and rails. The specification allows M1 to M7
at the top and M1 to M6 in the partitions. The top's detailed router does not
use M8, and the global router sees M8 only as a layer without capacity, which
keeps it from treating M7 as the last layer over the banks.

The top's abstract has not been written. Treat M1 to M7 as blocked over the
whole outline, since the top's port nets run north to south over the banks
on M7 and its M7 supply straps cover the die. M8 and the layers above are
yours. The bank's abstract, which the top is built on, blocks each layer that
carries shapes over the whole bank.

Supplies
--------

The block has one voltage domain with one supply pair, ``VDD`` and ``VSS``.
The top's grid is given below. Spacing is the gap between the ``VDD`` and the
``VSS`` strap of a pair, and offsets count from the core's edge.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - direction
     - width (um)
     - spacing (um)
     - pitch (um)
     - offset (um)
   * - M1, M2
     - rails along the rows
     - east to west
     - 0.018
     -
     - 0.54
     - 0
   * - M5
     - straps
     - north to south
     - 0.12
     - 0.072
     - 5.4
     - 1.35
   * - M6
     - straps
     - east to west
     - 0.288
     - 0.096
     - 10.8
     - 2.7
   * - M7
     - straps and the top's supply pins, over the whole die
     - north to south
     - 0.288
     - 0.096
     - 10.8
     - 2.7
   * - M5
     - extra straps over each copyback mask file
     - north to south
     - 0.12
     - 0.42
     - 1.08
     - 0.27
   * - M6
     - extra straps over each copyback mask file
     - east to west
     - 0.288
     - 0.252
     - 2.16
     - 0.54

Each bank has M5 straps like the top's and M6 straps at the same figures as
the top's M6, and the bank's M6 straps are its supply pins. The top's M7
straps land on them through V6 arrays at a cut pitch of 0.34 um and 0.08 um,
which the kit's V6 spacing rule needs. The line buffers' M4 supply pins join
the M5 straps. The extra straps over the mask files came with run
top_route_third and have not been through a sign-off run.

The M7 straps are the block's only supply pins. You must run horizontal
straps of both nets on M8 across the whole outline, with V7 vias onto the
M7 straps of the same net that they cross, and carry the supplies up from
there in your grid. Because sign-off feeds each supply at the level's pins on
their highest layer, the block's drop figures take the M7 straps as ideal
sources. The drop in your grid down to M7 is not part of the block's budget.

.. list-table:: Power over each level's workload
   :header-rows: 1

   * - level
     - power
     - covers
     - run
     - RTL
   * - ``lsu_bank``
     - 47.9 mW
     - one bank, SRAMs at 0.1 mW per kbit
     - bank_route_third
     - first freeze
   * - ``kowhai_lsu``
     - 29.7 mW
     - the top's cells and SRAMs, the banks not included
     - top_route_second
     - first freeze

The power of the whole block has not been measured as one figure.

IR drop
-------

The specification allows a static drop of 3% on each rail, counting each SRAM
at 0.1 mW per kbit. The drops of the two levels add, and the specification's
limits share the 3% as 1.0% in a bank and 2.0% at the top.

.. list-table::
   :header-rows: 1

   * - level
     - specification's limit
     - ``VDD``
     - ``VSS``
     - run
     - RTL
   * - ``lsu_bank``
     - 1.0%
     - 1.31%
     - 1.17%
     - bank_route_fourth
     - frozen (b7c47b0)
   * - ``lsu_bank``
     - 1.0%
     - 0.89%
     - not recorded apart
     - bank_route_third
     - first freeze
   * - ``kowhai_lsu``
     - 2.0%
     - 3.96%
     - 3.46%
     - top_route_second
     - first freeze
   * - both levels added
     - 3.0%
     - 4.85%
     - 4.19%
     - make_signoff_first
     - first freeze
   * - ``kowhai_lsu`` with the mask-file straps, the flow's analysis
     - 2.0%
     - 0.77% (4.8 mV)
     - 4.4 mV
     - top_route_third
     - first freeze

The top's drop over 0.8% stood only at the two copyback mask files at the
west end of the spine, which the old grid crossed with one or two M5 straps of
each net. The last row is not a sign-off figure. It comes from OpenROAD's grid
analysis of the global-route database with an activity of 0.1 on all nets,
which put the old grid at 4.7% at the same place. Sign-off's IR check has not
run on the new grid, and the frozen RTL has not been analysed.

Note that the top's figure rests on the power of the top's cells and
SRAMs, which leaves out the current that the M7 straps carry down to the
banks, while the bank's figure is fed at the bank's M6 pins. The drop along
the top's straps to the banks is therefore counted in neither figure.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - functional mode
     - scan shift
     - relation
   * - ``clk``
     - north edge, M7
     - 1,176.5 ps (850 MHz)
     - 10,000 ps (100 MHz)
     - core clock
   * - ``ring_clk``
     - west edge, M6
     - 10,000 ps (100 MHz)
     - 10,000 ps (100 MHz)
     - asynchronous to ``clk``

Both clocks are constrained with 35 ps of setup and 8 ps of hold uncertainty
and a 5% derate early and late. The period of 1,176.5 ps is the constraints'
rounding of 1,176.47 ps. The signals that cross between the two clocks pass
two-flop synchronizers inside the block, and the block needs no phase
relation between them.

Port delays count from the mean clock arrival at the block's registers,
not from the ``clk`` pin. Your registers that launch into the block or
capture from it must therefore be clocked one insertion delay after the
block's ``clk`` pin. The plan's target is 560 ps at SS. The figures below are
at SS unless a row says otherwise. The targets are those of section "Clock
trees" of the Kowhai-LSU design plan, except the one marked as sign-off's bar.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
     - met
     - run
   * - ``kowhai_lsu`` insertion delay, mean
     - 560 ps
     - 567.0 ps
     - no
     - top_route_second
   * - mean arrival over the registers of both levels
     -
     - 577.4 ps
     -
     - make_signoff_first
   * - ``kowhai_lsu`` insertion delay, mean at FF
     -
     - 332.5 ps
     -
     - top_route_second
   * - ``kowhai_lsu`` register skew
     - 100 ps
     - 171.5 ps (501.2 to 672.7 ps)
     - no
     - top_route_second
   * - ``kowhai_lsu`` gate lead
     - 60 ps
     - 33.4 to 107.8 ps, mean 47.1 ps
     - no
     - top_route_second
   * - port registers off the mean, both levels
     - 29.4 ps
     - 722 of 23,244 more than 58.8 ps off. The count over 29.4 ps was not
       taken.
     - no
     - top_route_second, make_signoff_first
   * - port registers off the mean, sign-off of the top
     - 58.8 ps (sign-off's bar)
     - 105.7 ps at SS, 88.9 ps at TT, 77.6 ps at FF
     - no
     - top_route_second
   * - banks' registers off the top's mean
     - 20 ps
     - 4.7 to 19.3 ps (the tree's estimate)
     - yes, on the estimate
     - top_route_second
   * - ``lsu_bank`` insertion delay, mean
     - 280 ps
     - 279.8 ps
     - yes
     - bank_route_third
   * - ``lsu_bank`` register skew
     - 60 ps
     - 66.0 ps (frozen RTL); 98.5 ps (247.1 to 345.7 ps, first freeze)
     - no
     - bank_route_fourth, bank_route_third
   * - ``lsu_bank`` insertion delay, mean, frozen RTL
     - 280 ps
     - 277.0 ps
     - yes
     - bank_route_fourth
   * - ``lsu_bank`` gate lead
     - 60 ps
     - 35.7 to 80.6 ps, mean 48.6 ps
     - no
     - bank_route_third
   * - ``ring_clk`` tree
     -
     - 112 registers within 5.6 ps. The insertion delay was not recorded.
     -
     - top_route_first

The measured figures in this table rest on the first freeze's RTL. The third
pass of the top put the registers' mean arrival at 600.7 ps at the clock-tree
stage, with the banks' registers 5.9 to 20.8 ps after it by the tree's
estimate (run top_route_third), but that route did not reach sign-off. The
clock trees of the frozen RTL have not been built, and the insertion delay at
TT has not been recorded.

Port budgets
------------

The top's functional constraints give each port a delay outside the block,
counted from the mean clock arrival as above. The block keeps the rest of the
period less the 35 ps of setup uncertainty. The minimum delays are 0 ps, so
the block alone holds its inputs and you may change an input from the clock
edge on. Your registers that capture the outputs are likewise taken to need
no hold time after that edge. Inputs are driven by a ``BUFx4_ASAP7_75t_R``,
and outputs are loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - delay outside (ps)
     - the block keeps (ps)
   * - ``slot_valid``, ``slot_store``, ``slot_addr``, ``slot_be``,
       ``slot_wdata``
     - in
     - ``clk``
     - 470
     - 671.5
   * - ``load_valid``, ``load_data``, ``freeze``
     - out
     - ``clk``
     - 530
     - 611.5
   * - ``axi_*`` inputs
     - in
     - ``clk``
     - 590
     - 551.5
   * - ``axi_*`` outputs
     - out
     - ``clk``
     - 590
     - 551.5
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - ``ring_clk``
     - 4,000
     - 5,965
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - ``ring_clk``
     - 4,000
     - 5,965
   * - ``scan_en``, ``scan_in[19:0]``
     - in
     - ``clk``
     - 470
     - 671.5
   * - ``scan_out[19:0]``
     - out
     - ``clk``
     - 530
     - 611.5
   * - ``scan_in[20]``, ``scan_out[20]``
     - in, out
     - ``ring_clk``
     - 4,000
     - 5,965
   * - ``test_mode``
     - in
     -
     - held at 0
     -
   * - ``rst_n``, ``ring_rst_n``
     - in
     -
     - none
     - 1,176.5 from the pin to the registers, no hold check

In scan shift, all ports have 4,000 ps each way against the 100 MHz clocks.
The Bank port budgets document splits the paths between the top and the banks
inside the block. Those budgets do not reach your side, because the top times
the banks on their routed Liberty views.

The L2's side of the AXI port must return the four beats of a burst in order
and not interleave them with another burst (a read data interleaving depth
of one), though bursts may return in any order. The block uses ``ARID`` 0 to
7 and ``AWID`` 8 to 15, with up to eight reads and eight writes outstanding,
and does not act on ``RRESP`` or ``BRESP``. The ring node's address is fixed
at 1, so two Kowhai-LSU blocks cannot both be reached on one ring.

The budgets are not met yet at the ports (run top_route_second, first
freeze). Hold fails by 58.6 ps at SS from ``slot_wdata`` and ``axi_rdata`` to
their first registers, which are clocked up to 106 ps after the mean. Until
this is closed, those inputs must stay stable for 58.6 ps after the edge.
After the third pass's global route, whose hold repair saw these inputs,
hold stood at +9.0 ps at SS and -5.6 ps at FF (run top_route_third), but that
route did not reach sign-off. The frozen
RTL's placement misses the slot input budget by 94.1 ps, from ``slot_addr``
into the line compares ahead of the E1 registers (run rtl_second_placement).
Output setup on ``scan_out`` from ``u_bank0`` fails by 24.3 ps.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - assertion
     - release
     - shortest pulse
   * - ``rst_n``
     - ``clk``
     - asynchronous
     - after two ``clk`` edges, through a synchronizer
     - low over at least one rising edge of ``clk``
   * - ``ring_rst_n``
     - ``ring_clk``
     - asynchronous
     - after two ``ring_clk`` edges, through a synchronizer
     - not given by the specification

The specification defines a reset of each domain alone, and it states no
order between the two resets.

A reset of ``rst_n`` clears the pipeline, the store buffers, the miss
tracker, the LRU state and the copyback buffer, drops any load result and
sweeps the tags. ``freeze`` is high from the assertion until the sweep of 256
cycles after the release ends, and the core holds throughout. An access in
the first cycle that is not frozen is served normally. The AXI valid and
ready outputs are low from the assertion itself, before any edge of ``clk``.
You must reset the L2's side of the AXI port with ``rst_n`` and end all
transfers in flight there, because the block keeps no record of what it issued
and reuses its IDs after the reset. The ring keeps working, and a ring access
to the block during the core reset gets an error response.

The core domain takes a legal ``rst_n`` pulse at two or more rising edges, and
each bank, which registers the reset, at as many edges one cycle later,
within the sweep. A pulse that holds no rising edge of ``clk`` is not
supported. It reaches only the synchronizer's asynchronous reset and can
leave the core unreset, fully reset, or reset at a single edge, after which
set 0 can take another set's tags.

A reset of ``ring_rst_n`` clears the ring node and abandons a register access
in flight. A write that has reached the core domain still takes place, and
no response is sent for it. The cache keeps running. The ring port samples its
first flit at the third rising edge of ``ring_clk`` after the release and
drops flits until it first sees ``ring_in_valid`` low.

Both reset ports are bounded by one core period from the pin to the
registers, with no hold check. You can therefore drive them from either
clock domain or from none.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``ring_clk``
     - port delays
   * - functional (``func``)
     - 0
     - 0
     - 1,176.5 ps
     - 10,000 ps
     - as in the port budgets
   * - scan shift (``shift``)
     - 1
     - 1
     - 10,000 ps
     - 10,000 ps
     - 4,000 ps each way

``test_mode`` opens the clock gates through their test enable. No constraint
mode covers a capture cycle (``scan_en`` low with ``test_mode`` high), and no
capture has been timed or simulated.

.. list-table:: Chains
   :header-rows: 1

   * - chains
     - clock
     - contents
     - flops a chain, first freeze (run make_signoff_first)
     - flops a chain, frozen RTL (synthesis, not stitched)
   * - 0 to 15
     - ``clk``
     - chain ``n`` runs through chain ``n mod 4`` of ``u_bank(n div 4)``
     - 1,578 or 1,579
     - about 1,611 (6,441 flops a bank)
   * - 16 to 19
     - ``clk``
     - the top's ``clk`` flops
     - 1,548 or 1,549
     - about 1,661 (6,754 flops at the top)
   * - 20
     - ``ring_clk``
     - the top's ``ring_clk`` flops
     - 110
     - not recorded

A chain holds at most 1,700 flops, which shift in 17 us at 100 MHz. Chain 20
shifts on ``ring_clk``, so you must clock ``ring_clk`` as well during shift.
Each chain's first flop takes its ``scan_in`` bit through a port buffer at the
pin. Each chain's last flop passes an AND gate with ``scan_en``, so
``scan_out`` is low in functional mode. ASAP7's scan flop has only an
inverted output, so a chain with an odd number of flops returns the pattern
inverted. A chain stays on one clock and has no lockup latch. The top's four
reset synchronizer flops have an asynchronous reset and no scan twin, and are
on no chain.

The scan shift simulation passed through all 21 chains of the routed top
(run make_signoff_first, first freeze), with ``scan_en``, ``test_mode`` and
both resets held high and both clocks from one source. That is the only
condition under which shift has been checked. It has not run on the frozen
RTL, whose chains have not been stitched.

Rev A and rev B
---------------

Both revisions ship. Rev B, the B stepping, takes two functional changes that
arrived after netlist freeze, as ECOs on rev A's routed databases. The
floorplan, macros, pins, power grid and clock tree stay frozen, and neither
change adds a flop, a port or a clock gate. These notes therefore hold for
both revisions. What differs is when ``freeze`` is high.

.. list-table::
   :header-rows: 1

   * - change
     - level
     - what you see at the ports
   * - forced store-buffer drains two entries before full
     - ``lsu_bank``
     - ``freeze`` rises for a forced drain when a bank's entries plus its
       pending store passes would exceed ``STORE_BUFFER_DEPTH`` - 2 rather
       than ``STORE_BUFFER_DEPTH``, so store-heavy code sees more frozen
       cycles. The smallest working depth
       rises from five to seven, within the built depth of 24.
   * - a shared load pass in a cluster
     - ``kowhai_lsu``
     - when slots 0 and 1, or slots 2 and 3, are both loads of one 16-byte
       granule in a bundle, they share one bank access. That bank then needs
       one pass fewer, and the bundle one frozen cycle fewer when that bank
       was the busiest. Each slot still gets its own window.

The load latency stays seven cycles plus any frozen cycles in both
revisions. The Kowhai-LSU interface describes rev A only. Rev B's rules are
in the Rev B RTL patches document, sections "Forced drains two entries before
full" and "Shared load pass in a cluster".

Rev B has not been built. The bank's ECO was tried on the first freeze's
routed bank, where it added 48 cells and removed 49 (0.15% of 31,971 against
the 1% limit), routed with no marker and passed the equivalence, RTL, frozen,
placement and goals checks, with setup 30 ps worse at the patched register
(-135.2 ps at SS on the flow's extraction, run revb_eco_bank). The top's ECO
has a proved patch of 470 added and 145 removed cells against a limit of 538
but has not been placed or routed (run revb_eco_top). Neither level has had a
whole sign-off run in rev B.

Open misses
-----------

The items below are open, and each stands in the sign-off pending list with
its figure. The layout items rest on the first freeze's RTL unless the row
says otherwise.

.. list-table::
   :header-rows: 1

   * - item
     - what is missed
     - figure
     - run
     - state
   * - ``lsu_bank:slack``
     - bank setup and hold
     - setup -108.4 ps at SS on 859 of 14,333 endpoints (-25.6 ns in all),
       from ``rst_n`` and ``frz_in`` to the gate copies' enables and through
       the freeze select to the data SRAMs. Output setup -54.5 ps on 67 of
       345 outputs, the store flag to ``res_data`` in a frozen cycle. Hold
       -7.5 ps at FF on two ``fill_data`` inputs to a data SRAM.
     - bank_route_third
     - open
   * - ``lsu_bank:clocks``
     - bank clock-pin slew and port register skew
     - slew 69.4 ps at TT against 60 ps on 9 of 6,314 pins, behind a gate
       copy whose registers span 47 um. Port skew 65.9 ps at SS against
       58.8 ps on 10 of 4,794 port registers.
     - bank_route_third
     - open
   * - ``lsu_bank:electrical``
     - bank signal slew
     - over the 320 ps limit on 39 pins at SS and 53 at FF, worst 343.5 ps,
       on the enables and the ``test_mode`` net of the 715 clock gates, with
       no repair after routing
     - bank_route_third
     - open
   * - ``lsu_bank:record``
     - bank sign-off record
     - no record row, since the bank is not yet a sign-off candidate
     - bank_route_third
     - open
   * - ``kowhai_lsu:routing``
     - top routing
     - 27 of 30 routing items fail, with 5,315 router markers (4,768 in the
       spine) and 611 shorts after a detailed route stopped at two
       iterations. The third pass ended iteration 0 with 25,081 markers
       and iteration 1 with 4,815, and did not finish.
     - top_route_second, top_route_third
     - open
   * - ``kowhai_lsu:ir``
     - top static IR drop
     - 3.96% on ``VDD`` and 3.46% on ``VSS`` against 2.0%, at the copyback
       mask files. The new straps give 0.77% in the flow's analysis, not
       yet through sign-off.
     - top_route_second, top_route_third
     - open
   * - ``kowhai_lsu:drc``
     - top DRC
     - 477 deck markers in 10 rules in 335 of 1,674 windows, most in the
       unconverged spine. Two V6 markers at (186.3, 306.5) and
       (370.9, 150.5) are not yet traced.
     - top_route_second
     - open
   * - ``kowhai_lsu:lvs``
     - top LVS
     - 286 shorts, ``VDD`` to ``VSS`` among them, from the unconverged route
     - top_route_second
     - open
   * - ``kowhai_lsu:slack``
     - top setup and hold
     - setup -226.6 ps at SS on 2,024 of 17,800 endpoints (-142.3 ns in
       all), the request decode from ``u_request.e1_addr`` to ``req_pass``.
       Output setup -24.3 ps on 4 of 757 outputs, ``u_bank0/scan_out`` to
       ``scan_out``. Hold -58.6 ps at SS, -53.2 ps at TT and -53.5 ps at
       FF from ``slot_wdata`` and ``axi_rdata`` to their first registers.
     - top_route_second
     - open
   * - ``kowhai_lsu:clocks``
     - top port register skew and clock-pin slew
     - port skew 105.7 ps at SS against 58.8 ps on 102 of 1,621 port
       registers (88.9 ps at TT, 77.6 ps at FF). Clock-pin slew 117.2 ps at
       TT against 60 ps on 75 of 6,308 pins.
     - top_route_second
     - open
   * - ``kowhai_lsu:electrical``
     - top signal slew
     - over 320 ps on 506 pins at SS, 150 at TT and 156 at FF, worst
       447.1 ps, on the request stage's gate enables and the input port
       buffers
     - top_route_second
     - open
   * - ``kowhai_lsu:levels``
     - hierarchy check
     - fails because the bank's whole run is OPEN
     - top_route_second
     - open
   * - ``kowhai_lsu:record``
     - top sign-off record
     - no record row, since the top is not yet a sign-off candidate
     - top_route_second
     - open
   * - ``top_cells``
     - size of the top
     - 46,272 synthesized cells against 18,000 planned, frozen RTL
     - rtl_second_placement
     - open
   * - ``flat_timing``
     - timing across both levels
     - setup -226.6 ps at SS and -5.3 ps at TT (``axi_rid`` into the miss
       unit). Hold -45.8 ps at SS, -45.7 ps at TT and -48.4 ps at FF in
       both modes, from ``axi_rdata`` and ``slot_wdata``.
     - make_signoff_first
     - open
   * - ``flat_port_arrivals``
     - port registers' clock across both levels
     - 722 of 23,244 more than 58.8 ps off the mean at SS, 369 at TT and
       100 at FF. Worst ``u_miss.u_refill.receive_data[72]`` at 672.7 ps
       against a mean of 577.4 ps.
     - make_signoff_first
     - open
   * - ``bank_utilization``
     - bank utilization
     - 48.1% against 48%
     - bank_route_third
     - open
   * - ``ir_drop_total``
     - IR drop across both levels
     - 4.85% on ``VDD`` and 4.19% on ``VSS`` against 3%
     - make_signoff_first
     - open
   * - ``make_signoff_from_empty``
     - clean rebuild
     - ``make signoff`` has not rebuilt both levels from an empty build
       folder in one invocation
     - make_signoff_first
     - open
   * - ``placement_setup``
     - setup at placement, frozen RTL
     - top -94.1 ps at SS against -59 ps, ``slot_addr`` into the line
       compares ahead of E1. Spine back -11.0 ps into the return stage's
       lane gates. The bank's -30.6 ps is within its target.
     - rtl_second_placement
     - open
   * - ``clock_tree_targets``
     - the plan's clock-tree targets
     - bank skew 98.5 ps against 60 ps, top skew 171.5 ps against 100 ps,
       top insertion 567.0 ps against 560 ps, gate lead up to 107.8 ps
       against 60 ps. No tree of the frozen RTL has been built.
     - bank_route_third, top_route_second
     - open
   * - ``review_open``
     - open findings of the design review
     - DR-16, a store-buffer freeze copy to about 96 gate enables, -42.1 ps
       before the tree. DR-17, ``res_side`` and ``res_slots`` to the top's
       lane gates, -50 ps estimated and -11.0 ps at placement. DR-18, 53 to
       56 ps of OCV between bank trunks that no budget counts. DR-24, a
       store buffer depth of 24 without a functional reason.
     - design review table
     - open
   * - ``mutant_survivors``
     - bench strength
     - surviving mutants 95, 96, 100 and 108 of the bank and 14, 19, 90,
       91, 102 and 106 of the top, frozen RTL. Both levels pass their
       mutant bars.
     - sign-off mutants at 598a339
     - open
   * - ``reference_model_cases``
     - reference model self-test
     - nine of the fourteen reference cases still hold the four-entry
       tracker's counts and fail
     - none
     - open
   * - ``revb_top_eco``
     - rev B at the top
     - patch stage only (470 cells added, 145 removed, 44 registers
       proved), not placed, routed or signed off
     - revb_eco_top
     - open
   * - ``revb_signoff``
     - rev B sign-off
     - no whole sign-off run at either level. ``make signoff`` does not yet
       run the ECO stages.
     - revb_eco_bank
     - open
   * - ``handoff_views``
     - hand-off views
     - no make target builds the GDS, LEF, Liberty at SS, TT and FF,
       netlists, SPEF and SDC of both levels and revisions
     - none
     - open
   * - ``release_1_0``
     - release
     - no release, since neither level signs off and ``make signoff`` has
       not run both revisions from a clean checkout
     - none
     - open

The items that reach your side are the port hold, the port registers'
spread and the insertion delay (which set the clock you must deliver), the
top's IR drop, DRC and LVS, and the missing hand-off views.
