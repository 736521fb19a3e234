Ring reset pulse between two ring edges
=======================================

Cause
-----

A register write that the core domain had taken could be done a second time
when ``ring_rst_n`` pulsed low between two rising edges of ``ring_clk``. The
core side of the handshake (``u_req_sync`` and ``reg_ack`` in
``lsu_ring_regs``) took the ring reset through its own synchronizer on
``clk``, fed from the ``ring_rst_n`` pin, while the ring node clears
``reg_req`` only at its next ``ring_clk`` edge. For a pulse that holds no
ring edge, the core side left reset two ``clk`` edges after the pin rose,
found ``reg_req`` still high from the access in flight and its own
acknowledge cleared, and took the access again. A ``COUNT_CTRL`` clear was
then done twice, 13 ns or 24 ns apart, so ``BUNDLES`` read 5 to 18 low. A
pulse over one ring edge cleared ``reg_req`` before the core side left reset
and was not affected.

Fix
---

The core side's synchronizer (``u_ring_core_reset_sync``) now takes the
node's synchronized reset (``ring_rst_sync_n``) instead of the pin. It
asserts with it and releases two ``clk`` edges after it, so the core side is
in reset over the ``ring_clk`` edge at which the node drops its request. Its
acknowledge is held high in that reset, so the node, which raises a request
only with the acknowledge low, raises none until the core side has left the
reset, at any ``clk`` period of at most four ``ring_clk`` periods
(``runs/ring_slow_clk.rst``). An access is therefore taken only from
a request raised after both sides left the reset.

The new path from the node's reset register on ``ring_clk`` to the
synchronizer's clear pins on ``clk`` is bounded by one core period with no
hold check in both modes, as the reset ports are, and both top sign-off
configurations list it as a reset crossing. The ``ring_rst_n`` pin now
reaches only the node's synchronizer.

Test
----

The bench's ``ring_reset_pulse`` test (in the ``ring,reset_ring`` run) writes
``COUNT_CTRL`` = 3 while a load hit is accepted in every cycle and pulls
``ring_rst_n`` low for 0.3 to 6 ns, from 0.1 to 0.3 ns after the third or
the fourth ring edge after the write's last flit, 20 cases each, with four
control pulses over one ring edge, at ``clk`` periods of 1.1765 ns and
3.1 ns. No response may be sent, and ``BUNDLES`` read afterwards must count
the bundles accepted after the edge that took the write. The delay from an
accepted bundle to its count is measured on one uncut write at each clock,
and the window allows the third or fourth take edge.

.. list-table::
   :header-rows: 1

   * - RTL
     - group
     - cases
     - ``BUNDLES`` wrong
     - responses
   * - before the fix (b50fab3), ``clk`` 1.1765 ns
     - after ring edge 3, after ring edge 4, over one edge
     - 20, 20, 4
     - 20, 20, 0
     - 0
   * - before the fix, ``clk`` 3.1 ns
     - after ring edge 3, after ring edge 4, over one edge
     - 20, 20, 4
     - 9, 8, 0
     - 0
   * - fixed, both clocks
     - all
     - 88
     - 0
     - 0

First misses before the fix::

    ring_reset_pulse: ring_rst_n low 0.30 ns from 0.10 ns after ring edge 3, BUNDLES 34, expected 44 to 46
    ring_reset_pulse: ring_rst_n low 0.30 ns from 0.10 ns after ring edge 4, BUNDLES 34, expected 52 to 54
    ERROR bench at cycle 15228: 57 cut COUNT_CTRL writes left BUNDLES outside the count of one clear
    BENCH FAIL 1 errors

At ``clk`` 3.1 ns only long pulses are missed before the fix, because with
them the old core side left reset after the node had dropped its request.
The test alone takes 0.6 s of wall time.

Layout
------

The top's RTL and constraints changed, so the top took a new run of its whole
chain from synthesis on the committed scripts, and rev B's top a new ECO on
it. The bank's RTL did not change and its rev A database was kept. Rev B's
copy of the RTL is made from every RTL file, so rev B's bank was patched and
routed again as well, with the same result. Times are wall clock, at the
thread counts of ``make signoff`` unless a row gives others.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - result
   * - top synthesis to clock tree, from 02:00
     - 02:29
     - clock tree built
   * - top global route
     - 02:59
     - no overflow; after its repair the flow reads setup -268.4 ps at SS
   * - top detailed route
     - 04:10, 4,058 s at twelve threads, 25.4 GB peak
     - 0 markers in five iterations
   * - top, flow's extraction
     - 04:10
     - setup -287.2 ps at SS (TNS -117.5 ns), hold -26.8 ps at SS and
       -37.9 ps at FF
   * - rev B bank ECO and its whole run (four threads)
     - 03:08 and 03:42
     - SIGNOFF OPEN, 26 passing, none failing (setup -61.8 ps, output
       setup -68.4 ps, hold -0.9 ps at FF, as in ``revb_sizing``)
   * - top crossings (``--only crossings``)
     - 04:15
     - PASS, the node's reset into the core side's synchronizer taken by
       its new reset entry
   * - top whole run, first try, beside rev B's ECO route (six threads)
     - 04:55, ended by the kernel
     - the ECO route's detailed router held 30.0 GB and the run's own
       process 10.6 GB when memory ran out; the run was started again
   * - rev B top ECO (synthesis, patch, route at eight threads, finish)
     - 05:38, 88 min for the target beside the top's whole runs
     - patch of 199 cells added and 134 removed, proved; 0 markers
       (detailed route 3,899 s, 31.2 GB peak); flow's extraction setup
       -288.4 ps at SS, hold -27.6 ps at SS and -38.3 ps at FF
   * - top whole run, second try from 05:20, beside the rest of rev B's
       ECO route and then rev B's top run (six threads)
     - 06:29, 4,144 s
     - SIGNOFF OPEN, 24 passing, none failing
   * - rev B top whole run (six threads, beside the top's run)
     - 06:42, 63 min
     - SIGNOFF OPEN, 25 passing, none failing
   * - own checks on the top's run (``make own-checks``, which stopped at
       the flat timing failure, then ``make -k scan-shift check-targets``)
     - 06:41
     - flat timing fails on setup and hold, scan shift passes through all
       21 chains, 24 of 29 targets
   * - hand-off views, all four targets
     - 03:13, 04:21 and 05:49
     - 40 files, each checked non-empty

