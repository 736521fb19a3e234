# Top leaf clock balance

# Find the leaf nets of the core clock's tree
# A leaf net is driven by a clock buffer and reaches clock gates or
# registers. Each keeps the clock pins of the registers below it, through
# at most one gate.
proc is_register {master} {
    return [expr {![$master isBlock] && [regexp {^(DFF|SDF|ASYNC)} [$master getName]]}]
}
set leaf_nets {}
set nets [list [[$block findBTerm $clock_pin] getNet]]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set pins {}
    set gated 0
    set branches 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
            incr branches
        } elseif {[string match ICG* [$master getName]]} {
            set gated 1
            foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$load isInputSignal] && [is_register [[$load getInst] getMaster]]} {
                    lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
                }
            }
        } elseif {[is_register $master]} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {[llength $pins] > 0 && $branches == 0} {
        dict set leaf_nets $net [list $gated $pins]
    } elseif {[llength $pins] > 0} {
        puts "Left [$net getName] as built, since it also drives $branches branches"
    }
}
puts "Found [dict size $leaf_nets] leaf nets of the core clock"

# Measure each leaf's registers against the registers' mean
proc leaf_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}
estimate_parasitics -placement
set reference [lindex [at_mean_arrival $clock_pin] end]
set target [get_property $reference arrival_max_rise]

# Take out the tree builder's delay buffers above the ungated registers
# The tree builder delays the root of the ungated registers' tree until its
# leaves meet the gates' clock pins. That made the furthest ungated leaves
# 55 ps late, while the leaves are balanced one by one below.
set bypassed 0
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            set load [$iterm getInst]
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $input
            $load setDoNotTouch $kept
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr bypassed
}
puts "Took out $bypassed delay buffers above the ungated registers"
estimate_parasitics -placement

set leaf_before {}
dict for {net leaf} $leaf_nets {
    dict set leaf_before $net [leaf_arrival [lindex $leaf 1]]
}

# Delay every early leaf to the mean
# The tree builder joins its leaf buffers to the branch points by wires of
# very different length. Each leaf buffer that leads the mean by more than
# half a delay step gets delay buffers at its input, as many as the lead
# holds. The first one is measured to give the step. A second pass catches
# the leaves that the first one's loads moved. Leaves that lag the mean are
# left as built. Every leaf is measured before any buffer goes in, because
# a net that has just been cut has no parasitics until the next estimate,
# and leaves measured behind it read about 80 ps early.
set delay_count 0
proc delay_leaf {net count} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        return
    }
    set input [$driver findITerm A]
    set kept [list $driver]
    $driver setDoNotTouch 0
    for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_clock_buffer [list $input] $::macro_clock_delay \
            clock_leaf_delay_$::delay_count [$driver getLocation]]
        incr ::delay_count
        set input [$buffer findITerm A]
        lappend kept $buffer
    }
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
}
lassign [lsort -real -stride 2 -index 1 $leaf_before] first first_arrival
set step $macro_clock_step
if {$target - $first_arrival > $step / 2} {
    delay_leaf $first 1
    estimate_parasitics -placement
    set step [expr {[leaf_arrival [lindex [dict get $leaf_nets $first] 1]] - $first_arrival}]
}
foreach pass {1 2} {
    set counts {}
    dict for {net leaf} $leaf_nets {
        set count [expr {int(round(($target - [leaf_arrival [lindex $leaf 1]]) / $step))}]
        if {$count > 0} {
            dict set counts $net $count
        }
    }
    dict for {net count} $counts {
        delay_leaf $net $count
    }
    set delayed [dict size $counts]
    detailed_placement -max_displacement $legalize_reach
    estimate_parasitics -placement
    puts [format "Pass %d delayed %d leaves toward %.1f ps, %d delay buffers of %.1f ps in all" \
        $pass $delayed $target $delay_count $step]
}

# Report the leaves
set balance [open $reports/4_cts_leaf_clocks.txt w]
puts $balance [format "Registers' mean clock arrival %.1f ps before the leaves were delayed, step %.1f ps" $target $step]
puts $balance [format "%-32s %6s %9s %9s %9s" leaf gated registers before_ps after_ps]
set after_all {}
dict for {net leaf} $leaf_nets {
    lassign $leaf gated pins
    set after [leaf_arrival $pins]
    lappend after_all $after
    puts $balance [format "%-32s %6d %9d %9.1f %9.1f" [$net getName] $gated [llength $pins] \
        [dict get $leaf_before $net] $after]
}
close $balance
puts [format "Leaves' clock arrivals now %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$after_all] [tcl::mathfunc::max {*}$after_all]]
