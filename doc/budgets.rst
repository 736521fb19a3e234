Bank port budgets
=================

The bank partition is timed on its own, so every path that crosses its
boundary is split between the bank and the level at the other end. The split
follows the pipeline: every bank input is launched by a register of the top
or of another bank, and every bank output is captured by a register of the
top or of another bank in the next cycle. The budgets below are the input and
output delays of the bank's functional SDC, counted from the mean clock
arrival at the bank's registers. The top does not use these figures, because
it times the bank by the Liberty view of the routed bank.

Each such path has three parts within the period of 1176.5 ps less 35 ps of
setup uncertainty, which leaves 1141.5 ps:

* launch, from the clock pin of the launching register to the pin of its level;
* spine, the wire between the two levels' pins;
* receive, from the pin to the capturing register, clock gate or macro,
  setup included.

The figures come from the kit's SS Liberty for RVT at 0.63 V and 100 C, with
the 5% derate on cells and 10% on the macros:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - DFFHQNx1 clock to output
     - 65 ps (68 ps derated)
   * - flop setup
     - 28 ps
   * - ICGx1 enable setup
     - 53 ps
   * - BUFx4 delay
     - 30 to 45 ps
   * - SRAM clock to output
     - 218 ps (240 ps derated)
   * - SRAM input setup
     - 50 ps (55 ps derated)

Launch and spine
----------------

A register that drives another level sits near its pins, so you can count
200 ps for its launch: the clock to output, a buffer and a short wire to the
pin. The spine is the longest wire between levels. A flag of bank 0 travels
to bank 3, across the spine and along it, about 500 um. At about 50 ps for
every 100 um of repeated wire on M4 to M7 at SS, with the fanout to four
banks, 400 ps covers it. Every bank input therefore has an input delay of
200 + 400 = 600 ps, which leaves 541.5 ps in the bank.

Inputs
------

``req_*`` arrive from the top's E2 registers and end at the bank's E3
registers, the first registers of the bank, with nothing but an input buffer
and a wire between them. ``cmd_*``, ``fill_*`` and ``rst_n`` come from top
registers too. ``cmd_set`` and the fill data reach the macro inputs through a
select and a fanout to eight macros (about 300 ps with the macro setup), and
``rst_n`` reaches every flop and clock gate through a buffer tree (about
350 ps).

``frz_in`` and ``miss_in`` come from the flag registers of the other banks
and of the top. They must reach every clock gate enable of the bank in the
same cycle: an OR of the flags and the enable logic (about 100 ps), a buffer
tree across the bank (about 150 ps), the enable setup of 53 ps, and about
90 ps by which a clock gate's clock pin precedes the mean arrival of the
registers that it drives. That is about 400 ps against 541.5 ps.

Outputs
-------

``frz_out`` and ``miss_out`` are flag registers at the pins. The bank keeps
their launch of 200 ps, and the other side needs the spine and the receiving
bank's 541.5 ps, so the output delay is 400 + 541.5 = 941.5 ps.

``res_*`` and ``vic_*`` carry, in a frozen cycle, a result that comes straight
from the macro outputs and must reach the top's side registers in that cycle.
This side path binds the budget:

.. list-table::
   :header-rows: 1

   * - part
     - level
     - figure
   * - macro clock to output
     - bank
     - 240 ps
   * - tag compare, way select, forwarding, result select, drive to the pin
     - bank
     - 400 ps
   * - margin
     - bank
     - 101.5 ps
   * - spine, from a bank's far end to the side registers at the spine's
       centre
     - top
     - 200 ps
   * - lane select and setup at the side registers
     - top
     - 100 ps
   * - margin
     - top
     - 100 ps

The output delay is the top's share, 400 ps, which leaves the bank 741.5 ps.
The late ``res_side`` and ``res_slots`` reach only the enables of the side
registers' clock gates, and the lane select takes its choice from the top's
own E4 registers. The first placement of the top selected the lanes with
those late flags in the data path, which took 714 ps after the bank's pin
against the 400 ps share (``top_bank_model``).

Timing sees the same arc from the macros to ``res_data`` at the top's E6
registers, although in a cycle that advances the block ``res_data`` comes
from the E5 result register. That path is timed as it stands, with no
exception: the top has 400 ps for the spine and its lane select after the
bank's 741.5 ps.

``miss_line``, ``miss_store``, ``miss_present``, ``miss_way``, ``miss_ways``,
``sb_empty`` and ``scan_out`` go to the top's miss unit, whose first logic
(the comparison of up to four waiting lines) takes about 340 ps after the
spine. Their output delay is 400 + 341.5 = 741.5 ps, which leaves the bank
400 ps for a register and a few gates.

Summary
-------

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - delay (ps)
     - the bank keeps (ps)
   * - ``req_*``, ``cmd_*``, ``fill_*``, ``rst_n``, ``scan_in``
     - in
     - 600
     - 541.5
   * - ``frz_in``, ``miss_in``
     - in
     - 600
     - 541.5
   * - ``frz_out``, ``miss_out``
     - out
     - 941.5
     - 200
   * - ``res_*``, ``vic_*``
     - out
     - 400
     - 741.5
   * - ``miss_line``, ``miss_store``, ``miss_present``, ``miss_way``,
       ``miss_ways``, ``sb_empty``, ``scan_out``
     - out
     - 741.5
     - 400

Every minimum delay is 0 ps, so the receiving level alone holds its data and
gets the hold buffers that it needs. In scan shift at 100 MHz every port has
4000 ps each way, as at the top.
