# Bank pins

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/edge_pins.tcl
source [file dirname [info script]]/settings_lsu_bank.tcl
set build $::env(BUILD_DIR)

read_db $build/2_2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Order the pins in their groups
# The request group runs in slot order, so that each slot's bits meet the
# spine bus of that slot over one stretch of the edge.
set pins {}
set placed [list $clock_pin]
foreach {group patterns} $pin_groups {
    set members [match_pins $patterns $placed]
    if {$group eq "request"} {
        set members [slot_order $members]
    }
    puts "Pin group $group: [llength $members] pins"
    lappend pins {*}$members
    lappend placed {*}$members
}

# Stop on a signal pin that no group holds
set left [match_pins * $placed]
if {[llength $left] > 0} {
    utl::error FLW 11 "[llength $left] pins are in no group, first [lindex $left 0]"
}

# Put the clock at the centre of the edge
set middle [expr {[llength $pins] / 2}]
set pins [linsert $pins $middle $clock_pin]

# Spread the pins over the spine edge
set low [expr {[$die xMin] / double($dbu) + 2 * $core_margin}]
set high [expr {[$die xMax] / double($dbu) - 2 * $core_margin}]
place_edge_pins $pins $pin_edge $pin_layer $low $high

write_db $build/2_3_pins.odb
