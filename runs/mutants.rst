Mutants at both levels
======================

``.ci/run`` on a clean clone of 054976c ran ``signoff run --only
lock,design,bench,mutants`` on both levels with the twelve bench runs. Both
passed. The return stage's RTL of that commit differs from the current one
only by a named signal for Icarus.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - survivors
   * - ``lsu_bank``
     - 30 of 30 caught
     - 17 of 20 caught
     - 95, 101, 106
   * - ``kowhai_lsu``
     - 30 of 30 caught
     - 19 of 20 caught (108 set aside by rule)
     - 90

What each survivor changes, read from the RTL (no test catches them yet):

* 95, ``lsu_bank_memory.sv``: the victim capture gate's ``!rst_n`` inverted,
  so the gate is open in every cycle after reset. The victim's way and half
  registers then take the command's fields in every cycle, but they still
  hold the ``VICTIM`` command's in the one cycle in which the top reads
  ``vic_*``, so no port of the block changes.
* 101, ``lsu_bank_control.sv``: the drain request, which only opens the
  store buffer's pointer gate, is raised on an empty buffer. The pointers
  move only on a drain, which needs an entry, so only power changes.
* 106, ``lsu_bank_tag_write.sv``: the tag-write queue's gate opens in every
  cycle instead of when a write is queued. With the queue empty its
  registers take their own values, so only power changes.
* 90, ``lsu_miss_refill.sv``: the refill's ``direct_busy`` term inverted. The
  workload and 24 more random seeds pass with it; no test from the
  specification alone was found that shows it.

Each stays listed here until a test catches it; none was removed by a
change to the design.

Survivors on the frozen RTL
---------------------------

The frozen RTL (b7c47b0) left top mutants 14, 19, 90, 91, 102 and 106 and
bank mutants 95, 96, 100 and 108 alive (``signoff run --only
lock,design,bench,coverage,mutants`` at 598a339). Two bench checks were
added in commit 8eac7ce, and the same run on it gives the top 30 of 30 in all
modules and 16 of 20 in control logic, and the bank 30 of 30 and 16 of 20, as
before. Coverage stays at 99.7% of lines and 98.8% of branches at the top and
100% at the bank.

* Top 14 drops bank 2's join of a load to bank 1's store of the same line.
  ``test=service`` now pairs a store in every lower bank with a load of its
  line in every higher bank, each behind a load miss, and expects both lines
  in one service. Under the mutant it reports a miss event with two line
  reads where the tag model expects three.
* Top 19 leaves ``ARVALID`` up through a core reset. Every core reset now
  checks, before the next edge of ``clk``, that ``freeze`` is high and the
  AXI valid and ready outputs are low, and ``test=reset_core`` resets the
  block with a read, a write address and write data waiting on a stalled L2.

The others survive for these reasons. Each is an argument from the RTL and
the interface, not a proof, since the mutants check's prover did not settle
them within its limit.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reason it is not seen at the ports
   * - top 90
     - store-buffer entry 15 of bank 2 not loaded during reset
     - the entry has no reset, and no read reaches it before a store writes it
   * - top 102
     - the dirty-bit read dropped on a held replay
     - only loads of present, unfetched lines use it, and every such line is
       fetched again in the service before the pass is read again
   * - top 106, bank 96, bank 108
     - extra data writes of the oldest store-buffer entry
     - they fall in the first frozen cycle of a service, the flush cycles and
       the sweep before the bank's reset, and write the data that the drain
       writes later, or a line that the sweep then clears
   * - bank 95
     - the victim way register loaded every cycle
     - the top reads the victim outputs only in the two cycles after
       ``VICTIM``, while the command still holds that set and way
   * - bank 100
     - the lookup's result registers not reset
     - after a reset the bundle stage stays empty for three advances, which
       write the registers before the LRU update can use them
   * - top 91
     - the refill buffer's busy flag cleared a cycle late
     - this one is seen: a line that waits in the refill buffer behind a
       burst starts a cycle later (71 frozen cycles against 70 in
       ``one_bank``), but the cost model leaves that case out, so the bench
       has no count to hold it to

A scratch case run once beside this work found the cost model's condition
on present, unfetched lines narrower in the interface than in the RTL and
the plan: the second line is installed later whenever it is present and
unfetched and follows a line of the same way, fetched or not (frozen 58
cycles against the model's 53). The interface now states the condition that
way. The case itself was not committed.
