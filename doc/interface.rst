Kowhai-LSU interface
====================

Kowhai-LSU is the data side of one media VLIW core: a load/store unit and a
64 KB, four-way L1 data cache with 64-byte lines, split into four banks by
16-byte granule. This document gives what is seen at the ports and registers.
You can verify the block from it alone.

Ports
-----

Every port is a scalar or a packed vector. Slot ``s`` of a slot bus uses bits
``[s*W +: W]``. Slots 0 and 1 belong to cluster 0, slots 2 and 3 to cluster 1.

.. list-table:: Core clock, reset and slot interface
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``slot_valid``
     - in
     - 4
     - slot carries an access
   * - ``slot_store``
     - in
     - 4
     - 1 for a store, 0 for a load
   * - ``slot_addr``
     - in
     - 4 x 32
     - byte address of the window's first byte
   * - ``slot_be``
     - in
     - 4 x 16
     - byte enables, bit ``i`` for byte ``slot_addr + i``
   * - ``slot_wdata``
     - in
     - 4 x 128
     - store data, lane ``i`` for byte ``slot_addr + i``
   * - ``load_valid``
     - out
     - 4
     - a load result is on ``load_data`` for this slot
   * - ``load_data``
     - out
     - 4 x 128
     - load data, lane ``i`` holds byte ``slot_addr + i``
   * - ``freeze``
     - out
     - 1
     - the block holds the core

.. list-table:: AXI4 master to the L2 (128-bit data, 4-bit ID)
   :header-rows: 1

   * - channel
     - ports
   * - read address
     - ``axi_arvalid``, ``axi_arready``, ``axi_arid[3:0]``, ``axi_araddr[31:0]``, ``axi_arlen[7:0]``, ``axi_arsize[2:0]``, ``axi_arburst[1:0]``
   * - read data
     - ``axi_rvalid``, ``axi_rready``, ``axi_rid[3:0]``, ``axi_rdata[127:0]``, ``axi_rresp[1:0]``, ``axi_rlast``
   * - write address
     - ``axi_awvalid``, ``axi_awready``, ``axi_awid[3:0]``, ``axi_awaddr[31:0]``, ``axi_awlen[7:0]``, ``axi_awsize[2:0]``, ``axi_awburst[1:0]``
   * - write data
     - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[127:0]``, ``axi_wstrb[15:0]``, ``axi_wlast``
   * - write response
     - ``axi_bvalid``, ``axi_bready``, ``axi_bid[3:0]``, ``axi_bresp[1:0]``

.. list-table:: Register ring and test
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous assertion
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - flits from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - flits to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, test mode (clock gates open)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21, 21
     - scan chains; ``scan_out`` is low in functional mode

Accesses
--------

An access covers a 16-byte window that starts at ``slot_addr``, on any byte.
Lane ``i`` of ``slot_wdata``, ``slot_be`` and ``load_data`` belongs to byte
``slot_addr + i`` (modulo 2^32). A store writes its enabled bytes. A load
returns its window on ``load_data``, with zero on every lane whose enable is
low. A load with no enable set still returns a result (all zero), and a store
with no enable set has no effect.

A bundle is the set of slots presented in one cycle. Bundles are taken in
program order, and within a bundle these rules hold:

* every load sees memory as it was before the bundle, so a load never sees a
  store of its own bundle;
* where two stores of one bundle write one byte, the higher slot wins;
* a load sees every store of every older bundle.

The order in which the banks serve the accesses of one bundle is not visible
at the ports.

Slot handshake and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slot interface has no ready signal. A rising edge of ``clk`` accepts the
slot inputs only when ``freeze`` was low in the cycle that the edge ends.
While ``freeze`` is high the core must hold, and it presents the same bundle
again in the next cycle.

