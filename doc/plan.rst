Kowhai-LSU design plan
======================

Kowhai-LSU is the load/store unit and 64 KB four-way L1 data cache of a media
VLIW core, built in ASAP7 for 850 MHz (1176.5 ps, the constraints' rounding of
1176.47 ps) at the SS corner (0.63 V,
100 C). The block has two levels: the top ``kowhai_lsu`` and the bank
partition ``lsu_bank``, hardened once and placed four times as ``u_bank0`` to
``u_bank3``. What the ports show is specified in the interface document; this
plan gives how the block is built.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:14]
     - tag (18 bits)
   * - [13:6]
     - set (256 sets)
   * - [5:4]
     - granule in the line, which is also the bank
   * - [3:0]
     - byte in the granule

Every bank keeps a full copy of the tags of all four ways and compares
locally. A tag entry is 32 bits: ``[17:0]`` tag, ``[18]`` fetched, ``[19]``
valid, the rest zero.

Pipeline
--------

Loads and stores share one pipeline of seven register stages. The four
request buses are broadcast along the spine to every bank, and each bank
returns one result bus.

.. list-table::
   :header-rows: 1

   * - edge
     - registers
     - level
     - logic in the cycle that ends at this edge
   * - E1
     - slot registers, slot decode registers
     - top
     - bank decode of both parts, line compares between slots in two
       halves, full nibbles of each line
   * - E2
     - request registers
     - top
     - pass numbers, compare with the stores of the bundle ahead, store data
       rotated to granule lanes, high part's line
   * - E3
     - bank input registers
     - bank
     - spine wire
   * - E4
     - SRAM address capture, current pass registers
     - bank
     - lane select, pass 0 select, store merge, store-buffer compare
   * - E5
     - result register, pass registers
     - bank
     - tag compare, way select, forwarding, store-buffer write
   * - E6
     - return registers, side registers
     - top
     - spine wire, lane select from the serving bank or side register
   * - E7
     - load output registers
     - top
     - rotate to lane 0, zero disabled lanes

The slot inputs leave room ahead of E1 for the bank decode and the line
compares between slots, which need only the addresses and enables. Each
compare is registered as two halves, which E2 joins, because the wire from
the pins leaves the inputs little time for logic. The slot address, byte
enable, valid and store pins of all four slots stand together in the middle
of the north edge (see "Floorplan and power"), so that the compares meet near
the pins.

Every pipeline register of both levels holds while the freeze is high. The
hold is the enable of the stage's clock gate, so the freeze net drives gates
and not flops. While the synchronized reset is asserted, every gate is open
so that the synchronous reset acts even during a freeze.

Top request stage (E1 to E2)
----------------------------

For slot ``s`` with offset ``o = addr[3:0]`` and granule ``g = addr[31:4]``:

* rotated data ``rdata[8j +: 8] = wdata[8((j - o) mod 16) +: 8]`` and rotated
  enables ``rmask[j] = be[(j - o) mod 16]``;
* the low part uses lanes ``j >= o`` in granule ``g`` (bank ``g[1:0]``), the
  high part lanes ``j < o`` in granule ``g + 1`` (bank ``g[1:0] + 1``);
* a part uses its bank only if one of its lanes is enabled;
* ``line_lo = addr[31:6]``, ``line_hi`` is the line of ``g + 1``.

Pass numbers follow the rule in the interface document: per bank, loads first
in slot order, then one pass for each distinct store granule, in the order of
its lowest slot. The top sends each bank the pass number of every slot, the
number of passes, and the number of store passes.

The top also compares each slot's granules with the store granules of the
bundle one stage ahead (set and granule, ``addr[13:4]``). A match sets the
slot's forward flag, which tells the bank that the store buffer entry written
just before its compare may hold newer bytes of its granule. The bank
completes the check on the way, so a flag without a real match costs nothing.

Bank interface
--------------

All ports of ``lsu_bank`` are on ``clk``. The reset ``rst_n`` is the
top's synchronized core reset, which the bank registers before use. Inputs
marked "per bank" are wired separately to each instance. The others are
shared by all four banks.

.. list-table:: Requests, registered at E2 in the top and at E3 in the bank
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``req_valid``
     - 4
     - per bank: slot ``s`` uses this bank
   * - ``req_hi``
     - 4
     - per bank: slot ``s`` uses this bank with its high part
   * - ``req_pass``
     - 4 x 2
     - per bank: pass number of slot ``s``
   * - ``req_npass``
     - 3
     - per bank: number of passes (0 to 4)
   * - ``req_nstore``
     - 3
     - per bank: number of store passes (0 to 4)
   * - ``req_fwd``
     - 4
     - per bank: forward flag of slot ``s``
   * - ``req_store``
     - 4
     - slot ``s`` is a store
   * - ``req_offset``
     - 4 x 4
     - byte offset ``o`` of slot ``s``
   * - ``req_mask``
     - 4 x 16
     - rotated byte enables
   * - ``req_data``
     - 4 x 128
     - rotated store data
   * - ``req_line_lo``, ``req_line_hi``
     - 4 x 26 each
     - line addresses of the low and high parts

