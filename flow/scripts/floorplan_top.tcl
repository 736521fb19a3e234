# Top floorplan

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/settings_kowhai_lsu.tcl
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

# Sort the blocks and the spine macros
# The banks are the instances of the level's hardened block, in name order.
set banks {}
set spine_macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] in $::env(MACROS)} {
        dict lappend spine_macros [$master getName] $inst
    } else {
        lappend banks $inst
    }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 4} {
    utl::error FLW 30 "Found [llength $banks] bank instances, not four"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Count the bank nets that cross the middle of the spine
# A net to banks of both halves crosses it, and about half of the nets to
# one half's banks do, on their way to the top's logic. The west banks are
# the first and third by name.
set west [list [[lindex $banks 0] getName] [[lindex $banks 2] getName]]
set crossing 0.0
foreach net [$block getNets] {
    set halves {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[lsearch -exact $banks $inst] >= 0} {
            dict set halves [expr {[$inst getName] in $west ? "west" : "east"}] 1
        }
    }
    switch [dict size $halves] {
        2 {set crossing [expr {$crossing + 1.0}]}
        1 {set crossing [expr {$crossing + 0.5}]}
    }
}

# Size the spine for its macros and for the crossing nets
# The crossing nets may take a share of the horizontal tracks that the
# global router leaves after its adjustment. The rest serves the spine's
# own logic.
set tracks_per_um 0.0
foreach layer_name $spine_bus_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set tracks_per_um [expr {$tracks_per_um + $dbu / double([$layer getPitch])}]
}
set bus_tracks_per_um [expr {$tracks_per_um * (1.0 - $routing_adjustment) * $spine_track_share}]
set spine_macro_height 0.0
dict for {master insts} $spine_macros {
    set height [expr {[[$db findMaster $master] getHeight] / double($dbu)}]
    set spine_macro_height [expr {max($spine_macro_height, $height)}]
}
set spine_for_macros [expr {$spine_macro_height + 2 * $macro_halo}]
set spine_for_buses [expr {$crossing / $bus_tracks_per_um}]
set spine_height [expr {ceil(max($spine_for_macros, $spine_for_buses) / $row_height) * $row_height}]
puts [format "Spine needs %.1f um for its macros and %.1f um for %.0f crossing nets" \
    $spine_for_macros $spine_for_buses $crossing]

# Set the outline from two rows of banks and the spine
set core_width [expr {2 * $bank_width + $bank_gap}]
set core_height [expr {2 * $bank_height + $spine_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Banks %.3f x %.3f um, spine %.3f um tall" $bank_width $bank_height $spine_height]
initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the banks in two rows about the spine
# The north banks stand R0 with their pins on their south edge, and the
# south banks MX, so that every bank's pin edge faces the spine.
set left $core_margin
set right [expr {$core_margin + $bank_width + $bank_gap}]
set bottom $core_margin
set top [expr {$core_margin + $bank_height + $spine_height}]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $banks x [list $left $right $left $right] y [list $top $top $bottom $bottom] orient {R0 R0 MX MX} {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    $inst setHalo $halo $halo $halo $halo 0
    puts [format "Placed %s (%s) at %.3f %.3f" [$inst getName] $orient $x $y]
}

# Find the copyback buffer among the line buffers
set line_master [lindex [dict keys $spine_macros] 0]
foreach master [dict keys $spine_macros] {
    if {[llength [dict get $spine_macros $master]] == 2 && [[$db findMaster $master] getHeight] > [[$db findMaster $line_master] getHeight]} {
        set line_master $master
    }
}
set line_buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $spine_macros $line_master]]
set copyback [lindex $line_buffers 0]
foreach inst $line_buffers {
    if {[string match $copyback_pattern [$inst getName]]} {
        set copyback $inst
    }
}
if {![string match $copyback_pattern [$copyback getName]]} {
    utl::warn FLW 31 "No line buffer matches $copyback_pattern, [$copyback getName] goes west"
}
set refill [lindex [lsearch -all -inline -not $line_buffers $copyback] 0]

# Place the line buffers at the ends of the spine
# Each faces the spine's middle with its pins, so the crossbars keep the
# whole length between them.
set spine_bottom [expr {$core_margin + $bank_height}]
set spine_middle [expr {$spine_bottom + $spine_height / 2}]
set line_width [expr {[[$copyback getMaster] getWidth] / double($dbu)}]
set line_height [expr {[[$copyback getMaster] getHeight] / double($dbu)}]
set line_y [expr {floor(($spine_middle - $line_height / 2) / 0.048) * 0.048}]
set placements [list \
    $copyback MY $left $line_y \
    $refill R0 [expr {$core_margin + $core_width - $line_width}] $line_y]

# Stack the mask files across a pin channel from the copyback buffer
# They stand R0, so their pins face the buffer's pins in the channel.
set mask_files {}
dict for {master insts} $spine_macros {
    if {$master ne $line_master} {
        lappend mask_files {*}[lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
    }
}
set mask_height [expr {[[[lindex $mask_files 0] getMaster] getHeight] / double($dbu)}]
set stack_height [expr {[llength $mask_files] * $mask_height + ([llength $mask_files] - 1) * 2 * $macro_halo}]
set mask_x [expr {$left + $line_width + $spine_channel}]
set mask_y [expr {$spine_middle - $stack_height / 2}]
foreach inst $mask_files {
    set y [expr {floor($mask_y / 0.048) * 0.048}]
    lappend placements $inst R0 $mask_x $y
    set mask_y [expr {$mask_y + $mask_height + 2 * $macro_halo}]
}
foreach {inst orient x y} $placements {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    $inst setHalo $halo $halo $halo $halo 0
    puts [format "Placed %s (%s) at %.3f %.3f" [$inst getName] $orient $x $y]
}

# Cut the rows around the blocks and macros and insert the taps
# The rows between the banks of a row are narrower than the minimum width
# and go, so no top cell lands in the bank gap.
tapcell \
    -distance $tap_distance \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo \
    -row_min_width $row_min_width

report_design_area
write_db $build/2_2_floorplan.odb
