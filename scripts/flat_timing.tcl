source scripts/flat_design.tcl
set report $::env(REPORT)

# worst paths of each kind
report_checks -path_delay max -group_path_count 5 -format end > $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set misses 0
foreach {check side} {setup max hold min} {
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    puts [format "%-5s %-4s %-5s wns %7.3f ns  tns %9.3f ns  %s" $mode $corner $check $wns $tns [expr {$wns < 0 ? "FAIL" : "PASS"}]]
    incr misses [expr {$wns < 0}]
}
exit [expr {$misses > 0}]
