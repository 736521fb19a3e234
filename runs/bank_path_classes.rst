Bank worst paths by class at placement
======================================

``make classes-bank`` (``flow/scripts/path_classes.tcl``) reports the worst
setup path of each class on the placed bank of ``bank_placement_repair``,
at the slow corner with placement parasitics, ideal clocks, the functional
SDC and the SRAMs' typical-only timing with a 10% derate::

    freeze fan-out (flags of other levels to gates and macros)   -6.6
    spine inputs (requests and commands)                         -0.1
    E5 SRAM path (macros to flops)                               272.6
    side path (macros to result ports)                           1.5
    flag outputs                                                 4.6
    inside the bank (registers to registers and macros)          66.1

The freeze fan-out is the binding class. A flag of another bank arrives at
600 ps, the budget of ``doc/budgets.rst`` for a top or bank register across
the spine, and has about 490 ps to reach a data macro's chip enable::

    600.0  600.0 v input external delay
      1.9  601.9 v frz_in[1] (in)
     19.4  621.3 v input163/Y (BUFx2_ASAP7_75t_SL)
     60.0  681.3 v _23250_/Y (OR3x4_ASAP7_75t_SL)
     ...
      6.8 1098.1 v u_memory.g_data[0].u_data.u_macro/ce_in (fakeram_256x128)
    -50.0 1091.5   library setup time
     -6.6   slack (VIOLATED)

The side path, from the macro outputs through tag compare and way select to
``res_data``, leaves 1.5 ps against its 400 ps output budget; the top's
side registers take the rest of the cycle. The E5 path inside the bank has
272.6 ps to spare. These are estimates: the clock tree, the SRAM hold
buffers and routed parasitics are not in them.
