Ring handshake across a core reset
==================================

Cause
-----

A ring write cut by a short core reset could be answered with the error bit
and still land. ``lsu_ring_regs`` took an access whenever its synchronized
request was high and its acknowledge low, and the core reset cleared both.
``lsu_ring_node`` held ``reg_req`` through the reset and abandoned the access
only once its two-flop ``ring_clk`` sample of the core reset went low, which
lags the reset by two ring cycles and misses a reset shorter than about one
ring period. After the reset the core side found the request high with no
acknowledge and did the access, while the node, having seen the reset,
answered with the error bit. The same race could do a write twice and change
``reg_rdata`` while the node was taking it.

Fix
---

The core side of the handshake (request synchronizer and acknowledge) now
takes only the ring reset, through a new synchronizer of ``ring_rst_n`` on
``clk`` (``u_ring_core_reset_sync``), and answers every access, in core reset
too. The access is decided at the edge that raises the acknowledge: in core
reset it gets the error bit, zero read data and no register write. The node
no longer samples the core reset and waits for the acknowledge alone. The
read data and error change only at that edge, so the constraint comments and
the qualified crossing's reason hold across a core reset, and
``core_rst_n`` no longer crosses to ``ring_clk``.

Test
----

The bench's ``ring_core_reset`` test (in the ``ring,reset_ring`` run) writes
``SCRATCH`` and ``COUNT_CTRL`` with ``rst_n`` pulled low at every quarter ring
cycle over the measured 60 ns from the last flit to the answer, for 1 to 4
``clk`` edges at every step and four more lengths rotating over 5 to 32, at
``clk`` periods of 1.1765 ns and 3.1 ns. A write answered with the error bit
must read back at the register's reset value.

.. list-table::
   :header-rows: 1

   * - RTL
     - run
     - error answers
     - wrong read-backs
     - result
   * - before the repair (121f63c)
     - ``+test=ring_core_reset``
     - 308
     - 178
     - BENCH FAIL
   * - before the repair
     - ``+cut_full`` (3,200 cases)
     - not counted
     - 507, all with the reset within 27.5 ns of the last flit
     - BENCH FAIL
   * - repaired (22ae9f2)
     - ``+test=ring_core_reset``
     - 210
     - 0
     - BENCH PASS
   * - repaired
     - ``+cut_full``
     - 1,140
     - 0
     - BENCH PASS

First miss before the repair::

    ERROR bench at cycle 1390: SCRATCH write of c0de0800, rst_n low at 0.0 ns
    after the last flit for 8 clk edges of 1.1765 ns: answered with the error
    bit, then read c0de0800 (error bit 0), expected 00000000

On the repaired RTL, ``signoff run signoff/kowhai_lsu.toml --only
lock,design,bench,coverage,mutants`` passes: bench 16 of 16, coverage 99.7%
of lines and 99.0% of branches, mutants 30 of 30 and 16 of 20 in control
(survivors 90, 91, 102 and 106, as before). ``make xcheck xcheck-bad`` passes
with the lost-reset case rewritten on the new node.

Layout
------

The top's RTL changed, and this machine held no routed database of the
fourth pass, so both levels were built again from an empty build folder on
the committed scripts, and the top took a new run of its whole chain rather
than an ECO. The bank's RTL did not change. Times are wall clock at the
thread counts of ``make signoff``, with other stages running beside.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - result
   * - bank synthesis to views (``make synth-bank``, ``route-bank views-bank``)
     - 20:03, 52 min
     - routed with no marker
   * - top floorplan to clock tree, in ``make signoff`` from 20:11
     - 20:31
     - clock tree built
   * - top global route
     - 21:01
     - no overflow
   * - top detailed route
     - 22:05, 63 min at twelve threads
     - 0 markers
   * - bank whole run (four threads)
     - about 20:45
     - SIGNOFF OPEN, 25 passing, none failing (setup -61.1 ps, output
       setup -68.4 ps, hold -0.8 ps, as in ``bank_route_sixth``)
   * - rev B bank ECO and its whole run
     - 21:11 and about 21:40
     - SIGNOFF OPEN, 26 passing, none failing (setup -68.4 ps at worst,
       hold -0.9 ps, as in ``revb_sizing``)
   * - top whole run (eleven threads)
     - 23:22, 4,387 s
     - SIGNOFF OPEN, 24 passing, none failing
   * - rev B top ECO route (eight threads)
     - killed twice
     - the kernel ended the detailed route for lack of memory (31.0 GB
       peak), first beside the top's whole run, as ``make signoff`` then
       scheduled it, and then beside the own checks; a third try, alone,
       routed to 0 markers (4,938 s for the target)
   * - rev B top, flow's extraction
     - 00:48
     - setup -289.3 ps at SS (rev A's class), hold -28.9 ps at FF, slew
       still over the limit on the patch's pins (worst 396.3 ps at
       ``eco_revb_73204/B``); no whole run

The top's whole run, against the fourth pass before the repair:

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_route_fourth``
     - ``ring_handshake``
   * - setup at SS
     - -279.2 ps, 1,637 endpoints
     - -289.3 ps, 1,627 endpoints, ``u_miss.entry_line[3]`` into
       ``u_miss.entry_present[0]``
   * - setup at TT
     - passes
     - -7.0 ps on 2 slot address inputs
   * - output setup at SS
     - -86.5 ps on ``freeze``
     - -80.2 ps on ``freeze``
   * - hold at FF
     - -21.6 ps, 63 endpoints
     - -29.2 ps, 21 endpoints, the copyback's ``issue_beat`` into its line
       buffer's chip enable
   * - port skew at SS
     - 90.1 ps, 25 registers
     - 68.8 ps, 15 registers
   * - clock-pin slew at TT
     - passes
     - 128.7 ps on 7 pins
   * - slew over 320 ps at SS
     - 15 pins, worst 363 ps
     - 35 pins, worst 378.6 ps
   * - static IR drop, VDD
     - 2.31%
     - 2.31%
   * - cells with taps
     - 60,792
     - 60,599

The new clock-pin slew misses are the ring counters ``u_ring_regs.count`` on
one leaf net, ``clknet_leaf_5_clk_regs``: 19 registers in one row over 143 um
from one ``BUFx16f``. It is the tree's known leaf clustering, which the new
placement happened to apply to registers strung along a row. No repair of
it was made in this run.

Not checked
-----------

* The default run tries 8 of the 32 reset lengths at each step. The full
  sweep is a plusarg, run by hand and not in the sign-off runs.
* A write answered without the error bit is not read back, since either value
  is allowed, so a write reported done that never lands is not caught.
* Reads cut by a core reset, and a write done twice, have no check of their
  own.
* The ``HOLD`` state's wait for an acknowledge still high from the previous
  access is not reached by any run (coverage lists its ``else`` branch).
* Rev B's top on the repaired top is routed (both patches applied, 193
  cells added by the patch, 50 of its inputs on register nets moved to
  buffered copies), but its whole run was not made, so its output setup on
  ``axi_rready`` and its ECO size check have not been read.
* The own checks (flat timing, scan shift, targets) have not run on the new
  top.
