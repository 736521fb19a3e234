# Functional ECO, placement and routing

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/settings_$::env(DESIGN).tcl
source [file dirname [info script]]/route_settings_$::env(DESIGN).tcl
source [file dirname [info script]]/eco_common.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the slow and fast corners' timing views
read_corner_views
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
eco_route_layers

# Start the incremental global route on the routed database
global_route -start_incremental

# Patch commands
# Every net that gains or loses a pin is noted, so that its wires are taken
# off and it is routed again.
set touched {}
set added {}

# The database keeps the brackets of escaped Verilog names escaped.
proc eco_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "ECO cell $name not found"
    }
    return $inst
}

proc eco_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind first second
    switch $kind {
        new { set net [$block findNet $first] }
        port {
            set net [[$block findBTerm $first] getNet]

            # Take an input port through its input buffer
            # The patch names the port, and rev A reaches the logic from the
            # port's buffer. Loads on the port's own net fail the port check.
            # Hold repair may have put delay cells between the port and its
            # input buffer, so a lone buffer load is followed to the input
            # buffer, and the new logic keeps their delay.
            if {[[$block findBTerm $first] getIoType] eq "INPUT"} {
                while {1} {
                    set loads {}
                    set buffers {}
                    foreach iterm [$net getITerms] {
                        if {[$iterm isInputSignal]} {
                            lappend loads [$iterm getInst]
                            if {[string match input* [[$iterm getInst] getName]]} {
                                lappend buffers [$iterm getInst]
                            }
                        }
                    }
                    if {[llength $buffers] == 1} {
                        set net [[[lindex $buffers 0] findITerm Y] getNet]
                        break
                    }
                    if {[llength $loads] != 1} {
                        break
                    }
                    set master [[[lindex $loads 0] getMaster] getName]
                    if {![string match BUF* $master] && ![string match HB* $master]} {
                        break
                    }
                    set net [[[lindex $loads 0] findITerm Y] getNet]
                }
            }
        }
        pin { set net [[[eco_inst $first] findITerm $second] getNet] }
        default { error "ECO reference $reference has no net" }
    }
    if {$net eq "NULL"} {
        error "ECO reference $reference has no net"
    }
    return $net
}

proc eco_add_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_add_cell {name master} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "ECO cell $name of $master not created"
    }
    lappend ::added $inst
}

proc eco_connect {name pin reference} {
    set iterm [[eco_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched [$old getName]
        $iterm disconnect
    }
    set net [eco_net $reference]
    $iterm connect $net
    lappend ::touched [$net getName]
}

proc eco_remove_cell {name} {
    set inst [eco_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend ::touched [[$iterm getNet] getName]
        }
    }
    odb::dbInst_destroy $inst
}

# Apply the patch
source $::env(ECO_PATCH)
puts "Patch applied: [llength $added] cells added"

