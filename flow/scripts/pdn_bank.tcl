# Bank power grid

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/settings_lsu_bank.tcl
set build $::env(BUILD_DIR)

read_db $build/2_3_pins.odb

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the core grid
# Rails on M1 and M2 follow the rows, M5 straps run north to south over the
# macros and M6 straps run east to west. The M6 straps are the bank's supply
# pins, where the top's M7 straps land.
define_pdn_grid -name core -pins $supply_pin_layer
foreach layer $rail_layers {
    add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
foreach layer $strap_layers {
    set strap [set [string tolower $layer]_strap]
    add_pdn_stripe -grid core -layer $layer \
        -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers $rail_layers
add_pdn_connect -grid core -layers [list [lindex $rail_layers end] [lindex $strap_layers 0]]
add_pdn_connect -grid core -layers $strap_layers

# Join the macros' M4 supply pins to the M5 straps
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
set macro_masters [lsort -unique $macro_masters]
set narrow_masters [lmap master $macro_masters {
    expr {$master in $narrow_macros ? $master : [continue]}
}]
define_pdn_grid -macro -name macros -cells [lmap master $macro_masters {
    expr {$master in $narrow_masters ? [continue] : $master}
}] -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

# Give the narrow macros straps of their own
# An 8.4 um register file met only one or two core straps of each net, and
# its supply pins dropped 1.31% (bank_route_fourth). Its own grid puts M5
# straps over it at a quarter of the core pitch.
if {[llength $narrow_masters] > 0} {
    define_pdn_grid -macro -name narrow_macros -cells $narrow_masters \
        -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
    add_pdn_stripe -grid narrow_macros -layer M5 \
        -width [dict get $narrow_strap width] -spacing [dict get $narrow_strap spacing] \
        -pitch [dict get $narrow_strap pitch] -offset [dict get $narrow_strap offset]
    add_pdn_connect -grid narrow_macros -layers {M4 M5}
    add_pdn_connect -grid narrow_macros -layers {M5 M6}
}

pdngen

# Stop on a supply that does not reach the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_floorplan.odb
