source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 941 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# scan is off in functional operation, so the flops take their functional
# inputs and the reset synchronizers drive the resets
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# converter
set_input_delay {*}$core_clock -max 424 [get_ports adc_sample*]
set_input_delay {*}$core_clock -min 0 [get_ports adc_sample*]

# equalizer
set_input_delay {*}$core_clock -max 612 [get_ports {eq_decision*}]
set_input_delay {*}$core_clock -min 0 [get_ports {eq_decision*}]
set_output_delay {*}$core_clock -max 612 [get_ports {eq_symbol* eq_burst_start eq_burst_end}]
set_output_delay {*}$core_clock -min 0 [get_ports {eq_symbol* eq_burst_start eq_burst_end}]

# MAC map, report and frame pulse
set_input_delay {*}$core_clock -max 376 [get_ports {map_valid map_descriptor* rpt_ready frame_pulse}]
set_input_delay {*}$core_clock -min 0 [get_ports {map_valid map_descriptor* rpt_ready frame_pulse}]
set_output_delay {*}$core_clock -max 376 [get_ports {map_ready rpt_valid rpt_data*}]
set_output_delay {*}$core_clock -min 0 [get_ports {map_ready rpt_valid rpt_data*}]

# ring
set_input_delay {*}$ring_clock -max 5000 [get_ports {ring_rst_n ring_node_id* ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_rst_n ring_node_id* ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_clock -max 5000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_valid ring_out_data*}]

# core reset and test, chains 0 to 7 shifting in clk and chain 8 in ring_clk
set core_test_inputs [get_ports {rst_n scan_mode scan_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 376 $core_test_inputs
set_input_delay {*}$core_clock -min 0 $core_test_inputs
set_output_delay {*}$core_clock -max 376 $core_test_outputs
set_output_delay {*}$core_clock -min 0 $core_test_outputs
set_input_delay {*}$ring_clock -max 376 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 376 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]

# crossings
# clk and ring_clk are asynchronous. Every path between them ends in a
# sync_2ff or at a request or read field that is held until its toggle has
# been seen, so one core period bounds it.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# a hold check between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
