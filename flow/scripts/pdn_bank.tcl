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
define_pdn_grid -macro -name macros -cells [lsort -unique $macro_masters] \
    -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Stop on a supply that does not reach the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_floorplan.odb
