Bank floorplan: order of the macro pairs
========================================

The bank's eight macros stand in four pairs along the north edge, each pair
around its own pin channel. Placement puts the way select and the store
merge in one block in the middle of the bank, between the data pairs at the
two ends, so the data macros' 128-bit read and write buses cross 60 to
100 um. A second floorplan put the two data pairs in the middle and the tag
and dirty-bit pairs at the ends, with the rest of the flow unchanged and
the same netlist.

.. list-table::
   :header-rows: 1

   * - order from west to east
     - setup WNS (ps)
     - setup TNS (ps)
     - global route usage
     - overflow
   * - data, tag, dirty, data
     - -477.1
     - -412,424
     - 20.9%
     - 0
   * - tag, data, data, dirty
     - -516.7
     - -509,659
     - 23.0%
     - 57

With the data pairs together the logic block sits under two data macros
that stand back to back, where the strip is only 16 um tall, and its wires
crowd into the two data channels. The global router needed all 50 of its
rip-up rounds and still ended with 57 overflows::

    Total          2411866        554877           23.01%             3 /  1 / 57

The order stays data, tag, dirty, data. The tag compare then sits in the
middle, where its hit vector is short to both data pairs, and the data
buses spread over both ends of the bank.
