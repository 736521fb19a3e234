# Synthesis: cell count

package require json
yosys -import

set design $::env(DESIGN)
set out $::env(SYNTH_DIR)
read_rtlil $out/3_mapped.rtlil
set libs {}
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIBS)] {
    lappend libs -liberty $lib
}

# Write the full statistics
tee -q -o $::env(REPORT_DIR)/synth_stat.txt stat {*}$libs
tee -q -o $out/stat.json stat -json

# Sort the cells into groups
set channel [open $out/stat.json]
set stat [json::json2dict [read $channel]]
close $channel
set types [dict get $stat modules "\\$design" num_cells_by_type]

set groups {cells 0 flops 0 clock_gates 0 macros 0 blocks 0 buffers 0 ties 0 RVT 0 LVT 0 SLVT 0}
dict for {type count} $types {
    set type [string trimleft $type \\]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $type -> flavour]} {
        dict incr groups cells $count
        dict incr groups ${flavour}VT $count
    } elseif {$type in $::env(MACRO_NAMES)} {
        dict incr groups macros $count
    } else {
        dict incr groups blocks $count
    }
    if {[regexp {^(DFF|SDF)} $type]} {
        dict incr groups flops $count
    } elseif {[regexp {^ICG} $type]} {
        dict incr groups clock_gates $count
    } elseif {[regexp {^(BUF|INV|HB)} $type]} {
        dict incr groups buffers $count
    } elseif {[regexp {^TIE} $type]} {
        dict incr groups ties $count
    }
}
set cells [dict get $groups cells]
set slvt_pct [expr {$cells ? 100.0 * [dict get $groups SLVT] / $cells : 0.0}]

# Print and save the summary
set lines [list "Cell count of $design"]
lappend lines [format "  %-30s %8d" "standard cells" $cells]
lappend lines [format "  %-30s %8d" "logic cells (no buffers, ties)" [expr {$cells - [dict get $groups buffers] - [dict get $groups ties]}]]
lappend lines [format "  %-30s %8d" "flops" [dict get $groups flops]]
lappend lines [format "  %-30s %8d" "clock gates" [dict get $groups clock_gates]]
lappend lines [format "  %-30s %8d" "buffers and inverters" [dict get $groups buffers]]
lappend lines [format "  %-30s %8d" "macros" [dict get $groups macros]]
lappend lines [format "  %-30s %8d" "hardened blocks" [dict get $groups blocks]]
foreach flavour {RVT LVT SLVT} {
    lappend lines [format "  %-30s %8d" "$flavour cells" [dict get $groups $flavour]]
}
lappend lines [format "  %-30s %8.1f" "SLVT share (%)" $slvt_pct]
set channel [open $::env(REPORT_DIR)/synth_cells.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# Hold the SLVT share to its limit
if {$slvt_pct > $::env(SLVT_MAX_PCT)} {
    error "SLVT is [format %.1f $slvt_pct]% of the cells of $design, over $::env(SLVT_MAX_PCT)%"
}
