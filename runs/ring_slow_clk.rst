Ring reset with a slow core clock
=================================

Cause
-----

After a ring reset, the first register access could be answered without the
error bit and not done when ``clk`` ran far slower than ``ring_clk``. The
handshake's core side (``lsu_ring_regs``) sets its acknowledge in a
synchronous reset on ``clk``, so the acknowledge is high only from the first
``clk`` edge after ``ring_rst_n`` falls, although the core side's ring reset
asserts at once. The ring node samples a request's header at the fourth
``ring_clk`` edge after the release at the earliest, reaches ``HOLD`` three
edges later and reads the acknowledge as sampled at the sixth edge, which
is never earlier than the sixth ``ring_clk`` edge after the fall. When no
``clk`` edge came before that sample, the node saw the acknowledge low,
raised its request while the core side's request synchronizer was held
clear, and took the acknowledge set by the reset as its answer. A write was
then answered with its data and never done, and a read returned the old read
data (the ``ID`` value in the test). A ``clk`` of 25 or 40 ns served every
access, and the plan's statement that the node raises no request until the
core side has left its reset held only for such a ``clk``. The record of run
``ring_reset_pulse`` said that the same repair works at any ratio of the two
clocks, which is not so; it now gives the limit.

Fix
---

The interface now gives the limit that the design meets, and the RTL is
unchanged apart from comments. From the fall of ``ring_rst_n`` until the
first register access after it, ``clk`` must run with a period of at most
four ``ring_clk`` periods (40 ns at the rated 100 MHz), at any phase. The
first ``clk`` edge in the reset then comes at most four ``ring_clk`` periods
after the fall and at least one ``ring_clk`` period before the sixth edge,
which leaves the acknowledge a whole ring period to reach the node's first
synchronizer flop. The rated ``clk`` of 850 MHz is 85 times faster than the
limit. The limit is stated in the interface ("Resets"), in the integration
notes ("Clocks" and "Resets"), in the plan's account of the handshake and in
the comments of ``lsu_ring_node`` and ``lsu_ring_regs``.

An RTL repair (an acknowledge set asynchronously with the core side's ring
reset) was not made, because it would have needed a new layout of both
tops for a case that only a ``clk`` 50 times slower than rated shows.

With the comments changed, both tops were synthesized again on the
committed flow in a separate build folder. The netlists of rev A and rev B
are the same, byte for byte, as those of the routed databases of run
``ring_reset_pulse`` (MD5 ``a8667e16…`` and ``029453f5…``), so the layouts,
hand-off views and own-check results of that run stand for this RTL.

Test
----

The bench's ``ring_slow_clk`` test (in the ``ring`` run of both tops) pulls
``ring_rst_n`` low for 0.3, 3, 12 or 25 ns, from 0.1 to 0.6 ns after a
rising edge of ``clk``, with the fall at twelve ``ring_clk`` phases (every
nanosecond from 0.25 ns, and 0.55 and 0.4 ns before an edge): 48 pulses, each
once before a write and once before a read, so 96 cases at each period.
Pulses hold zero to three ``ring_clk`` edges. ``ring_in_valid`` is low at the first three
``ring_clk`` edges after the release, and a ``SCRATCH`` write follows with its
header sampled at the fourth. The write must be answered once without the
error bit and ``SCRATCH`` must read back the written value. A ``SCRATCH``
read is then sent the same way after a read of ``ID`` and must return the
``SCRATCH`` value. To move the phase of a 40 ns ``clk`` against the 10 ns
``ring_clk``, one high phase of ``clk`` is stretched by up to 10 ns before
the ``clk`` edge that precedes the fall, outside the limit's window. The
test runs at 40 ns and 33.3 ns, 96 cases each, and ``+ring_slow_clk_ns``
runs one other period. The test alone takes 0.35 s of wall time, and the
``ring`` run 4.8 s.

Rev B's bench (``+rev=b``), by period, with ``+ring_slow_clk_ns`` (the
bench built by the rev B top's bench run on commit 2342859, seed 1):

.. list-table::
   :header-rows: 1

   * - ``clk`` period
     - cases
     - writes wrong
     - reads wrong
   * - 25, 33.3, 40, 45, 50 and 50.4 ns
     - 96 each
     - 0
     - 0
   * - 50.6 ns
     - 96
     - 1
     - 1
   * - 52 ns
     - 96
     - 4
     - 4
   * - 60 ns
     - 96
     - 19
     - 19
   * - 80 ns
     - 96
     - 40
     - 40
   * - 100 ns
     - 96
     - 48
     - 48

Rev A's bench, built by the top's bench run on the same commit, gives the
same counts at every period of the table (its failing line counts the write
and the read together, as in "80 of 96" below). Its default run::

    ring_slow_clk: clk 40.0000 ns, 96 cases, ring_rst_n low 0.3 to 25 ns over 0 to 3 ring_clk edges from 0.25 to 9.60 ns after a ring_clk edge, 0 writes wrong, 0 reads wrong
    ring_slow_clk: clk 33.3000 ns, 96 cases, ring_rst_n low 0.3 to 25 ns over 0 to 3 ring_clk edges from 0.25 to 9.60 ns after a ring_clk edge, 0 writes wrong, 0 reads wrong
    ring_slow_clk: 192 cases, 0 wrong