.. list-table:: Results and flags
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``res_data``
     - 128
     - granule of the finished pass: E5 result register when the block is not
       frozen, the side result in a frozen cycle
   * - ``res_slots``
     - 4
     - load slots that ``res_data`` serves
   * - ``res_side``
     - 1
     - ``res_data`` is a side result in this frozen cycle
   * - ``res_hit``, ``res_set``, ``res_way``
     - 1, 8, 2
     - a finished pass hit this set and way, for the LRU update
   * - ``frz_out``
     - 1
     - registered: the bank needs frozen cycles
   * - ``frz_in``
     - 4
     - registered flags of the three other banks and of the top
   * - ``miss_out``
     - 1
     - registered: the bank has a missed pass waiting, low from the cycle
       after the bank starts its replay
   * - ``miss_in``
     - 3
     - ``miss_out`` of the three other banks
   * - ``miss_line``
     - 26
     - line of the waiting missed pass, or of the probed pass while
       ``miss_line_probe`` is set
   * - ``miss_line_probe``
     - 1
     - registered: ``miss_line`` and the fields below belong to a probed pass
   * - ``miss_line_hit``
     - 1
     - the probed pass hits on its tags alone (a store whose line is present,
       or a load whose line is present and fetched)
   * - ``miss_store``
     - 1
     - the pass is a store
   * - ``miss_present``, ``miss_way``
     - 1, 2
     - the line is present, in this way
   * - ``miss_ways``
     - 4
     - valid bits of the set's four ways
   * - ``sb_empty``
     - 1
     - the store buffer is empty

.. list-table:: Miss service commands from the top, registered in the top
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``cmd_op``
     - 3
     - ``NOP``, ``FLUSH``, ``VICTIM``, ``PREREAD``, ``TAGWRITE``, ``SWEEP``,
       ``DONE``
   * - ``cmd_set``, ``cmd_way``
     - 8, 2
     - set and way of the operation
   * - ``cmd_tag``, ``cmd_fetched``
     - 18, 1
     - tag entry to write, valid with ``TAGWRITE`` only (between commands
       they follow the next entry to prepare)
   * - ``cmd_newline``
     - 1
     - a new line clears the dirty bits
   * - ``fill_valid``
     - 1
     - per bank: ``fill_data`` is this bank's granule of the line being
       installed
   * - ``fill_data``
     - 128
     - refill granule
   * - ``vic_data``, ``vic_dirty``, ``vic_tag``
     - 128, 16, 20
     - victim granule, its byte dirty bits and its tag entry (valid, fetched,
       tag), from the macro outputs, one cycle after ``VICTIM``

Commands act as follows in each bank:

* ``FLUSH``: drain entries, one a cycle, while ``cmd_op`` stays ``FLUSH``.
  ``sb_empty`` reports the end.
* ``VICTIM``: read data way ``cmd_way``, the dirty bits and the tags of set
  ``cmd_set``. The outputs hold on ``vic_*`` until the next read.
* ``PREREAD``: register the fill's set, way and ``cmd_newline``. For a line
  already present (``cmd_newline`` 0) the bank also reads data way
  ``cmd_way`` and the dirty bits of ``cmd_set``, and each later fill writes
  ``dirty ? old : fill_data`` byte by byte. A new line (``cmd_newline`` 1)
  reads nothing: the bank clears the way's dirty bits and writes
  ``fill_data`` whole.
* ``TAGWRITE``: write the tag entry of ``cmd_set``, ``cmd_way`` into the one
  tag macro that holds the way (``cmd_way[1]`` selects the macro and
  ``cmd_way[0]`` its 32-bit half), and clear the way's dirty bits if
  ``cmd_newline``. The macros have no bit mask, so the bank queues the write
  (four places) and does it as a read of the row and a write of the row with
  the other half unchanged, in cycles that no ``VICTIM`` or ``SWEEP`` uses
  that macro.
* ``SWEEP``: write zero to both tag macros and all dirty bits of ``cmd_set``.
* ``DONE``: one cycle. The miss service has ended, and the bank goes on with
  its waiting work as soon as its tag write queue is empty.

Bank operation
--------------

The bank reads its tags, all four data ways and the dirty bits of one set in a
pass. One pass is read a cycle. The macro outputs hold until the next read; a
write leaves them unchanged.

