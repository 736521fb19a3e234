# Global placement

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/settings_$::env(DESIGN).tcl
set build $::env(BUILD_DIR)

read_db $build/2_floorplan.odb
read_timing_views
read_constraints $::env(SDC)

# Set the wire parasitics and the routing layers
source $::env(PLATFORM_DIR)/setRC.tcl
set_route_layers
set_dont_use $::env(DONT_USE_CELLS)

# Buffer the ports
# Port buffers keep the level's timing model free of its inner loads.
buffer_ports

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $placement_density

write_db $build/3_1_global_place.odb