The load result of a bundle accepted at edge ``n`` appears on ``load_valid``
and ``load_data`` after edge ``n + 6``, in the seventh cycle counting the
cycle in which the request was at the pins, provided no cycle in between was
frozen. Each frozen cycle delays it by one. ``load_valid`` and ``load_data``
change only at edges that end a cycle in which ``freeze`` was low, so the core
takes a result at the first such edge after it appears. ``load_valid[s]`` is
high for a load slot and low for a store or an empty slot.

Freeze
~~~~~~

``freeze`` is a registered decision. It is high:

* while ``rst_n`` is asserted, and until the 258th rising edge of ``clk``
  after it rises (the tag sweep of 256 cycles);
* for extra passes, when the accesses of one bundle need more than one read
  in a bank (see below);
* for forced store-buffer drains;
* while a miss is served;
* while the miss tracker or the copyback buffer is full.

Bank accesses and passes
~~~~~~~~~~~~~~~~~~~~~~~~

Granule ``g`` (``addr[31:4]``) lives in bank ``g mod 4`` (``addr[5:4]``). A
window that starts at byte offset ``o = addr[3:0]`` uses the lanes
``16 - o`` and up of the next granule when ``o`` is not zero and one of those
lanes is enabled. That granule is in the next bank, modulo four, and in the
next line when ``addr[5:4]`` is 3. An access uses a bank only if it enables a
byte there.

Within one bundle, each bank gives its accesses pass numbers. Each load that
uses the bank is a pass of its own. All stores that use one granule of the
bank share one pass and are merged into one store-buffer entry, the higher
slot over the lower. The load passes come first, in slot order, then the store
passes, in the order of their lowest slot. A bank with ``n`` passes in a bundle
needs ``n - 1`` extra cycles, and the bundle is frozen for the largest such
number over the four banks (together with forced drains, below).

Store buffer and drains
~~~~~~~~~~~~~~~~~~~~~~~

Each bank has a store buffer of ``STORE_BUFFER_DEPTH`` entries. A store pass
that hits takes one entry, which holds the whole granule after the store.
Entries drain to the data memory in order, one a cycle, in every cycle in
which the bank's data memories are not read. A bank reads its data memories
for every load pass and for every store pass that does not enable all 16 bytes
of its granule. A store pass that enables the whole granule reads only the
tags, so an older entry can drain in that cycle.

A bank counts its entries plus the store passes already past its input stage
(at most ``STORE_BUFFER_DEPTH``). When a new bundle would need more store
passes in a bank than that count leaves free, the bank freezes the block and
drains one entry a frozen cycle until the bundle's stores fit (a forced drain).

Misses
~~~~~~

The cache has 256 sets of four ways. Set is ``addr[13:6]`` and tag is
``addr[31:14]``.

* A load misses when its line is absent, or when the line was allocated by a
  store without a fetch and the load enables a byte that no store has written.
* A store misses when its line is absent. The line is allocated without a
  fetch (write-allocate), and only the stored bytes of it are valid.
* The victim is the lowest invalid way of the set, or else the way that the
  set's tree pseudo-LRU state points at. Every hit and every install makes its
  way the most recently used.
* A dirty victim is written to the L2 as one burst whose ``WSTRB`` marks the
  bytes written since the line was installed. A clean victim is dropped.
* A load miss on a write-allocated line fetches the line and fills only the
  bytes that have not been written.

A miss freezes the block, and one miss service then installs the missing
lines of the bundle in the SRAM stage together, so that one L2 latency covers
them. A side pass is a pass that a bank finishes in a frozen cycle, which is
every pass of the bundle in that bank but the last. The last pass is
finished only when the block advances, so a service finds it with the probe.
A pass waits when it has missed and the service has not yet taken its line,
and the first frozen cycle of the service is the first cycle in which a bank
holds a waiting miss. For example, with two store misses in bank 1 and a load
miss in bank 3, bank 3's only pass is found by the probe, its line is read
with ``ARID`` 2, and ``F`` is 13.

