Bank placement with setup repair
================================

The bank's placement had met timing between registers and macros since
``bank_placement`` (+134 ps), but every path from a spine input or to a
result port failed, the worst at -430.9 ps. The RTL was reworked so that
the late inputs (the freeze and miss flags of the other levels, the miss
service commands) drive only the last gates before the macro pins and the
clock-gate enables, and so that the result ports depend on the bank's own
registers and the macro outputs alone. Synthesis still maps every cone
against one delay target with all inputs arriving at the clock edge, so
ABC put the late inputs back deep in the logic: the reworked RTL placed at
-224.8 ps.

The cause is that the flow had no timing repair at placement. The detailed
placement stage now runs ``repair_timing -setup`` on the placed wires after
``repair_design``, ahead of legalization. From a clean synthesis of the
reworked RTL, ``make place-bank`` gave::

    [INFO RSZ-0094] Found 426 endpoints with setup violations.
       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
        final |      21 |    1163 |       29 |     11 |     0 |    +0.2% |   -7.415 |    -2419.9 |       -7.4 |      1 | u_memory.g_data\[0\].u_data.u_macro/ce_in

.. list-table::
   :header-rows: 1

   * - figure
     - before (``bank_placement``)
     - after
   * - setup WNS
     - -430.9 ps
     - -6.6 ps
   * - setup TNS
     - -261,611 ps
     - -6.7 ps
   * - hold WNS, ideal clock
     - +13.8 ps
     - +13.9 ps
   * - placed cell area
     - 3,459 um2
     - 3,493 um2
   * - utilization
     - 46.3%
     - 46.1%
   * - SLVT share of placed cells
     -
     - 7.2% (1,692 of 23,507 cells, taps included)
   * - global route overflow
     - 0
     - 0

The worst path left runs from another bank's freeze flag, which arrives
600 ps into the cycle, to the chip enable of data way 0 (-6.6 ps); the next
is the miss service command into data way 3 (-0.1 ps). Both are within 5%
of the period (-59 ps), the placement target. The floorplan check passed
all 26 items on this database. The figures use ideal clocks and the SRAMs'
typical-only timing with a 10% derate, so they are estimates; the clock
tree and the SRAM hold buffers come later.
