# Detailed placement

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/settings_$::env(DESIGN).tcl
set build $::env(BUILD_DIR)

read_db $build/3_1_global_place.odb
read_timing_views
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)

# Repair slew, capacitance and fanout on the placed wires
estimate_parasitics -placement
repair_design

# Repair setup on the placed wires
# Synthesis maps against one delay target with every input arriving at the
# clock, so it buries the bank's late spine inputs in deep logic; only
# placement-aware repair sees the port budgets.
repair_timing -setup -skip_pin_swap

# Legalize and check
detailed_placement -max_displacement $legalize_reach
optimize_mirroring
check_placement -verbose

write_db $build/3_place.odb