The service takes first the lines of the waiting passes, which are the
passes that missed at E5 or as side passes, including a side pass that a bank
finishes in the first frozen cycle of the service (at most one a bank). It
then takes the line of every pass of the bundle in the SRAM stage that no bank
has finished yet, whether it misses or not, in probe order: each bank's
earliest unfinished pass first, then its next, with bank 0 first at each
step. A bundle touches at most eight lines, and the miss tracker has eight
entries. Then the missed accesses complete, and the bundle behind is served
again from the tags and data as they are after the install, so no access acts
on a tag read before the install.

A line of the service is fetched when a load misses it, allocated when only
stores miss it, and kept otherwise. A kept line is not changed by the service,
and only the first line that the service takes may evict it. The first line
is the line of the lowest bank with a load pass waiting in the first frozen
cycle of the service, when that line is not in the copyback buffer. It is
read first, with ``ARID`` 0. Otherwise the first line is the waiting line of
the lowest bank, counting a side pass that a bank finishes in the first
frozen cycle. A load pass of the bundle
in the SRAM stage on a write-allocated line is fetched, even when every byte
it enables has been written. When one service takes several lines of one set,
each takes its own way.

Some lines wait for a later service, and their passes miss again when they
are read after this one:

* a line that finds the eight entries taken. This can happen only when the
  last pass of the bundle ahead misses at E5 as well;
* a line for which its set has no way left, counting the kept and refetched
  lines of the set and the ways of lines that the service takes earlier. Such
  a line may still be read from the L2, and its data is then dropped.

The first line finds no way only when all four ways of its set are lines that
the same service fetches, so every service installs or fetches at least one
line and every bundle completes.

A miss to a line that is still in the copyback buffer, whether it fetches or
allocates, waits for that line's write response.

AXI behaviour
~~~~~~~~~~~~~

* Reads: ``ARLEN`` 3, ``ARSIZE`` 4, ``ARBURST`` INCR, a line-aligned
  ``ARADDR``, ``ARID`` the miss tracker entry (0 to 7). At most eight reads
  are outstanding, all of one miss service, each with its own ``ARID``.
  ``axi_rready`` is high from the third rising edge of ``clk`` after ``rst_n``
  rises. The block needs a read data interleaving depth of one: a burst's four
  beats arrive in order and are not interleaved with another burst's, while
  bursts may return in any order. Beat ``k`` is granule ``k`` of the line.
* Writes: ``AWLEN`` 3, ``AWSIZE`` 4, ``AWBURST`` INCR, ``AWID`` 8 plus the
  copyback entry (8 to 15), four beats with ``WSTRB`` from the byte dirty bits
  and ``WLAST`` on the fourth. The write address may come before, with or after
  its data. At most eight writes are outstanding.
* ``RRESP`` and ``BRESP`` are not acted on.
* While ``rst_n`` is asserted every AXI valid and ready output is low, from
  the assertion on and before any edge of ``clk``.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
synchronously inside the block, each in its own clock domain.

A reset of ``rst_n`` alone clears the pipeline, the store buffers, the miss
tracker, the LRU state and the copyback buffer, drops any load result,
returns the registers to the values in the reset column, and sweeps the
tags, with ``freeze`` high from the assertion to the end of the sweep.
``load_valid`` is low from the first rising edge of ``clk`` in reset.
``freeze`` is high from the assertion, so the core takes no result in
between. The ring keeps working, and a ring access to the node while the core
domain is in reset gets an error response (see "Register ring"). The tag
sweep is not part of the reset, so a ring access during the sweep is served.

The L2's side of the AXI port must be reset with ``rst_n``, as AXI requires
of the two ends of a link. The block keeps no record of the reads and writes
that it issued before the reset, and it uses ``ARID`` 0 to 7 and ``AWID`` 8
to 15 afresh after it. The L2 side must therefore end every transfer in
flight at the reset: it must return no read data or write response for a
burst accepted before it, and it must not complete a write burst cut by it
with the beats of a later write. Without that, a read of the old line can be
installed under a new line's tag, and a late write response can free a new
copyback entry.

