# core clock at the scan shift rate
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# scan shift: clock gates open, reset synchronizer bypassed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# every port 10 ns each way, but the scan ports 12 ns: the top gives its
# own scan ports 10 ns at its pins and runs them straight to the slice's
# across up to 0.8 ns of its own wire and buffers, so the slice's budget
# holds the top's with 2 ns for the route between them
set inputs [get_ports {sample_data[*] sample_valid pulse_valid pulse_match[*] pulse_first[*] pulse_close[*] drain_cmd_valid drain_cmd_def[*] drain_cmd_half drain_credit}]
set outputs [get_ports {drain_data[*] drain_valid drain_last}]
set_input_delay {*}$core -max 10.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 10.0 $outputs
set_output_delay {*}$core -min 0.0 $outputs
set_input_delay {*}$core -max 12.0 [get_ports scan_in[*]]
set_input_delay {*}$core -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$core -max 12.0 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0.0 [get_ports scan_out[*]]

# core_rst_n drives the flops straight through the bypass in test mode and
# stays asynchronous to the clock, so only its delay is bounded
set_max_delay 7.353 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
