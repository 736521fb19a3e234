Kowhai-LSU protocol models
==========================

The miss protocol and the bank pipeline that reads and writes its state are
checked by two explicit-state models written in Murphi, and the
specification's load data and throughput figures are given by a reference
model in Python. The Murphi models are small on purpose: one set, the fewest
ways, lines and slots at which requests collide. They run outside CI.

Running the models
------------------

The checker is Rumur (Debian package ``rumur``). It turns each model into a
C verifier, which is compiled with ``cc -O2 -mcx16`` and run with one thread
a core, or with ``THREADS`` threads when you set it. To run the reference
model's self-test and then check both models::

    make model

The generated C, the verifiers and their logs go to ``build/model/``. Each
run prints its progress, the cases it reached (``cover``) and ``No error
found``; the make target fails on any error and prints the trace in the log.
The self-test alone is ``make -C model selftest``. It must pass every case in
``tests/cases/reference/``, and it must then see every case in
``tests/cases/reference_bad/`` fail. Each of those is a reference case with
one count changed, so a self-test that accepts a wrong figure fails too.

Message model
-------------

``model/murphi/lsu_messages.m`` holds the messages between the banks, the
top's miss tracker, the copyback buffer, the AXI channels and the L2.

.. list-table::
   :header-rows: 1

   * - item
     - size in the model
   * - set, ways, lines
     - 1 set, 2 ways, 3 lines of that set
   * - banks, granule
     - 2 banks, so a line is two granules and a burst two beats; one data bit
       a granule
   * - store buffer
     - 1 entry a bank
   * - miss tracker, copyback buffer
     - 2 entries each, ``ARID`` the tracker entry, ``AWID`` the copyback entry

Each bank runs one load or store at a time while no miss is served. A miss
waits in the bank; the top takes the waiting lines, flushes the store
buffers, reads the victims into the copyback buffer, installs each line and
sends DONE, after which every bank with a waiting miss runs it again. The L2
completes writes in any order and returns read bursts in any order, beats in
order. A read data beat for an entry that is not waiting, a beat out of
order or a write response for a free copyback entry is an error.

Properties:

* ownership: no line is in two ways, no line is cached while it is in the
  copyback buffer except as the victim being replaced, and a store-buffer
  entry drains only into its own line;
* data: every load returns the last value stored to its granule, through
  drains, copybacks, refills and the partial refill of a write-allocated line;
* order: no line read is outstanding while a copyback of the line is;
* deadlock: no state is stuck, and from every state all accesses and all
  copybacks can complete (Rumur ``liveness``).

Left out: only granule 0 of line 0 carries data (every other store writes 0,
and the symmetry of lines and banks carries a stale value there), commands
act on both banks in one step, the write address and its data travel as one
message, and reset and the tag sweep are not modelled.

Pipeline model
--------------

``model/murphi/lsu_pipeline.m`` models one bank cycle by cycle from E3 to E5
as the design plan gives it in the sections Pipeline, Bank operation and Top
miss service.

.. list-table::
   :header-rows: 1

   * - item
     - size in the model
   * - slots
     - 2, so a bundle has at most 2 passes in the bank
   * - set, ways, lines
     - 1 set, 2 ways, 3 lines
   * - granule
     - 2 bytes, one data bit a byte, a third value for a byte never written
   * - store buffer
     - 3 entries, the smallest depth that two slots allow

The model holds the tags with valid and fetched bits, the data ways, the byte
dirty bits, the store buffer in order, the macro outputs as the result of the
pass last read, the waiting missed pass and the registered freeze flags. It
applies the freeze rules: the side pass finished in the first frozen cycle,
the replay after DONE (the waiting missed pass is read again, then the
current pass of the bundle in E4), and a bank's flag held until its passes
and forced drains are done. It has the four bypasses: the youngest buffered
entry to a younger pass, the entry written at the compare edge under the
forward flag, the refill to the missed load through its re-read, and the
merge of one bundle's stores to a granule into one entry, higher slot over
lower. The other banks may freeze the block in any cycle and may miss any
line of the set, which then changes this bank's tags. A reference copy of
line 0 gives each load the value it must return.

Properties:

* ownership: no line is in two ways, and every buffered entry belongs to the
  line that its way holds;
* data: every load returns the reference value and never a byte that no store
  wrote, and the store buffer never overflows;
* order: a younger entry of a granule holds every byte of the older ones;
* deadlock: a bank that holds the freeze does some work in every frozen
  cycle outside a miss service, and a missed pass whose line was installed
  hits when it is read again.

Left out: the pseudo-LRU state is a free choice of victim, since the other
banks' hits move it; the miss service is a flush followed by one install
cycle; the other banks miss only by fetching and only in frozen cycles while
this bank holds a bundle or a miss (a freeze before the miss gives every case
it would give in an advancing cycle); a store writes 1 only while line 0
reads as zero; only line 0 has data in the L2; the bundles are the 41 that
keep slot order where it matters. Rev B's changes are not modelled. The
deadlock properties are checked as safety properties, because Rumur's
``liveness`` check took longer than the five-minute limit on this model.

Results
-------

Both models pass. The times are with four threads (``make model
THREADS=4``).

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - ``lsu_messages``
     - 5,251,809
     - 19,699,019
     - 124 s (liveness included)
   * - ``lsu_pipeline``
     - 13,734,549
     - 49,199,748
     - 276 s

Every ``cover`` is reached, among them two lines in one miss service, two
copybacks outstanding, a read and a write-allocate waiting for a copyback, a
refill of a partly written line, a pass that takes the entry written at its
compare edge, a forced drain, a side pass finished in the first cycle of a
miss freeze and a missed load completed from its refill.

