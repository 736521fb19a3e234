Bank placement: fanout trees before placement
=============================================

The first placement of ``lsu_bank`` from its synthesized netlist ran
``repair_design -pre_placement`` after ``buffer_ports``, so that nets of
high fanout such as the reset and the scan enable would enter global
placement as buffer trees rather than be strung into chains by the placer's
own repair. The gain-based pass buffered far more than those nets::

    [INFO RSZ-0027] Inserted 1000 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 345 BUFx2_ASAP7_75t_L output buffers.
    [INFO RSZ-0038] Inserted 5340 buffers in 7415 nets.

The same floorplan was then placed with the port buffers alone, and
timing-driven placement left to repair what it found.

.. list-table::
   :header-rows: 1

   * - run
     - cell area (um2)
     - setup WNS (ps)
     - setup TNS (ps)
     - overflow
   * - ports and gain-based trees
     - 3,487
     - -645.5
     - -612,286
     - 0
   * - ports only
     - 3,453
     - -534.4
     - -512,889
     - 0

The flow keeps ``buffer_ports`` alone. The reset reaches its 998 loads
through the placer's repair without a chain on a critical path. The scan
enable stays unbuffered with 4,909 loads, because the functional SDC holds
it at 0 and ``buffer_ports`` skips inputs under case analysis. It gets its
tree with the chains, before the shift mode is timed.

Both runs are at the slow corner with placement parasitics and ideal
clocks. The failing paths in both are port budgets of the bank (see the
placement record), not the buffering.
