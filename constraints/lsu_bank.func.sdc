# Bank partition, functional mode

set_units -time ps -capacitance fF

# Clock
create_clock -name clk -period 1176.5 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan shift and the clock gates' test enable off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the tag, data and dirty macros by 10% since their Liberty is typical only
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Requests, commands and reset from top registers over the spine
set top_inputs [get_ports {req_* cmd_* fill_* rst_n scan_in*}]
set_input_delay {*}$core_clock -max 600 $top_inputs
set_input_delay {*}$core_clock -min 0 $top_inputs

# Freeze and miss flags of the other banks and the top
# They reach this bank's clock gate enables in the same cycle.
set flag_inputs [get_ports {frz_in* miss_in*}]
set_input_delay {*}$core_clock -max 600 $flag_inputs
set_input_delay {*}$core_clock -min 0 $flag_inputs

# Own freeze and miss flags, registered at the pins
set flag_outputs [get_ports {frz_out miss_out}]
set_output_delay {*}$core_clock -max 941.5 $flag_outputs
set_output_delay {*}$core_clock -min 0 $flag_outputs

# Results and victim data to the top's return and side registers
# In a frozen cycle they come straight from the macro outputs.
set result_outputs [get_ports {res_* vic_*}]
set_output_delay {*}$core_clock -max 400 $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs

# Miss state and buffer status to the top's miss unit
set status_outputs [get_ports {miss_line* miss_store miss_present miss_way* sb_empty scan_out*}]
set_output_delay {*}$core_clock -max 741.5 $status_outputs
set_output_delay {*}$core_clock -min 0 $status_outputs