Normal cycle. The SRAM address is pass 0 of the bundle in E3. When the block
advances, pass 0's address and its current-pass registers (set, tag, lane
mask, store flag, merged store data and mask, slots, forward flag, and the
store-buffer compare) are captured at E4. In the next cycle the outputs go
through tag compare, way select and forwarding into the E5 result register.

Extra passes. When the bundle that enters E4 has ``n > 1`` passes in the bank,
the bank sets ``frz_out`` at that edge. In frozen cycle ``k`` the bank finishes
pass ``k - 1`` from the macro outputs as a side result (loads go to the top's
side registers over ``res_data``, a store enters the store buffer) and reads
pass ``k``. The last pass is left on the macro outputs and reaches E5 when the
block advances.

Store-buffer compare and forwarding. At E4 the bank registers, for each way,
the youngest live entry with the pass's set and that way, and the entry
written at that same edge. At E5 the pass takes, on the hit way, the entry
written at the edge if the forward flag is set and that entry's set and way
match, else the youngest entry found at E4, else the macro data. An entry
holds the whole granule and the union of the byte masks of every store merged
into it, so one entry gives all forwarded bytes.

Hit rules. A load hits when its tag matches a valid way and, for a line not
fetched, every enabled byte is dirty or in the forwarded entry's mask. A store
hits when its tag matches. A store merges its bytes over the hit way's data
(or the forwarded entry) and enters the buffer at the tail with set, way,
granule and the union mask.

Drains. The head entry drains in any cycle in which the data macros are not
read and the top is not serving a miss: it writes the entry's granule to its
way and sets the dirty bits of its mask (a masked write, no read).

Forced drains. The bank counts ``T``, its entries plus the store passes of
bundles in E4 and E5 not yet in the buffer. At each edge it sets the
forced-drain part of ``frz_out`` when ``T`` after the edge plus the store
passes of the bundle in E3 exceeds ``STORE_BUFFER_DEPTH``, and drains one entry
a frozen cycle (after its own extra passes) until they fit. A bundle in E3
enters E4 only when it fits.

Misses. A load pass or store pass that misses, at E5 or as a side result, is
held in the bank with ``miss_out`` set and its line on ``miss_line``. The bank
stops its passes there. When the top sends ``DONE``, each bank with a waiting
miss reads that pass again once its tag write queue is empty, and finishes it
in the next cycle (into the E5 result register, or as a side result).
``miss_out`` is low in the cycle after that read, and a miss of the replayed
pass sets it again from the cycle after that. Every bank sees the same
commands, so all waiting banks replay in one cycle, and every ``miss_out`` is
low for at least one cycle between two services. Then every bank, missed or
not, reads the current pass of the bundle in E4 again, since the macros were
used and lines may have been evicted in between, and goes on with its
remaining passes and drains. ``frz_out`` falls in the cycle whose edge
captures the last read, so the E4 bundle's last pass is on the macro outputs
when the block advances.

In the first frozen cycle of a miss freeze, a bank without a waiting miss
still finishes a side pass that is on its outputs, as in any freeze. A bank
with a waiting miss finishes nothing until its replay, because a younger store
entering its buffer would be seen by the older replayed load. From that cycle
until ``DONE`` no bank reads a pass or drains, except for the probe below and
under ``FLUSH``.

Probe. Every bank sees the first frozen cycle of a miss freeze itself (the
first cycle with its own or another bank's miss flag set after a cycle in
which all were low). From the next
cycle on it reads the tag macros alone, one pass a cycle, for each pass of the
bundle in E4 that it has not finished, from its current pass to its last. It
compares each read with the pass's line in a compare of its own and shows the
result at its pins two cycles after the read, with ``miss_line_probe`` set,
on ``miss_line``, ``miss_store``, ``miss_present``, ``miss_way``,
``miss_ways`` and ``miss_line_hit``. Counting the first frozen cycle as cycle
1, the reads are in cycles 2 to 5 and the results in cycles 4 to 7. The data
macros and the dirty bits are not read, so the drains of ``FLUSH`` go on
beside the probe, and a load on a line that is present but not fetched is
reported as not hit whatever its dirty bytes. The waiting missed pass keeps
its own registers, and the probe leaves the current pass registers and the
pass index as they were, so the replay after ``DONE`` is unchanged. Outside a
probe, ``miss_line`` and its fields show the last finished or probed pass, and
the top reads them only while ``miss_out`` or ``miss_line_probe`` is set.

Top return stage
----------------

The top keeps the side results of the bundle in E4 for each slot, and moves
them with the bundle to E5, so that E6 takes each lane from the serving bank
or from the slot's side register of its own bundle. Bundles that conflict
back to back therefore never share side data.

