Top: slot pins grouped mid-edge, and M2 kept for pin access
===========================================================

Two changes for the top's open classes were tried on the frozen RTL
(b7c47b0) in a build of their own (branch commit 8156a48, not merged). The
top was synthesized again and placed on the placed bank of
``rtl_second_placement`` (``BANK_FROM=placed``), with a fast-corner model of
that bank written in a session of its own. Neither change was adopted.

Slot pins grouped mid-edge
--------------------------

At placement the slot inputs failed by 94.1 ps into the line compares that
now stand ahead of E1 (``rtl_second_placement``), because each slot's pins
held a quarter of the north edge and the compares of all four slots spanned
about 400 um. The trial put every slot's ``slot_addr``, ``slot_be``,
``slot_valid`` and ``slot_store`` between slots 1 and 2, about 86 um around
the middle of the edge, and left the write and load data in their slots'
quarters.

.. list-table::
   :header-rows: 1

   * - figure at placement
     - ``rtl_second_placement``
     - grouped pins
   * - worst slot input (``slot_addr`` to ``u_request.e1_line_*``)
     - -94.1 ps
     - -14.0 ps
   * - setup WNS, TNS (ideal clocks)
     - -94.1 ps, -3,718 ps
     - -69.5 ps, -1,116 ps (``u_bank3`` to the ``freeze`` output)
   * - global route estimate, 10 rounds
     - no overflow
     - 311 edges (M6 258, M2 46, M4 7)

The worst path moved to the ``freeze`` output (a bank's ``frz_out`` through
the OR of the four banks to the north pin, 426.6 ps of slew at the port).
The overflow is new. A global route of the trial's clock-tree database with
the flow's settings (adjustment 0.25 on every layer) still left 240 edges
after 15 rounds (M6 205, M2 34), all on horizontal edges of zero capacity at
the north banks' edges under the north pins: x 250 to 270 um and y 280 to
305 um beside the gap between ``u_bank0`` and ``u_bank1``, and x 0 to 10 um
at the west corner, on nets of ``slot_wdata``, ``load_data`` and
``slot_addr``. The grouped pins shift the other slots' data pins by up to
86 um from the port buffers that the placer sets along the spine's north
edge (``load_data[154]``: pin at x 182.2 um, its output buffer at x 243.3 um),
so each such net needs a horizontal run along that edge, where the port
buffers and E1 registers already stand in a dense band.

With the flow's 50 rounds the global route still left 143 edges after 54
minutes, against 5 minutes and no overflow for the third pass's pins. The
slot inputs need a structure that keeps their logic near their own pins
(the compares after the E1 registers with the slack that class has, or E1
registers at each slot's pins), not a pin order.

M2 kept for pin access
----------------------

In the second and third passes most router markers after two iterations
were M2 end-of-line rules in the spine's dense logic, where the global route
had filled 37% of M2 against 27% in the bank, which routes clean at a higher
pin density (a 5 um window of the routed bank holds up to 18.0 pins per um2,
the third pass's placement at most 13.0). The trial raised M2's adjustment
for the global route alone to 0.6, and to 0.45 in a second trial, with the
other layers at 0.25.

.. list-table::
   :header-rows: 1

   * - global route of the trial's clock-tree database
     - rounds run
     - minutes
     - overflow left
   * - 0.25 on every layer
     - 15
     - 7.5
     - 240
   * - 0.25, 50 rounds
     - 50
     - 54.4
     - 143 (M6 142, M4 1)
   * - M2 at 0.6 (the flow's stage)
     - 12 of 50
     - 25, stopped
     - not reported
   * - M2 at 0.6
     - 9 of 15
     - 20, stopped
     - not reported
   * - M2 at 0.45
     - 11 of 15
     - 20, stopped
     - not reported

With less of M2 the router's rounds slowed from about 30 s to about 3
minutes each, since the spine has only M2, M4 and M6 for horizontal runs,
the banks take M1 to M6 under them, and the top has no horizontal layer above
M6. The spine's horizontal demand needs M2, so the markers there are not cut
by a layer setting. The spine's height is bounded by the top's die-area goal
(the placement's die is 537.4 by 307.0 um, 164,978 um2 against the goal of 165,000 um2), and no detailed
route was run in this trial.

Not run: the flow's own global route with its repair, the clock-tree
figures against the plan's targets, and any detailed route. The trial's
placement rests on the placed bank's abstract and models, so its timing
figures are estimates.
