# Bank physical settings

# Outline
# The routed area adds the clock tree, timing repair and the hold buffers on
# the SRAM inputs to the synthesized cell area, about 15 to 20 percent.
# Taps and endcaps take about 1% of the core.
set cell_growth 0.18
set tap_allowance 0.01
set logic_strip_height 16.0
set core_margin 1.08

# Macro row
# Pairs stand from west to east, each with an MY macro, a pin channel and an
# R0 macro, so that both macros of a pair face the channel with their pins.
set macro_pairs {
    {fakeram_256x128 data}
    {fakeram_256x64 tag}
    {fakeregfile_128x64 dirty}
    {fakeram_256x128 data}
}
set macro_halo 2.0

# Taps
set tap_distance 25
set row_min_width 14.0

# Pins
# The pins face the spine on the south edge. Pins on a horizontal edge sit
# on a vertical layer, so that the top reaches each one straight from the
# spine.
set pin_edge bottom
set pin_layer M5
set pin_groups {
    command {cmd_* fill_* vic_*}
    request {req_*}
    result {res_*}
    flags {frz_* miss_* sb_empty rst_n scan_* test_mode}
}
set clock_pin clk

# Routing
# M1 carries only the cells' pins and rails.
set signal_layers M2-M6
set clock_layers M4-M6
set routing_adjustment 0.25
set route_estimate_rounds 10

# Power grid
set rail_layers {M1 M2}
set strap_layers {M5 M6}
set supply_pin_layer M6
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 1.35}
set m6_strap {width 0.288 spacing 0.096 pitch 10.8 offset 2.7}
set narrow_macros {fakeregfile_128x64}
set narrow_strap {width 0.12 spacing 0.072 pitch 1.35 offset 0.27}

# Placement
set placement_density 0.55
set legalize_reach {27 27}

# Timing model at placement
set model_tree_buffers {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
