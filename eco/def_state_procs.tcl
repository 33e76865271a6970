# procedures of the definition state ECO's sessions

# the endpoints that the ECO must keep: the read path into the read-data
# and error registers, and every path from the count and half registers,
# which feed the matcher and the drain sequencer. Judged as sign-off's
# function mode holds the test ports (low), at each corner loaded.
proc report_eco_paths {file label} {
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set read_ends [get_pins -quiet [list {reg_rdata[*]_reg/D} reg_error_reg/D]]
    set state_cells [get_cells [list {counts[*]_reg} {halves[*]_reg}]]
    set channel [open $file a]
    puts $channel "== $label"
    foreach corner $::corners {
        foreach delay {max min} {
            set check [dict get {max setup min hold} $delay]
            set selects [get_pins -quiet def_state_select_*_last/X]
            foreach group [expr {[llength $selects] ? {read select counts} : {read counts}}] {
                # a later search frees the path ends, so their figures are taken at once
                if {$group eq "read"} {
                    set paths [find_timing_paths -path_delay $delay -corner $corner -to $read_ends \
                                   -group_path_count 100 -endpoint_path_count 1]
                } elseif {$group eq "select"} {
                    set paths [find_timing_paths -path_delay $delay -corner $corner -through $selects \
                                   -group_path_count 100 -endpoint_path_count 1]
                } else {
                    set paths [find_timing_paths -path_delay $delay -corner $corner -from $state_cells \
                                   -group_path_count 1000 -endpoint_path_count 1]
                }
                set ends {}
                foreach path_end $paths {
                    set pin [get_full_name [$path_end pin]]
                    if {$group eq "counts" && [regexp {^(reg_rdata\[\d+\]_reg|reg_error_reg)/} $pin]} {
                        continue
                    }
                    lappend ends [list $pin [sta::time_sta_ui [$path_end slack]]]
                }
                set ends [lsort -real -index 1 $ends]
                if {$group eq "counts"} {
                    set parts [list "counts to the drain sequencer" [lsearch -all -inline -glob -index 0 $ends u_drain_sequencer.*] \
                                   "counts to the matcher and the rest" [lsearch -all -inline -not -glob -index 0 $ends u_drain_sequencer.*]]
                } elseif {$group eq "select"} {
                    set parts [list "read path through the DEF_STATE select" $ends]
                } else {
                    set parts [list "read path" $ends]
                }
                foreach {title list} $parts {
                    if {![llength $list]} {
                        puts $channel [format "%s %s, %s: no path" $corner $check $title]
                        continue
                    }
                    puts $channel [format "%s %s, %s: %d endpoints, worst %.3f ns" $corner $check $title \
                        [llength $list] [lindex $list 0 1]]
                    foreach end [lrange $list 0 2] {
                        puts $channel [format "    %-40s %.3f" {*}$end]
                    }
                }
            }
        }
    }
    close $channel
    unset_case_analysis [get_ports {test_mode scan_en}]
}

# drivers of the cell pins over their slew or capacitance limits; ports are
# driven from outside the block, whose budget holds them, and are left out
proc cell_drivers_over_limits {} {
    with_output_to_variable limits {
        report_check_types -max_slew -max_capacitance -violators
    }
    set drivers {}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $limits] {
        if {[llength [get_ports -quiet $name]] || [llength [get_ports -quiet [string map {[ \\[ ] \\]} $name]]]} {
            continue
        }
        set pin [find_pin $name]
        if {[get_property $pin direction] ne "output"} {
            set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        }
        if {[llength $pin] == 1} {
            lappend drivers [get_full_name $pin]
        }
    }
    return [lsort -unique $drivers]
}

# instances that the released database does not hold
proc added_insts {released} {
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $released [$inst getName]]} {
            lappend added $inst
        }
    }
    return $added
}

