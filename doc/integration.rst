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

The block is not signed off. Its RTL is frozen at rev A in commit 6418be4
(section "RTL freeze" of the Kowhai-LSU design plan). Both levels are routed
with no router marker and have had whole sign-off runs: the bank is SIGNOFF
OPEN with 25 checks passing and none failing (run bank_route_sixth), and the
top SIGNOFF OPEN with 24 passing and none failing (run top_route_fourth).
Each open item is listed under "Open misses". Timing figures through an SRAM
are estimates, because the SRAMs' Liberty views are generated from the macro
sizes and not characterised. ``make handoff`` writes the hand-off views (GDS,
LEF, Liberty, netlist, SPEF and SDC) of both levels and both revisions, and
each of its four targets has built and checked its views on the present
routed databases. The top's rev B database is routed and has had a whole
sign-off run, SIGNOFF FAIL with 24 checks passing (run revb_eco_top).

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
     - 537.4 x 307.0 um (164,979 um2)
     - 161,350 um2
     - die at most 165,000 um2
     - top_frozen_tree, rtl_second_placement
     - frozen (b7c47b0)
   * - ``lsu_bank``
     - 263.1 x 102.3 um (26,922 um2)
     - 26,137 um2
     - die at most 27,000 um2
     - bank_route_third
     - first freeze (683236e)
   * - ``lsu_bank``
     - 264.4 x 102.3 um (27,054 um2)
     - 26,267 um2 (48.1% utilization routed)
     - die at most 27,000 um2 (missed by 0.2%)
     - bank_route_sixth, bank_route_fourth
     - frozen (b7c47b0)

The bank's core of the frozen RTL is sized at the specification's 48%
projected utilization, which sets its die 0.2% over the goal. The fifth and
sixth passes kept the fourth pass's outline. The top's die of the frozen RTL
was recorded at its clock tree on the fourth pass's bank, whose outline is the
same. The routed top of the third freeze (run top_route_fourth) has a die of
164,980 um2 and a core of 161,350 um2, within its 165,000 um2 goal.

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
     - the slot address, store, valid and byte-enable pins in the middle,
       slot by slot from west to east, with ``clk``, ``rst_n`` and
       ``freeze`` beside them, and each slot's write and load data outward
       of them, slots 0 and 1 to the west and slots 2 and 3 to the east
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

The top's abstract is written by ``make handoff-kowhai_lsu`` from the routed
top of run top_route_fourth. Treat M1 to M7 as blocked over the whole outline, since the top's port nets run north to
south over the banks on M7 and its M7 supply straps cover the die. M8 and the
layers above are yours. The bank's abstract, which the top is built on, blocks
each layer that carries shapes over the whole bank.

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
the M5 straps. In the frozen RTL's bank, each dirty-bit register file also has
M5 straps of its own at a quarter of the core pitch (1.35 um), joined to its
M4 pins and to the M6 straps (run bank_route_fifth). The extra straps over the
mask files came with run top_route_third and have not been through a sign-off
run.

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
     - 47.4 mW
     - one bank, SRAMs at 0.1 mW per kbit
     - bank_route_sixth
     - frozen (b7c47b0)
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
     - 0.76%
     - 0.62%
     - bank_route_sixth
     - frozen (b7c47b0)
   * - ``lsu_bank`` on the core grid alone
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
   * - ``kowhai_lsu``
     - 2.0%
     - 2.31%
     - within 2.0%
     - top_route_fourth
     - third freeze (6418be4)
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
run on the new grid since, and on the third freeze's routed top it puts the
worst drop at 2.31% on ``VDD`` inside ``u_bank3`` (403.1, 57.1 um), with
``VSS`` within its 2.0% (run top_route_fourth). How much of that drop is the
top's straps and how much the bank's own current has not been traced.

The bank's drop of the fourth pass stood at the dirty-bit register files,
which the core grid reached with one or two straps of each net. With their
own straps, the frozen RTL's bank is within its 1.0% share. The figure for
both levels added rests on the first freeze's bank (0.89%), since no top of
the frozen RTL has been routed.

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
relation between them. Around a ring reset, ``clk`` must run with a period
of at most four ``ring_clk`` periods (see "Resets").

