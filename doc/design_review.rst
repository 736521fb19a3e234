Design review
=============

The plan of Kowhai-LSU was reviewed before design work by working concrete
cases through it step by step: the pipeline and its hazards, limits, resets
and mode changes, and the area, pin, routing and timing budgets. Every finding
below comes with a case that fails under the plan as it first stood, and the
plan was changed to remove it. DR-1 to DR-9 concern the function, DR-10 to
DR-12 the floorplan and its budgets, and DR-13, found at the top's
placement, the budget of the frozen-cycle side path.

The fix for DR-1 is freeze rule 2 as given in the Bank operation section of
the Kowhai-LSU design plan, in which the bank reads its waiting missed pass and
the current pass of the bundle in E4 again after the miss service.

.. list-table::
   :header-rows: 1
   :widths: 6 16 26 7 27 18

   * - id
     - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Tags and data read before a miss freeze are stale once the freeze
       installs or evicts a line.
     - Bundle B misses line L at E5 while B+1, already in E4, has read the
       same set and also misses L. After L is installed, B+1 still reports a
       miss and allocates L a second time in another way. In the store variant
       the victim of B is the line that a store of B+1 hit, and the entry of
       B+1 later drains into the new line.
     - high
     - After the miss service each bank reads its waiting missed pass again,
       then the current pass of the bundle in E4, so no access acts on a tag
       read before the install.
     - ``test=miss`` (back-to-back misses to one line, and a store that hits
       the line the previous bundle evicts) and the pipeline model
   * - DR-2
     - Two stores of one bundle to one granule overwrite each other.
     - Slot 0 stores 16 bytes at 0x1004 and slot 1 at 0x1014. Both write
       granule 0x1010, each entry carries the other's bytes as old data, and
       the second drain puts the old bytes back.
     - high
     - Stores of one bundle to one granule share one pass and merge into one
       store-buffer entry, the higher slot over the lower.
     - ``test=unaligned`` (overlapping unaligned stores in one bundle, read
       back after the drains)
   * - DR-3
     - Store traffic cannot run at four accesses a cycle, and the cost model
       had no term for drains.
     - Every store reads the data macros, which have no write mask, and
       drains later with a write. A fill loop of four stores a bundle fills
       every store buffer and then forces a drain in each bundle
       (``throughput_pct`` 50).
     - high
     - The cost model counts forced drains. A store that enables its whole
       granule reads only the tags, so an older entry drains in that cycle.
     - ``test=workload`` with partial and whole-granule store streams, which
       reports ``throughput_pct``
   * - DR-4
     - A waiting store-buffer entry overwrites the refill of a
       write-allocated line.
     - A store to bytes 0 to 3 of 0x2000 allocates the line without a fetch,
       and its entry holds the evicted line's bytes 4 to 15. A later load of
       0x2008 misses, and the refill is installed before the entry drains, so
       the drain writes stale bytes over fetched ones.
     - high
     - The miss service sends ``FLUSH`` until every store buffer is empty
       before it reads a victim or installs a refill.
     - ``test=miss`` with the entry still buffered when the refill of the
       partial line returns
   * - DR-5
     - A forced drain and an extra pass need the same frozen cycle.
     - Bank 0 reaches a full store buffer at bundle B, and B+1 brings two
       passes to bank 0. One frozen cycle cannot hold both the drain write
       and the second read.
     - medium
     - A bank keeps ``frz_out`` set until its extra passes and then its
       forced drains are done, so the frozen stretch lasts as long as the
       busiest bank needs. The cost model counts both.
     - ``test=drain`` (a conflict at a full buffer, in both revisions)
   * - DR-6
     - A reset during a freeze does not clear the clock-gated pipeline.
     - With ``freeze`` high every pipeline clock gate is closed, so the
       synchronous resets never act, and bundles from before the reset resume
       after the tag sweep.
     - high
     - Every clock gate is open while the synchronized reset is asserted.
     - ``test=reset_core`` (``rst_n`` during a miss freeze and during a
       conflict freeze, no stale load or store afterwards, and an access in
       the first cycle after the sweep)
   * - DR-7
     - The drain thresholds do not cover four stores to one bank in one
       bundle.
     - With 13 of 16 entries held, the rev B threshold of 14 is not reached,
       yet four stores need four entries. Rev A overflows with two stores at
       15 entries.
     - high
     - In both revisions a bank forces drains until the store passes of the
       bundle in E3 fit. Rev B also drains from two entries before full.
     - ``test=drain`` (one to four stores to one bank at every occupancy from
       ``STORE_BUFFER_DEPTH`` - 4 to ``STORE_BUFFER_DEPTH``, in both
       revisions)
   * - DR-8
     - The shared access of rev B could not be a change of the top alone
       within 1% of its instances.
     - With a lane-masked result bus for each slot, slot 0 at 0x108 and slot
       1 at 0x0F8 read one granule, yet bytes 0x100 to 0x107 reach the top on
       no wire. The copy paths alone need about 256 cells against about 180
       allowed.
     - high
     - Each bank returns its whole granule on one result bus, the top selects
       each slot's lanes from the serving bank, and the pass numbers from the
       top decide which accesses share a read. Rev B then changes only the
       pass numbers.
     - ``test=revb`` with that unaligned pair (open until rev B), and the
       cell estimate of both late changes from the rev A netlist, kept with
       the run records
   * - DR-9
     - The kit's fakeram models OR each write into the old word.
     - A write cannot clear a bit, so the tag sweep leaves X in a four-state
       simulation and ``freeze`` is unknown after reset.
     - medium
     - The project has its own behavioural model of each of the five macro
       types.
     - ``test=random``, which writes zeros over ones, and the four-state
       simulation after reset
   * - DR-10
     - The north edge could not hold its 1,231 pins.
     - In the first floorplan only a 36 um end of the spine touched the north
       edge, and over the banks the top owns only M7.
     - high
     - The spine runs east to west between two rows of banks, and the slot,
       load and freeze pins spread along the whole north edge on M7 over the
       north banks.
     - the floorplan check script (pin sides and layers) and the global route
       of the trial placement; runs ``top_route_first`` and
       ``top_route_second``, whose global routes after the clock trees end
       without overflow
   * - DR-11
     - The spine could not carry the buses.
     - At the middle of a 36 um north-south spine about 1,980 wires cross
       1,670 usable vertical tracks.
     - high
     - The east-west spine carries the request buses on horizontal layers
       along its length, and one result bus a bank replaces four, so the far
       banks send 256 wires instead of 1,024.
     - the overflow report of the trial global route; runs
       ``top_route_first`` and ``top_route_second``, no overflow on M2 to M7
       after the clock trees (27.8% of the tracks used in the second)
   * - DR-12
     - A bank outline sized from the synthesized area ends above 48%
       utilization.
     - The clock tree, timing repair and hold buffers on about 1,000 SRAM
       inputs add 2,000 to 4,900 cells a bank, which takes a 250 x 90 um bank
       to 50 to 53%.
     - medium
     - The outline is set from the projected routed area, and the SRAM clock
       pins hang on the register clock tree.
     - the utilization check on each routed bank; runs
       ``bank_route_second``, 47.3%, and ``bank_route_third``, 48.1%

   * - DR-13
     - The frozen-cycle side path put two cycles of work into one.
     - In a frozen cycle the bank reads its macros, compares tags, selects
       the way and drives ``res_data``, and the top carries it along the
       spine and selected each lane with the late ``res_side`` and
       ``res_slots``. At the first top placement with a bank model that has
       a clock tree, the top's part took 714 ps against its 400 ps share
       (-200.5 ps).
     - high
     - The late flags drive only the enables of the side registers' clock
       gates, one for each byte lane of a slot, and the data passes a lane
       select set by the top's own E4 registers. The bank's port budget for
       ``res_*`` stays as it was.
     - ``make classes-top``, spine-back class, and ``test=conflict`` and
       ``test=replay`` for the function

