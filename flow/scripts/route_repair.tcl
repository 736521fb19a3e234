# Timing and slew repair on the routed database
#
# The repair sees the extracted wires of every net that it leaves alone, new
# and changed nets take global-route estimates that count the kept wires,
# and only new and resized cells move. The next stage routes every net
# again (route_repair_route.tcl).

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/settings_$::env(DESIGN).tcl
source [file dirname [info script]]/route_settings_$::env(DESIGN).tcl
source [file dirname [info script]]/eco_common.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

read_db $build/5_route.odb
set block [ord::get_db_block]

# Read the slow and fast corners' timing views
read_corner_views
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $hold_delay_cells
eco_route_layers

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
set places [eco_cell_places]
set pins [eco_net_pins]

# Repair slew and capacitance, then setup
# Setup is repaired with the test ports held, as sign-off's functional mode
# holds them. The clock tree's cells are left as they are.
global_route -start_incremental
set test_ports [get_ports {scan_en test_mode}]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_tns_percent -skip_pin_swap -verbose
puts "After setup repair, wires of changed nets estimated:\n[slack_summary]"

# Repair hold last, so that it sees the final sizes
# As at global route, the shift paths take part, paths from the two test
# ports do not, and the macros' inputs take the larger hold uncertainty.
# The lines that find the macros' clock pins repeat the global route's,
# whose script is left as it is so that its stage is not built again.
unset_case_analysis $test_ports
set_false_path -hold -from $test_ports
set macro_clock_pins {}
foreach inst [$block getInsts] {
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
read_constraints $::env(SDC)
puts "After hold repair, wires of changed nets estimated:\n[slack_summary]"

# Legalize the new and resized cells with every other cell locked
set free [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [lindex [dict get $places $name] 0] ne [[$inst getMaster] getName]} {
        dict set free $name 1
    }
}
eco_legalize $free
eco_changed_nets $places $pins
write_db $build/5_3_repair_place.odb
