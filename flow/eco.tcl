set start build/$::env(LEVEL)/route.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
file mkdir $out/reports

# global routes for the parasitics of nets that the repair changes, and the
# extracted parasitics of the routed design for all others
routing_resources
global_route -congestion_iterations 50
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
foreach corner $corners {
    read_spef -corner $corner $out/route.spef
}

set report $out/reports/eco.txt
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set electrical [regexp -all {VIOLATED} $limits]
set antennas [check_antennas]
set file [open $report w]
puts $file [format "before: setup %.3f ns, hold %.3f ns, %d electrical violations, %d antenna nets" \
    $worst_setup $worst_hold $electrical $antennas]
close $file

# a routed design that meets timing is kept as it is
if {$worst_setup >= 0.0 && $worst_hold >= 0.0 && $electrical == 0 && $antennas == 0} {
    write_db $out/eco.odb
    exit
}

# repair with the routed parasitics, then detailed routing of every net along
# its global route: the router can't read back the short diagonal jogs that
# its first run left at off-grid memory and port pins (DRT-1010), even on
# nets that the repair leaves alone, so no wire of the first run is kept
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement -max_displacement {2000 400}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
check_placement -verbose
detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1

# antennas that detailed routing left, each round followed by its own
# routing in this session
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
}
check_antennas -report_file $out/reports/eco_antenna.txt

# fill without decap, whose Metal1 breaks M1.b, once no diode is to come
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

write_db $out/eco.odb
