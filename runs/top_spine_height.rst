Top floorplan: spine height
===========================

The spine was first sized by its tallest macro alone, a line buffer of
46.8 um with its keep-outs, which gave 51.03 um. Placement and global
routing of the top then gave (ten rip-up rounds)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              745975        516852           69.29%             7 /  0 / 42875
    M3              937213        552275           58.93%             0 /  5 / 66964
    M4              713837        535769           75.05%             6 /  0 / 25412
    M5              732042        445999           60.93%             0 /  4 / 83395
    M6              529231        381430           72.07%             3 /  0 / 6760
    M7              522109         40754            7.81%             0 /  3 / 9465
    Total          4180407       2473079           59.16%            16 / 12 / 234871

Of the 2,490 nets between the top and the banks, 978 reach banks on both
sides of the spine's middle, and most of the other 1,512 cross it on their
way from one side's banks to the return select and the miss logic. About
1,700 wires must therefore pass the middle on the spine's horizontal
layers, while 51 um of M4 and M6 give about 1,400 tracks after the router's
adjustment, before the spine's own logic takes any.

The floorplan now sizes the spine from that count as well: each net to
banks on both sides counts one, each net to one side's banks one half, and
the bank buses may take 65% of the adjusted M4 and M6 tracks::

    Spine needs 50.8 um for its macros and 97.6 um for 1734 crossing nets

.. list-table::
   :header-rows: 1

   * - spine
     - die (um)
     - M4 overflow
     - M6 overflow
     - total overflow
     - setup WNS (ps)
     - setup TNS (ps)
   * - 51.03 um
     - 489.0 x 260.0
     - 25,412
     - 6,760
     - 234,871
     - -770.4
     - -472,763
   * - 97.74 um
     - 489.0 x 306.7
     - 8
     - 2
     - 150,815
     - -610.7
     - -688,834

The horizontal layers no longer overflow. TNS grew with the taller spine,
since the bank buses and port nets are longer, while in both runs the worst
paths are the banks' interface budgets (a flag from the top's miss logic
into a bank, -611 ps, through the bank's model). The remaining overflow is
vertical, on M3, M5 and M7 over the banks, where the top has only M7, and
it sits on the port nets (``slot_wdata``, ``load_data``, ``slot_addr``,
``axi_wdata``) that run from the north and south edges to their registers
in the spine. The router reports those gcells with no vertical capacity,
although M7 is under 6% used over the whole die, so part of the figure may
come from the estimate rather than from a real shortage.

One more run blocked M1 to M6 over the die margins beyond the bank rows and
over the gaps between banks, so that the router could not run port nets
along those strips. It was not kept: the CUGR router fell from 28,504 to
22,811 wire overflows, but the flow's own router rose from 150,815 to
194,888, with 71,179 of them on M7, and the strips are real routing space
of the top.

Both figures rest on the bank's placed abstract and its placement timing
model, and on typical-only SRAM timing, so they are estimates.
