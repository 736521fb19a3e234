# Clock tree and timing repair

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/settings_$::env(DESIGN).tcl
source [file dirname [info script]]/route_settings_$::env(DESIGN).tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

read_db $build/4_1_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the slow and fast corners' timing views
read_corner_views
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $hold_delay_cells

# Give every large clock gate copies near its registers
source [file dirname [info script]]/clock_gate_clone.tcl

# Take the hardened blocks' clock pins off the clock net
# A block is hung on the tree after it is built, ahead of the registers by
# its own tree's delay.
set block_clocks {}
foreach iterm [[[$block findBTerm $clock_pin] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [$master getName] ni $::env(MACROS)} {
        dict lappend block_clocks [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        $iterm disconnect
    }
}
if {[dict size $block_clocks] > 0} {
    puts "Took [dict size $block_clocks] hardened blocks off the clock net"
}

# Take the macros' clock pins off the clock net
set clock_net [[$block findBTerm $clock_pin] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        dict lappend macro_clocks [$inst getName] [[$iterm getMTerm] getName]
        $iterm disconnect
    }
}
puts "Took [dict size $macro_clocks] macros off the clock net"

# Build the register tree
# Dummy loads are left out, since with two corners loaded the tree builder
# picks the fast library's inverter, which has no physical master (CTS-0118).
# Only the clocks' root nets get a tree, so the clock gates drive their
# registers directly.
set root_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend root_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
    }
}
if {![info exists clock_tree_options]} {
    set clock_tree_options {}
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -clk_nets $root_nets -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$clock_tree_options
set ::clock_tree_built 1

# Find the nets of the tree above the clock gates
# Every net below a clock gate is gated, so only these carry the clock that
# the macros need.
set taps {}
set nets [list $clock_net]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend taps $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
puts "Found [llength $taps] nets above the clock gates"

# Read a hardened block's own clock tree delay from its slow-corner model
# The model's min and max_clock_tree_path are the earliest and the latest
# clock of the block's registers from its pin. Their mean stands for the
# block's registers, as the register nearest the mean stands for ours.
proc block_tree_delay {cell pin} {
    foreach path [split [env_or_empty BLOCK_LIBS_SLOW]] {
        set channel [open $path]
        set text [read $channel]
        close $channel
        set start [string first "cell (\"$cell\")" $text]
        if {$start < 0} {
            continue
        }
        set start [string first "pin(\"$pin\")" $text $start]
        set end [string first "pin(" $text [expr {$start + 1}]]
        set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
        set delays {}
        foreach side {min max} {
            set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*\\S\\s*values\\(\"(\[-0-9.\]+)\"\\)"
            if {$start < 0 || ![regexp $pattern $group -> value]} {
                utl::error FLW 40 "$path gives no scalar ${side}_clock_tree_path on $cell/$pin"
            }
            lappend delays $value
        }
        return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
    }
    utl::error FLW 41 "No model of $cell in BLOCK_LIBS_SLOW"
}

# Find the place in a row nearest a point
# Clock buffers of the blocks' trunk go straight to legal places, since the
# tree's root can stand over a block, where the legalizer would later move
# them far from where their delay was measured.
proc row_point {location} {
    lassign $location x y
    set margin [expr {4 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set best $location
    set best_distance -1
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $margin)}]
        set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best [list $row_x [$box yMin]]
            set best_distance $distance
        }
    }
    return $best
}

# Buffer a clock wire along its path, first across and then up or down
# A repeater stands every spacing microns back from the load, and the
# function returns the input that now takes the wire's source.
proc insert_clock_repeaters {load master prefix from to spacing} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $from from_x from_y
    lassign $to to_x to_y
    set step [expr {round($spacing * $dbu)}]
    set rise [expr {abs($to_y - $from_y)}]
    set length [expr {abs($to_x - $from_x) + $rise}]
    set index 0
    for {set back $step} {$back < $length} {incr back $step} {
        if {$back <= $rise} {
            set point [list $to_x [expr {$to_y + ($from_y > $to_y ? $back : -$back)}]]
        } else {
            set across [expr {$back - $rise}]
            set point [list [expr {$to_x + ($from_x > $to_x ? $across : -$across)}] $from_y]
        }
        set load [[insert_clock_buffer [list $load] $master ${prefix}_$index [row_point $point]] findITerm A]
        incr index
    }
    return $load
}

