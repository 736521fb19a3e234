# Bank floorplan

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/settings_lsu_bank.tcl
set build $::env(BUILD_DIR)

read_db $build/2_1_scan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the row site
foreach lib [$db getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_height [expr {max($macro_height, [$master getHeight] / double($dbu))}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core from the projected routed area
# The height holds the tallest macro and the logic strip. The width is
# rounded to a common multiple of the site and the M5 pitch, so that the
# pins and straps of every bank copy fall on the top's tracks.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set projected [expr {$macro_area + $cell_area * (1.0 + $cell_growth)}]
set core_area [expr {$projected / ($utilization - $tap_allowance)}]
set core_height [expr {ceil(($macro_height + $logic_strip_height) / $row_height) * $row_height}]
set width_step 0.432
set core_width [expr {ceil($core_area / $core_height / $width_step) * $width_step}]
puts [format "Cell area %.0f um2, macro area %.0f um2, projected %.0f um2" $cell_area $macro_area $projected]
puts [format "Core %.3f x %.3f um at %.0f%% projected utilization" $core_width $core_height [expr {100.0 * $utilization}]]

# Set the outline, rows and tracks
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Collect the macros of each master, in name order
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend macros [[$inst getMaster] getName] $inst
    }
}
dict for {master insts} $macros {
    dict set macros $master [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

# Share the free width among the pin channels
# Each channel is wide enough for tapped rows beside its macros, and gets a
# share of the rest in proportion to the signal pins that open into it,
# since those pins' escapes and their hold buffers need room there.
set macro_row_width 0.0
set channel_pins {}
foreach pair $macro_pairs {
    set master [$db findMaster [lindex $pair 0]]
    set macro_row_width [expr {$macro_row_width + 2 * [$master getWidth] / double($dbu)}]
    set pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            incr pins 2
        }
    }
    lappend channel_pins $pins
}
set min_channel [expr {$row_min_width + 2 * $macro_halo}]
set free_width [expr {$core_width - $macro_row_width - [llength $macro_pairs] * $min_channel}]
set total_pins [tcl::mathop::+ {*}$channel_pins]
if {$free_width < 0} {
    utl::error FLW 2 "The core is [format %.2f [expr {-$free_width}]] um too narrow for the macro row"
}
set channels {}
foreach pins $channel_pins {
    set share [expr {$free_width * $pins / $total_pins}]
    lappend channels [expr {floor(($min_channel + $share) / $site_width) * $site_width}]
}

# Give the rounding remainder to the last channel
# The last macro then stands flush with the east edge of the core.
set remainder [expr {$core_width - $macro_row_width - [tcl::mathop::+ {*}$channels]}]
lset channels end [expr {[lindex $channels end] + $remainder}]

# Place the pairs from west to east against the north edge
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set x $core_left
foreach pair $macro_pairs channel $channels {
    set master_name [lindex $pair 0]
    set master [$db findMaster $master_name]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]

    # Align the M4 pins with the M4 tracks
    set y [expr {floor(($core_top - $height) / 0.048) * 0.048}]
    foreach orient {MY R0} {
        set insts [dict get $macros $master_name]
        if {[llength $insts] == 0} {
            utl::error FLW 3 "No $master_name left for the [lindex $pair 1] pair"
        }
        set inst [lindex $insts 0]
        dict set macros $master_name [lrange $insts 1 end]
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        set halo [expr {round($macro_halo * $dbu)}]
        $inst setHalo $halo $halo $halo $halo 0
        puts [format "Placed %s (%s, %s) at %.3f %.3f" [$inst getName] [lindex $pair 1] $orient $x $y]
        set x [expr {$x + $width}]
        if {$orient eq "MY"} {
            set x [expr {$x + $channel}]
        }
    }
}

# Stop on a macro left unplaced
dict for {master insts} $macros {
    if {[llength $insts] > 0} {
        utl::error FLW 4 "[llength $insts] $master macros have no place in the row"
    }
}

# Cut the rows around the macros and insert the taps
# Rows narrower than the minimum width are removed, since no tap would
# reach their cells.
tapcell \
    -distance $tap_distance \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo \
    -row_min_width $row_min_width

report_design_area
write_db $build/2_2_floorplan.odb