A side result comes straight from a bank's macro outputs in a frozen cycle,
and ``res_side`` and ``res_slots``, which say whom it serves, arrive as late.
The side registers therefore take the late flags only on the enables of their
clock gates, one gate for each byte lane of each slot, and their data passes a
lane select that the registers of E4 set early (the bank of each lane). A lane
holds its byte through every other cycle.

Top miss service
----------------

The miss tracker has eight entries, one for each line that a service takes,
and an entry's number is the ``ARID`` of its read. A service takes the lines
of the waiting missed passes and then the lines that the probe reports, so
that the missing lines of the bundle in E4 are read in one frozen stretch and
one L2 latency covers them. A bundle touches at most eight lines. The waiting
lines of the bundle in E5 come first, so when they and the bundle in E4 miss
more than eight lines together, the lines beyond the eighth are read by the
next service. Entries are filled in this order:

1. in the first frozen cycle, from the ``miss_out`` flags of that cycle, the
   line of the lowest bank with a waiting load miss, whose read is issued in
   that cycle (entry 0). When that line is in the copyback buffer, no entry
   is taken here, and entry 0 is the first line of step 2;
2. at the end of the third frozen cycle, the lines of the other waiting
   missed passes, in bank order, including a side pass that a bank finished
   and missed in the first frozen cycle;
3. at the ends of cycles 5 to 8, the probed lines, one cycle for each probe
   step, banks in order within a step.

The pins of the banks arrive late, so the top registers each bank's report
first (at the end of cycle 2 for the waiting lines, and of cycles 4 to 7 for
the probe) and merges it in the next cycle. A line equal to an entry's line,
or to a lower bank's line in the same cycle, joins that entry. A line that
finds no free entry is not taken. Each entry records one of four kinds:

.. list-table::
   :header-rows: 1

   * - kind
     - when
     - service
   * - fetch
     - a load misses the line (absent, or present and not fetched)
     - read, victim if absent, install, tag write with fetched 1
   * - allocate
     - only stores miss the line
     - victim, tag write with fetched 0 and new line
   * - keep
     - every pass on the line hits (``miss_line_hit``)
     - none; its way is reserved
   * - drop
     - no way was left for the line in its set
     - its read, if issued, completes and the data is discarded

A later report of a fetch turns an allocate or keep entry into a fetch. An
entry's read is issued as soon as the entry is known and its line is not in
the copyback buffer, one read a cycle. Allocate and keep entries are
checked only after the probe ends (cycle 9), since a fetch may still join
them.

Victims are chosen after the probe ends, one entry after another in entry
order, from the set's valid bits and pseudo-LRU state (3 bits a set in
flops), each choice updating them as its install will. The tree's registers
take an install in the cycle after its choice, and a read of the same set in
that cycle sees the install through a bypass. A victim's install never meets
a hit in its own cycle or the next (the banks are stopped), so the late
write keeps the order of the updates, and the testbench asserts this. The
ways of present entries (fetch on a present line, and keep) and the ways
already chosen in the
service are never chosen, except that entry 0 ignores the ways of keep
entries. An entry for which no way is left becomes a drop. Entry 0 always gets
a way unless all four ways of its set are present lines that the same service
refills. Every service therefore installs or fetches at least one line, so no
bundle waits forever. A pass can still need more than two services. For
example, bank 2's load misses X and bank 0's load misses W in the same set,
with W still in the copyback buffer, while the next bundle loads the set's
four lines, which stores allocated without a fetch. The first service takes X
as entry 0 and refetches the four lines, so X and W are dropped. The second
takes W as entry 0, which evicts a kept line, so X is dropped again and
completes in the third.

Beside the choice, the service:

1. sends ``FLUSH`` from the first frozen cycle until every ``sb_empty`` is set;
2. for each fetch and allocate entry in order, sends ``VICTIM`` when its way
   holds a line and writes the victim's four granules, dirty masks and
   address into the copyback buffer when any byte is dirty, then sends
   ``TAGWRITE``. A ``TAGWRITE`` waits while the top's copy of the banks' tag
   write queue, counting a ``TAGWRITE`` on the command port, holds four
   writes, because the queue has four places and a ``VICTIM`` on the same tag
   macro stalls it;
3. installs each line once every entry is prepared: ``PREREAD``, then one
   granule a cycle on ``fill_data`` with ``fill_valid`` to its bank. A burst
   whose first beat comes after that, while no line waits in the refill
   buffer, is installed straight from the read data. The others are written
   into the refill buffer, two beats a row, and installed from it in entry
   order. Each data macro takes its own address, so the ``PREREAD`` of the
   next line shares a cycle with bank 3's fill of the line before, and
   back-to-back lines take four cycles each. The exception is a present
   line (refetched after a write allocate) in the same way as the line just
   installed, because its ``PREREAD`` would read the macro that bank 3
   writes. It starts a cycle later from the refill buffer, or, when its
   burst follows straight on, is installed from the buffer after its last
   beat, about five cycles later than straight from the read data;
