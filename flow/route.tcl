set start build/$::env(LEVEL)/grt.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
file mkdir $out/reports

# detailed routing along the global routes saved with the database; the
# markers of every iteration are kept, to show where the router struggles
detailed_route -output_drc $out/reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1

# antennas that detailed routing left, each round followed by its own
# routing in this session, which keeps the router's own view of its wires
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1
}
check_antennas -report_file $out/reports/antenna.txt

# fill without decap, whose Metal1 breaks M1.b, once no diode is to come
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

write_db $out/route.odb