Port delays count from the mean clock arrival at the block's registers,
not from the ``clk`` pin. Your registers that launch into the block or
capture from it must therefore be clocked one insertion delay after the
block's ``clk`` pin. The plan's target is 560 ps at SS. The figures below are
at SS unless a row says otherwise. The targets are those of section "Clock
trees" of the Kowhai-LSU design plan, except those marked as sign-off's bar.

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
   * - ``kowhai_lsu`` registers' mean arrival, frozen RTL with the tag change
     - 560 ps
     - 616.3 ps (573.8 to 714.3 ps, the tree's estimate), with the banks'
       pins balanced to it
     - no
     - top_tree_second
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
     - 256.0 ps (sign-off's ``clock_latency``), 277.0 ps in the fourth pass
     - no
     - bank_route_fifth, bank_route_fourth
   * - ``lsu_bank`` register skew
     - 60 ps
     - 167.2 ps, 66.0 ps in the fourth pass
     - no
     - bank_route_fifth, bank_route_fourth
   * - ``lsu_bank`` port registers off the mean
     - 58.8 ps (sign-off's bar)
     - 79.6 ps at SS (34 of 4,837 port registers over), 73.0 ps at TT,
       68.2 ps at FF
     - no
     - bank_route_sixth
   * - ``lsu_bank`` clock-pin slew at TT
     - 60 ps (sign-off's bar)
     - 53.3 ps
     - yes
     - bank_route_sixth
   * - ``lsu_bank`` gate lead, first freeze
     - 60 ps
     - 35.7 to 80.6 ps, mean 48.6 ps
     - no
     - bank_route_third
   * - ``ring_clk`` tree
     -
     - 112 registers within 5.6 ps. The insertion delay was not recorded.
     -
     - top_route_first

The bank's figures come from the frozen RTL's routed bank, and the top's from
the first freeze's routed top unless the row says otherwise. The fifth pass's
bank tree came out much wider than the fourth's, because the tree builder
clustered the clock gates four to a leaf buffer within 176 um. The sixth pass
clusters them ten within 50 um and keeps the bank's clock buffers out of the
repair, which took the port skew from 99.2 ps to 79.6 ps. Its own run did not
read its register skew and insertion delay, so those rows still give the
fifth pass. On sign-off's own registers in the top's run, the routed bank
reads a register skew of 102.0 ps and an insertion delay of 267.5 ps (run
top_route_fourth). The frozen RTL's top tree delays every leaf that leads the
registers' mean toward it and leaves late leaves as built, so 206 registers
stand more than 58.8 ps off the mean. On the routed top of run
top_route_fourth the clock pins stay within the 60 ps slew limit at TT, and
25 of 1,751 port registers stand more than 58.8 ps off the mean (90.1 ps at
most, ``cmd_set[0]``), and on sign-off's own registers the register skew is
155.7 ps and the insertion delay 654.0 ps.
The gate lead of the frozen RTL has not been measured in the bank, and at the
top only at the tree of run top_tree_balance (mean 51.0 ps, largest 69.5 ps).
The insertion delay at TT has not been recorded at either level.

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

The budgets are not met yet at the ports. On the third freeze's routed top
(run top_route_fourth), hold fails by up to 21.6 ps at FF on 63 slot inputs
(``slot_store`` and ``slot_wdata`` into their E1 registers), so those inputs
must stay stable for 21.6 ps after the edge until this is closed, and the
``freeze`` output misses its budget by 86.5 ps at SS, launched by
``u_bank3/frz_out``. A repair after routing on that top took setup at SS
from -279.2 ps to -239.7 ps by the flow's extraction, but once every net was
routed again hold at FF fell from -22.4 ps to -34.7 ps and 167 pins stood
over the slew limit, so the repair is not adopted (run top_route_repair).
On the first freeze's routed top
(run top_route_second), hold failed by 58.6 ps at SS from ``slot_wdata`` and
``axi_rdata`` to their first registers, which are clocked up to 106 ps after
the mean. Until this is closed, those inputs must stay stable for 58.6 ps
after the edge. Output setup on ``scan_out`` from ``u_bank0`` fails there by
24.3 ps. On the frozen RTL's top with the tag change, at its global route on
the fifth pass's bank (run top_tree_second), the slot inputs miss their
budget by 227.5 ps into the line compares ahead of the E1 registers, mostly
wire and buffers from the slot 3 pins at the east end of the north edge.
Hold there stands at -1.9 ps at SS and -29.0 ps at FF on the slot byte
enables and write data. With the slot address pins in the middle of the
north edge and the miss tracker's gate changes (run top_miss_gates_pins), on
the sixth pass's bank, the slot inputs no longer lead, the global route ends
at -231.3 ps after repair, and hold stands at +8.3 ps at SS and -7.7 ps at
FF. That top is the one routed in run top_route_fourth.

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
that the core domain takes in reset, up to the second rising edge of
``clk`` after the release, gets an error response and touches no register.

The core domain takes a legal ``rst_n`` pulse at two or more rising edges, and
each bank, which registers the reset, at as many edges one cycle later,
within the sweep. A pulse that holds no rising edge of ``clk`` is not
supported. It reaches only the synchronizer's asynchronous reset and can
leave the core unreset, fully reset, or reset at a single edge, after which
set 0 can take another set's tags.

A reset of ``ring_rst_n`` clears the ring node and its handshake, abandons a
register access in flight and leaves the registers as they are. A write that
the core domain has already taken still takes place, and no response is
sent for it. This holds for a pulse that holds no rising edge of
``ring_clk`` too, which clears the node at the next edge. The cache keeps
running. The ring port samples its first flit at the third rising edge of
``ring_clk`` after the release and drops flits until it first sees
``ring_in_valid`` low.

From the fall of ``ring_rst_n`` until the first register access after it,
``clk`` must run with a period of at most four ``ring_clk`` periods (40 ns
at 100 MHz). The handshake's core side sets its acknowledge at its first
``clk`` edge in the ring reset, and the node first reads the acknowledge for
a new request as sampled at the sixth ``ring_clk`` edge after the fall or
later. The limit leaves one ``ring_clk`` period for the acknowledge to reach
the node's synchronizer. With a slower ``clk``, the node can raise its first
request before the acknowledge is set and take the reset value as its
answer, so the access is answered without the error bit and not done.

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
     - flops a chain, frozen RTL
   * - 0 to 15
     - ``clk``
     - chain ``n`` runs through chain ``n mod 4`` of ``u_bank(n div 4)``
     - 1,578 or 1,579
     - about 1,611 (6,441 flops a bank, stitched in run bank_route_fifth)
   * - 16 to 19
     - ``clk``
     - the top's ``clk`` flops
     - 1,548 or 1,549
     - about 1,661 (6,754 flops at the top, synthesis of the freeze)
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
inverted. A chain stays on one clock and has no lockup latch. The top's six
reset synchronizer flops have an asynchronous reset and no scan twin, and are
on no chain.

The scan shift simulation passes through the routed bank's four chains
(1,610 and 1,611 flops) and all 21 chains of the routed top (chains 0 to 15
through the banks, 16 to 19 of 1,662 and 1,663 top ``clk`` flops, chain 20 of
108 ``ring_clk`` flops), with ``scan_en``, ``test_mode`` and both resets held
high and both clocks from one source (run ring_reset_pulse). That is the
only condition under which shift has been checked.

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

Rev B's bank ECO runs on rev A's routed bank of the sixth pass. The ECO
stage now sizes and buffers the patch's own cells after placing them, with
every rev A cell held. The patch adds 41 cells and removes 34 (0.13% against
the 1% limit), moves or resizes none of rev A's cells, adds no register and
routes with no marker. Its whole sign-off run is SIGNOFF OPEN with 26 checks
passing and none failing, and its misses are rev A's: setup -61.8 ps at SS
on ``cmd_op``, output setup -68.4 ps, hold -0.9 ps at FF, port skew 79.6 ps
and the die goal (run revb_sizing). Before the sizing step, the patched
``frz_in`` cone missed setup by 150.4 ps at SS (run revb_eco_bank).

Rev B's top ECO runs on rev A's routed top of the fourth pass. It adds 217
cells and removes 139 (0.36%), moves or resizes none and adds no register,
its patch is proved against rev B's netlist, and it routes with no marker.
The ECO stage sizes the patch's own cells, and the rebuilt top's whole
sign-off run is SIGNOFF OPEN with 25 checks passing and none failing,
equiv, rtl, frozen, bench under rev B's rules, routing, DRC and LVS among
them (run revb_sizing). Setup -280.3 ps at SS is rev A's miss tracker
class; before the sizing step the patched pass-number logic missed by
472.5 ps (run revb_eco_top). The patch ties four new cells to the core reset
register's unbuffered output, which costs output setup on ``axi_rready``
(-92.6 ps), and 58 of its pins stay over the slew limit. Its other misses at
the ports are rev A's.

Open misses
-----------

The items below are open, and each stands in the sign-off pending list with
its figure. The items of both levels rest on the frozen RTL unless the row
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
     - setup -61.1 ps at SS on 306 of 14,679 endpoints (-2.73 ns in all), from
       ``cmd_op`` into data SRAM 0's address. Output setup -68.4 ps on 52 of
       347 outputs (-1.12 ns in all), ``current_forward`` to ``res_data`` in a
       frozen cycle, launched by store-buffer registers late in the tree.
       Hold -0.8 ps at FF on 3 scan inputs of store-buffer entries.
     - bank_route_sixth
     - open
   * - ``lsu_bank:clocks``
     - bank port register skew
     - port skew 79.6 ps at SS against 58.8 ps on 34 of 4,837 port registers
       (73.0 ps at TT, 68.2 ps at FF). The worst is a store-buffer entry
       80 ps after the mean, behind the latest gate copies. The tree with
       the gates ten within 50 um and the clock buffers kept out of the
       repair took it from 99.2 ps with 463 over.
     - bank_route_sixth
     - open
   * - ``lsu_bank:goals``
     - bank outline
     - die 27,054 um2 against the 27,000 um2 goal. The core is sized at the
       specification's 48% projected utilization (26,267 um2, 48.1% routed),
       which sets the die 0.2% over, and 48% is kept.
     - bank_route_sixth
     - open
   * - ``lsu_bank:record``
     - bank sign-off record
     - no record row, since the bank is not yet a sign-off candidate
     - bank_route_sixth
     - open
   * - ``lsu_bank_revb:slack``
     - rev B bank setup and hold
     - rev B on the sixth pass's bank. Setup -61.8 ps at SS on 298 of
       14,679 endpoints (-2.58 ns in all), ``cmd_op[1]`` into data SRAM 0's
       address, rev A's class. Output setup -68.4 ps on 52 of 347 outputs,
       ``current_forward`` to ``res_data``, and hold -0.9 ps at FF on 3
       store-buffer scan inputs, as in rev A. The ECO's sizing of its own
       cells took the patched cone (``frz_in[1]`` to ``u_control.held``,
       -150.4 ps in run revb_eco_bank) off the failing list.
     - revb_sizing
     - open
   * - ``lsu_bank_revb:clocks``
     - rev B bank port register skew
     - port skew 79.6 ps at SS against 58.8 ps on 34 of 4,837 port
       registers, rev A's tree of the sixth pass unchanged by the ECO
     - revb_sizing
     - open
   * - ``lsu_bank_revb:goals``
     - rev B bank outline
     - die 27,054 um2 against 27,000 um2, rev A's frozen outline
     - revb_sizing
     - open
   * - ``lsu_bank_revb:record``
     - rev B bank sign-off record
     - no record row, since the rev B bank is not a sign-off candidate
     - revb_sizing
     - open
   * - ``kowhai_lsu:ir``
     - top static IR drop
     - 2.31% on ``VDD`` against 2.0%, worst inside ``u_bank3``; ``VSS``
       within its limit. The first freeze's 3.96% at the mask files is gone
       with their own straps.
     - top_route_fourth
     - open
   * - ``kowhai_lsu:slack``
     - top setup and hold
     - setup -279.2 ps at SS on 1,637 of 18,854 endpoints (-99.9 ns in all),
       a bank's ``miss_line`` through the early read's compare into entry
       0's gate and the report's match into the entries (DR-33); setup at TT
       and FF passes. Output setup -86.5 ps at SS on ``freeze`` (6 of 758
       outputs). Hold -13.4, -12.3 and -21.6 ps at SS, TT and FF on 2, 4 and
       63 slot inputs, with no hold repair after routing. The repair after
       routing took setup to -239.7 ps (-64.7 ns in all), but with every net
       routed again it took hold at FF to -34.7 ps and slew over the limit
       to 167 pins, so it is not adopted.
     - top_route_fourth, top_route_repair
     - open
   * - ``kowhai_lsu:clocks``
     - top port register skew
     - 90.1 ps at SS against 58.8 ps on 25 of 1,751 port registers (80.7 ps
       at TT, 73.5 ps at FF), ``cmd_set[0]`` clocked 90 ps after the mean.
       Clock-pin slew passes. The tree's last branch nets drive their
       leaves unbuffered over up to 240 um.
     - top_route_fourth
     - open
   * - ``kowhai_lsu:electrical``
     - top signal slew
     - over 320 ps on 15 pins at SS and 1 at TT and FF, worst 363 ps, with
       no repair after routing in the chain. The repair stage left 167 pins
       over the limit behind its hold cells once every net was routed again.
     - top_route_fourth, top_route_repair
     - open
   * - ``kowhai_lsu:levels``
     - hierarchy check
     - open because the bank's own whole run is OPEN
     - top_route_fourth
     - open
   * - ``kowhai_lsu:record``
     - top sign-off record
     - no record row, since the top is not yet a sign-off candidate
     - top_route_fourth
     - open
   * - ``kowhai_lsu_revb:slack``
     - rev B top setup and hold
     - setup -280.3 ps at SS on 1,952 of 18,854 endpoints (-125.3 ns in
       all), rev A's class, a bank's ``miss_line`` into entry 0's gate. The
       patch's four new loads on the core reset register's unbuffered
       output slow the reset fan-out and set output setup -92.6 ps on
       ``axi_rready`` (9 of 758). Hold -10.1, -12.9 and -25.0 ps at SS, TT
       and FF on slot inputs, as in rev A.
     - revb_sizing
     - open
   * - ``kowhai_lsu_revb:clocks``
     - rev B top port register skew
     - port skew 89.1 ps at SS against 58.8 ps on 30 of 1,751 port
       registers, rev A's tree unchanged by the ECO. Clock-pin slew 60.07 ps
       at TT against 60 ps on one register, ``u_miss.u_plru.hit_set_q[0]``.
     - revb_sizing
     - open
   * - ``kowhai_lsu_revb:electrical``
     - rev B top signal slew
     - over 320 ps on 58 pins at SS, worst 400.9 ps at ``eco_revb_45007/C``
       in the patched cone, which the size-only repair does not mend, and
       rev A's one pin at TT and FF
     - revb_sizing
     - open
   * - ``kowhai_lsu_revb:ir``
     - rev B top static IR drop
     - 2.31% on ``VDD`` against 2.0% at ``u_bank3``, as in rev A
     - revb_sizing
     - open
   * - ``kowhai_lsu_revb:levels``
     - rev B hierarchy check
     - open because the rev B bank's own whole run is OPEN
     - revb_sizing
     - open
   * - ``kowhai_lsu_revb:record``
     - rev B top sign-off record
     - no record row, since the rev B top is not a sign-off candidate
     - revb_sizing
     - open
   * - ``top_cells``
     - size of the top
     - 46,283 synthesized cells at the third freeze against the 18,000
       planned (41,000 in the corrected plan, 40,996 at the first freeze),
       and 60,792 placed. The lane rotates and the exact pseudo-LRU account
       for most of it.
     - top_route_fourth
     - open
   * - ``flat_timing``
     - timing across both levels
     - setup -271.0 ps at SS on 1,873 endpoints; TT and FF setup pass. Hold
       -8.5, -13.6 and -23.9 ps at SS, TT and FF in both modes, from the
       slot inputs.
     - top_route_fourth
     - open
   * - ``flat_port_arrivals``
     - port registers' clock across both levels
     - 227 of 23,635 more than 58.8 ps off the mean at SS, 116 at TT and 56
       at FF. Worst ``u_bank2/u_store_buffer.entry_data[1961]`` at 756.4 ps
       against a mean of 655.7 ps.
     - top_route_fourth
     - open
   * - ``bank_utilization``
     - bank utilization
     - 48.1% against 48% by the flow's report (48.4% in the fifth pass and
       48.2% in the fourth). The project's target check has not run on the
       frozen RTL's bank and read 48.1% on the first freeze's.
     - bank_route_sixth
     - open
   * - ``ir_drop_total``
     - IR drop across both levels
     - 3.07% on ``VDD`` against 3% (bank 0.76%, top 2.31%); ``VSS`` 2.37%
       passes
     - top_route_fourth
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
       lane gates. The bank's -30.6 ps is within its target. With the tag
       change and the balanced tree on the fifth pass's bank, the tree's
       repair ends at -227.6 ps on the slot inputs' class, about 540 ps of it
       wire and buffers from the slot 3 pins. With those pins in the middle
       of the edge and the miss tracker's gate changes, the class passes at
       placement and the global route ends at -231.3 ps on the miss
       tracker's entry 0 gate.
     - rtl_second_placement, top_tree_second, top_miss_gates_pins
     - open
   * - ``clock_tree_targets``
     - the plan's clock-tree targets
     - bank port skew 79.6 ps against 58.8 ps at SS with the gates ten within
       50 um and the clock buffers kept out of the repair (frozen RTL, sixth
       pass), whose register spread that pass's own run did not read. In
       the fifth pass, register skew 167.2 ps against 60 ps with a mean of 256.0 ps
       against 280 ps, and port skew 99.2 ps. Top skew 171.5 ps against
       100 ps, top insertion 567.0 ps against 560 ps and gate lead up to
       107.8 ps against 60 ps (first freeze). The frozen RTL's top puts its
       registers at 573.8 to 714.3 ps at the tree's estimate, mean 616.3 ps
       against 560 ps, with 206 more than 58.8 ps off the mean. After
       routing, on sign-off's own registers, bank skew 102.0 ps and
       insertion 267.5 ps against 60 ps and 280 ps, and top skew 155.7 ps
       and insertion 654.0 ps against 100 ps and 560 ps.
     - bank_route_sixth, bank_route_fifth, top_route_second,
       top_tree_second, top_route_fourth
     - open
   * - ``review_open``
     - open findings of the design review
     - DR-16, a store-buffer freeze copy to about 96 gate enables, -42.1 ps
       before the tree. DR-17, ``res_side`` and ``res_slots`` to the top's
       lane gates, -50 ps estimated and -11.0 ps at placement. DR-18, 53 to
       56 ps of OCV between bank trunks that no budget counts. DR-24, a
       store buffer depth of 24 without a functional reason. Each of these
       needs an RTL or budget change. The review of the plan at the third
       freeze (6418be4) left DR-33 open, the miss tracker's report merge and
       early read into the entry registers and entry 0's gate (-196.9 and
       -231.3 ps at the top's global route of 7471158), and DR-43, the store
       buffer depth as in DR-24.
     - design review table
     - open
   * - ``mutant_survivors``
     - bench strength
     - surviving mutants 95, 96, 100 and 108 of the bank and 90, 91, 102 and
       106 of the top, frozen RTL. Mutant 91 delays one refill by a cycle in a
       case that the cost model leaves out, and the others are argued
       equivalent at the ports but not proved.
     - sign-off mutants at 598a339 and 861794c
     - open
   * - ``revb_top_eco``
     - rev B at the top
     - routed on the fourth pass's top with no marker, 217 cells added and
       139 removed of 60,800 (0.36%), no new register, patch proved. With
       the sizing step the flow's extraction reads setup -280.3 ps at SS,
       rev A's class, against -472.5 ps unsized. The patch's loads on the
       core reset register's unbuffered output (clock-to-output 54.9 to
       151.2 ps) and its nets' slew up to 400.9 ps remain.
     - revb_sizing
     - open
   * - ``revb_signoff``
     - rev B sign-off
     - both rev B levels have whole sign-off runs with the sized patches,
       both SIGNOFF OPEN with none failing: the bank with 26 checks passing
       and rev A's misses only, the top with 25 passing, its misses the
       ``kowhai_lsu_revb`` rows. ``make signoff`` has not built both
       revisions from an empty build folder.
     - revb_sizing
     - open
   * - ``handoff_views``
     - hand-off views
     - ``make handoff-lsu_bank`` (43 s) and ``handoff-revb-lsu_bank``
       (108 s) on the sixth pass's bank, and ``handoff-kowhai_lsu`` (413 s)
       and ``handoff-revb-kowhai_lsu`` (382 s) on the fourth pass's top,
       each of the 40 files checked non-empty. ``make handoff`` has not run
       in one invocation from an empty build folder. The shift-mode SDC,
       read in OpenROAD, leaves the registers behind the clock gates without
       a rising clock (``test_mode`` held at 1), which the target reports as
       a warning.
     - none
     - open
   * - ``release_1_0``
     - release
     - no release, since neither level signs off and ``make signoff`` has
       not run both revisions from a clean checkout
     - none
     - open
   * - ``make_final_refresh``
     - views from a current database
     - after the bank's finish stage was remade, one invocation of
       ``make route-bank views-bank`` wrote its views from the stale
       ``final.odb``.
       ``views-bank`` now brings ``final.odb`` and ``final.gds`` up to date,
       but the cause in the finish rule has not been found.
     - bank_route_fourth, bank_route_fifth
     - open

The items that reach your side are the port hold, the port registers'
spread and the insertion delay (which set the clock you must deliver), the
top's IR drop, DRC and LVS, and the hand-off views, which have been built for
both levels and revisions but not yet in one invocation from an empty build
folder.
