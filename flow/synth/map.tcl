# Synthesis: map to the kit's cells

yosys -import

set design $::env(DESIGN)
set out $::env(SYNTH_DIR)
read_rtlil $out/2_generic.rtlil

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}

# Map the flops to the primary flavour
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$dont_use
opt

# Tie undefined bits low
setundef -zero

# Write the ABC script and its constraints
set channel [open [file dirname [info script]]/abc.script]
set script [string map [list {{D}} "-D $::env(ABC_DELAY_PS)"] [read $channel]]
close $channel
set channel [open $out/abc.script w]
puts -nonewline $channel $script
close $channel

set channel [open $out/abc.constr w]
puts $channel "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $channel "set_load $::env(ABC_LOAD_FF)"
close $channel

# Map the logic for the delay target
set libs {}
foreach lib $::env(SLOW_LIB_FILES) {
    lappend libs -liberty $lib
}
abc -script $out/abc.script -constr $out/abc.constr {*}$libs {*}$dont_use

# Clean up the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
check -assert -mapped

# Drop the parameters of the hardened blocks
# They keep their RTL defaults, and a parameter on an instance of a macro
# stops the netlist readers of the back end.
foreach module $::env(SYNTH_BLACKBOXES) {
    set text [tee -q -s result.string dump t:$module]
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
        setparam -unset $name t:$module
    }
}

# Save the mapped netlist
write_rtlil $out/3_mapped.rtlil
write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)
puts "Wrote $::env(SYNTH_NETLIST)"
