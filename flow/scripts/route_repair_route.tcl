# Routing of the repaired database
# Every net is routed again from the placement that the repair after
# routing left (route_repair.tcl).

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/settings_$::env(DESIGN).tcl
source [file dirname [info script]]/route_settings_$::env(DESIGN).tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

read_db $build/5_3_repair_place.odb
set block [ord::get_db_block]

# Read the slow and fast corners' timing views
read_corner_views
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl

# Route every net again
# A detailed route that kept the other nets' wires and routed only the
# 5,849 changed nets (and 85 whose wires were cut on a pin) reported over a
# million markers a fifth of the way through its first iteration, at 29 GB,
# and was stopped; the cells that the repair resized and moved sit under
# the kept wires. So every wire is taken off, and the level's own global
# route and detailed route run again from the repaired placement, as in its
# chain.
set rerouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "Nets to route again: $rerouted"
set_route_layers
global_route -congestion_iterations $route_rounds -verbose \
    -congestion_report_file $reports/5_3_congestion.rpt
set_routing_layers -signal $signal_layers -clock $clock_layers
set route_args [list -output_drc $reports/5_3_route_drc.rpt -drc_report_iter_step 1 -verbose 1]
if {[info exists detail_route_iterations]} {
    lappend route_args -droute_end_iter $detail_route_iterations
}
detailed_route {*}$route_args
set antennas [check_antennas -report_file $reports/5_3_antennas.rpt]
if {$antennas > 0} {
    repair_antennas -iterations $antenna_rounds
    detailed_route {*}$route_args
    set antennas [check_antennas -report_file $reports/5_3_antennas.rpt]
}
puts "Antenna violations after routing: $antennas"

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
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -digits 1 > $reports/5_3_repair_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 > $reports/5_3_repair_hold_$corner.rpt
}
