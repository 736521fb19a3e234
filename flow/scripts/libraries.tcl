# Kit, macro and block views

set_thread_count $::env(NUM_THREADS)

# Read the physical views
# The database carries them from the first stage on.
proc read_physical_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEFS) {
        read_lef $lef
    }
    foreach macro $::env(MACROS) {
        read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
    }
    foreach lef [split [env_or_empty BLOCK_LEFS]] {
        read_lef $lef
    }
}

# Read the slow corner's timing views
proc read_timing_views {} {
    suppress_message STA 1212
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty $lib
    }
    foreach macro $::env(MACROS) {
        read_liberty $::env(LIB_DIR)/$macro.lib
    }
    foreach lib [split [env_or_empty BLOCK_LIBS]] {
        read_liberty $lib
    }
}

# Read the slow and fast corners' timing views, blocks and macros included
proc read_corner_views {} {
    define_corners slow fast
    foreach corner {slow fast} {
        set corner_libs [concat $::env([string toupper $corner]_LIB_FILES) \
            [env_or_empty BLOCK_LIBS_[string toupper $corner]]]
        foreach macro $::env(MACROS) {
            lappend corner_libs $::env(LIB_DIR)/$macro.lib
        }
        foreach lib $corner_libs {
            read_liberty -corner $corner $lib
        }
    }
}

# Summarize setup and hold at both corners
proc slack_summary {} {
    set lines {}
    foreach corner {slow fast} {
        foreach {check side} {setup max hold min} {
            lappend lines [format "%-5s %-6s WNS %8.1f ps  TNS %10.1f ps" $corner $check \
                [sta::time_sta_ui [sta::worst_slack_scene $corner $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]]
        }
    }
    return [join $lines \n]
}

proc env_or_empty {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return ""
}

# Read the constraints and hold them to the netlist
# A constraint that matches nothing and an endpoint that no constraint
# reaches both stop the flow, since timing-driven placement would
# otherwise optimise against a wrong picture. The scan outputs are left
# out until the chains are stitched, because a block's scan outputs are
# tied low until then and no timed path reaches them.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -line {not found|no valid objects} $messages]
    if {$unmatched > 0} {
        puts $messages
        utl::error FLW 20 "$unmatched constraints in $sdc match nothing"
    }
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints
    set report [utl::teeStringEnd]
    set endpoints {}
    foreach line [split $report \n] {
        if {[regexp {^\s+(\S+)$} $line -> endpoint] && ![string match scan_out* $endpoint]} {
            lappend endpoints $endpoint
        }
    }
    if {[llength $endpoints] > 0} {
        utl::error FLW 21 "[llength $endpoints] unconstrained endpoints in $sdc, first [lindex $endpoints 0]"
    }
    puts "Read $sdc"
}

# Set the routing layers and the global router's adjustments
# The global router gives no capacity to a last routing layer that lies just
# above a block's obstructions, so over the banks the top would have no
# vertical layer at all. A level may name a guard layer above its last one,
# which the global router sees with no capacity and the detailed router
# never uses.
proc set_route_layers {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_global_routing_layer_adjustment $::signal_layers $::routing_adjustment
    if {[info exists ::grt_guard_layer]} {
        set bottom [lindex [split $::signal_layers -] 0]
        set_routing_layers -signal $bottom-$::grt_guard_layer -clock $::clock_layers
        set_global_routing_layer_adjustment $::grt_guard_layer 1.0
    }
}

# Put a clock buffer between a net and some of its loads
proc insert_clock_buffer {loads master name location} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[lindex $loads 0] getNet]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    return $buffer
}