# only the given instances move in legalisation; every other placed cell is
# locked and placed again afterwards
proc legalise_only {movable} {
    set free {}
    foreach inst $movable {
        dict set free $inst 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {200 40}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# a tree of buffers in front of the given loads of a net, eight loads to a
# buffer and eight buffers to the next, named PREFIX_buffer_N and
# PREFIX_net_N with N counted in the caller's variable COUNTER. insert_buffer
# appends a number to the names that it is given, so they are set again.
proc buffer_loads {loads prefix counter} {
    upvar 1 $counter count
    while {[llength $loads] > 8} {
        set loads [lsort -command {apply {{a b} {
            lassign [$a getAvgXY] found ax ay
            lassign [$b getAvgXY] found bx by
            expr {$ax != $bx ? $ax - $bx : $ay - $by}
        }}} $loads]
        set inputs {}
        for {set first 0} {$first < [llength $loads]} {incr first 8} {
            set group {}
            foreach iterm [lrange $loads $first [expr {$first + 7}]] {
                lappend group [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
            incr count
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $group -buffer_name ${prefix}_buffer_$count -net_name ${prefix}_net_$count
            set buffer [[[[lindex $loads $first] getNet] getFirstOutput] getInst]
            $buffer rename ${prefix}_buffer_$count
            [[$buffer findITerm X] getNet] rename ${prefix}_net_$count
            lappend inputs [$buffer findITerm A]
        }
        set loads $inputs
    }
}

# one buffer beside a driver in front of the given loads of its net, named
# as by buffer_loads
proc buffer_at_driver {driver loads prefix counter} {
    upvar 1 $counter count
    set group {}
    foreach iterm $loads {
        lappend group [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    incr count
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $group -buffer_name ${prefix}_buffer_$count -net_name ${prefix}_net_$count
    set buffer [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
    $buffer rename ${prefix}_buffer_$count
    [[$buffer findITerm X] getNet] rename ${prefix}_net_$count
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
}

# a register's pin by its netlist name; the database escapes the brackets
# of a bit that is not a bus index
proc register_pin {name pin} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no register $name"
    }
    return [$inst findITerm $pin]
}

# the patch netlist spliced in: its inputs are the released registers'
# outputs and the released logic at the two registers' D inputs, which it
# then drives. Returns the new cells.
proc splice_patch {json} {
    package require json
    set block [ord::get_db_block]
    set file [open $json]
    set module [dict get [json::json2dict [read $file]] modules bsa_def_state_patch]
    close $file
    set nets {}
    set outputs {}
    dict for {port attributes} [dict get $module ports] {
        set index 0
        foreach bit [dict get $attributes bits] {
            switch -glob $port {
                access { set net [[register_pin u_registers.access_q_reg Q] getNet] }
                write { set net [[register_pin definition_write_reg Q] getNet] }
                address_high { set net [[register_pin "reg_addr\[[expr {$index + 10}]\]_reg" Q] getNet] }
                address_active { set net [[register_pin definition_active_reg Q] getNet] }
                address_index - address_word - counts - halves {
                    set name [dict get {address_index definition_index address_word definition_word counts counts halves halves} $port]
                    set net [[register_pin "$name\[$index\]_reg" Q] getNet]
                }
                released_data { set net [[register_pin "reg_rdata\[$index\]_reg" D] getNet] }
                released_error { set net [[register_pin reg_error_reg D] getNet] }
                data {
                    set net [odb::dbNet_create $block def_state_data_$index]
                    lappend outputs [register_pin "reg_rdata\[$index\]_reg" D] $net
                }
                error {
                    set net [odb::dbNet_create $block def_state_error]
                    lappend outputs [register_pin reg_error_reg D] $net
                }
                default { error "unknown port $port" }
            }
            dict set nets $bit $net
            incr index
        }
    }

    # cells, with names of their own and new nets inside the patch
    set added {}
    set number 0
    dict for {name cell} [dict get $module cells] {
        set master [[ord::get_db] findMaster [dict get $cell type]]
        if {[regexp {^select\[(\d+)\]\.(\w+)_level(?:\[(\d+)\])?\.mux$} $name -> bit level group]} {
            set name def_state_select_${bit}_${level}_$group
        } elseif {[regexp {^select\[(\d+)\]\.last$} $name -> bit]} {
            set name def_state_select_${bit}_last
        } else {
            set name def_state_gate_[incr number]
        }
        set inst [odb::dbInst_create $block $master $name]
        dict for {pin bits} [dict get $cell connections] {
            set bit [lindex $bits 0]
            if {![dict exists $nets $bit]} {
                dict set nets $bit [odb::dbNet_create $block def_state_net_$bit]
            }
            [$inst findITerm $pin] connect [dict get $nets $bit]
        }
        lappend added $inst
    }
    foreach {iterm net} $outputs {
        $iterm disconnect
        $iterm connect $net
    }
    puts [format "patch: %d cells, %d registers rewired" [llength $added] [expr {[llength $outputs] / 2}]]
    return $added
}
