# probe of grt-clock-layers-trial-1 and -2: slow-corner clock arrival at the top's clock pins with global-route parasitics (DB=odb LEVEL=bsa_top, openroad from the checkout's root)
# probe: top sinks' slow-corner clock arrival with global-route parasitics
set start $::env(DB)
source flow/setup.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
routing_resources
estimate_parasitics -global_routing
source /var/cache/huia-bsa/work/s18/rp/procs.tcl
sta::worst_slack_cmd max
set ts {}
set worst {}
foreach pin [sta::all_registers -clock_pins] {
  set t [arrival $pin max rise]
  if {$t eq ""} continue
  lappend ts [list $t [get_full_name $pin]]
}
set ts [lsort -real -index 0 $ts]
set sl [lsearch -all -inline -regexp $ts {u_slice./core_clk}]
set ts [lsearch -all -inline -not -regexp $ts {u_slice./core_clk}]
puts "probe slice pins: $sl"
set n [llength $ts]
puts [format "probe top percentiles: 1%% %.3f 50%% %.3f 99%% %.3f" [lindex $ts [expr {$n/100}] 0] [lindex $ts [expr {$n/2}] 0] [lindex $ts [expr {$n*99/100}] 0]]
puts "probe sinks [llength $ts] earliest [lindex $ts 0] latest [lindex $ts end]"
puts [format "probe spread %.3f ns" [expr {[lindex $ts end 0] - [lindex $ts 0 0]}]]
foreach th {3.8 3.9 4.0 4.1} { set n 0; foreach r $ts { if {[lindex $r 0] > $th} {incr n} }; puts "probe over $th: $n" }