4. sends ``DONE`` in the cycle after the last fill of the last line, once
   every fetch and allocate entry has had its ``TAGWRITE`` and every dropped
   read has completed. The banks' replays then wait for their own tag write
   queues, as in the ``DONE`` command above.

The copyback buffer writes each victim to the L2 in the background and frees
the entry on its write response. The waiting lines of the four banks arrive
late in the first frozen cycle, so the copyback buffer compares each bank's
line with its entries in parallel and the tracker picks the bank after the
compare. Later, one entry's line is compared a cycle, the lowest entry not yet
checked. A miss of either kind (fetch or write-allocate) to a line in the
copyback buffer waits for that line's write response, because two writes of
one line could reach the L2 in either order. A victim that finds the copyback
buffer full waits, with the top's flag set, for a write response, which comes
whatever the tracker does.

A reset of ``rst_n`` during a service clears the tracker, the probe, the
refill and copyback buffers and every bank's waiting miss, and the bundles in
the pipeline are dropped with them.

The store buffer needs at least five entries in rev A, because a bank must
hold the stores of the bundles in E4 and E5 while a new bundle's four stores
wait to fit. The accepted range of 8 to 24 is safe.

After ``rst_n`` the top sends ``SWEEP`` for every set, with its flag set, so
that ``freeze`` stays high until the sweep ends.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - per bank
     - top
     - wrapper
   * - tags, two ways a macro
     - ``fakeram_256x64``
     - 2
     -
     - ``lsu_tag_ram``
   * - data ways, one granule a row
     - ``fakeram_256x128``
     - 4
     -
     - ``lsu_data_ram``
   * - byte dirty bits, set ``[7]`` selects the macro
     - ``fakeregfile_128x64``
     - 2
     -
     - ``lsu_dirty_ram``
   * - refill and copyback line buffers, two rows a line
     - ``fakeram7_64x256``
     -
     - 2
     - ``lsu_line_ram``
   * - copyback masks and line addresses
     - ``fakeregfile_32x46``
     -
     - 2
     - ``lsu_cbmask_ram``

The macro names are the platform's own, which name the 64x256 RAM with
``fakeram7_`` and the others with ``fakeram_`` or ``fakeregfile_``. Their
Liberty views are generated from the macro sizes and not characterised, so
every SRAM timing figure in these documents is an estimate.

The project has its own behavioural model of each macro. A single-port macro
reads or writes the addressed row at the rising edge when ``ce_in`` is high.
``rd_out`` changes only on a read, so it holds during writes and idle
cycles. A two-port register file writes the bits of ``wmask_in`` on ``wclk``
and reads on ``rclk`` when ``ren_in`` is high, giving the old data when both
ports use one row.

Clocks, resets and test
-----------------------

``rst_n`` and ``ring_rst_n`` each pass through a reset synchronizer in their
own domain: asynchronous assertion, release after two clock edges. Flops use
synchronous reset, since ASAP7's scan flop has none, so they take the reset
at the first edge after the assertion. ``freeze`` and the AXI valid and
ready outputs are gated with the synchronizer's output, so that they fall or
rise at the assertion itself and no transfer is offered or taken before that
edge. The ring node reaches
its registers over a four-phase request and acknowledge handshake, each
direction through a two-flop synchronizer. The handshake's core side takes
only the ring reset, so it keeps working in core reset. It answers an access
that it takes in core reset with the error bit, and the node waits for that
answer alone. Its ring reset comes from the node's synchronized reset through
a third synchronizer on ``clk``, so it lasts until after the ``ring_clk``
edge at which the node drops its request, also for a ``ring_rst_n`` pulse
that holds no such edge. The acknowledge is set at the first ``clk`` edge of
that reset. The node first reads it for a new request as sampled at the
sixth ``ring_clk`` edge after the reset asserts or later, so with a ``clk``
period of at most four ``ring_clk`` periods, the limit given in the
interface, the node raises no request until the core side has left the
reset. An access is
therefore taken only from a request raised after both sides left the reset.

Each bank registers its ``rst_n`` at the pin before use, in 13 copies kept
apart in synthesis: one each for the control, the pass registers, the store
buffer, the lookup and the macros, and one for each of the eight slot groups
of E3 and E4 registers. The pin then drives 13 flops, and every copy has a
whole cycle to reach its own flops and clock-gate enables. A bank therefore
enters and leaves reset one cycle after the top. The top sends ``SWEEP`` of
set 0 in every cycle of its reset and in the first cycle after it, and the
bank's reset covers that last cycle only when the synchronized reset is
asserted at two or more edges. The synchronizer gives at least two for any
pulse that resets both of its flops, and the Resets section of the interface
document states the pulse that the port needs. After a single reset edge a
bank would sweep set 0 with its tag queue and store buffer still live and
could write another set's tags into set 0.

