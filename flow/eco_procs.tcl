# procedures shared by the ECO stages on a routed database

# pins by the names that reports print, bus bits and escaped instances alike
proc find_pin {name} {
    foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
        set pins [get_pins -quiet $pattern]
        if {[llength $pins] == 1} {
            return $pins
        }
    }
    error "no pin $name"
}

# drivers of the pins that report_check_types lists as over their slew or
# capacitance limits
proc violating_drivers {} {
    with_output_to_variable limits {
        report_check_types -max_slew -max_capacitance -violators
    }
    set drivers {}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $limits] {
        set pin [find_pin $name]
        if {[get_property $pin direction] ne "output"} {
            set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        }
        lappend drivers [get_full_name $pin]
    }
    return [lsort -unique $drivers]
}

# each driver sized up one step; one with no larger cell (a delay cell, or
# a memory's output) gets a buffer in front of its loads, named
# PREFIX_buffer_N and PREFIX_net_N with N counted in the caller's variable
# COUNTER. Each change is written to CHANNEL, and the changed cells are
# returned.
proc size_up {drivers prefix counter channel} {
    upvar 1 $counter count
    set changed {}
    foreach driver $drivers {
        set pin [find_pin $driver]
        set cell [get_cells -of_objects $pin]
        set larger {}
        if {[regexp {^(.*)_([0-9]+)$} [get_property $cell ref_name] -> base size]} {
            foreach step {2 4 8 16} {
                if {$step > $size && [llength [get_lib_cells -quiet */${base}_$step]]} {
                    set larger ${base}_$step
                    break
                }
            }
        }
        if {$larger ne ""} {
            replace_cell $cell $larger
            puts $channel "sized up: $driver to $larger"
        } else {
            incr count
            insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
                -buffer_name ${prefix}_buffer_$count -net_name ${prefix}_net_$count
            puts $channel "buffered: $driver"
        }
        lappend changed [sta::sta_to_db_inst $cell]
    }
    return $changed
}

# each signal net's pins with their cells' masters and places, to find the
# nets that a repair or legalisation changed
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# wires of the nets whose pins changed since a net_pins snapshot are removed,
# so that detailed routing routes them again along their new global routes
proc remove_changed_wires {before} {
    set block [ord::get_db_block]
    set count 0
    dict for {name pins} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr count
    }
    return $count
}

# wires that extraction rewrote: it turns the router's pin patches at
# off-grid memory, slice and port pins into short jumpers and jogs, which
# the router can't read back (DRT-1010, non-orthogonal wire), and names
# only about twenty of them in each attempt. Where extraction has left
# jumpers, every net with one, and every net on a memory pin, a slice pin or
# a port, loses its wires and is routed again.
proc remove_extraction_jogs {} {
    set block [ord::get_db_block]
    set nets {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_SHORT} {
                dict set nets $net 1
                break
            }
        }
    }
    if {![dict size $nets]} {
        return 0
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    dict set nets [$iterm getNet] 1
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        dict set nets [$bterm getNet] 1
    }
    set count 0
    foreach net [dict keys $nets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# detailed routing of a routed database, after those wires are removed; a
# net that the router still names for a diagonal jog loses its wires too,
# and routing starts again.
proc route_again {drc} {
    set block [ord::get_db_block]
    puts "wires removed for extraction's jumpers: [remove_extraction_jogs]"
    for {set attempt 0} {$attempt < 5} {incr attempt} {
        # errors are caught inside and left in the log
        with_output_to_variable log [list detailed_route -output_drc $drc -verbose 1]
        puts $log
        if {![regexp {Number of violations} $log] && ![regexp {\[ERROR } $log]} {
            error "detailed routing printed neither a result nor an error"
        }
        if {![regexp {\[ERROR } $log]} {
            return
        }
        set count 0
        foreach {line name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $log] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr count
            }
        }
        if {$count == 0} {
            error "detailed routing failed, and not on a diagonal jog"
        }
        puts "wires removed for diagonal jogs: $count"
    }
    error "detailed routing failed five times"
}

# detailed routing, then the antennas that it left, each round followed by
# its own routing in this session, then fill without decap, whose Metal1
# breaks M1.b, once no diode is to come
proc finish_routing {name} {
    set drc $::out/reports/${name}_drc.rpt
    route_again $drc
    for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
        repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
        route_again $drc
    }
    check_antennas -report_file $::out/reports/${name}_antenna.txt
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
}
