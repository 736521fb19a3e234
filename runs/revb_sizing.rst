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

Top
---

``make revb-top`` on the fourth-pass top (``top_route_fourth``) and the rev
B bank above, then ``make revb-compare-kowhai_lsu`` and ``make
signoff-revb-top`` (``signoff run -j 11 signoff/kowhai_lsu_revb.toml``). The
patch itself is unchanged: 217 cells added, 139 removed, 44 pins rewired and
116 existing nets touched, its 44 changed endpoints proved equal to rev B's
netlist.

The first ECO route with the sizing step stopped in ``repair_design``::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'req_npass\[8\]$_SDFF_PN0_/D' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net eco_revb_net_79

since the top's patch drives rev A's pass-number registers directly, and the
repair cannot put a buffer before a held cell's pin. At the top the repair
therefore only sizes (``ECO_SIZE_ONLY``: ``repair_timing`` without
buffering, cloning, buffer removal or pin swaps; commit 0b2c687). The bank's
ECO runs the same commands as before, so its routed database of this pass
stands; its build outputs were re-dated in stage order rather than built a
third time. The ECO route then took 2,771 s at eight threads with a peak of
30.5 GB::

    Patch applied: 217 cells added
    Patch placed, before its repair:
    slow  setup  WNS   -279.1 ps  TNS   -55599.4 ps
    [INFO RSZ-0094] Found 1134 endpoints with setup violations.
    [INFO RSZ-0051] Resized 77 instances: 17 up, 0 up match, 0 down, 60 VT
    After the patch's repair:
    slow  setup  WNS   -159.1 ps  TNS   -53492.3 ps
    Patch after its repair: 217 cells, 50 of them resized
    Nets with a wire cut on a pin, routed again: 85
    Nets to route: 472, nets removed: 139
    [INFO DRT-0199]   Number of violations = 3914.
    [INFO DRT-0199]   Number of violations = 466.
    [INFO DRT-0199]   Number of violations = 347.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 0.
    Antenna violations after routing: 0

The size check::

    eco_compare: kowhai_lsu: added                                     217
    eco_compare: kowhai_lsu: removed                                   139
    eco_compare: kowhai_lsu: resized                                   0
    eco_compare: kowhai_lsu: moved                                     0
    eco_compare: kowhai_lsu: added, resized or moved                   217 (0.36%)
    eco_compare: kowhai_lsu: new registers                             0
    eco_compare: kowhai_lsu: PASS

The flow's extraction of the finished rev B top:

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction)
     - rev A, ``top_route_fourth``
     - rev B, ``revb_eco_top``
     - rev B, sized patch
   * - setup WNS at SS
     - -279.2 ps
     - -472.5 ps
     - -280.3 ps
   * - setup TNS at SS
     - -100,094 ps
     - -123,775 ps
     - -125,982 ps
   * - hold WNS at FF
     - -22.4 ps
     - -24.2 ps
     - -24.1 ps
   * - pins over the slew limit (flow)
     - 15
     - not read
     - 58

The worst path is rev A's class again, a bank's ``miss_line`` into entry 0's
clock gate (-280.3 ps). The patched ``req_npass`` cone no longer leads, but
two of its effects remain:

* the request stage's gate enables read -224.8 ps, behind the core reset
  register, whose clock-to-output rose from 54.9 ps to 151.2 ps. The patch
  connects four new cells (``eco_revb_68654``, ``68667``, ``68680`` and
  ``68694``) directly to ``core_rst_n$_DFF_PN0_/QN``, the unbuffered start
  of rev A's reset repeater chain, and their wire loads that register. The
  patch script follows an input port through its buffers to a buffered
  point but does not do so for a register's output;
* the slew of the patched cone's own nets (worst 400.9 ps at
  ``eco_revb_45007/C``), which sizing alone did not bring under the limit.

The whole sign-off run of the rev B top (``make signoff-revb-top``, about
53 minutes at eleven threads, beside nothing else) ends::

    SIGNOFF OPEN kowhai_lsu_revb (not signed off): 25 passed; open: ir, slack, clocks, electrical, levels, record; not applicable: antenna, rebuilt, faults

against SIGNOFF FAIL with 24 passing in ``revb_eco_top``. Structure passes
with the corrected allow lists, and equiv, frozen, rtl, bench, gatesim,
routing, DRC, LVS and goals pass. The open items::

    fail setup/func/SS: -0.28028 ns (at least 0), u_bank1/miss_line[6] to u_miss.g_entry[0].u_gate.u_icg_clone_1/ENA; 1952 of 18854 endpoints miss, by 125.3 ns in all
    fail output_setup/func/SS: -0.092625 ns (at least 0), core_rst_n$_DFF_PN0_/QN to axi_rready; 9 of 758 endpoints miss, by 0.5481 ns in all
    fail hold/func/FF: -0.025024 ns (at least 0), slot_store[2] to u_request.e1_store[2]$_DFF_P_/D; 83 of 18854 endpoints miss, by 0.3903 ns in all
    fail slew/func/SS: 58 pins over; worst eco_revb_45007/C 0.4009 ns (at most 0.32), eco_revb_51637/C 0.3969 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.089089 ns (at most 0.058825), cmd_set[0]$_SDFF_PN0_/CLK at 0.7439, mean 0.6548; 30 of 1751 port registers over
    fail slew/func/TT: 60.073 ps (at most 60), u_miss.u_plru.hit_set_q[0]$_DFF_P_/CLK; 1 of 6763 pins over
    fail drop/VDD: 2.31 % (at most 2), 16.2 mV at u_bank3 (403.056, 57.126)

and the levels and record checks. The output setup on ``axi_rready`` is
the reset register's slower clock-to-output above; the clock-pin slew at TT
is 0.07 ps over its limit on one register, which rev A's run passes. Hold,
port skew and IR drop are rev A's. The routed rev B top with the sized patch,
fill included, is drawn in ``kowhai_lsu_revb_sized_route.png`` (macros and
blocks hatched, cells blue, signal pins red).
