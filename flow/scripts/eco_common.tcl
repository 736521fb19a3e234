# Procedures of the stages that change a routed database
# The repair after routing and the functional ECOs both route only the nets
# that they change, on a database whose other wires stay as they are.

# Each cell's master and place
proc eco_cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Each signal net's pins
proc eco_net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Nets whose pins changed or whose cells changed or moved since a snapshot
# Arguments: cell places and net pins from before the change.
proc eco_changed_nets {places_before pins_before} {
    set block [ord::get_db_block]
    set changed [dict create]
    set cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $places_before $name] && [dict get $places_before $name] eq $now} {
            continue
        }
        incr cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] 1
            }
        }
    }
    dict for {name pins} [eco_net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set changed $name 1
        }
    }
    puts "Cells added, resized or moved: $cells, nets changed: [dict size $changed]"
    return [dict keys $changed]
}

# Nets whose wire is cut on a pin of their own at a gcell line
# The detailed router works in tiles bounded by gcell lines, and a route
# can leave some wires split exactly on a tile edge that runs across a pin
# of their own net. In an incremental route the tile on the far side of such
# a split finds the pin through the wire but none of its access points, and
# stops with DRT-1231 on a net that the change never touched. These nets are
# routed again as well. On the top this takes in a macro's clock net from
# its driver. Its wire is drawn again between the same driver and pin, so
# the tree's cells, places and sinks stay as they are.
proc eco_cut_nets {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block getGCellGrid]
    set grid_x [dict create]
    foreach x [$grid getGridX] {
        dict set grid_x $x 1
    }
    set grid_y [dict create]
    foreach y [$grid getGridY] {
        dict set grid_y $y 1
    }
    set decoder [odb::dbWireDecoder]
    set cut_nets [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }

        # Collect the wire's points on gcell lines with their layers
        set ends {}
        $decoder begin $wire
        for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
            lassign [$decoder getPoint] x y
            if {![dict exists $grid_x $x] && ![dict exists $grid_y $y]} {
                continue
            }
            if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                lappend ends $x $y [[$decoder getLayer] getName]
            } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
                set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                lappend ends $x $y [[$via getBottomLayer] getName] $x $y [[$via getTopLayer] getName]
            }
        }
        if {$ends eq {}} {
            continue
        }

        # Collect the net's pin shapes
        set shapes {}
        foreach iterm [$net getITerms] {
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                lappend shapes [$iterm getName] [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend shapes [$bterm getName] [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }

        # Keep the net if a point lies on a pin shape of its layer
        foreach {pin layer x_min y_min x_max y_max} $shapes {
            foreach {x y end_layer} $ends {
                if {$end_layer eq $layer && $x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
                    dict set cut_nets [$net getName] "$pin, $layer at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
                }
            }
        }
    }
    dict for {name place} $cut_nets {
        if {[[$block findNet $name] getSigType] eq "CLOCK"} {
            puts "Clock net with a wire cut on a pin, routed again: $name on $place"
        } else {
            puts "Wire cut on a pin: $name on $place"
        }
    }
    puts "Nets with a wire cut on a pin, routed again: [dict size $cut_nets]"
    return [dict keys $cut_nets]
}

# Take the wires off the named nets
# Nets left without pins go, and the rest are routed again.
proc eco_unroute {names} {
    set block [ord::get_db_block]
    set rerouted 0
    set emptied 0
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            incr emptied
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    puts "Nets to route: $rerouted, nets removed: $emptied"
}

# Set the routing layers for a route that keeps the other nets' wires
# The global router counts the kept wires against each edge's capacity, so
# the level's spare-capacity adjustment would count the same tracks twice.
# On the routed top, with the adjustment kept, the incremental global route
# of 5,849 repaired nets was still in its maze rounds after 50 minutes.
proc eco_route_layers {} {
    set_route_layers
    set_global_routing_layer_adjustment $::signal_layers 0.0
}

# Route the nets without wires, globally then in detail, and repair antennas
# The global route is bounded like the level's own, and left congested if
# need be, since the detailed router then works on real tracks.
# Argument: report name prefix.
proc eco_route_changed {prefix} {
    global_route -end_incremental -congestion_iterations $::route_rounds -allow_congestion -verbose \
        -congestion_report_file $::reports/${prefix}_congestion.rpt
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set route_args [list -output_drc $::reports/${prefix}_route_drc.rpt -drc_report_iter_step 1 -verbose 1]
    if {[info exists ::detail_route_iterations]} {
        lappend route_args -droute_end_iter $::detail_route_iterations
    }
    detailed_route {*}$route_args
    set antennas [check_antennas -report_file $::reports/${prefix}_antennas.rpt]
    if {$antennas > 0} {
        repair_antennas -iterations $::antenna_rounds
        detailed_route {*}$route_args
        set antennas [check_antennas -report_file $::reports/${prefix}_antennas.rpt]
    }
    puts "Antenna violations after routing: $antennas"
}

# Legalize the named cells with every other placed cell locked
# Argument: a dict whose keys are the names of the cells that may move.
proc eco_legalize {free} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $::legalize_reach
    check_placement -verbose
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "Legalized [dict size $free] cells, [llength $locked] cells held in place"
}
