Top placement with the repaired bank model
==========================================

After ``bank_placement_repair`` the bank's abstract and slow-corner timing
model were written again from the repaired bank, and ``make place-top`` ran
the top from its synthesized netlist (39,964 cells) with the same floorplan
as ``top_spine_height`` (97.74 um spine) and with the new setup repair in the
detailed placement stage.

Before repair, with the new bank model, the top started at less than half
the old worst slack::

    [INFO RSZ-0094] Found 374 endpoints with setup violations.
       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -343.573 |   -24434.7 |   -31747.2 |    374 | u_bank2/cmd_op[2]

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_spine_height``, 97.74 um
     - this run, before repair
   * - setup WNS
     - -610.7 ps
     - -343.6 ps
   * - setup TNS
     - -688,834 ps
     - -24,435 ps
   * - violating endpoints
     - not reported
     - 374

The worst endpoint is the miss service command into bank 2: the top's
command register, the spine and the bank's 600 ps input budget. The other
failing endpoints are spine paths of the same kind, which the bank's budget
derivation in the port budget document splits as 200 ps of launch and
400 ps of spine wire.

The repair had not finished when this record was written, so the run has no
final slack, global route or overflow figure; the global placer's own
estimate still showed 64% of its tiles overflowed. These figures rest on the
bank's placed abstract and typical-only SRAM timing, so they are estimates.