Scan has 21 chains: four in each bank (0 to 15), four of top ``clk`` flops (16
to 19) and one of ``ring_clk`` flops (20), each at most 1700 flops. The scan
ports are in the RTL, with outputs tied low until scan insertion. Clock gates
take ``test_mode`` on their test enable.

The chains are stitched after placement by location: each clock's scan flops
are walked along vertical stripes and cut into chains of equal length, so a
chain never changes clock and needs no lockup latch. A synchronizer's first
stage never ends a chain. Each chain's end passes an AND gate with
``scan_en``, so that ``scan_out`` stays low in functional mode. ASAP7's scan
flop has only an inverted output, so every flop inverts the shifted data. A
chain of 1,700 flops shifts in 17 us at 100 MHz. The limit was 1,600 until the
eight-entry miss tracker and the bank's fan-out copies took synthesis to 6,441
flops a bank and 6,754 at the top (1,611 and about 1,661 a chain). At the RTL
freeze before them, the bank's chains held 1,579 flops at most and the top's
chains 16 to 19 held 1,549, chain 20 110 (run ``scan_stitch``). Each chain's
first flop takes its ``scan_in`` through a port buffer placed at the pin.

Clock trees
-----------

Both levels build their trees to one structure. The tree of each clock is
built on its root net alone, and its sinks are the clock gates, the ungated
registers, the SRAMs and, at the top, the banks. Every clock gate stands at
the leaves beside its registers and drives them without a subtree.

Clock gates. Before the tree is built, a clock gate with more than 10
registers is copied once for every further group of up to 10, cut by
location, and every copy is placed at its group's centre and becomes an
``ICGx5``, which drives ten registers within the 60 ps clock-pin slew at TT.
A gate's clock pin then leads its registers by its own delay and its short
wire. The kit's stronger DC gates would take groups of 16, but they need about
110 ps of enable setup, well above the ``ICGx5`` figures of the bank port
budgets, and the enables are among the bank's closest paths.

A gate's enable must arrive a gate lead before its registers' clock, so an
enable that comes out of deep logic is widened to a cheap superset and the
exact condition selects the data behind the gate. The miss tracker's entry
gates open on any registered report, on any pending choice of their entry
and, for entry 0, on the early load of the first frozen cycle. The entry
write, the victim choice and the early load select the data. The entries'
flags (valid, fetched, checked, chosen, prepared and the others) are
registers on the ungated clock. The testbench asserts that an entry write
implies a registered report and a choice write a pending choice. The early
load is itself a term of entry 0's enable.

Port registers. The port budgets count from the register nearest the mean
clock arrival (the reference register), so every register that launches to or
captures from a port must be clocked within half the port skew limit
(29.4 ps) of that mean. A register that is late takes input hold and output
setup from the budget, and one that is early takes input setup.

SRAMs. Each SRAM is taken off the clock net before the tree is built and hung
on a tap of the tree, with its own driver and delay buffers, so that its clock
arrives 25 ps ahead of the reference register in the bank (its inputs need 50
ps of hold) and with the reference register at the top.

Banks at the top. Each bank hangs on a trunk of its own from the clock port,
delayed so that its pin sees the clock its own tree's delay ahead of the
top's mean. The top's registers wait for the latest bank, so the top's
insertion delay is the bank's insertion delay plus the trunk.

