# Synthesis: generic logic

yosys -import

set design $::env(DESIGN)
set out $::env(SYNTH_DIR)
read_rtlil $out/1_read.rtlil

# Flatten the level and build generic gates
# ABC runs in the mapping stage, against the kit's Liberty.
synth -top $design -flatten -noabc -run begin:check
opt -purge

# Keep each flop named after its register
# Splitting the buses first gives every flop bit its own register name.
splitnets
yosys rename -wire t:*DFF*

# Save the generic netlist
write_rtlil $out/2_generic.rtlil
puts "Wrote $out/2_generic.rtlil"
