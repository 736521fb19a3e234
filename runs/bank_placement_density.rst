Bank placement: target density
==============================

Global placement packs the bank's logic into one block under the tag and
dirty-bit macros at the stock target density, and leaves the data macros'
pin channels almost empty. Two runs with a lower target spread the cells
over the channels and the strip, to see whether the shorter wires from the
data macros pay for the longer wires inside the logic. All three started
from one floorplan of one netlist.

.. list-table::
   :header-rows: 1

   * - target density
     - cell area (um2)
     - setup WNS (ps)
     - setup TNS (ps)
     - overflow
   * - 0.32
     - 3,542
     - -674.0
     - -661,509
     - 0
   * - 0.42
     - 3,496
     - -753.2
     - -685,281
     - 0
   * - 0.55
     - 3,453
     - -534.4
     - -512,889
     - 0

Spreading costs more than it gains: the failing paths run from input ports
through the command and store-merge logic into the data macros' write data,
and a spread cone is longer end to end. The target stays at 0.55. The
global router finds no overflow at any of the three, with about 21% of the
tracks used, so the bank has room for the clock tree and the hold buffers.
