# Synthesis: read and elaborate

package require json
yosys -import

set design $::env(DESIGN)
set out $::env(SYNTH_DIR)
file mkdir $out

# Load the cells and macros as black boxes
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

# List the sources from the design's JSON
set channel [open $::env(DESIGN_JSON)]
set stated [json::json2dict [read $channel]]
close $channel
set files {}
foreach pattern [dict get $stated files] {
    lappend files {*}[lsort [glob $pattern]]
}
puts "Reading [llength $files] files for $design"

# Elaborate the level
# A hardened level below is read as its ports alone. The kit's clock gate
# cell and the macros resolve to the Liberty black boxes loaded above.
set arguments [list --top $design --threads $::env(NUM_THREADS) --ignore-assertions]
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend arguments --blackboxed-module $module
}
read_slang {*}$arguments {*}$files
hierarchy -check -top $design

# Save the elaborated design
write_rtlil $out/1_read.rtlil
puts "Wrote $out/1_read.rtlil"
