# fse functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 740.7 [get_ports core_clk]
create_clock -name tcp_clk -period 1000 [get_ports tcp_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks tcp_clk]
set_clock_uncertainty -setup 100 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk tcp_clk ring_clk}]

# Test controls
# Hold test_mode at 0 as in functional operation. The root muxes then pass the functional clocks, and the reset
# synchronizers can clear.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en at 0 as in functional operation, where every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM and register-file macros by 10%, because their Liberty is a typical view at every corner.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Ingress from the offload engine
set tcp_inputs [get_ports {tcp_valid tcp_data* tcp_session* tcp_first tcp_last tcp_bytes*}]
set tcp_outputs [get_ports tcp_ready]
set outside [at_mean_arrival tcp_clk]
set_input_delay {*}$outside -max 450 $tcp_inputs
set_input_delay {*}$outside -min 0 $tcp_inputs
set_output_delay {*}$outside -max 450 $tcp_outputs
set_output_delay {*}$outside -min 0 $tcp_outputs

# Descriptors and records
set core_inputs [get_ports {desc_ready rec_ready}]
set core_outputs [get_ports {desc_valid desc_data* rec_valid rec_data*}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 300 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 300 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Register ring
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 2000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 2000 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Reset pins
# Bound the raw resets to one core_clk period and drop their hold checks. They are asynchronous and reach only
# the clear pins of the reset synchronizers, whose wire is all that needs a limit.
set reset_pins [get_ports {core_rst_n tcp_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency 740.7 -from $reset_pins
set_false_path -hold -from $reset_pins

# Scan ports
# Bound the scan ports to 1,000 ps and drop their hold checks once the layout has put in the scan flops. They
# carry nothing while scan_en is 0, but each scan flop keeps an unconditional check on SI, and the last flop of
# a chain drives scan_out. Before the swap the ports reach no flop, and a bound would match no path.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
if {[llength [get_pins -quiet */SI]]} {
  set_max_delay -ignore_clock_latency 1000 -from $scan_inputs
  set_false_path -hold -from $scan_inputs
  set_max_delay -ignore_clock_latency 1000 -to $scan_outputs
  set_false_path -hold -to $scan_outputs
}

# Synchronizer inputs
# Bound every path into the first flop of a synchronizer to one period of the launching clock, with ring_clk
# capped at 1,000 ps, and drop its hold check, because the clocks have no fixed phase. This covers the Gray
# pointers, the bridge toggles, the partner resets and the status flags.
set first_stages [get_pins *u_sync_*.meta*/D]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks tcp_clk] -to $first_stages
set_max_delay -ignore_clock_latency 740.7 -from [get_clocks core_clk] -to $first_stages
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to $first_stages
set_false_path -hold -to $first_stages

# Ring bridge data
# Bound the request frame and the response data to one period of the clock that holds them, with ring_clk capped
# at 1,000 ps, and drop their hold checks. Each stays stable while its toggle passes a synchronizer.
set request_frame [get_pins *req_frame*/CLK]
set_max_delay -ignore_clock_latency 1000 -from $request_frame -to [get_clocks core_clk]
set_false_path -hold -from $request_frame -to [get_clocks core_clk]
set response_data [get_pins *rsp_data*/CLK]
set_max_delay -ignore_clock_latency 740.7 -from $response_data -to [get_clocks ring_clk]
set_false_path -hold -from $response_data -to [get_clocks ring_clk]