A reset of ``ring_rst_n`` alone clears the ring node and its handshake with
the registers, abandons a register access in flight and leaves the
registers as they are. A write that the core domain has already taken still
takes place, and no response is sent for it. ``ring_out_valid`` is low from
the first rising edge of ``ring_clk`` in reset. The cache keeps running.

A ring reset needs a running ``clk``. From the fall of ``ring_rst_n`` until
the first register access after it, the period of ``clk`` must be at most
four ``ring_clk`` periods (40 ns with ``ring_clk`` at 100 MHz), at any phase
of the two clocks. With a slower ``clk``, the first access after the reset
can be answered without the error bit although it was not done.

Hold ``rst_n`` low at one rising edge of ``clk`` at least, which is one
cycle. The core domain then takes the reset at two or more rising edges,
and each bank, which registers the reset before use, at as many edges one
cycle later. The banks therefore leave reset one cycle after the rest of the
core domain, within the tag sweep, while ``freeze`` is still high. A shorter
pulse, one that holds no rising edge, is not supported. It reaches only the
asynchronous reset of the synchronizer, and a pulse below its flops' minimum
width can leave the core domain unreset, fully reset, or reset at a single
edge. After a reset of a single edge the banks still hold their old state in
the one cycle in which the top sweeps set 0, so set 0 can take another set's
tags, and a later load of set 0 can hit a line that was never fetched.

Neither port takes a transfer while the logic behind it is in reset. The
ring port samples its first flit at the third rising edge of ``ring_clk``
after ``ring_rst_n`` rises, and it drops flits until it first sees
``ring_in_valid`` low, so the rest of a frame cut by the reset is neither
taken nor passed on. After
each reset ends, an access in the first cycle that is not frozen is served
normally.

Register ring
-------------

The ring node sits on ``ring_clk``. Flits are 16 bits wide. A frame is three
flits on consecutive cycles with ``ring_in_valid`` high.

.. list-table:: Frame
   :header-rows: 1

   * - flit
     - bits
     - field
   * - 0
     - [15]
     - response (0 in a request)
   * - 0
     - [14]
     - error (0 in a request)
   * - 0
     - [13]
     - write (1) or read (0)
   * - 0
     - [12:8]
     - node address; this node is 1
   * - 0
     - [7:0]
     - register address
   * - 1
     - [15:0]
     - data [31:16]
   * - 2
     - [15:0]
     - data [15:0]

A frame whose response bit is set, or whose node address is not 1, is passed
on unchanged two cycles later. A frame whose first flit arrives in the cycle
in which a response's first flit leaves is passed on three cycles later
instead, and the node returns to two cycles at the next idle input cycle. A
request to node 1 is taken off the ring, and the node sends a response frame
once the access is done: the same header with the response bit set, and the
data read (for a read) or written (for a write). The error bit is set, and no
register is touched, when the core domain is in reset or the register address
is not in the table below. The core domain makes that decision at the ``clk``
edge at which it takes the access, so the response always tells whether the
access was done, and an access is done at most once. The core domain takes an
access at the third or fourth rising edge of ``clk`` after the second rising
edge of ``ring_clk`` that follows the one sampling the request's last flit. It
leaves reset at the second rising edge of ``clk`` after ``rst_n`` rises. An
access that it takes at or before that edge is answered with the error bit,
and one that it takes later is done. A request whose last flit is sampled
after ``rst_n`` rises is therefore always served. Passed frames have priority
at the output, and a response waits for a gap of three cycles. The ring master
must not send a request to node 1 while one is outstanding. A second request
that arrives while one is served is taken off the ring and dropped. An error
response to a read carries zero data, and one to a write carries the written
data.

