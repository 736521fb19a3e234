# Top pins

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/edge_pins.tcl
source [file dirname [info script]]/settings_kowhai_lsu.tcl
set build $::env(BUILD_DIR)

read_db $build/2_2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]

# Find the spine between the two bank rows
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_bottom [expr {[$die yMin] / double($dbu)}]
set spine_top [expr {[$die yMax] / double($dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $::env(MACROS)} {
        set box [$inst getBBox]
        if {[$box yMin] < $middle} {
            set spine_bottom [expr {max($spine_bottom, [$box yMax] / double($dbu) + $macro_halo)}]
        } else {
            set spine_top [expr {min($spine_top, [$box yMin] / double($dbu) - $macro_halo)}]
        }
    }
}

# Order pins by the first pattern that each matches
proc pattern_order {pins patterns} {
    set groups [lrepeat [llength $patterns] {}]
    foreach name $pins {
        lassign [split_bit $name] port index
        set i 0
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                lset groups $i [concat [lindex $groups $i] [list $name]]
                break
            }
            incr i
        }
    }
    return [concat {*}$groups]
}

# Put the address pins in the middle of the edge
# The slot address and control inputs feed the request stage's line and
# bank compares ahead of its registers, in the spine's middle, and took
# about 540 ps of wire from slot 3's pins at the east end. They go in the
# middle of the edge, in slot order, and each slot's store and load data
# go outward of them, slots 0 and 1 to the west and 2 and 3 to the east.
proc centre_order {pins centre_ports} {
    set centre {}
    set outer {}
    foreach name $pins {
        lassign [split_bit $name] port index
        if {$port in $centre_ports} {
            lappend centre $name
        } else {
            lappend outer $name
        }
    }
    set outer [slot_order $outer]
    set centre [slot_order $centre]
    set half [expr {[llength $outer] / 2}]
    return [concat [lrange $outer 0 [expr {$half - 1}]] $centre [lrange $outer $half end]]
}

# Keep pins off the M7 straps
# Over a bank the top has no horizontal layer, so a port net runs straight
# down its pin's column on M7, and a pin under a strap pair has no track
# there at all. Each pair of straps and a clearance of a routing cell on
# either side is kept out.
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_span [expr {2 * [dict get $m7_strap width] + [dict get $m7_strap spacing]}]
set strap_keepouts {}
for {set x [expr {$core_left + [dict get $m7_strap offset]}]} {$x < $die_right} {set x [expr {$x + [dict get $m7_strap pitch]}]} {
    lappend strap_keepouts [list [expr {$x - $strap_clearance}] [expr {$x + $strap_span + $strap_clearance}]]
}

# Place each side's group
# North and south pins spread over the whole edge, above the banks. West
# and east pins stay within the spine, where the top owns M6.
set placed {}
foreach {side layer patterns} $pin_sides {
    set pins [pattern_order [match_pins $patterns $placed] $patterns]
    if {$side eq "top"} {
        set pins [centre_order $pins $centre_ports]
    }
    lappend placed {*}$pins
    if {$side in {top bottom}} {
        set keepouts [expr {$layer eq "M7" ? $strap_keepouts : {}}]
        place_edge_pins $pins $side $layer [expr {$die_left + 2 * $core_margin}] [expr {$die_right - 2 * $core_margin}] $keepouts
    } else {
        place_edge_pins $pins $side $layer $spine_bottom $spine_top
    }
}

# Stop on a signal pin that no side holds
set left [match_pins * $placed]
if {[llength $left] > 0} {
    utl::error FLW 32 "[llength $left] pins are on no side, first [lindex $left 0]"
}

write_db $build/2_3_pins.odb
