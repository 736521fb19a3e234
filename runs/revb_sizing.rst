Rev B ECOs with a sizing step for the patch's own cells
=======================================================

Rev B's patches keep the cell sizes of rev B's synthesis, which drove their
placed wires slowly: the rev B bank read -150.4 ps at SS on its patched
``frz_in[1]`` to ``u_control.held`` cone (``revb_eco_bank``) and the rev B
top -472.5 ps on its patched ``req_npass`` cone (``revb_eco_top``). The ECO
stage (``flow/scripts/eco_route.tcl``, commits c5a56d7 and 15ee1a6) now
repairs the patch after placing it and before taking off the fill:

* every rev A cell and every net that the patch does not touch is marked
  do-not-touch, so that the repair can only size the patch's cells and
  buffer the nets that the patch changed;
* every wire takes the placement estimate (``estimate_parasitics
  -placement``), then ``repair_design`` and ``repair_timing -setup
  -repair_tns 100 -skip_pin_swap`` run, and cells that the repair adds join
  the patch's;
* the marks are taken off again, the patch's cells are legalized with every
  other cell locked, and only the changed nets (and those whose wires are cut
  on a pin at a gcell line) are routed again.

The incremental global route of the ECO counts the kept wires against each
edge's capacity, so it now runs without the level's 25% spare-capacity
adjustment, bounded to the level's 50 rounds and allowed to end congested
(``eco_route_layers`` and ``eco_route_changed`` in
``flow/scripts/eco_common.tcl``). The top's ECO stages now take eight
threads, the bank's four.

Bank
----

``make revb-bank``, then ``make revb-compare-lsu_bank`` and ``make
signoff-revb-bank`` (``signoff run -j 4 signoff/lsu_bank_revb.toml``), on the
sixth-pass bank (``bank_route_sixth``). The ECO route took 1,500 s on four
threads with a peak of 19.3 GB. The stage's own lines::

    Patch applied: 39 cells added
    Patch placed, before its repair:
    slow  setup  WNS   -131.5 ps  TNS    -3926.7 ps
    [INFO RSZ-0094] Found 374 endpoints with setup violations.
    [INFO RSZ-0051] Resized 21 instances: 4 up, 0 up match, 0 down, 17 VT
    After the patch's repair:
    slow  setup  WNS    -45.2 ps  TNS    -2904.0 ps
    Patch after its repair: 41 cells, 16 of them resized
    Nets with a wire cut on a pin, routed again: 51
    Nets to route: 125, nets removed: 34
    [INFO DRT-0199]   Number of violations = 373.
    [INFO DRT-0199]   Number of violations = 66.
    [INFO DRT-0199]   Number of violations = 63.
    [INFO DRT-0199]   Number of violations = 0.
    Antenna violations after routing: 0

The slack figures of the stage are placement estimates on every wire; the
flow's extraction of the finished rev B bank reads setup -68.2 ps at SS
(TNS -3,731 ps), the output class of rev A, and hold -0.9 ps at FF.

The size check::

    eco_compare: lsu_bank: added                                     41
    eco_compare: lsu_bank: removed                                   34
    eco_compare: lsu_bank: resized                                   0
    eco_compare: lsu_bank: moved                                     0
    eco_compare: lsu_bank: added, resized or moved                   41 (0.13%)
    eco_compare: lsu_bank: new registers                             0
    eco_compare: lsu_bank: PASS

The whole sign-off run (about 35 minutes at four threads, beside the top's
route) ends::

    SIGNOFF OPEN lsu_bank_revb (not signed off): 26 passed; open: slack, clocks, goals, record; not applicable: antenna, rebuilt, levels, faults

with equiv, frozen, rtl, bench (15 of 15), gatesim (24 of 24), routing, DRC
and LVS among the passing checks. Its slack items::

    fail output_setup/func/SS: -0.068373 ns (at least 0), current_forward[1]$_SDFF_PN0_/QN to res_data[58]; 52 of 347 endpoints miss, by 1.116 ns in all
    fail setup/func/SS: -0.061756 ns (at least 0), cmd_op[1] to u_memory.g_data[0].u_data.u_macro/addr_in[1]; 298 of 14679 endpoints miss, by 2.58 ns in all
    fail hold/func/FF: -0.00085 ns (at least 0), u_store_buffer.entry_data[1122]$_DFF_P_/QN to u_store_buffer.entry_data[2662]$_DFF_P_/SI; 3 of 14679 endpoints miss, by 0.001233 ns in all

The patched cone is off the failing list: the rev B bank's setup is rev A's
``cmd_op`` class (-61.1 ps in rev A's ``bank_route_sixth``), and its output
setup, hold, port skew (79.6 ps) and die goal are rev A's. The ECO's first
route of this pass, with the level's adjustment kept, had given the same
figures (setup -68.2 ps, TNS -3,778 ps, 41 cells); it was routed again once
the adjustment changed.
