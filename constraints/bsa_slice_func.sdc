# core clock, driven by the top's tree
create_clock -name core_clk -period 7.353 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# test_mode and scan_en are static in functional operation and held low,
# which leaves the reset bypass and the shift paths to the shift mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# boundary drive and load; the timing views are written without the
# clock's driver, which the model would otherwise count into every arc
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs -no_clocks]
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 [get_ports core_clk]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# distributor and drain sequencer registers at the top, 3.5 ns of the cycle
set top_inputs [get_ports {sample_data[*] sample_valid pulse_valid pulse_match[*] pulse_first[*] pulse_close[*] drain_cmd_valid drain_cmd_def[*] drain_cmd_half drain_credit}]
set_input_delay {*}$core -max 3.5 $top_inputs
set_input_delay {*}$core -min 0.0 $top_inputs

# drain records into the top's fifos, 3.5 ns of the cycle
set top_outputs [get_ports {drain_data[*] drain_valid drain_last}]
set_output_delay {*}$core -max 3.5 $top_outputs
set_output_delay {*}$core -min 0.0 $top_outputs

# test ports: the top's half period at its own pins plus 0.72 ns from
# there to the slice pins at the die centre
set_input_delay {*}$core -max 4.4 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$core -max 4.4 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# core_rst_n is asserted asynchronously and released through the slice's own
# synchronizer, so only its delay is bounded, to one core period
set_max_delay 7.353 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
