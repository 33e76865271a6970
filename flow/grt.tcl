set start build/$::env(LEVEL)/cts.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/buffer_strings.tcl
set block [ord::get_db_block]

# antenna diodes at the inputs of hardened blocks, ahead of routing, placed
# again once the repair below has added or moved its cells
source flow/diodes.tcl
place_block_diodes {2000 400}
global_connect
detailed_placement -max_displacement {2000 400}
check_placement -verbose

# the slice's spares leave one Metal5 edge at the mouth of a bank strip a
# track over after 50 rounds of rerouting, here and in the later stages'
# full global routes, and 100 clear it
routing_resources
global_route -congestion_iterations 100 -congestion_report_file $out/reports/congestion.rpt -verbose

# timing with global routes, then repair with their parasitics; the legalizer
# moves cells, so their nets are routed again
estimate_parasitics -global_routing
set timing $out/reports/global_route_timing.txt
report_wns -digits 3 > $timing
report_tns -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100
if {[remove_buffer_strings 8]} {
    repair_timing -setup -setup_margin 0.1 -repair_tns 100
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
place_block_diodes {2000 400}
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_wns -digits 3 >> $timing
report_tns -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_checks -path_delay max -format end -group_path_count 5 >> $timing
report_checks -path_delay min -format end -group_path_count 5 >> $timing
report_checks -path_delay max -group_path_count 2 -fields {slew capacitance fanout} -digits 3 >> $timing

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose

write_db $out/grt.odb
