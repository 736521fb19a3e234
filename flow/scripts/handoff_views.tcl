# Hand-off views

source [file dirname [info script]]/libraries.tcl
set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)
set view $::env(VIEW)

# Drafts stay in the level's build folder, so that a session that stops
# leaves no partial view in the hand-off folder.
set drafts $build/handoff
file mkdir $drafts

read_db $build/final.odb
set block [ord::get_db_block]

# Write the abstract with every used layer blocked
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "Wrote $views/$design.lef"
    exit
}

if {$view eq "netlist"} {
    # Sort the kit's masters into ties and other cells without logic
    set ties {}
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set type [$master getType]
            if {$type eq "CORE_TIEHIGH"} {
                dict set ties [$master getName] 1'b1
            } elseif {$type eq "CORE_TIELOW"} {
                dict set ties [$master getName] 1'b0
            } elseif {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
                dict set physical [$master getName] 1
            }
        }
    }

    # Count the instances of each kind
    set tie_count 0
    set physical_count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[dict exists $ties $name]} {
            incr tie_count
        } elseif {[dict exists $physical $name]} {
            incr physical_count
        }
    }
    puts "Instances: [llength [$block getInsts]], ties $tie_count, fill, decaps, taps and endcaps $physical_count"

    # Write the physical netlist with its supplies
    write_verilog -include_pwr_gnd $views/${design}_phys.v
    puts "Wrote $views/${design}_phys.v"

    # Write the logic netlist with the ties still in
    write_verilog -remove_cells [dict keys $physical] $drafts/$design.ties.v

    # Replace each tie with an assignment of its constant
    # A tie's output is its only pin, so its instance is written on one line.
    set source [open $drafts/$design.ties.v]
    set netlist [open $drafts/$design.v w]
    set replaced 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*(\S+)\s} $line -> master] && [dict exists $ties $master]} {
            if {![regexp {\(\.\w+\((.+)\)\);\s*$} $line -> net]} {
                utl::error FLW 60 "Tie written in an unexpected form: $line"
            }
            puts $netlist " assign $net = [dict get $ties $master];"
            incr replaced
        } else {
            puts $netlist $line
        }
    }
    close $source
    close $netlist
    if {$replaced != $tie_count} {
        utl::error FLW 61 "$replaced of $tie_count ties replaced in $drafts/$design.v"
    }
    file rename -force $drafts/$design.v $views/$design.v
    file delete $drafts/$design.ties.v
    puts "Wrote $views/$design.v with $replaced ties as assignments"
    exit
}

# Time the built clock tree
# The port budgets measure the registers' clock arrival with the wires, so
# every session below reads the parasitics before the constraints.
set ::clock_tree_built 1

if {$view in {func shift}} {
    # Read both corners as the finish stage does
    # The budgets name the register nearest the mean clock arrival over every
    # corner loaded, so the written reference pins are the finish stage's.
    read_corner_views
    foreach corner {slow fast} {
        read_spef -corner $corner $build/6_final.spef
    }

    # Read the mode's constraints
    # A constraint that matches nothing stops the session. Unconstrained
    # endpoints only warn, because in the shift mode the timer passes just
    # the falling clock edge through the clock gates whose test enable is
    # held high, so the registers behind them are reported unconstrained.
    # The constraints are handed off as the project wrote them.
    if {[catch {read_constraints $::env(SDC)} message]} {
        if {$message ne "FLW-0021"} {
            error $message
        }
        utl::warn FLW 62 "$::env(SDC) leaves endpoints unconstrained (FLW-0021 above in the log)"
    }

    # Write the mode's constraints with the budgets resolved
    # write_sdc leaves out the units, so they are put back after the header.
    write_sdc -no_timestamp $drafts/$design.$view.sdc
    set source [open $drafts/$design.$view.sdc]
    set text [read $source]
    close $source
    set sdc [open $views/$design.$view.sdc w]
    puts -nonewline $sdc [regsub -line {^current_design .*$} $text "&\nset_units -time ps -capacitance fF"]
    close $sdc
    file delete $drafts/$design.$view.sdc
    puts "Wrote $views/$design.$view.sdc"
    exit
}

# Read the one corner of this model
set corner_libs [dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $view]
foreach lib $::env($corner_libs) {
    read_liberty $lib
}
foreach macro $::env(MACROS) {
    read_liberty $::env(LIB_DIR)/$macro.lib
}
foreach lib [split [env_or_empty BLOCK_LIBS]] {
    read_liberty $lib
}
read_spef $build/6_final.spef

# Copy the functional constraints without driving cells and case analysis
# As for the bank's views, a driving cell on the clock port would be counted
# into every arc of the model, and the case analysis would leave no arc to
# the scan outputs and none from the test inputs.
set model_sdc $drafts/$design.model_$view.sdc
set source [open $::env(SDC)]
set copy [open $model_sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line] && ![string match set_case_analysis* $line]} {
        puts $copy $line
    }
}
close $source

# Time test_mode like scan_en
# Without the case analysis it reaches the clock gates' test pins, which the
# model's writer needs constrained.
puts $copy {set_input_delay {*}$core_clock -max 470 [get_ports test_mode]}
puts $copy {set_input_delay {*}$core_clock -min 0 [get_ports test_mode]}
close $copy

# Write the model
read_constraints $model_sdc
write_timing_model -library_name ${design}_$view $views/${design}_$view.lib
puts "Wrote $views/${design}_$view.lib"