The figures below are at SS. Skew is the spread of the registers' clock
arrival, lead is the registers' mean arrival behind their gate's clock pin.

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - target
     - measured
     - run
   * - ``lsu_bank``
     - register skew
     - 60 ps
     - not read after routing in the sixth pass (gates ten within 50 um);
       167.2 ps (fifth pass, gates clustered within 176 um); 66.0 ps (frozen
       RTL, fourth pass); 98.5 ps (247.1 to 345.7 ps, first freeze)
     - bank_route_sixth, bank_route_fifth, bank_route_fourth,
       bank_route_third
   * - ``lsu_bank``
     - insertion delay, mean
     - 280 ps
     - 256.0 ps (fifth pass); 277.0 ps (frozen RTL, fourth pass); 279.8 ps
       (first freeze)
     - bank_route_fifth, bank_route_fourth, bank_route_third
   * - ``lsu_bank``
     - port registers off the mean
     - 29.4 ps
     - 79.6 ps (sixth pass, 34 of 4,837 over 58.8 ps); 99.2 ps (fifth pass,
       463 over 58.8 ps). The count over 29.4 ps was not taken.
     - bank_route_sixth, bank_route_fifth
   * - ``lsu_bank``
     - gate lead
     - 60 ps
     - 35.7 to 80.6 ps, mean 48.6 ps
     - bank_route_third
   * - ``kowhai_lsu``
     - register skew
     - 100 ps
     - 171.5 ps (501.2 to 672.7 ps)
     - top_route_second
   * - ``kowhai_lsu``
     - insertion delay, mean
     - 560 ps
     - 567.0 ps
     - top_route_second
   * - ``kowhai_lsu``
     - gate lead
     - 60 ps
     - 33.4 to 107.8 ps, mean 47.1 ps
     - top_route_second
   * - ``kowhai_lsu``
     - port registers off the mean
     - 29.4 ps
     - 722 of 23,244 over 58.8 ps, twice the target (flat). The count
       over 29.4 ps was not taken.
     - top_route_second
   * - ``kowhai_lsu``
     - banks' registers off the top's mean
     - 20 ps
     - 4.7 to 19.3 ps (tree estimate)
     - top_route_second
   * - ``kowhai_lsu``
     - insertion delay, mean, frozen RTL
     - 560 ps
     - 612.6 ps, with the banks' registers -16.2 to +15.2 ps off it (tree
       estimate)
     - top_frozen_tree
   * - ``kowhai_lsu``
     - register skew, insertion and port registers, third freeze, routed
     - 100 ps, 560 ps, 29.4 ps
     - skew 155.7 ps, insertion 654.0 ps on sign-off's own registers; port
       registers up to 90.1 ps off the mean, 25 of 1,751 over 58.8 ps; each
       bank's flat insertion within 22.2 ps of the top's registers. The last
       branch nets drive their leaves unbuffered over up to 240 um.
     - top_route_fourth
   * - ``lsu_bank``
     - register skew and insertion, sixth pass, routed
     - 60 ps, 280 ps
     - skew 102.0 ps, insertion 267.5 ps on sign-off's own registers
     - top_route_fourth (the bank's whole run)
   * - ``kowhai_lsu``
     - register skew and mean, frozen RTL with the leaf balance
     - 100 ps, 560 ps
     - 140.5 ps (573.8 to 714.3 ps), mean 616.3 ps (tree estimate), 206
       registers more than 58.8 ps off the mean
     - top_tree_second

Nearly every register of the bank is gated (6,297 of 6,314), so the bank's
skew lies in the tree above the gates and in the copies' leads. At the top,
1,247 registers are ungated, and the tree builder balances their clock pins
with the gates' clock pins, so that a gated register comes a gate's lead
after an ungated one. The refill receive registers, which capture
``axi_rdata``, stand behind a gate copy with an 80 ps leaf buffer, and most
port registers over the limit are theirs. The next trees must close these
gaps: the ungated registers of the top hung one gate lead later, the gate
copies of port registers cut smaller so that their lead stays under 60 ps,
and the hold buffers counted before and after (2,281 in the bank after the
tree's repair, 1,333 in the top's scratch global route; on the frozen RTL
1,995 in the bank's tree and 167 at its global route, 1,271 in the top's
tree and 1,096 at its global route). The bank's tree of the frozen RTL
passes sign-off's clock check (port skew 40.1 ps, clock-pin slew 40.3 ps at
TT). The tree builder takes the clock gates for macros and by default
clusters them four to a leaf buffer within 176 um, which spread the fifth
pass's bank over 167.2 ps; both levels now cluster them ten within 50 um,
and every clock buffer stays out of the timing repair. At the top a hook
then delays each leaf that leads the registers' mean; it cannot speed a
late leaf, so those remain.

Floorplan and power
-------------------

The four banks stand in two rows of two with an east-west spine between the
rows. The north banks are placed R0 and the south banks MX, so that every
bank's pin edge faces the spine, and the banks of a row stand 4.32 um apart,
within the 8 um that the specification allows for a channel between
partitions. The spine carries the request and result buses, the top's logic,
the refill line buffer at its east end and the copyback line buffer with its
two mask files at its west end. Its height is derived at each build from the
nets that cross its middle, which may take 65% of the M4 and M6 tracks
there.

Each bank's core is sized for 48% utilization of its placed cells and
macros, and the top's die follows from the banks, the spine and the halos.
The die goals are at most 27,000 um2 for a bank and 165,000 um2 for the top.
The outlines, pins and layers of both levels are tabulated in the integration
notes ("Outline", "Pins", "Layers and blockages").

Pins. The bank's signal pins are on M5 along the long edge that faces the
spine. At the top, the slot and load pins and ``freeze`` are on the north
edge on M7, the AXI channels on the south edge on M7, the ring on the west
edge and scan and test on the east edge on M6. The slot address, byte enable,
valid and store pins of all four slots stand together in the middle of the
north edge (x 227 to 313 um), since the line compares between slots sit
ahead of E1.

