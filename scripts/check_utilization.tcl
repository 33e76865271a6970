# the outline is solved for 52% after global placement, so a level more than
# a point away has changed its cell area since the outline was fixed
set target 52.0
set misses 0
foreach {level report} $argv {
    set file [open $report]
    set text [read $file]
    close $file
    if {![regexp {utilization ([0-9.]+)% after global placement} $text -> value]} {
        puts "$level: no utilization after global placement in $report: FAIL"
        incr misses
        continue
    }
    set good [expr {abs($value - $target) <= 1.0}]
    puts [format "%-9s %5.1f%% after global placement, %.0f%% planned: %s" $level $value $target [expr {$good ? "PASS" : "FAIL"}]]
    incr misses [expr {!$good}]
}
exit [expr {$misses > 0}]
