# Hogback-TSC top, scan shift mode

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name bus_clk -period 10000 [get_ports bus_clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 38 [get_clocks bus_clk]
set_clock_uncertainty -hold 8 [get_clocks bus_clk]

# The L2 return bus clock is asynchronous to the core clock, but no path
# joins the two domains: the bus pipeline, its reset synchronizer and its two
# scan chains stay on bus_clk. The clocks therefore need no group, and any
# path that came to join them would be timed and show.

# Hold the test controls at their shift values. Every flop then takes its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# aging and OCV derates
set_timing_derate -late -cell_delay 1.1025
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# Derate typical-only macros more, because their single view carries no
# process spread. The slice views are written at each corner, so this applies
# only to SRAMs seen at this level.
set typical_macros [get_lib_cells -quiet {*/fakeram7_* */fakeregfile_*}]
if {[llength $typical_macros]} {
  set_timing_derate -late -cell_delay 1.155 $typical_macros
  set_timing_derate -early -cell_delay 0.90 $typical_macros
}

# slew limits
set_max_transition 70 [current_design]
set_max_transition -clock_path 40 [all_clocks]

# boundary drive and load
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set bus_edge [at_mean_arrival bus_clk]

# op, response and L1 ports
set core_inputs [get_ports {op*_valid op*_data[*] rsp*_ready l1_req_ready l1_rsp_valid l1_rsp_tag[*] l1_rsp_data[*]}]
set core_outputs [get_ports {op*_ready rsp*_valid rsp*_data[*] l1_req_valid l1_req_write l1_req_addr[*] l1_req_tag[*] l1_req_data[*] l1_rsp_ready}]
set_input_delay {*}$core_edge -max 2500 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2500 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# L2 return bus
set_input_delay {*}$bus_edge -max 2500 [get_ports {bus_in[*]}]
set_input_delay {*}$bus_edge -min 0 [get_ports {bus_in[*]}]
set_output_delay {*}$bus_edge -max 2500 [get_ports {bus_out[*]}]
set_output_delay {*}$bus_edge -min 0 [get_ports {bus_out[*]}]

# test controls and core scan chains; the last two chains hold the bus_clk
# registers
set chain_count [llength [get_ports {scan_in[*]}]]
set core_scan_inputs {}
set core_scan_outputs {}
set bus_scan_inputs {}
set bus_scan_outputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain < $chain_count - 2} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
  } else {
    lappend bus_scan_inputs "scan_in\[$chain\]"
    lappend bus_scan_outputs "scan_out\[$chain\]"
  }
}
set core_misc_inputs [get_ports [list scan_en test_mode {*}$core_scan_inputs]]
set_input_delay {*}$core_edge -max 2500 $core_misc_inputs
set_input_delay {*}$core_edge -min 0 $core_misc_inputs
set_output_delay {*}$core_edge -max 2500 [get_ports $core_scan_outputs]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_outputs]

# bus scan chains
set bus_misc_inputs [get_ports $bus_scan_inputs]
set_input_delay {*}$bus_edge -max 2500 $bus_misc_inputs
set_input_delay {*}$bus_edge -min 0 $bus_misc_inputs
set_output_delay {*}$bus_edge -max 2500 [get_ports $bus_scan_outputs]
set_output_delay {*}$bus_edge -min 0 [get_ports $bus_scan_outputs]

# The raw resets are asynchronous at their pins. Each enters only the first
# stage of a two-flop synchronizer in its own domain (rst_n also that of
# every slice), so bound its wire instead of its arrival at a clock edge, and
# leave it no hold check.
set_max_delay 555 -ignore_clock_latency -from [get_ports {rst_n bus_rst_n}]
set_false_path -hold -from [get_ports {rst_n bus_rst_n}]