Power. Each level has M1 and M2 rails along the rows and a strap grid
(M5 and M6 in a bank, M5 to M7 at the top). The top's M7 straps run north to
south over the whole die, land on the banks' M6 supply pins and are the top's
supply pins. The narrow register files and the copyback mask files get denser
straps of their own. The static drop of 3% on each rail is shared as 1.0% in
a bank and 2.0% at the top, since the drops add. SLVT cells are held to at
most 35% of each level's cells.

Revision B
----------

Revision B carries two changes after netlist freeze, each an ECO on rev A's
routed database of one level (see the rev B RTL patches in ``eco/revb`` and
the run records "Rev B ECO on the bank" and "Rev B ECO on the top"):

* In every bank the store buffer forces a drain cycle, with freeze, two
  entries before full: a bundle is frozen when the entries held, the bundle's
  stores to the bank and those of the bundle ahead of it would leave fewer
  than two entries free.
* At the top, two loads of one cluster (slots 0 and 1, or slots 2 and 3) that
  read the same 16-byte granule of one bank in a bundle share one pass of
  that bank, so they take no frozen cycle for a conflict. The lower slot's
  pass serves both, and each slot's lanes already select the bank that
  serves them.

Neither change adds a flop, a port or a clock gate. With a buffer depth of
24, rev B's threshold leaves 22 entries before a drain, well within the 8 to
24 that the specification accepts. Each ECO may add or move at most 1% of
its level's instances, new flops must join existing clock leaves and scan
chains, and the floorplan, macros, pins, power grid and clock nets stay as
rev A's.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - period, setup and hold uncertainty
     - 1176.5 ps, 35 ps, 8 ps
   * - cells
     - 22,000 a bank, 18,000 at the top
   * - store buffer
     - ``STORE_BUFFER_DEPTH`` 24, from the cell count rule (8 to 24 accepted)
   * - utilization
     - 48% a partition

RTL freeze
----------

The RTL of both levels is frozen at rev A as it stands in commit b7c47b0,
the last change to ``rtl/``. This is the second freeze. The first, at
683236e, followed the first pass of both levels through clock trees and
routing. Its reports and the review table asked for the changes since: the
eight-entry miss tracker that the requirements give the top (the banks probe
the tags of the bundle's unfinished passes, so one service covers every line
of the bundle), the request decode ahead of the E1 registers (the top's worst
path, ``u_request.e1_addr`` to ``req_pass``, held 1,261 ps of logic in
``top_route_second``), the bank's registered reset and its freeze and enable
copies by region (setup -108.4 ps on ``rst_n`` and ``frz_in`` in
``bank_route_third``), the result path's own copies of the store flag and
line (output setup -54.5 ps on ``res_data``), and the AXI outputs held low
from the reset's assertion (DR-19). The changed plan was reviewed again
(DR-14 to DR-31).

From the freeze on, a change to ``rtl/`` must name its reason: a report of
the flow or of sign-off, a finding of the review table, or a failing test.
The first placement of the frozen RTL (run record "Placement of the changed
RTL") already names two: the slot inputs fail by up to 94.1 ps into the line
compares that now stand ahead of E1, and the spine-back class by 11.0 ps
into the return stage's lane gates (DR-17).

Two later changes at the top name their reasons in the top's class lists
at the tree and global route on the fifth and sixth passes' banks (runs
top_tree_second and bank_route_sixth), and leave the bank's RTL as it is.
The miss tracker loads ``cmd_tag`` and ``cmd_fetched`` every cycle from the
entry it prepares (861794c), since ``entry_valid`` into ``cmd_tag`` failed by
308.6 ps. The tracker's entry gates open on supersets of the entry write and
the victim choice, and the pseudo-LRU registers take an install a cycle
after its choice (7471158), since the gate enables failed by 273.7 ps and
the pseudo-LRU state by 237.1 ps (see "Clock trees" and "Top miss service").
Both pass all twelve bench runs of the top.

The RTL is frozen a third time at commit 6418be4, the last change to
``rtl/`` (merged at 7471158). The plan as it stood then was reviewed once
more from the requirements and the plan alone (DR-32 to DR-43). Eight of the
twelve findings were text, now corrected in this plan, two need no change for
the reasons given in the review table, and none asked for an RTL change that
a test shows to be needed for the function. Two stay open with their
figures: DR-33, the miss tracker's report merge and early read
into the entry registers and entry 0's gate (-196.9 ps and -231.3 ps at the
top's global route), and DR-43, the store buffer depth (as DR-24). A change
to ``rtl/`` after this freeze names its reason as before.
