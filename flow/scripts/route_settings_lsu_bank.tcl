# Bank settings from scan to views

# Scan chains
# Flops are walked along vertical stripes, north and south in turn, and the
# walk is cut into equal chains from west to east. Each entry gives a clock,
# its first chain and its number of chains.
set scan_chains {clk 0 4}
set scan_chain_limit 1700
set sync_first_stage *sync*stage1*
set scan_stripe_width 3.5
set scan_gate_cell AND2x2_ASAP7_75t_R
set scan_port_buffer BUFx4_ASAP7_75t_R

# Clock tree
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
# Stronger buffers than the stock list took 40 ps off the registers' mean
# clock arrival on the bank at the slow corner.
set clock_buffers {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_wire_layer M5

# The tree builder takes the clock gates for macros and clustered them four
# to a leaf buffer within 176 um, which spread the registers' clock over
# 167 ps (bank_route_fifth). They are grouped ten within 50 um, as at the top.
set clock_tree_options {-macro_clustering_size 10 -macro_clustering_max_diameter 50}

# Macro clocks
# A tap must lead the target by the feeder and the driver, 80 ps, and by
# 0.5 ps for every micron from the tap to the clock pin, as measured on the
# bank at the slow corner.
set macro_clock_driver BUFx12_ASAP7_75t_R
set macro_clock_delay BUFx4_ASAP7_75t_R
set macro_clock_lead 80
set macro_clock_wire 0.5
set macro_clock_step 20

# The macros are clocked this much ahead of the register nearest the mean.
# Their inputs need 50 ps of hold, which took most of the hold buffers with
# the macros at the mean, and their outputs feed the side path to res_data.
set macro_clock_early 25

# Timing repair
# Hold is repaired with a margin for flat timing at the top, which read
# hold inside a block a few picoseconds worse than the block alone.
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

# Setup repair works on the worst fifth of the failing endpoints. With all
# of them, at the clock tree it ran past 25 minutes without gain, on paths
# that fail by structure (clock-gate enables and SRAM inputs).
set setup_tns_percent 20

# Every minimum input delay is 0 ps, so the bank holds all of its inputs
# itself. With the shift paths that took about 5,800 hold buffers, over the
# repair's stock limit.
set hold_buffer_percent 50

# The kit's delay cells are barred by the flow's list, which takes every
# cell with xp in its name. Hold repair may use the two smaller ones: each
# gives the delay of two or three buffers in less area. The larger ones
# drive too weakly. At global route an HB4xp67 on an SRAM input took 349 ps
# at the slow corner and left setup at -209 ps.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}

# Global route
# Placement keeps 0.25 of every layer spare, with which its estimate ended
# without overflow after three rounds, while 0.5 on M2 and 0.35 on M3 still
# overflowed after 26. Every net from the west pins and the west data SRAMs
# to the bank's middle passes the 17 um channel under the second data SRAM.
# With 680 clock-gate copies the global route left 48 overflows of one or
# two tracks there after 50 rounds, so the global router keeps 0.15 spare.
set route_rounds 50
set antenna_rounds 3
set route_adjustment 0.15

# Fill
# Each gap takes a filler of its neighbours' flavour, so all three are listed.
set fill_cells {
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
