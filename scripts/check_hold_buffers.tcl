set level $::env(LEVEL)
read_db $::env(ODB)
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}

set total 0.0
set hold 0.0
set count 0
set other 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
        continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set total [expr {$total + $area}]

    # repair_timing -hold names every cell that it inserts hold<number>,
    # and nothing else in the flow uses that name
    if {[regexp {^hold\d+$} [$inst getName]]} {
        set hold [expr {$hold + $area}]
        incr count
    } elseif {[string match sg13g2_dlygate* [$master getName]]} {
        incr other
    }
}

set share [expr {100.0 * $hold / $total}]
puts [format "%-9s %5d hold buffers, %.0f of %.0f um2 cell area, %.2f%%, under 10%%: %s (%d other delay cells)" \
    $level $count $hold $total $share [expr {$share < 10.0 ? "PASS" : "FAIL"}] $other]
exit [expr {$share >= 10.0}]