# Hang the hardened blocks ahead of the registers by their own trees' delay
# A block's pin must see the clock its own tree's delay ahead of our
# registers' mean, earlier than any net of the register tree. The blocks
# hang on a trunk of their own from the clock port's net: a buffer beside
# the tree's root, and for each block a feeder there, repeaters and a driver
# just outside its pin edge. Where the registers' mean is too early for the
# latest block, the register tree gets delay buffers at its root. Each block
# then gets delay buffers ahead of its driver until its pin's clock plus its
# own tree reaches the registers' mean at the slow corner.
if {[dict size $block_clocks] > 0} {
    # Legalize the tree first
    # The tree builder leaves its wire repeaters where the wire runs, over
    # the blocks too, and their later legalization took 55 ps off the
    # registers' clock after the blocks had been balanced.
    detailed_placement -max_displacement $legalize_reach

    set root_loads [lmap iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else { continue }
    }]
    set root_location [row_point [[[lindex $root_loads 0] getInst] getLocation]]

    # Put the trunk beside the root
    set block_loads {}
    dict for {name pins} $block_clocks {
        foreach pin $pins {
            set load [[$block findInst $name] findITerm $pin]
            $load connect $clock_net
            lappend block_loads $load
        }
    }
    insert_clock_buffer $block_loads $macro_clock_driver block_clock_trunk $root_location

    # Give each block a feeder at the trunk, repeaters and a driver outside its pin edge
    set block_drivers {}
    set block_tree {}
    dict for {name pins} $block_clocks {
        set inst [$block findInst $name]
        dict set block_tree $name [block_tree_delay [[$inst getMaster] getName] [lindex $pins 0]]
        lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
        set box [$inst getBBox]
        set margin [expr {2 * $dbu}]
        if {$pin_y - [$box yMin] < $margin} {
            set location [list $pin_x [expr {[$box yMin] - $margin}]]
        } elseif {[$box yMax] - $pin_y < $margin} {
            set location [list $pin_x [expr {[$box yMax] + $margin}]]
        } elseif {$pin_x - [$box xMin] < $margin} {
            set location [list [expr {[$box xMin] - $margin}] $pin_y]
        } else {
            set location [list [expr {[$box xMax] + $margin}] $pin_y]
        }
        set location [row_point $location]
        set prefix [regsub -all {[^A-Za-z0-9]+} $name _]_clock
        set driver [insert_clock_buffer [lmap pin $pins {$inst findITerm $pin}] \
            $macro_clock_driver ${prefix}_driver $location]
        set source [insert_clock_repeaters [$driver findITerm A] $macro_clock_driver ${prefix}_repeater \
            $root_location $location $block_clock_spacing]
        insert_clock_buffer [list $source] $macro_clock_driver ${prefix}_feeder $root_location
        dict set block_drivers $name [list $driver $location]
    }

    # Find how late the registers must be for the latest block
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set register [lindex [at_mean_arrival $clock_pin] end]
    set register_arrival [get_property $register arrival_max_rise]
    set latest 0.0
    dict for {name pins} $block_clocks {
        set arrival [get_property [get_pins $name/[lindex $pins 0]] arrival_max_rise]
        set latest [expr {max($latest, $arrival + [dict get $block_tree $name])}]
        puts [format "Block %s: pin %.1f ps, own tree %.1f ps" $name $arrival [dict get $block_tree $name]]
    }
    puts [format "Registers' mean clock %.1f ps, latest block's registers %.1f ps" $register_arrival $latest]

    # Delay the register tree at its root until the latest block fits
    set root_delays 0
    set first_arrival $register_arrival
    while {$register_arrival < $latest} {
        if {$root_delays >= 64} {
            utl::error FLW 42 "64 delay buffers at the clock root left the registers [expr {$latest - $register_arrival}] ps early"
        }
        set buffer [insert_clock_buffer $root_loads $macro_clock_delay clock_root_delay_$root_delays $root_location]
        set root_loads [list [$buffer findITerm A]]
        incr root_delays
        estimate_parasitics -placement
        set register_arrival [get_property $register arrival_max_rise]
    }
    puts [format "Delayed the register tree by %.1f ps with %d buffers at its root" \
        [expr {$register_arrival - $first_arrival}] $root_delays]

    # Delay each block's driver until its registers reach the mean
    set balance [open $reports/4_cts_block_clocks.txt w]
    puts $balance [format "Registers' mean clock arrival %.1f ps at the slow corner, %d delay buffers at the root" \
        $register_arrival $root_delays]
    puts $balance [format "%-12s %8s %8s %8s %8s %8s" block buffers pin_ps target_ps tree_ps regs_ps]
    dict for {name pins} $block_clocks {
        lassign [dict get $block_drivers $name] driver location
        set prefix [regsub -all {[^A-Za-z0-9]+} $name _]_clock
        set need [expr {$register_arrival - [dict get $block_tree $name]}]
        set clock_pin_name [get_pins $name/[lindex $pins 0]]
        set arrival [get_property $clock_pin_name arrival_max_rise]
        set step $macro_clock_step
        set delays 0
        while {$need - $arrival > $step / 2} {
            insert_clock_buffer [list [$driver findITerm A]] $macro_clock_delay ${prefix}_delay_$delays $location
            incr delays
            estimate_parasitics -placement
            set previous $arrival
            set arrival [get_property $clock_pin_name arrival_max_rise]
            set step [expr {$arrival - $previous}]
        }
        puts $balance [format "%-12s %8d %8.1f %8.1f %8.1f %8.1f" $name $delays $arrival $need \
            [dict get $block_tree $name] [expr {$arrival + [dict get $block_tree $name]}]]
    }
    close $balance

    puts "Hung [dict size $block_clocks] hardened blocks on their own trunk"
}

