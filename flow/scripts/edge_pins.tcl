# Edge pin placement

# List the signal pins that match any of the patterns
# Pins are kept in port order and bit order, each pin once, skipping the
# names in exclude.
proc match_pins {patterns exclude} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ne "SIGNAL" || $name in $exclude} {
            continue
        }
        lassign [split_bit $name] port index
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                dict lappend found $port [list $index $name]
                break
            }
        }
    }
    set pins {}
    dict for {port bits} $found {
        foreach bit [lsort -integer -index 0 $bits] {
            lappend pins [lindex $bit 1]
        }
    }
    return $pins
}

# Split a bus bit name into port and index
# The database names a bit a[3]; a netlist may escape it as a\[3\].
proc split_bit {name} {
    if {[regexp {^(.*?)\\?\[([0-9]+)\\?\]$} $name -> port index]} {
        return [list $port $index]
    }
    return [list $name 0]
}

# Order pins by slot
# A port that is four times a whole width is a slot bus, with slot s in
# bits [s*W +: W]. Ports that are not slot buses go between slots 1 and 2.
proc slot_order {pins} {
    set widths {}
    foreach name $pins {
        lassign [split_bit $name] port index
        if {![dict exists $widths $port] || [dict get $widths $port] < $index + 1} {
            dict set widths $port [expr {$index + 1}]
        }
    }
    set shared {}
    set slots {{} {} {} {}}
    foreach name $pins {
        lassign [split_bit $name] port index
        set width [dict get $widths $port]
        if {$width % 4 == 0} {
            set slot [expr {$index / ($width / 4)}]
            lset slots $slot [concat [lindex $slots $slot] [list $name]]
        } else {
            lappend shared $name
        }
    }
    return [concat [lindex $slots 0] [lindex $slots 1] $shared [lindex $slots 2] [lindex $slots 3]]
}

# Spread pins evenly over the tracks of one die edge
# The span runs from low to high (um) along the edge, and each pin sits on
# a track of the layer, with the pins in list order from west to east or
# from south to north. Tracks inside a keep-out, a list of {from to} spans
# in um, are skipped.
proc place_edge_pins {pins edge layer_name low high {keepouts {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set die [$block getDieArea]
    set grid [$block findTrackGrid $layer]
    if {$edge in {bottom top}} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set usable {}
    foreach track $tracks {
        if {$track < $low * $dbu || $track > $high * $dbu} {
            continue
        }
        set clear 1
        foreach span $keepouts {
            if {$track >= [lindex $span 0] * $dbu && $track <= [lindex $span 1] * $dbu} {
                set clear 0
            }
        }
        if {$clear} {
            lappend usable $track
        }
    }

    # Stop where pins would stand on neighbouring tracks
    set count [llength $pins]
    if {2 * $count > [llength $usable]} {
        utl::error FLW 10 "$count pins need more than the [llength $usable] $layer_name tracks on the $edge edge"
    }

    # Size each pin to the layer's minimum width and area
    set width [expr {[$layer getWidth] / double($dbu)}]
    set length [expr {ceil(max(0.1, [$layer getArea] / $width) / 0.004) * 0.004}]
    switch $edge {
        bottom {set depth [expr {[$die yMin] / double($dbu) + $length / 2}]}
        top {set depth [expr {[$die yMax] / double($dbu) - $length / 2}]}
        left {set depth [expr {[$die xMin] / double($dbu) + $length / 2}]}
        right {set depth [expr {[$die xMax] / double($dbu) - $length / 2}]}
    }
    set step [expr {double([llength $usable]) / $count}]
    set i 0
    foreach name $pins {
        set track [expr {[lindex $usable [expr {int(($i + 0.5) * $step)}]] / double($dbu)}]
        if {$edge in {bottom top}} {
            place_pin -pin_name $name -layer $layer_name -location [list $track $depth] -pin_size [list $width $length]
        } else {
            place_pin -pin_name $name -layer $layer_name -location [list $depth $track] -pin_size [list $length $width]
        }
        incr i
    }
    puts [format "Placed %d pins on %s along the %s edge, %.3f um apart" $count $layer_name $edge [expr {$step * ([lindex $usable 1] - [lindex $usable 0]) / double($dbu)}]]
}
