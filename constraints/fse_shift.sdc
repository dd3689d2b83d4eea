# fse scan shift mode

source /opt/signoff/sdc.tcl

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test controls
# Hold test_mode at 1 for the whole shift. The root muxes then pass scan_clk to all three domains, every clock
# gate is open and the reset synchronizers stay inactive.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en at 1 for the whole shift, where every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 5000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 5000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Functional ports
# Bound the functional ports to 1,000 ps and drop their hold checks. While the chains shift every scan flop
# takes SI, so these ports carry nothing, and hold buffers on them would serve this mode alone.
set functional_inputs [get_ports {tcp_valid tcp_data* tcp_session* tcp_first tcp_last tcp_bytes* desc_ready rec_ready ring_in_*}]
set functional_outputs [get_ports {tcp_ready desc_valid desc_data* rec_valid rec_data* ring_out_*}]
set_max_delay -ignore_clock_latency 1000 -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay -ignore_clock_latency 1000 -to $functional_outputs
set_false_path -hold -to $functional_outputs

# Crossings
# In this mode both ends of every crossing run on scan_clk through trees of different depth, so each crossing is
# timed as a path of one clock between trees that the scan stage balances only for the scan ports, and at FF
# the tcp_clk and ring_clk registers stay about 0.2 ns ahead of the core_clk ones. Drop the hold check of each
# crossing, as in func, and bound it to 1,000 ps. The scan shift run holds every first synchronizer stage and
# every scan flop's D unknown and still reads every chain out clean, so no shifted bit depends on what these
# paths deliver.

# Bound every path into the first flop of a synchronizer. These flops are on no chain.
set first_stages [get_pins *u_sync_*.meta*/D]
set_max_delay -ignore_clock_latency 1000 -to $first_stages
set_false_path -hold -to $first_stages

# Bound the ring bridge's request frame and response data into the functional inputs of the flops that take
# them. The chain links into SI keep their hold checks.
set functional_data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == D"]
set request_frame [get_pins *req_frame*/CLK]
set_max_delay -ignore_clock_latency 1000 -from $request_frame -to $functional_data_pins
set_false_path -hold -from $request_frame -to $functional_data_pins
set response_data [get_pins *rsp_data*/CLK]
set_max_delay -ignore_clock_latency 1000 -from $response_data -to $functional_data_pins
set_false_path -hold -from $response_data -to $functional_data_pins
