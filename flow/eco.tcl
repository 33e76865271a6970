set start build/$::env(LEVEL)/route.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/buffer_strings.tcl
set block [ord::get_db_block]
file mkdir $out/reports
source flow/eco_procs.tcl
source flow/diodes.tcl

# extracted parasitics of the routed design. Extraction rewrites the
# router's patches at off-grid memory, slice and port pins as jumpers that
# the router can't read back (DRT-1010). The slice destroys every wire
# before it routes again, so it extracts in this session; the top keeps its
# wires, so it extracts in a session of its own (PHASE=extract), which
# writes the parasitics and no database, and this session reads them.
if {$level eq "bsa_top" && [info exists ::env(PHASE)] && $::env(PHASE) eq "extract"} {
    extract_corners $out/route
    exit
}

# global routes for the parasitics of nets that the repair changes, and the
# extracted parasitics of the routed design for all others
routing_resources
global_route -congestion_iterations 100
if {$level eq "bsa_top"} {
    foreach corner $corners {
        read_spef -corner $corner $out/route_$corner.spef
    }
} else {
    extract_corners $out/route
}

# timing judged as sign-off's modes hold the test ports: low in function,
# high in shift. The flow's own constraints leave them free, which times the
# scan enable's fanout as a one-cycle path that no mode has.
set report $out/reports/eco.txt
set worst_setup {}
set worst_hold {}
foreach value {0 1} {
    set_case_analysis $value [get_ports {test_mode scan_en}]
    lappend worst_setup [worst_slack -max]
    lappend worst_hold [worst_slack -min]
    unset_case_analysis [get_ports {test_mode scan_en}]
}
set worst_setup [tcl::mathfunc::min {*}$worst_setup]
set worst_hold [tcl::mathfunc::min {*}$worst_hold]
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

# repair with the routed parasitics
remove_fillers
global_route -start_incremental
set before [net_pins]
repair_design -slew_margin 10 -cap_margin 10

# fanout above the Liberty limit of 8 that repair_design leaves: antenna
# diodes on the net are removed, since the antenna rounds below place their
# own on the shorter nets, and loads beyond eight are split in groups of
# eight under buffers of their own
set count 0
with_output_to_variable limits {
    report_check_types -max_fanout -violators
}
foreach {line driver} [regexp -all -inline -line {^(\S+)\s+8\s+\d+\s+-\d+ \(VIOLATED\)} $limits] {
    set net [get_nets -of_objects [find_pin $driver]]
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    set loads [lsort -command {apply {{a b} {
        expr {[lindex [[sta::sta_to_db_pin $a] getAvgXY] 1] - [lindex [[sta::sta_to_db_pin $b] getAvgXY] 1]}
    }}} [get_pins -of_objects $net -filter "direction == input"]]
    if {[llength $loads] > 8} {
        for {set first 0} {$first < [llength $loads]} {incr first 8} {
            incr count
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [lrange $loads $first [expr {$first + 7}]] \
                -buffer_name eco_buffer_$count -net_name eco_net_$count
        }
    }
}

# slew and capacitance misses that repair_design leaves: each driver is
# sized up one step, and one with no larger cell (a delay cell) gets a buffer
# in front of its loads
size_up [violating_drivers] eco count stdout

# the full global route below lengthens some nets by a fifth, so single-drive
# data cells above 0.25 pF are sized up too
set_max_capacitance 0.25 [current_design]
with_output_to_variable limits {
    report_check_types -max_capacitance -violators
}
foreach {line driver} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $limits] {
    # an input port is driven from outside the level, whose budget holds it
    if {[llength [get_ports -quiet $driver]] || [llength [get_ports -quiet [string map {[ \\[ ] \\]} $driver]]]} {
        continue
    }
    set pin [find_pin $driver]
    set cell [get_cells -of_objects $pin]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] eq "CLOCK" || ![regexp {^(.*)_1$} [get_property $cell ref_name] -> base]} {
        continue
    }
    if {[llength [get_lib_cells -quiet */${base}_2]]} {
        replace_cell $cell ${base}_2
        puts "capacitance margin: $driver ${base}_2"
    }
}

# the edits above leave some nets' global routes short of their new pins,
# on which timing repair stops (RSZ-0074), so the changed nets are routed
# again first
global_route -end_incremental -allow_congestion
global_route -start_incremental
repair_timing -setup -setup_margin 0.4 -repair_tns 100
if {[remove_buffer_strings 8]} {
    repair_timing -setup -setup_margin 0.4 -repair_tns 100
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement -max_displacement {2000 400}
place_block_diodes {2000 400}

if {$level eq "bsa_slice"} {
    # the slice's detailed routing starts again for every net along its
    # global route. The bank strips route with no reserve, and a few larger
    # cells there leave the incremental route congested at a strip mouth,
    # where detailed routing then detours by hundreds of microns; with no
    # wire left, a full global route with its own rip-up iterations takes
    # its place.
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    global_route -congestion_iterations 100 -congestion_report_file $out/reports/eco_congestion.rpt
} else {
    # the top keeps every wire that the repair left alone, since a full
    # detailed route takes over an hour there
    set file [open $report a]
    puts $file "nets routed again: [remove_changed_wires $before]"
    close $file
    global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt
}
check_placement -verbose
finish_routing eco

write_db $out/eco.odb
