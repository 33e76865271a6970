# core clock, recovered from the timing link
create_clock -name core_clk -period 7.353 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# fabric clock
create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.30 [get_clocks hclk]

# test_mode and scan_en are static in functional operation and held low,
# which leaves the reset bypass and the shift paths to the shift mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# timing words
set timing_words [get_ports {tw_data[*] tw_k[*] tw_err}]
set_input_delay {*}$core -max 2.9 $timing_words
set_input_delay {*}$core -min 0.0 $timing_words

# sample bus
set sample_bus [get_ports {smp_data[*] smp_valid smp_first}]
set_input_delay {*}$core -max 3.7 $sample_bus
set_input_delay {*}$core -min 0.0 $sample_bus

# drain stream
set_input_delay {*}$core -max 3.3 [get_ports drn_ready]
set_input_delay {*}$core -min 0.0 [get_ports drn_ready]
set drain [get_ports {drn_data[*] drn_valid drn_last}]
set_output_delay {*}$core -max 3.3 $drain
set_output_delay {*}$core -min 0.0 $drain

# ahb-lite, hresetn is released synchronously to hclk
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*] hresetn}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$fabric -max 5.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 5.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# test ports at half a period against the core clock; chain 11 runs
# through the fabric flops
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max 3.677 [concat $core_scan_in $test_controls]
set_input_delay {*}$core -min 0.0 [concat $core_scan_in $test_controls]
set_output_delay {*}$core -max 3.677 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$fabric -max 5.0 [get_ports {scan_in[11]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$fabric -max 5.0 [get_ports {scan_out[11]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[11]}]

# core_rst_n is asserted asynchronously and released through each level's
# synchronizer, so only its delay is bounded, to one core period
set_max_delay 7.353 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# the clocks are asynchronous: every crossing is a two-stage synchronizer or
# data held stable by the request and acknowledge handshake, so the delay is
# bounded to one core period and hold is not checked
set_max_delay 7.353 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 7.353 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
