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

# Place each side's group
# North and south pins spread over the whole edge, above the banks. West
# and east pins stay within the spine, where the top owns M6.
set placed {}
foreach {side layer patterns} $pin_sides {
    set pins [match_pins $patterns $placed]
    if {$side eq "top"} {
        set pins [slot_order $pins]
    }
    lappend placed {*}$pins
    if {$side in {top bottom}} {
        place_edge_pins $pins $side $layer [expr {$die_left + 2 * $core_margin}] [expr {$die_right - 2 * $core_margin}]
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
