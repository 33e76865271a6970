set start build/$::env(LEVEL)/patch.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
file mkdir $out/reports

# the revision unit's tie cells are dont_touch from the floorplan on, before
# its tie repair, and global_connect passes over dont_touch cells, so their
# supply pins, which stand on the rails, join the supply nets here
set block [ord::get_db_block]
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend kept $inst
                break
            }
        }
    }
}
foreach inst $kept {
    $inst setDoNotTouch 0
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
puts "supply pins joined on kept cells: [llength $kept]"

# database and def first, since extraction drops the router's patches; the
# database is moved into place whole, as the next level and sign-off read it
write_db $out/final.tmp.odb
file rename -force $out/final.tmp.odb $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

extract_corners $out/final

# timing at both corners
set timing $out/reports/final_timing.txt
report_wns -digits 3 > $timing
report_tns -digits 3 >> $timing
set file [open $timing a]
foreach corner $corners {
    puts $file [format "%s setup %.3f hold %.3f" $corner [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_checks -path_delay max -format end -group_path_count 5 >> $timing
report_checks -path_delay min -format end -group_path_count 5 >> $timing
report_checks -path_delay max -group_path_count 2 -fields {slew capacitance fanout} -digits 3 >> $timing
report_checks -path_delay min -group_path_count 2 -fields {slew capacitance fanout} -digits 3 >> $timing

# clock arrival at every register and memory clock pin, per corner
set clock $out/reports/final_clock.txt
set report [open $clock w]
dict for {name pins} [::clock_arrival::latencies] {
    foreach corner $corners {
        set times {}
        dict for {pin corners_at} $pins {
            lappend times [expr {[dict get $corners_at $corner] * 1e9}]
        }
        set times [lsort -real $times]
        puts $report [format "%s %s: %d sinks, insertion %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
            $name $corner [llength $times] [lindex $times 0] [lindex $times end] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {[lindex $times end] - [lindex $times 0]}]]
    }
}
close $report
report_clock_skew >> $clock

check_antennas -report_file $out/reports/final_antenna.txt
