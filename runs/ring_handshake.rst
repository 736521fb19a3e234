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
