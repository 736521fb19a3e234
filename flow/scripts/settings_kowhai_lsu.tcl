# Top physical settings

# Outline
# Widths and the bank gap are multiples of 0.432 um, the common step of the
# site and the M5 pitch, so that every bank copy keeps its pins on the
# top's tracks.
set core_margin 2.16
set bank_gap 4.32
set macro_halo 2.0
set spine_channel 18.0

# Spine height
# The bank buses run east to west on M4 and M6 and may take this share of
# the tracks at the spine's middle.
set spine_bus_layers {M4 M6}
set spine_track_share 0.65

# Spine macros
# The copyback buffer stands at the west end with its mask files across a
# shared pin channel, and the refill buffer at the east end.
set copyback_pattern *copyback*

# Taps
set tap_distance 25
set row_min_width 14.0

# Pins
# Over the banks the top owns M7 alone, so the north and south pins are on
# M7 and the west and east pins on M6 within the spine. The AXI write
# channels stand west, near the copyback buffer, and the read channels east,
# near the refill buffer.
set pin_sides {
    top M7 {slot_* load_* freeze clk rst_n}
    bottom M7 {axi_aw* axi_w* axi_b* axi_ar* axi_r*}
    left M6 {ring_*}
    right M6 {scan_* test_mode}
}
set strap_clearance 0.6
# Ports placed in the middle of the north edge (see pins_top.tcl)
set centre_ports {slot_valid slot_store slot_addr slot_be}

# Routing
# M1 carries only the cells' pins and rails.
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25
set grt_guard_layer M8
set route_estimate_rounds 10

# Power grid
set rail_layers {M1 M2}
set strap_layers {M5 M6 M7}
set supply_pin_layer M7
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 1.35}
set m6_strap {width 0.288 spacing 0.096 pitch 10.8 offset 2.7}
set m7_strap {width 0.288 spacing 0.096 pitch 10.8 offset 2.7}
set m7_cut_pitch {0.34 0.08}

# Straps over the copyback mask files
set mask_file_pattern fakeregfile_*
set m5_mask_strap {width 0.12 spacing 0.42 pitch 1.08 offset 0.27}
set m6_mask_strap {width 0.288 spacing 0.252 pitch 2.16 offset 0.54}

# Placement
# The spine's cells cover about 14% of its rows, but at a target density
# of 0.55 the placer packed the return select and miss logic in the
# spine's middle, and 3,875 of the detailed router's 5,725 markers were
# on M2 there (x 200 to 400 um, top_route_second). A lower target spreads
# that logic over the free rows.
set placement_density 0.40

# Port buffers that global placement leaves at the die edge over a bank
# or beside a line buffer must reach the spine rows, a bank's height or a
# line buffer's width away.
set legalize_reach {110 110}
