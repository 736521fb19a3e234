# Global route

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/settings_$::env(DESIGN).tcl
source [file dirname [info script]]/route_settings_$::env(DESIGN).tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

read_db $build/4_cts.odb

# Read the slow and fast corners' timing views
read_corner_views
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $hold_delay_cells

# Set the routing layers and their spare capacity
set_route_layers
if {[info exists route_adjustment]} {
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
}

# Route every net
global_route -congestion_iterations $route_rounds -verbose \
    -congestion_report_file $reports/5_1_congestion.rpt
estimate_parasitics -global_routing
read_constraints $::env(SDC)
puts "On the global routes:\n[slack_summary]"

# Repair slew and hold on the routed wires
# Setup stays as the tree's repair left it. On these routes it reads worse
# than after extraction, and its repair here ran ten minutes without gain
# on paths that fail by structure. The shift paths stay in the hold repair
# as at the clock tree, but paths that start at scan_en or test_mode do
# not: both modes hold those inputs constant, so sign-off never times them,
# and with the port budgets measured on the wires the repair stalled on
# scan_en into a bank (-47.3 ps) with 51 buffers placed.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_false_path -hold -from $test_ports

# Give the macros' inputs more hold margin than the registers
# Sign-off read hold at the data SRAMs' write data 17.7 ps worse at the fast
# corner than these routes did (bank_route_fourth).
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $::env(MACROS)} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                lappend macro_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
}
if {[llength $macro_clock_pins] > 0} {
    set_clock_uncertainty -hold $macro_hold_uncertainty $macro_clock_pins
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
unset_path_exceptions -hold -from $test_ports

# Legalize and route the changed nets again
global_route -start_incremental
detailed_placement -max_displacement $legalize_reach
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt
check_placement -verbose

# Repair antennas on the global routes
repair_antennas -iterations $antenna_rounds
check_antennas -report_file $reports/5_1_antennas.rpt

# Report timing in functional mode at both corners
# The constraints follow the parasitics, since the port budgets measure the
# registers' clock arrival with the wires.
estimate_parasitics -global_routing
read_constraints $::env(SDC)
set summary [open $reports/5_1_grt_summary.txt w]
puts $summary [slack_summary]
close $summary
puts "After repair:\n[slack_summary]"
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -digits 1 > $reports/5_1_grt_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 > $reports/5_1_grt_hold_$corner.rpt
}

write_db $build/5_1_grt.odb
