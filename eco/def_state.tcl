set phase $::env(PHASE)
set start [dict get {edit build/bsa_top/final.odb extract build/bsa_top_def_state/def_state.odb
    size build/bsa_top_def_state/def_state.odb report build/bsa_top_def_state/final.odb} $phase]
set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set out build/bsa_top_def_state
set block [ord::get_db_block]
set paths $out/reports/def_state_paths.txt
set changes $out/reports/def_state.txt
source flow/eco_procs.tcl
source eco/def_state_procs.tcl

# extraction in a session of its own, since it rewrites the router's pin
# patches as jogs that a later detailed route can't read back
if {$phase eq "extract"} {
    extract_corners $out/def_state
    exit
}

if {$phase eq "edit"} {
    foreach corner $corners {
        read_spef -corner $corner build/bsa_top/final_$corner.spef
    }
    file delete $paths
    report_eco_paths $paths "release 1.0, final database, extracted"
    set released {}
    foreach inst [$block getInsts] {
        dict set released [$inst getName] 1
    }

    # the global routes of the released layout, which the incremental route
    # below follows; the released parasitics stay on every other net
    routing_resources
    global_route -congestion_iterations 50
    foreach corner $corners {
        read_spef -corner $corner build/bsa_top/final_$corner.spef
    }
    remove_fillers
    global_route -start_incremental
    set before [net_pins]

    set added [splice_patch $out/patch.json]

    # each new cell between the drivers of its inputs and the loads of its
    # output, found by relaxation, since most of them drive one another
    set location {}
    foreach inst $added {
        dict set location $inst [list 0 0]
    }
    for {set pass 0} {$pass < 40} {incr pass} {
        foreach inst $added {
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} {
                        continue
                    }
                    if {[dict exists $location $neighbour]} {
                        if {$pass > 0} {
                            lappend points [dict get $location $neighbour]
                        }
                    } else {
                        lassign [$other getAvgXY] found x y
                        lappend points [list $x $y]
                    }
                }
            }
            if {[llength $points]} {
                set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
                set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
                dict set location $inst [list $x $y]
            }
        }
    }
    foreach inst $added {
        lassign [dict get $location $inst] x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    legalise_only $added

    # the select address reaches up to 72 multiplexer inputs. Each released
    # net with more than one new load gets one buffer beside its driver in
    # front of them, so that the released paths see one more pin and none
    # of the new wire, and then a tree of buffers, eight loads to a buffer.
    # Unbuffered, the address loads took 0.3 ns from released read paths.
    set loads {}
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                dict lappend loads [$iterm getNet] $iterm
            }
        }
    }
    set count 0
    dict for {net list} $loads {
        set driver [$net getFirstOutput]
        if {[llength $list] > 1 && $driver ne "NULL" && [dict exists $released [[$driver getInst] getName]]} {
            buffer_at_driver $driver $list def_state count
        }
        buffer_loads $list def_state count
    }

    # slew and capacitance on the new nets at placement, each driver of the
    # patch one size up
    set file [open $changes w]
    set drivers {}
    foreach driver [cell_drivers_over_limits] {
        if {![dict exists $released [get_full_name [get_cells -of_objects [find_pin $driver]]]]} {
            lappend drivers $driver
        }
    }
    size_up $drivers def_state count $file
    close $file

    # timing repair only where the read path misses; the released cells and
    # nets are marked dont_touch for it, so that released paths are left
    # as they are
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set read_ends [get_pins [list {reg_rdata[*]_reg/D} reg_error_reg/D]]
    set setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -to $read_ends] 0] slack]]
    set hold [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -to $read_ends] 0] slack]]
    unset_case_analysis [get_ports {test_mode scan_en}]
    puts [format "read path at placement: setup %.3f ns, hold %.3f ns" $setup $hold]
    if {$setup < 0.0 || $hold < 0.0} {
        set joined {}
        foreach inst [added_insts $released] {
            foreach iterm [$inst getITerms] {
                dict set joined [$iterm getNet] 1
            }
        }
        foreach inst [$block getInsts] {
            if {[dict exists $released [$inst getName]]} {
                $inst setDoNotTouch 1
            }
        }
        foreach net [$block getNets] {
            if {![dict exists $joined $net] && [$net getSigType] ni {POWER GROUND}} {
                $net setDoNotTouch 1
            }
        }
        if {$setup < 0.0} {
            repair_timing -setup
        }
        if {$hold < 0.0} {
            repair_timing -hold -max_buffer_percent 1
        }
        foreach inst [$block getInsts] {
            $inst setDoNotTouch 0
        }
        foreach net [$block getNets] {
            $net setDoNotTouch 0
        }
    }
    legalise_only [added_insts $released]
    report_eco_paths $paths "ECO placed, new nets on global routes"

    # every net whose pins changed loses its whole wire and is routed again
    set file [open $changes a]
    puts $file "cells added before routing: [llength [added_insts $released]]"
    puts $file "nets routed again: [remove_changed_wires $before]"
    close $file
    global_route -end_incremental -congestion_report_file $out/reports/def_state_congestion.rpt
    check_placement -verbose
    finish_routing def_state

    set file [open $out/def_state_added.txt w]
    puts $file [join [lsort [lmap inst [added_insts $released] {$inst getName}]] \n]
    close $file
    write_db $out/def_state.odb
    exit
}

