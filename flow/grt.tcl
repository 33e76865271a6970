set start build/$::env(LEVEL)/cts.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]

# the slice abstract carries no antenna data, so every net across a slice
# edge gets a diode beside the slice pin and beside each gate that the slice
# drives, ahead of routing
if {$level eq "bsa_top"} {
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "bsa_slice"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set places {}
            if {[$iterm isInputSignal]} {
                lappend places [lrange [$iterm getAvgXY] 1 2]
            } else {
                foreach load [$net getITerms] {
                    if {$load ne $iterm && [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                        lappend places [[$load getInst] getLocation]
                    }
                }
            }
            foreach place $places {
                set cell [odb::dbInst_create $block $diode "antenna_[incr count]"]
                $cell setLocation {*}$place
                $cell setPlacementStatus PLACED
                [$cell findITerm A] connect $net
            }
        }
    }
    puts "slice edge diodes: $count"
    global_connect
    detailed_placement -max_displacement {2000 400}
    check_placement -verbose
}

routing_resources
global_route -congestion_iterations 50 -congestion_report_file $out/reports/congestion.rpt -verbose

# timing with global routes, then repair with their parasitics; the legalizer
# moves cells, so their nets are routed again
estimate_parasitics -global_routing
set timing $out/reports/global_route_timing.txt
report_wns -digits 3 > $timing
report_tns -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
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
