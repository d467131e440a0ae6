# Hogback-TSC slice, functional mode

# core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the test controls at their functional values: the scan flops then take
# functional data and each clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# aging and OCV derates
set_timing_derate -late -cell_delay 1.1025
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# The bank and context macros have a typical view only, so they take a wider
# derate to cover the process spread that the view lacks.
set typical_macros [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.155 $typical_macros
set_timing_derate -early -cell_delay 0.90 $typical_macros

# slew limits
set_max_transition 70 [current_design]
set_max_transition -clock_path 40 [all_clocks]

# boundary drive and load
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Port budgets count from the mean clock arrival at the registers. Every slice
# port is registered within a few microns of its pin, so the slice keeps only
# what that stage needs and the top gets the rest of the 1111 ps period:
#   input:  port buffer 30, wire 5, scan flop setup 30, uncertainty 33 and up
#           to 30 of port register skew, about 130 ps
#   output: scan flop clock to output 55, port buffer into 5 fF 45, wire 5,
#           uncertainty 33 and 30 of skew, about 170 ps
# Both sides get 230 ps inside the slice, so the outside world has 880 ps.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set outside 880

# requests
set request_inputs [get_ports {req_valid req_opcode[*] req_ray_id[*] req_local_ray[*] req_invalid req_lane[*] req_offset_a[*] req_offset_b[*]}]
set_input_delay {*}$core_edge -max $outside $request_inputs
set_input_delay {*}$core_edge -min 0 $request_inputs
set_output_delay {*}$core_edge -max $outside [get_ports req_ready]
set_output_delay {*}$core_edge -min 0 [get_ports req_ready]

# responses
set response_outputs [get_ports {rsp_valid rsp_lane[*] rsp_data[*]}]
set_input_delay {*}$core_edge -max $outside [get_ports rsp_ready]
set_input_delay {*}$core_edge -min 0 [get_ports rsp_ready]
set_output_delay {*}$core_edge -max $outside $response_outputs
set_output_delay {*}$core_edge -min 0 $response_outputs

# spill and refill requests to the L1 arbiter
set spill_outputs [get_ports {spill_valid spill_write spill_ray_id[*] spill_group[*] spill_data[*]}]
set_input_delay {*}$core_edge -max $outside [get_ports spill_ready]
set_input_delay {*}$core_edge -min 0 [get_ports spill_ready]
set_output_delay {*}$core_edge -max $outside $spill_outputs
set_output_delay {*}$core_edge -min 0 $spill_outputs

# refill beats and write acknowledgements
set return_inputs [get_ports {refill_valid refill_data[*] ack_valid}]
set_input_delay {*}$core_edge -max $outside $return_inputs
set_input_delay {*}$core_edge -min 0 $return_inputs

# configuration and status
set config_inputs [get_ports {cfg_widths[*] cfg_enable}]
set status_outputs [get_ports {all_idle quiet}]
set_input_delay {*}$core_edge -max $outside $config_inputs
set_input_delay {*}$core_edge -min 0 $config_inputs
set_output_delay {*}$core_edge -max $outside $status_outputs
set_output_delay {*}$core_edge -min 0 $status_outputs

# test controls and scan chains
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_edge -max $outside $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_output_delay {*}$core_edge -max $outside [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# The raw reset is asynchronous to clk at the pin and only enters the first
# stage of the slice's reset synchronizer. Its input delay of 0 only gives the
# port a clock. Bound its wire to that stage, not its arrival at a clock edge,
# and leave it no hold check.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