# Hang each macro on the tree and delay it to the port budgets' register
# The tree builder balances a macro tree against the registers as a whole,
# which left single SRAMs up to 110 ps off the registers' mean arrival. Each
# macro gets a driver beside its clock pin instead, a feeder at a net of the
# tree that leads by enough, and delay buffers ahead of the driver until its
# clock arrives with the register nearest the mean at the slow corner. The
# port budgets count from that register on both sides of the macros.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reference [lindex [at_mean_arrival $clock_pin] end]
set target [expr {[get_property $reference arrival_max_rise] - $macro_clock_early}]
set tap_arrival {}
foreach net $taps {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            dict set tap_arrival $net [get_property $pin arrival_max_rise]
            dict set tap_location $net [[$iterm getInst] getLocation]
        }
    }
}
set balance [open $reports/4_cts_macro_clocks.txt w]
puts $balance "Reference register [get_full_name $reference]"
puts $balance [format "%-40s %-20s %8s %8s %8s %8s" macro tap tap_ps buffers slow_ps target_ps]
dict for {name pins} $macro_clocks {
    set inst [$block findInst $name]
    set loads [lmap pin $pins {$inst findITerm $pin}]
    lassign [[lindex $loads 0] getAvgXY] found pin_x pin_y
    set location [list [expr {$pin_x - 2 * $dbu}] $pin_y]

    # Choose the tap whose clock, carried to the pin, comes closest below the mean
    set tap ""
    dict for {net arrival} $tap_arrival {
        lassign [dict get $tap_location $net] x y
        set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        set estimate [expr {$arrival + $macro_clock_lead + $macro_clock_wire * $distance}]
        if {$estimate <= $target && ($tap eq "" || $estimate > $tap_estimate)} {
            set tap $net
            set tap_estimate $estimate
        }
    }
    foreach load $loads {
        $load connect $tap
    }

    # Drive the pins, feed the driver from the tap, and add delay until the
    # clock reaches the mean
    set prefix [regsub -all {[^A-Za-z0-9]+} $name _]_clock
    set driver [insert_clock_buffer $loads $macro_clock_driver ${prefix}_driver $location]
    insert_clock_buffer [list [$driver findITerm A]] $macro_clock_driver ${prefix}_feeder \
        [dict get $tap_location $tap]
    estimate_parasitics -placement
    set clock_pin_name [get_pins $name/[lindex $pins 0]]
    set arrival [get_property $clock_pin_name arrival_max_rise]
    set step $macro_clock_step
    set delays 0
    while {$target - $arrival > $step / 2} {
        insert_clock_buffer [list [$driver findITerm A]] $macro_clock_delay ${prefix}_delay_$delays $location
        incr delays
        estimate_parasitics -placement
        set previous $arrival
        set arrival [get_property $clock_pin_name arrival_max_rise]
        set step [expr {$arrival - $previous}]
    }
    puts $balance [format "%-40s %-20s %8.1f %8d %8.1f %8.1f" $name [$tap getName] \
        [dict get $tap_arrival $tap] $delays $arrival $target]
}
close $balance
puts "Hung [dict size $macro_clocks] macros on the tree above the clock gates"

