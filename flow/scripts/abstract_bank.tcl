# Bank abstract for the top

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/settings_lsu_bank.tcl
set build $::env(BUILD_DIR)

read_db $build/3_place.odb
read_timing_views
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Write the LEF with every used layer blocked
write_abstract_lef -bloat_occupied_layers $build/3_place.lef

# Write the slow-corner timing model with placement parasitics
# The inputs are driven ideally, since a driving cell on the clock port
# would be counted into every arc of the model.
estimate_parasitics -placement
set_drive 0 [all_inputs]
write_timing_model -library_name lsu_bank_3_place_SS $build/3_place_SS.lib