The stage timing at the SS corner (freeze fan-out, port budgets, the SRAM
path into E5), the IR-drop split and SRAM power, the scan chain lengths and
the ring, test and AXI pin counts were recomputed as well and need no change.
A later change to the architecture is reviewed the same way and added to this
table.

Cases checked that the plan already handled
-------------------------------------------

Three further cases were worked through the plan and given a directed test.
Each test passes on the design, and none needed a change.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - why the plan holds
     - covered by
   * - A miss at E5 directly ahead of a bundle that loads granule G and
       stores G and H in one bank: the replayed load must not see its own
       bundle's store, and every pass must still be served.
     - A bank's load passes come before its store passes, a bank with a
       waiting miss finishes no side pass before its replay, and after the
       miss service a bank reads only its current pass again and goes on
       with the rest in order. No store of the bundle is in the buffer
       before its loads are finished.
     - ``test=replay``, ``case replay_own_store`` (ten variants, with the
       missing line in G's bank, in another bank and on G's own line)
   * - Back-to-back bundles whose slot 0 loads in pass 0 of a conflict:
       a single side register per slot would be overwritten before E6
       reads it.
     - The side registers of the bundle in E4 move with it to E5, so E6
       takes each lane from its own bundle's side register.
     - ``test=replay``, ``case side_back_to_back`` (fifteen sequences, gaps
       of 0 to 2 cycles, misses in the middle bundle)
   * - A dirty line is evicted and written back, allocated again by a
       store miss without a fetch, and evicted again before the first
       write's response: with an ID for each copyback entry the L2 could
       complete the writes out of order.
     - A miss of either kind to a line in the copyback buffer waits for that
       line's write response, so two writes of one line are never
       outstanding together.
     - ``test=copyback``, ``case copyback_order``: the bench's L2 returns
       write responses out of order and fails on two outstanding writes of
       one line
