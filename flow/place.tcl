set start build/$::env(LEVEL)/pdn.odb
source flow/setup.tcl
file mkdir $out/reports

# every port that switches gets its own buffer
buffer_ports -buffer_cell sg13g2_buf_4

# global placement, timing-driven by net weights only: letting it keep its
# own repairs made the top's placement diverge (five times the wirelength)
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.60
estimate_parasitics -placement

# standard-cell area over the core less macros and slices
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set report [open $out/reports/place_utilization.txt w]
puts $report [format "cell area %.0f um2, core %.0f um2, macros %.0f um2, utilization %.1f%% after global placement" \
    $cell_area $core_area $macro_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $report

# spares after the utilization figure, so that it counts the logic alone
source flow/spares.tcl
set report [open $out/reports/place_utilization.txt a]
puts $report $spare_line
close $report
estimate_parasitics -placement

# electrical repair, legal rows, then setup repair with ideal clocks; the
# repair buffers crowd the channel mouths beside the top's pins, so the
# legalizer may move a cell further than its default reach
repair_design

# a second electrical repair at the top keeps every slew within 0.75 ns,
# since a weak gate on a long wire there costs up to a nanosecond that
# timing repair does not win back; run from the start with that limit, the
# repair stalls, and in the slice the extra buffers overflow the bank strips
if {$level eq "bsa_top"} {
    set_max_transition 0.75 [current_design]
    repair_design
}
detailed_placement -max_displacement {2000 400}
repair_timing -setup
detailed_placement -max_displacement {2000 400}

# the revision unit stays where it was legalized, since later legalization
# would push its pairs apart; the spares are FIRM from their own stage
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] || [string match u_revision.* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# slow corner setup with ideal clocks
set timing $out/reports/place_timing.txt
report_wns -digits 3 > $timing
report_tns -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_checks -path_delay max -format end -group_path_count 5 >> $timing
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $timing

write_db $out/place.odb
write_def $out/place.def
