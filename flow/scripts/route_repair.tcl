# Timing and slew repair on the routed database

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/settings_$::env(DESIGN).tcl
source [file dirname [info script]]/route_settings_$::env(DESIGN).tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

read_db $build/5_route.odb
set block [ord::get_db_block]

# Read the slow and fast corners' timing views
read_corner_views
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $hold_delay_cells
set_route_layers

# Extract the routed wires
# The kit has one set of extraction rules, so both corners read one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_route.spef
}
read_constraints $::env(SDC)
puts "Routed, before repair:\n[slack_summary]"
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_electrical_before.rpt

# Repair slew, hold and setup on the extracted wires
# New and changed nets take global-route estimates. The shift paths stay
# in the hold repair, as at the clock tree.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
read_constraints $::env(SDC)
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_tns_percent -skip_pin_swap -verbose
detailed_placement -max_displacement $legalize_reach
check_placement -verbose

# Route the repaired nets globally, then take the wires off every net
# A detailed route that kept the other nets' wires started from over a
# million markers on this kit, so every net is routed again along its
# guides, the repaired ones along new guides.
global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt
set rerouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "Nets to route again: $rerouted"

# Route every net and repair antennas
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/5_3_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/5_3_antennas.rpt]
if {$antennas > 0} {
    repair_antennas -iterations $antenna_rounds
    detailed_route -output_drc $reports/5_3_route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $reports/5_3_antennas.rpt]
}
puts "Antenna violations after repair: $antennas"

# Write the database before extraction
# Extraction drops the router's patches from the database, and the bank's
# first chain with this stage left three M2 items in final.odb that its GDS
# lacked (sign-off's lvs, gds/wires).
write_db $build/5_3_repair.odb

# Extract again and report
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_3_repair.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_repair.spef
}
read_constraints $::env(SDC)
set summary [open $reports/5_3_repair_summary.txt w]
puts $summary [slack_summary]
close $summary
puts "After repair:\n[slack_summary]"
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_electrical_after.rpt
