# Bank abstract and timing views

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/settings_lsu_bank.tcl
set build $::env(BUILD_DIR)
set view $::env(VIEW)

read_db $build/final.odb

# Write the abstract with every used layer blocked
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $build/6_final.lef
    puts "Wrote $build/6_final.lef"
    exit
}

# Read the one corner of this view
set corner_libs [dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $view]
foreach lib $::env($corner_libs) {
    read_liberty $lib
}
foreach macro $::env(MACROS) {
    read_liberty $::env(LIB_DIR)/$macro.lib
}

# Read the constraints without the inputs' driving cell and case analysis
# A driving cell on the clock port would be counted into every arc of the
# model, so the view is written from a copy of the SDC without it. The
# functional mode's case analysis on scan_en and test_mode would leave the
# view with no arc to scan_out, which is gated with scan_en, and none from
# the two test inputs, so the top could not time its scan ports in either
# mode. The top's functional mode then times the banks' scan outputs like
# its other outputs, which is pessimistic.
set views $build/views
file mkdir $views
set source [open $::env(SDC)]
set copy [open $views/$::env(DESIGN).views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line] && ![string match set_case_analysis* $line]} {
        puts $copy $line
    }
}

# Time the two test inputs like the top's other inputs
# Without the case analysis they reach the scan flops' and clock gates' test
# pins, which the view's writer needs constrained.
puts $copy {set_input_delay {*}$core_clock -max 600 [get_ports {scan_en test_mode}]}
puts $copy {set_input_delay {*}$core_clock -min 0 [get_ports {scan_en test_mode}]}
close $source
close $copy
set ::clock_tree_built 1

# Read the routed wires' parasitics, then the constraints, and write the model
# The port budgets measure the registers' clock arrival with the wires.
read_spef $build/6_final.spef
read_constraints $views/$::env(DESIGN).views.sdc
write_timing_model -library_name $::env(DESIGN)_6_final_$view $build/6_final_$view.lib
puts "Wrote $build/6_final_$view.lib"