# Place each new cell at the mean of the cells on its nets
# Nets with many pins are left out, and cells that reach only new cells take
# their neighbours' places in the later rounds.
set is_added [dict create]
foreach inst $added {
    dict set is_added [$inst getName] 1
}
set target [dict create]
for {set round 0} {$round < 4} {incr round} {
    foreach inst $added {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $target $neighbour]} {
                    lassign [dict get $target $neighbour] x y
                } elseif {[$neighbour isPlaced] && ![dict exists $is_added [$neighbour getName]]} {
                    set box [$neighbour getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            dict set target $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $added {
    if {![dict exists $target $inst]} {
        error "ECO cell [$inst getName] has no placed neighbour"
    }
    lassign [dict get $target $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Take a register's output from its nearest buffered copy
# With sizing alone, a new load on a register's own net adds its wire to the
# register's output, which on rev B's top slowed the core reset fan-out from
# 54.9 to 151.2 ps. Rev A's buffers of that net carry the same value, so each
# new input moves to the net whose driver is nearest, following plain
# buffers only, so that no hold delay is bypassed.
if {[env_or_empty ECO_SIZE_ONLY] eq "1"} {
    set moved 0
    foreach inst $added {
        lassign [$inst getLocation] cell_x cell_y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
                continue
            }
            set best $net
            set best_distance inf
            set open [list $net]
            while {[llength $open] > 0} {
                set open [lassign $open current]
                set source [[$current getFirstOutput] getInst]
                lassign [$source getLocation] x y
                set distance [expr {abs($x - $cell_x) + abs($y - $cell_y)}]
                if {$distance < $best_distance} {
                    set best $current
                    set best_distance $distance
                }
                foreach load [$current getITerms] {
                    set master [[$load getInst] getMaster]
                    if {[$load isInputSignal] && [string match BUF* [$master getName]]
                            && ![dict exists $is_added [[$load getInst] getName]]} {
                        lappend open [[[$load getInst] findITerm Y] getNet]
                    }
                }
            }
            if {$best ne $net} {
                lappend touched [$net getName] [$best getName]
                $iterm disconnect
                $iterm connect $best
                puts "Moved [$inst getName]/[[$iterm getMTerm] getName] from [$net getName] to [$best getName]"
                incr moved
            }
        }
    }
    puts "Moved $moved new inputs to buffered copies of register outputs"
}

# Size the patch's cells and buffer its nets
# The patch's cells come with synthesis's sizes, which on rev B's top left
# x1 cells driving their placed wires 472.5 ps short of setup. Rev A's
# cells and nets are marked do-not-touch, so that the repair only sizes the
# new cells and buffers the nets that the patch changed. Every wire takes
# the placement estimate here. Cells that the repair adds join the patch's.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $hold_delay_cells
set held_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $is_added [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch true
        lappend held_insts $inst
    }
}
set patch_nets [dict create]
foreach name $touched {
    dict set patch_nets $name 1
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set patch_nets [[$iterm getNet] getName] 1
        }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $patch_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch true
        lappend held_nets $net
    }
}
set before_repair [dict create]
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement
read_constraints $::env(SDC)
puts "Patch placed, before its repair:\n[slack_summary]"
if {[env_or_empty ECO_SIZE_ONLY] eq "1"} {
    # The top's patch drives held registers directly, and the repair cannot
    # put a buffer before a held cell's pin (RSZ-3006 stopped repair_design
    # on the pass-number registers), so there the repair only sizes.
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap \
        -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
} else {
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -verbose
}
puts "After the patch's repair:\n[slack_summary]"
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_repair $name]} {
        lappend added $inst
        dict set is_added $name 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend touched [[$iterm getNet] getName]
            }
        }
    } elseif {[dict get $before_repair $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
foreach inst $held_insts {
    $inst setDoNotTouch false
}
foreach net $held_nets {
    $net setDoNotTouch false
}
puts "Patch after its repair: [llength $added] cells, $resized of them resized"

# Take the fill off around each new cell
# Only new cells move, so they need free sites near their places. A window
# of 3 um to each side and two rows up and down is taken off, and the rows
# are filled again in the finish stage.
set reach_x [expr {int(3.0 * $dbu)}]
set reach_y [expr {int(0.6 * $dbu)}]
set bin [expr {4 * $reach_x}]
set windows [dict create]
foreach inst $added {
    set box [$inst getBBox]
    set window [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
        [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
    lassign $window x_min y_min x_max y_max
    for {set x [expr {$x_min / $bin}]} {$x <= $x_max / $bin} {incr x} {
        for {set y [expr {$y_min / $bin}]} {$y <= $y_max / $bin} {incr y} {
            dict lappend windows "$x $y" $window
        }
    }
}
set fill_removed 0
foreach fill [$block getInsts] {
    if {[[$fill getMaster] getName] ni $fill_cells} {
        continue
    }
    set box [$fill getBBox]
    set key "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]"
    if {![dict exists $windows $key]} {
        continue
    }
    foreach window [dict get $windows $key] {
        lassign $window x_min y_min x_max y_max
        if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
            odb::dbInst_destroy $fill
            incr fill_removed
            break
        }
    }
}
puts "Fill cells taken off: $fill_removed"

# Legalize the new cells with every other cell locked
eco_legalize $is_added

# Route the changed nets again, with those whose wires are cut on a pin
eco_unroute [concat $touched [eco_cut_nets]]
eco_route_changed 5_eco
write_db $build/5_route.odb
