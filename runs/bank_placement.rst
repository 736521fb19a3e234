Bank placement from the synthesized netlist
===========================================

This run took ``lsu_bank`` from its synthesized netlist (17,287 cells before
scan) through scan swap, floorplan, pins, power grid, global and detailed
placement, with timing-driven placement against the functional SDC at the
slow corner.

The scan step swapped all 4,809 flops for SDFH, with the scan enable on
``scan_en`` and the scan inputs on one tie until the chains are stitched.
The floorplan sized the core from the projected routed area::

    Cell area 3062 um2, macro area 7584 um2, projected 11197 um2
    Core 238.032 x 100.170 um at 48% projected utilization

The data, tag, dirty-bit and data pairs stand along the north edge, with
channels of 32.8, 25.7, 29.6 and 32.9 um, and the 1,356 signal pins are on
M5 along the south edge, 0.174 um apart, with ``clk`` at the centre.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core area
     - 23,844 um2
   * - placed cell area, taps and port buffers included
     - 3,459 um2
   * - utilization (cells, taps and macros over the core)
     - 46.3%
   * - density over the rows
     - 23.4%
   * - global route usage, overflow
     - 21.3%, 0
   * - setup WNS, TNS
     - -430.9 ps, -261,611 ps
   * - setup WNS between registers and macros
     - +134 ps
   * - hold WNS, ideal clock
     - +13.8 ps

Every failing path starts or ends at a port. The worst run from the freeze
flags of the other banks, which arrive 600 ps into the cycle, through the
result select to ``res_data``, which must leave 400 ps before the edge
(-431 ps). The flags also reach the data macros' enables (-380 ps) and the
bank's own freeze flag (-329 ps), and the macro outputs reach ``res_data``
with -234 ps. These are budgets of the bank's interface, and placement
cannot close them.

Signoff's early run on this database passed the constraints and the tap
rule (19,582 of 19,582 cells within reach of a tap). The floorplan check
passed all 26 items. Nothing was routed, so there is no DRC figure, and
the SRAM timing is typical-only with a 10% derate, so the slack is an
estimate.
