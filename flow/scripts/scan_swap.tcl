# Scan flop swap

source [file dirname [info script]]/libraries.tcl
set build $::env(BUILD_DIR)

# Read the synthesized netlist
read_physical_views
read_timing_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable and make the placeholder scan input
# Every scan input waits on one tie net until the chains are stitched by
# location after placement. The net is then marked dont_touch so that repair
# leaves it unbuffered.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie [odb::dbInst_create $block $tie_master scan_in_tie]
set scan_input [odb::dbNet_create $block scan_in_placeholder]
[$tie findITerm $tie_pin] connect $scan_input

# Swap each DFFHQN for the SDFH of the same drive and flavour
# scan_replace fails on this kit and swapMaster refuses a master with more
# pins, so each flop is rebuilt under its own name. Flops with an
# asynchronous reset are the reset synchronizers, which have no scan twin
# and stay out of the chains.
set swapped 0
set synchronizers 0
set left {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
        if {[regexp {^DFFASR} $master_name]} {
            incr synchronizers
        } elseif {[regexp {^DFF} $master_name]} {
            lappend left "[$inst getName] ($master_name)"
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $scan_input
    incr swapped
}
$scan_input setDoNotTouch 1
puts "Swapped $swapped flops for scan flops, left $synchronizers reset synchronizer flops"

# Stop on a flop without a scan twin
if {[llength $left] > 0} {
    utl::error FLW 1 "[llength $left] flops have no scan twin, first [lindex $left 0]"
}

write_db $build/2_1_scan.odb
