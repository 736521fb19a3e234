# Worst setup path of each class at placement

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/settings_$::env(DESIGN).tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

read_db $build/3_place.odb
read_timing_views
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Name the classes of each level
# Each class is a start and an end; an empty side means any.
set macros [get_cells -quiet -hierarchical *u_macro]
set macro_inputs [get_pins -quiet -of_objects $macros -filter "direction == input"]
set registers [all_registers -edge_triggered]
set register_data [all_registers -edge_triggered -data_pins]
set flop_data [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ *DFF* || ref_name =~ *SDF*"] -filter "direction == input"]
if {$::env(DESIGN) == "lsu_bank"} {
    set classes [list \
        "freeze fan-out (flags of other levels to gates and macros)" [get_ports {frz_in* miss_in*}] {} \
        "spine inputs (requests and commands)" [get_ports {req_* cmd_* fill_*}] {} \
        "E5 SRAM path (macros to flops)" $macros $flop_data \
        "side path (macros to result ports)" $macros [get_ports {res_* vic_*}] \
        "flag outputs" {} [get_ports {frz_out miss_out}] \
        "inside the bank (registers to registers and macros)" $registers [concat $register_data $macro_inputs]]
} else {
    set banks [get_cells -quiet {u_bank*}]
    set bank_inputs [get_pins -quiet -of_objects $banks -filter "direction == input"]
    set bank_outputs [get_pins -quiet -of_objects $banks -filter "direction == output"]
    set e2 [get_cells -quiet -hierarchical {u_request.e2_* req_*}]
    set e1 [get_cells -quiet -hierarchical {u_request.e1_*}]
    set classes [list \
        "E2 (slot registers to request registers)" $e1 {} \
        "spine out (top registers to bank inputs)" {} $bank_inputs \
        "spine back (bank outputs to top registers)" $bank_outputs {} \
        "freeze fan-out (flags to the freeze port and gates)" {} [get_ports freeze] \
        "load outputs" {} [get_ports {load_*}] \
        "AXI" [get_ports {axi_*}] {}]
}

# Report each class
set summary {}
set report $reports/3_place_classes.rpt
close [open $report w]
foreach {label from to} $classes {
    set ends {}
    if {[llength $from]} {
        lappend ends -from $from
    }
    if {[llength $to]} {
        lappend ends -to $to
    }
    set paths [find_timing_paths -path_delay max {*}$ends]
    if {[llength $paths] == 0} {
        set slack "no path"
    } else {
        set slack [format %.1f [get_property [lindex $paths 0] slack]]
    }
    lappend summary [format "%-60s %s" $label $slack]
    set channel [open $report a]
    puts $channel "== $label: worst slack $slack ps"
    close $channel
    report_checks -path_delay max -digits 1 -fields {slew cap fanout} {*}$ends >> $report
}

# Print the summary
foreach line $summary {
    puts $line
}