The registers sit in the ``clk`` domain and are reached over a request and
acknowledge handshake with two-flop synchronizers each way. All are 32 bits.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x4B4C0001
     - block identifier
   * - 0x01
     - ``SCRATCH``
     - RW
     - 0
     - free for software
   * - 0x02
     - ``COUNT_CTRL``
     - RW
     - 1
     - bit 0 counters enabled; writing 1 to bit 1 clears every counter
   * - 0x03
     - ``STATUS``
     - RO
     - 
     - bit 0 ``freeze``, bit 1 miss service active, bit 2 tag sweep active
   * - 0x10
     - ``BUNDLES``
     - RO
     - 0
     - accepted bundles with at least one valid slot
   * - 0x11
     - ``LOADS``
     - RO
     - 0
     - accepted load slots
   * - 0x12
     - ``STORES``
     - RO
     - 0
     - accepted store slots
   * - 0x13
     - ``FROZEN``
     - RO
     - 0
     - frozen cycles after the tag sweep
   * - 0x14
     - ``FILLS``
     - RO
     - 0
     - line reads issued on AXI
   * - 0x15
     - ``COPYBACKS``
     - RO
     - 0
     - line writes issued on AXI

Bits that the table does not name read 0, and writes to them are ignored.
Counters wrap at 2^32 and count while ``COUNT_CTRL`` bit 0 is set. Writes to
read-only registers are ignored without an error.

Throughput cost model
---------------------

The sustained workload measures the cycles from its first accepted bundle to
its last and compares them with this model. The figure
``throughput_pct`` is 100 times the modelled cycles over the measured ones,
and must be at least 100.

``cycles = B + sum of extra cycles at each step + sum over miss events of (F + L + 4 x lines)``

* ``B`` is the number of bundles presented.
* At each step of the pipeline, bundle ``X`` enters the SRAM stage while
  bundle ``X + 1`` enters the bank input stage. The extra cycles of that step
  are the largest over the banks of ``(passes of X in the bank - 1)`` plus the
  forced drains of ``X + 1`` in the bank.
* A miss event is one miss service that reads one or more lines. ``L`` is
  the L2 latency in cycles, from the edge that takes the read address to the
  edge that takes the first data beat, and ``lines`` the number of line reads
  of the service. ``F`` is the block's fixed miss overhead. It is 5 cycles
  when every line read is the line of a load pass that was waiting in the
  first frozen cycle. It is 9 cycles when the service also reads another
  line: a line that only the probe finds (a line of an unfinished pass, or a
  waiting store's line that a probed load needs), or the line of a side pass
  that missed in the first frozen cycle, since such a read leaves the
  address channel up to four cycles later. It is 13 cycles when no waiting
  pass is a load, since the first read is then a probed line's.

The model holds when the L2 streams each burst's beats back to back, when
``L`` is at least ``STORE_BUFFER_DEPTH + 2 x n`` with ``n`` the number of
lines that the event fetches or allocates (``STORE_BUFFER_DEPTH + 8`` for the
four lines of a bundle without conflicts), when no copyback waits for room,
when no line of the event is still in the copyback buffer (its read waits for
the write response), and when no line that is present but not fetched arrives
straight after another line of the same way, whether or not that line was
fetched (it is installed from the refill buffer, about five cycles later).

A miss event that reads no line (write-allocate only) costs
``7 + max(occupancy, 7) + 2 x (n - 1) + v + t`` cycles, with the
occupancy the largest store-buffer occupancy at its start, ``v`` the number of
its lines that evict a valid line and ``t`` at most the number of evicting
lines whose victim way shares a tag macro (ways 0 and 1, or ways 2 and 3) with
the way of one of the three lines before it. Each further line adds two
cycles, because every ``TAGWRITE`` in the banks' queue takes a read and a
write of the tag row, and the replays after ``DONE`` wait until the queue is
empty. A ``VICTIM`` read of the macro that holds the way of the queue's oldest
``TAGWRITE`` stalls that write, which then reads its row again. The workload
does not use such an event.