# Keep the repair off the clock trees' buffers
# The setup repair swapped the top's root delay buffers and some of its
# tree's buffers to SLVT, which took about 230 and 90 ps off the registers'
# clock and left the blocks that late, and it swapped the bank's root buffer
# (bank_route_fifth). Every buffer from the clock ports down to the gates,
# registers, macros and blocks stays as built.
set nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend nets [[$block findBTerm [get_full_name $source]] getNet]
    }
}
set kept 0
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr kept
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
puts "Kept $kept clock buffers out of the repair"

# Run the level's own adjustments of the built tree
if {[info exists clock_tree_adjust_script]} {
    source [file join [file dirname [info script]] $clock_tree_adjust_script]
}


# Read the constraints again on the built tree
# The port budgets now count from the registers' mean clock arrival, which
# is measured with the wires' parasitics, so these are estimated first. The
# tree's steps above have estimated them already, so this order changes
# nothing here; the later stages read their constraints without any before.
estimate_parasitics -placement
read_constraints $::env(SDC)

puts "Before repair:\n[slack_summary]"

# Repair timing on the tree
# The scan enable and test mode are left free here, so that hold repair also
# sees the shift paths from each QN to the next SI, and the clock gates pass
# the clock in both modes.
unset_case_analysis [get_ports {scan_en test_mode}]

# Keep the scan inputs and the test inputs out of the setup repair
# The scan inputs are timed against the core clock. With the scan enable
# free they reach the registers of any other clock as crossings that no
# repair can meet, and a chain of another clock starts with one in every
# mode. The scan enable and test mode are held in functional mode, and at
# the top the banks' views carry the scan enable on to scan_out, a path of
# more than 3 ns at the functional period that took the top's repair. Only
# the setup repair leaves them out.
set scan_ports [get_ports {scan_en test_mode scan_in*}]
set test_ports [get_ports {scan_en test_mode}]
set other_clocks {}
foreach clock [all_clocks] {
    if {[get_property $clock full_name] ne $clock_pin} {
        lappend other_clocks $clock
    }
}
if {[llength $other_clocks] > 0} {
    set_false_path -setup -from $scan_ports -to $other_clocks
}
set_false_path -setup -from $test_ports
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_tns_percent -skip_pin_swap -verbose
if {[llength $other_clocks] > 0} {
    unset_path_exceptions -setup -from $scan_ports -to $other_clocks
}
unset_path_exceptions -setup -from $test_ports
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
detailed_placement -max_displacement $legalize_reach

# Repair slew and capacitance after the timing repair
# The clock gates' copies leave enable nets that span the copies, and the
# setup repair left some of them too weak. On a trial top it gave 41 buffers
# on 11 nets and took setup from -455 to -275 ps. A second legalization
# places the new buffers.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -verbose
detailed_placement -max_displacement $legalize_reach
check_placement -verbose

# Report timing in functional mode at both corners
estimate_parasitics -placement
read_constraints $::env(SDC)
report_clock_skew -scenes slow > $reports/4_cts_skew.rpt
report_clock_skew -scenes fast >> $reports/4_cts_skew.rpt
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -digits 1 > $reports/4_cts_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 > $reports/4_cts_hold_$corner.rpt
}
set summary [open $reports/4_cts_summary.txt w]
puts $summary [slack_summary]
close $summary
puts "After repair:\n[slack_summary]"

write_db $build/4_cts.odb