Findings
--------

Each finding below was a counterexample or a decision needed to make a model
pass. The bundle sequences are test inputs under ``tests/cases/reference/``.

.. list-table::
   :header-rows: 1

   * - finding
     - rule the models now hold
     - case
   * - A line written, evicted, written again by a write-allocate and evicted
       again has two copybacks outstanding with different ``AWID``; the L2
       may complete them in the wrong order and a later load returns the
       first value (message model, 49 million states)
     - A miss of either kind to a line in the copyback buffer waits for that
       line's write response, so a line is never cached and in the copyback
       buffer at once
     - ``copyback_twice``
   * - Two lines of one set missed in one service both take the lowest
       invalid way, or the same pseudo-LRU way, and the second install
       overwrites the first
     - Victims are chosen one line after another, each choice updating the
       valid bits and the pseudo-LRU state as its install will
     - ``two_misses_one_set``
   * - A line present but not fetched is refilled in its way while the same
       service chooses that way as another line's victim; its read is issued
       with its copyback outstanding
     - The ways of present lines are reserved before any victim is chosen
     - ``present_line_not_victim``
   * - A bank that holds a missed pass and then finishes the side pass on its
       outputs can hold two misses, and a younger store to the missed line
       enters the buffer before the refill, so the replayed load returns the
       younger bytes
     - A bank with a waiting miss finishes nothing until its replay; only the
       other banks finish their side pass in the first frozen cycle, and they
       read no further pass
     - ``miss_then_younger_store``
   * - A bank without a waiting miss keeps a pass result read before the
       install, and a store enters the buffer for a way that now holds
       another line
     - After DONE every bank reads the current pass of its bundle in E4 again,
       not only a bank with a waiting miss
     - ``store_after_eviction``
   * - With a store buffer of 2 and two store passes a bundle, the forced
       drain waits for room that never comes: the last pass of the bundle in
       E4 counts against the buffer and cannot drain
     - ``STORE_BUFFER_DEPTH`` must be at least one more than the store passes
       one bundle can bring to a bank, that is 5, and 7 if rev B's drain two
       entries before full also lowers the limit the stores must fit in; the
       accepted 8 to 24 meet both
     - ``forced_drain`` (at the smallest accepted depth)

Two further decisions were needed with the four-entry tracker that these
models were first run on. The top took the waiting lines at the end of the
first frozen cycle of a miss freeze, so a side pass that missed in that cycle
was served by the next miss service, and banks read no pass and drained no
entry from that cycle until DONE, except under FLUSH. With the eight-entry
tracker a side pass that misses in the first frozen cycle joins the same
service, and the banks probe the tags of their unfinished passes
(Kowhai-LSU design plan, "Top miss service"). The pipeline model follows the
probe for one bank and leaves out the other banks' probes, the order of the
entries across banks and the eight-entry limit, as its header says.

Reference model
---------------

``model/lsu_ref.py`` takes a list of bundles (four slots, each empty or a
load or store with ``addr``, ``be`` and ``wdata``), a function that gives the
L2's initial bytes and the L2 latency ``L``. It returns every load's data by
the in-bundle rules and the frozen cycles by the throughput cost model:
extra passes per bank, forced drains from the store-buffer occupancy with a
drain in every cycle whose edge does not read the data macros, and miss
events of ``F + L + 4 x lines`` cycles (``F`` of 5, 9 or 13), or
``7 + max(occupancy, 7) + 2 x (n - 1) + v`` for a write-allocate only event,
as the interface's "Throughput cost model" gives them, with ``t`` taken as
0. Where victims share a tag macro, the block can therefore take up to ``t``
frozen cycles more than the model. Tags keep the fetched bit, the
bytes written since the install and the tree pseudo-LRU state. Hits in one
cycle update the pseudo-LRU state in bank order.

Each step is charged its passes less one, as the cost model says, even where
a bank without a waiting miss finishes a side pass in the first frozen cycle
of a miss service. The block saves that cycle, so it can run one cycle under
the model's figure there. ``F`` is 5 only when every line read is the line of
a load that waited in the first frozen cycle. A side pass that misses in
that cycle is read later and gives 9.

The cases in ``tests/cases/reference/`` are worked by hand from the interface
specification of the eight-entry tracker, and not from the model's output.
They cover the in-bundle rules, overlapping stores of one bundle, a bank
conflict, forced drains with a buffer of 8, a window across a line and a
disabled lane, a write-allocate only event and the partial refill of its
line, the choice of ``F``, side passes finished or missed in the first frozen
cycle of a service, and the findings above. A case file gives the bundles,
the memory fill (``address``: each byte is its address modulo 256), the
store-buffer depth where it is not 24, the latency and the expected loads and
counts. ``miss_events`` counts every miss service, write-allocate only ones
included.

Because one service now takes every line of the bundle in E4, some cases no
longer reach what they were written for. ``copyback_order`` and
``copyback_twice`` copy their line back once, so they reach an allocation
that waits for the line's write response, but not two copybacks of one line
outstanding. ``miss_then_younger_store`` no longer holds a missed load with a
younger store on its bank's outputs, because the probe fetches the load's
line in the store's service. Note also that ``bank_conflict`` reads four lines
with ``L`` of 30, below the cost model's condition of
``STORE_BUFFER_DEPTH + 8``, and that the copyback cases allocate a line that
can still be in the copyback buffer. The model applies the formula there all
the same. ``bank_conflict`` has no stores to flush, and the copyback cases
check no frozen cycles.
