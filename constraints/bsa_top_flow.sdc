source constraints/bsa_top_func.sdc

# the flow frees test_mode and scan_en again, so that placement, the tree and
# hold repair see the shift and reset bypass paths as well
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# both are static while the clock runs, so they settle at the start of the cycle
set_input_delay {*}$core -max 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en}]