First misses at 80 ns::

    ring_slow_clk: clk 80.0000 ns, write of SCRATCH, ring_rst_n low 0.30 ns from 0.25 ns after a ring_clk edge and 0.10 ns after a clk edge: answered 1, error bit 0, data 5c000000, expected 5c000000, 1 write and 1 read responses, SCRATCH then read 00000000 (error bit 0)
    ring_slow_clk: clk 80.0000 ns, read of SCRATCH, ring_rst_n low 0.30 ns from 0.25 ns after a ring_clk edge and 0.10 ns after a clk edge: answered 1, error bit 0, data 4b4c0001, expected 00000000, 0 write and 1 read responses
    ERROR bench at cycle 1998: ring_slow_clk: 80 of 96 SCRATCH accesses after a ring reset at a slow clk answered wrongly or not done
    BENCH FAIL 1 errors

A temporary probe on the node, built into a separate bench and removed
afterwards, counted ``HOLD`` entered with the synchronized acknowledge high
in all 96 cases after a ring reset at 40 ns and at 33.3 ns (waits of up to
8 and 6 ring cycles), in 16 at 80 ns and in none at 100 ns. The node's wait
for a high acknowledge is therefore reached by this test, and the top's
coverage check no longer lists that branch (``lsu_ring_node.sv`` line 129).
It still lists the node's two branches that drop a frame cut short while it
is taken (lines 119 and 124).

Sign-off
--------

The RTL and the bench changed, so all four levels were to take whole runs
again on the databases of run ``ring_reset_pulse``, the banks first so that
the tops read their runs. The banks' whole runs ended; the tops' did not.
Later, with that build folder gone, the tops' bench, coverage and mutant
items were run again on commit 2342859 without a layout.

.. list-table::
   :header-rows: 1

   * - run
     - time
     - result
   * - rev B top bench (``--only lock,design,bench``, four threads)
     - ended 09:33
     - PASS, 16 of 16 runs
   * - bank and rev B bank whole runs (six threads each, side by side)
     - 27 min, ended 10:04
     - SIGNOFF OPEN, 25 and 26 passing, none failing, every failing item
       and figure as in ``ring_reset_pulse``
   * - top and rev B top whole runs (six threads each, side by side)
     - started 10:04, stopped unfinished after the grid and corner items
     - no verdict; their reports were not kept
   * - top and rev B top bench on commit 2342859 (``--only
       lock,design,bench``, four threads each, side by side)
     - bench items 94 s and 105 s
     - PASS, 16 of 16 runs each (SIGNOFF PARTIAL, the other items not run)
   * - top bench, coverage and mutants on commit 2342859 (``--only
       lock,design,bench,coverage,mutants``, eight threads)
     - 110 s, 129 s and 434 s
     - PASS, 5 of 5 groups (SIGNOFF PARTIAL)

From the last run's report::

    PASS  bench        16 of 16 items passed, 110 s
    PASS  coverage     3 of 3 items passed, 129 s
    PASS  mutants      2 of 2 items passed, 434 s
    lines: 99.688 % (at least 90), 1277 of 1281 covered
    branches: 99.194 % (at least 90), 492 of 496 covered; not rtl/lsu_miss_refill.sv:208 (else), rtl/lsu_miss_refill.sv:221 (case), rtl/lsu_ring_node.sv:119 (else), rtl/lsu_ring_node.sv:124 (else)
    control: 80 % (at least 70), 16 of 20 caught

The mutant survivors are 90, 91, 102 and 106, as before. The tops' last
whole runs remain those of run ``ring_reset_pulse`` (SIGNOFF OPEN, 24 and 25
passing, none failing). Their netlists are the same as this RTL's, but their
bench, coverage, mutant and gate-level items ran the bench before this test
was added, and no whole run of either top has been made with it. Rev B's
top coverage and mutants were not run on this bench.

No layout was made in this run. The routed top that these netlists belong to
is that of run ``ring_reset_pulse``, drawn in ``kowhai_lsu_route_pulse.png``.

Not checked
-----------

- A ``clk`` between the limit and the first failing period (40 to 50.4 ns)
  passes the test, so the test would not see the limit itself loosened by
  up to a quarter. The margin of one ``ring_clk`` period rests on the
  argument above and on the constraints' bound of one core period on the
  acknowledge's crossing.
- In the test some ``clk`` edges come 0.05 ns from a ``ring_clk`` edge.
  Simulation resolves them without metastability.
- The test waits four ``clk`` cycles after each response for the
  acknowledge to fall and does not read it, since the bench reads no
  internal signal of the block.
- The layouts were not made again. No gate-level run and no whole run of
  either top was made with this test, since the tops' whole runs were
  stopped before they ended.