The top's whole run, against the top with the first repair alone:

.. list-table::
   :header-rows: 1

   * - figure
     - ``ring_handshake``
     - ``ring_reset_pulse``
   * - setup at SS
     - -289.3 ps, 1,627 endpoints
     - -287.2 ps, 1,596 endpoints, ``u_miss.entry_fetch[3]`` into entry 0's
       clock gate enable (DR-33)
   * - setup at TT
     - -7.0 ps on 2 slot address inputs
     - passes
   * - output setup at SS
     - -80.2 ps on ``freeze``
     - -72.7 ps on seven bank chains' ``scan_out`` and ``freeze``
   * - hold at SS, TT, FF
     - -6.7, -2.9, -29.2 ps
     - -28.2, -33.8, -37.1 ps (3, 3 and 28 endpoints), slot byte enables
       into E1
   * - port skew at SS
     - 68.8 ps, 15 registers
     - 60.0 ps, 4 registers (TT and FF pass)
   * - clock-pin slew at TT
     - 128.7 ps on 7 pins (ring counters)
     - 90.4 ps on 2 pins (``u_miss.u_plru.hit_set_q``)
   * - slew over 320 ps at SS
     - 35 pins, worst 378.6 ps
     - 28 pins, worst 360.2 ps
   * - static IR drop, VDD
     - 2.31%
     - 2.31%
   * - synthesized cells
     - 46,109
     - 46,150

The levels check also notes that the bank's whole run, kept from
``ring_handshake``, is older than the ring RTL files that the bank's bench
reads. The bank's run was made again after the own checks (07:10, about
29 minutes at the bank's thread count) and is SIGNOFF OPEN with 25 passing
and none failing, with the figures of ``bank_route_sixth``. The top's run
was not made again on it.

Rev B's top on the new top, against rev B's top on the fourth pass:

.. list-table::
   :header-rows: 1

   * - figure
     - ``revb_sizing``
     - ``ring_reset_pulse``
   * - ECO size
     - 217 added, 139 removed
     - 199 added, 134 removed, none of rev A's moved or resized
   * - setup at SS
     - -280.3 ps
     - -288.4 ps, rev A's class
   * - output setup at SS
     - -92.6 ps on ``axi_rready``
     - -85.4 ps on ``axi_rready``, from ``core_rst_n``
   * - hold at FF
     - -25.0 ps
     - -39.9 ps, rev A's class
   * - slew over 320 ps at SS
     - 58 pins, worst 400.9 ps
     - 52 pins, worst 543.5 ps at ``req_pass[9]/D``
   * - verdict
     - SIGNOFF OPEN, 25 passing
     - SIGNOFF OPEN, 25 passing

The patch's inputs on register outputs now take the nearest buffered copy,
but the core reset register still reaches ``axi_rready`` late, and the size
only repair of the ECO leaves the patch's own nets over the slew limit.

The own checks on the top's run read flat timing -287.2 ps at SS (TT and FF
setup pass) and hold -41.2 ps at FF on 73 endpoints, scan shift through all
21 chains (chain 20 now holds 108 ``ring_clk`` flops), and 24 of 29 targets,
missing the bank's utilization, the flat port register arrivals (123 off the
mean at SS) and the drop across the levels (3.07% on VDD).

Not checked
-----------

* The node's wait in ``HOLD`` for a high acknowledge is reached by no run
  (coverage lists that branch), so the acknowledge held high in the core
  side's ring reset, which matters only when ``clk`` is far slower than
  ``ring_clk``, is argued from the RTL and not simulated.
* The test measures the delay from an accepted bundle to its count on one
  uncut write at each clock, so a change of that delay common to every write
  would not be seen.
* In simulation the write is always taken at the third ``clk`` edge, and
  the synchronizers are never metastable. Cases with a ``clk`` edge within
  10 ps of ring edge 2 or of a pulse edge are skipped, and at ``clk`` 3.1 ns
  the cases in which the write can be abandoned before it is taken are not
  run.
* ``ring_clk`` stays at 10 ns in the bench, so the second clock ratio is a
  slower ``clk``.