# new cells sized in place from the routed parasitics: drivers above 0.5 ns
# of slew or 0.27 pF, or on a path within 0.1 ns of setup, get one size up. Buffers sized on global routes came out with up to 1.4 ns of
# slew once routed in release 1.0.
if {$phase eq "size"} {
    foreach corner $corners {
        read_spef -corner $corner $out/def_state_$corner.spef
    }
    set file [open $out/def_state_added.txt]
    set added {}
    foreach name [split [string trim [read $file]] \n] {
        dict set added $name 1
    }
    close $file
    report_eco_paths $paths "ECO routed, extracted"

    set drivers {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $added [$inst getName]] || [string match sg13g2_fill* $master] || [string match sg13g2_antenna* $master]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} {
                continue
            }
            if {[get_property $pin slew_max] > 0.5} {
                lappend drivers [get_full_name $pin]
            }
        }
    }
    set_max_capacitance 0.27 [current_design]
    foreach driver [cell_drivers_over_limits] {
        if {[dict exists $added [get_full_name [get_cells -of_objects [find_pin $driver]]]]} {
            lappend drivers $driver
        }
    }
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0.1 \
                          -group_path_count 1000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] eq "output" \
                    && [dict exists $added [get_full_name [get_cells -of_objects $pin]]]} {
                lappend drivers [get_full_name $pin]
            }
        }
    }
    unset_case_analysis [get_ports {test_mode scan_en}]
    set drivers [lsort -unique $drivers]
    set file [open $changes a]
    puts $file "drivers sized from routed parasitics: [llength $drivers]"
    if {![llength $drivers]} {
        close $file
        write_db $out/patch.odb
        exit
    }

    # a fresh session's routing state: the extracted parasitics were read
    # for the search only, and the wires are those the router wrote
    routing_resources
    global_route -congestion_iterations 50
    remove_fillers
    global_route -start_incremental
    set before [net_pins]
    set present {}
    foreach inst [$block getInsts] {
        dict set present [$inst getName] 1
    }
    set count 0
    set changed [concat [size_up $drivers def_state_size count $file] [added_insts $present]]
    legalise_only $changed
    puts $file "nets routed again after sizing: [remove_changed_wires $before]"
    close $file
    global_route -end_incremental -congestion_report_file $out/reports/def_state_size_congestion.rpt
    finish_routing def_state_size
    write_db $out/patch.odb
    exit
}

# the final database, netlist and parasitics come from the released final
# stage; this session reports the ECO's endpoints on them
foreach corner $corners {
    read_spef -corner $corner $out/final_$corner.spef
}
report_eco_paths $paths "release 1.1, final database, extracted"
