# probe of top-diodes-clock-probe-1: late clock sinks and the tree nets above them (PROCS = lines 5 to 27 of scripts/clock_report.tcl), run by sta with the variables of make check-clock-report
source scripts/flat_design.tcl
source $::env(PROCS)
sta::worst_slack_cmd max
set count {}
foreach pin [sta::all_registers -clock_pins] {
  set t [arrival $pin max rise]
  if {$t eq "" || $t < 4.0} continue
  set path [lindex [clock_paths $pin max rise] 0]
  set names [lmap p [$path pins] {get_full_name $p}]
  set l5 [lsearch -inline -regexp $names {clkbuf_5_}]
  set l6 [lsearch -inline -regexp $names {clkbuf_6_}]
  dict incr count "$l5 $l6"
}
dict for {k v} $count { puts "late over 4.0: $v sinks via $k" }
