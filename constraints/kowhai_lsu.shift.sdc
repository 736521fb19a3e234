# Kowhai-LSU top, scan shift mode

set_units -time ps -capacitance fF

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the scan enable and the clock gates' test enable high while shifting
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the line buffers and copyback masks by 10% since their Liberty is typical only
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Core-side ports, 40% of the shift period each way
# Scan bits 0 to 19 serve the clk chains. Bit 20 serves the ring_clk chain
# and is timed with the ring's ports.
set core_inputs [get_ports -filter "direction == input" {slot_* axi_* scan_en test_mode}]
set core_outputs [get_ports -filter "direction == output" {load_* freeze axi_*}]
for {set chain 0} {$chain < 20} {incr chain} {
    set core_inputs [concat $core_inputs [get_ports "scan_in\[$chain\]"]]
    set core_outputs [concat $core_outputs [get_ports "scan_out\[$chain\]"]]
}
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Register ring and its scan chain
set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_in[20]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[20]}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Resets
# Both resets assert asynchronously and reach the registers through their
# synchronizers' clear pins. Bound them by one core period, with no hold
# check, so that every register sees an assertion within one cycle.
set_max_delay 1176.5 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring reset into the handshake's core side
# The node's synchronized reset clears the core side's own synchronizer, so
# it is bounded like the reset ports. That synchronizer releases it after
# two clk edges, so there is no hold check.
set ring_reset [get_cells {ring_rst_sync_n*}]
set_max_delay 1176.5 -ignore_clock_latency -from $ring_reset -to [get_clocks clk]
set_false_path -hold -from $ring_reset -to [get_clocks clk]

# Ring to core crossing
# The request passes a two-flop synchronizer. The node holds the access
# fields from before the request rises until the acknowledge returns, so one
# core period bounds their skew well inside the synchronizer's two cycles.
set ring_request [get_cells {reg_req* reg_write* reg_addr* reg_wdata*}]
set_max_delay 1176.5 -ignore_clock_latency -from $ring_request -to [get_clocks clk]
set_false_path -hold -from $ring_request -to [get_clocks clk]

# Core to ring crossing
# The acknowledge passes a two-flop synchronizer. The read data and error
# change only at the edge that raises the acknowledge, and the handshake
# takes no core reset, so they are held until the request falls.
set core_response [get_cells {reg_ack* reg_rdata* reg_error*}]
set_max_delay 1176.5 -ignore_clock_latency -from $core_response -to [get_clocks ring_clk]
set_false_path -hold -from $core_response -to [get_clocks ring_clk]
