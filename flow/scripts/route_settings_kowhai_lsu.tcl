# Top settings from scan to views

# Scan chains
# Chains 0 to 15 run through the banks and are wired in the RTL. The top's
# clk flops form chains 16 to 19 and its ring_clk flops chain 20, each walked
# along vertical stripes and cut into equal chains from west to east.
set scan_chains {clk 16 4 ring_clk 20 1}
set scan_chain_limit 1700
set scan_stripe_width 3.5
set scan_gate_cell AND2x2_ASAP7_75t_R
set scan_port_buffer BUFx4_ASAP7_75t_R
set sync_first_stage *sync*stage1*

# Clock tree
# The ring clock gets its own tree from the same call. The banks are taken
# off the core clock's tree and hung on it afterwards.
set clock_pin clk
set clock_buffers {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_wire_layer M5
# A clock gate with more registers than this gets copies near them, and
# every gate takes a cell that drives that many registers within 60 ps of
# slew at the typical corner. The kit's DC gates drive harder but ask about
# 110 ps of enable setup against 62 ps, and the enables are the bank's
# closest paths.
set clock_gate_fanout 10
# A copy's registers must also lie within 45 um (half-perimeter), since a
# copy over 47 um put 69 ps of slew on nine bank clock pins. On the bank this
# cuts 71 more copies than the count alone (751 against 680). A 30 um limit
# cut 1,030, and the tree then spread the registers' clock over 144 ps
# against 79 ps at the tree's estimate.
set clock_gate_span 45
set clock_gate_cell ICGx5_ASAP7_75t_R

# The tree builder takes the clock gates for macros and grouped them four to
# a leaf buffer across the whole die, which spread the gates' clock pins
# from 532 to 626 ps. They are grouped within 50 um like the registers.
set clock_tree_options {-macro_clustering_size 10 -macro_clustering_max_diameter 50}

# Delay the early leaves of the built tree to the registers' mean
set clock_tree_adjust_script cts_top_balance.tcl

# Macro clocks lead the register nearest the mean by this much (see the bank's settings)
set macro_clock_early 25

# Line buffers, mask files and banks are hung with the bank's figures for the
# feeder, the driver and the wire. The same delay buffer pads the register
# tree's root for the banks.
set macro_clock_driver BUFx12_ASAP7_75t_R
set macro_clock_delay BUFx4_ASAP7_75t_R
set macro_clock_lead 80
set macro_clock_wire 0.5
set macro_clock_step 20

# The banks' own clock trunk has a repeater every this many microns. A
# BUFx12 stage took about 0.75 ps a micron at the slow corner over 80 um and
# over 120 um alike, and 180 um behind one BUFx12 gave 150 ps of slew.
set block_clock_spacing 120

# Timing repair
# Hold repair may use the kit's delay cells, which the flow's list bars.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}

# Margins and limits as in the bank
set setup_margin 0
set hold_margin 8

# The macros' clock pins take the SDC's 8 ps of hold uncertainty and 20 ps
# more in the global route's hold repair, since sign-off read the data
# SRAMs' write data 17.7 ps worse at the fast corner than those routes did.
set macro_hold_uncertainty 28

# Slew and capacitance are repaired to three quarters of their limits. The
# routed test_mode net at the bank's gate copies came out 25% slower than
# its estimate, up to 405 ps against the 320 ps limit.
set repair_slew_margin 25
set repair_cap_margin 20
set setup_tns_percent 20
set hold_buffer_percent 50

# Global route
set route_rounds 50
set antenna_rounds 3

# Fill
set fill_cells {
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# Detailed route
# The router stops after iteration 15 at most. In the first pass its
# second iteration took the markers from 25,029 to 4,975, and the cut route
# kept 5,725 (top_route_second), so a route still short of zero by then is
# stopped and its cause looked for rather than routed on.
set detail_route_iterations 15
