# rounds: the first starts from the ECO's database, each later one from the
# round before, and the last writes patch.odb
set round $::env(ROUND)
set last $::env(ROUNDS)
set start build/$::env(LEVEL)/[expr {$round == 1 ? "eco" : "patch_[expr {$round - 1}]"}].odb
set target build/$::env(LEVEL)/[expr {$round == $last ? "patch" : "patch_$round"}].odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
file mkdir $out/reports

# the ECO's own full global route moves nets, so a few pins can end just over
# a slew or capacitance limit, a register input just short of hold, or a
# setup path on a slow driver. This stage sizes up the drivers of pins
# within a margin of their limits and the slow drivers on paths that miss
# setup, puts a delay cell in front of register inputs within a margin of a
# hold miss, and routes again only the nets of the cells that it changed or
# that legalisation moved. Its own routing can lengthen nets too: at a slice
# strip mouth, which routes with no reserve, a rerouted net to a memory
# input detoured 1.5 mm on the seventh build and left that pin's slew, and
# the capacitance of a neighbour, over their limits. So the stage runs in
# rounds, each finding the misses on the routes of the round before. Each
# round runs in two sessions:
# extraction rewrites the router's patches as diagonal jogs, which the router
# can't read back, so the first session (PHASE=find) extracts and lists the
# drivers, and the second (PHASE=apply) makes the changes on a fresh read.
#
# The ECO's hold repair works on global routes too, and on the eighth build
# it put a 0.93 ns delay cell on the trunk of the DEF_STATE select, which a
# macro's bit-mask inputs need for hold and the register read data path
# can't afford for setup. So a delay cell on a path that misses setup is
# taken out, and the same cell goes in front of each group of the hold ends
# that need it, where setup leaves them room.
#
# A register that global placement left far from the logic that feeds it
# ends a path through a string of wire buffers: on the eighth build,
# hdr_word1[0]_reg stood 680 um east of its cone, behind four wire buffers
# (0.72 ns), with 6 ns of slack on its own outputs. A register at the end
# of a path that misses setup, more than 300 um from the gate before such a
# string and with over 1 ns of slack from its output, loses the string and
# is placed beside that gate. Its clock comes on from its own leaf of the
# tree through a buffer at the leaf's driver and one more every 500 um of
# the way: on a trial without them, the moved hdr_word0[14]_reg's clock
# pin had 394 ps of slew at the typical corner against a limit of 150 ps,
# and the nearest register behind its clock gate's enables stands 691 um
# from hdr_word1[0]_reg's new place (the header registers sit beside the
# merger).
set phase $::env(PHASE)
set drivers_file $out/reports/patch_drivers_$round.txt
set holds_file $out/reports/patch_holds_$round.txt
set moves_file $out/reports/patch_moves_$round.txt
set far_file $out/reports/patch_far_$round.txt
set antennas_file $out/reports/patch_antennas_$round.txt

source flow/eco_procs.tcl
source flow/diodes.tcl

# the delay of a cell on the worst path through it to a path end, read from
# the path report
proc path_cell_delay {cell end min_max corner} {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    # the command is built here, since its body runs outside this procedure
    with_output_to_variable text [list report_checks -path_delay $min_max -corner $corner \
        -through $output -to $end -digits 3]
    foreach line [split $text \n] {
        if {[string first " [get_full_name $output] (" $line] >= 0 && [regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s} $line -> delay]} {
            return $delay
        }
    }
    error "no delay of [get_full_name $cell] in the path report to [get_full_name $end]:\n$text"
}

# an instance by the name that reports print
proc db_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [sta::sta_to_db_inst [get_cells [string map {[ \\[ ] \\]} $name]]]
    }
    return $inst
}

# a buffer or delay cell taken out of its net: its loads join its input net
proc take_out {name} {
    set inst [db_inst $name]
    set input {}
    set output {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        } elseif {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        }
    }
    if {[llength [$output getBTerms]]} {
        error "$name drives a port"
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# a round after one that found nothing finds nothing
proc lines {name} {
    set file [open $name]
    set text [string trim [read $file]]
    close $file
    return [expr {$text eq "" ? {} : [split $text \n]}]
}
if {$phase eq "find" && $round > 1} {
    set previous [expr {$round - 1}]
    set found 0
    foreach kind {drivers holds moves far antennas} {
        incr found [llength [lines $out/reports/patch_${kind}_$previous.txt]]
    }
    if {$found == 0} {
        set report [open $out/reports/patch.txt a]
        puts $report "round $round of $last: none, since round $previous found none"
        close $report
        foreach name [list $drivers_file $holds_file $moves_file $far_file $antennas_file] {
            close [open $name w]
        }
        exit
    }
}

if {$phase eq "find"} {
    extract_corners $out/patch
    set report [open $out/reports/patch.txt [expr {$round == 1 ? "w" : "a"}]]
    puts $report "round $round of $last"
    with_output_to_variable before {
        report_check_types -max_slew -max_capacitance -violators
    }
    puts $report "before, at the limits:\n$before"
    set drivers [violating_drivers]

    # single-drive data cells within 10% of their capacitance limit of 0.3
    # pF; input ports, which are driven from outside the level, are left out
    set_max_capacitance 0.27 [current_design]
    with_output_to_variable limits {
        report_check_types -max_capacitance -violators
    }
    foreach {line driver} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $limits] {
        if {[llength [get_ports -quiet $driver]] || [llength [get_ports -quiet [string map {[ \\[ ] \\]} $driver]]]} {
            continue
        }
        set pin [find_pin $driver]
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[$net getSigType] ne "CLOCK" && [regexp {_1$} [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend drivers $driver
        }
    }

    # memory inputs, whose slew limit (0.595 ns at the slow corner) binds
    # first: a margin of 5%
    foreach pin [get_pins -of_objects [get_cells * -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [get_property $pin slew_max] > 0.565} {
            lappend drivers [get_full_name [get_pins -of_objects $net -filter "direction == output"]]
        }
    }
    # drivers over 0.5 ns of slew on a path that misses setup at the slow
    # corner, judged as sign-off's modes hold the test ports: low in
    # function, high in shift. The ECO judges its repair on global routes; on
    # the third and fourth builds a buffer that it added came out at 1.1 to
    # 1.45 ns of slew once routed, and on the eighth the parser's paths to
    # hdr_word0 and hdr_word1 missed by up to 0.25 ns through single-drive
    # NAND4, NAND3 and AOI221 cells at 0.5 to 0.73 ns of slew. Delay cells
    # on those paths are listed apart.
    set delay_cells {}
    set far {}
    foreach value {0 1} {
        set_case_analysis $value [get_ports {test_mode scan_en}]
        foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                              -group_path_count 1000 -endpoint_path_count 1] {
            # a path through a delay cell is judged again once the cell is out
            set pins [[$path_end path] pins]
            set delay_cell {}
            foreach pin $pins {
                # a port has no cell
                if {[$pin is_top_level_port]} {
                    continue
                }
                set cell [get_cells -of_objects $pin]
                if {[string match sg13g2_dlygate* [get_property $cell ref_name]]} {
                    set delay_cell [get_full_name $cell]
                    break
                }
            }
            if {$delay_cell ne ""} {
                if {![dict exists $delay_cells $delay_cell]} {
                    dict set delay_cells $delay_cell [list [get_full_name [$path_end pin]] \
                        [sta::time_sta_ui [$path_end slack]]]
                }
                continue
            }
            # the string of single-load buffers in front of a register's D input
            set end [$path_end pin]
            set string {}
            set gate {}
            if {![$end is_top_level_port]
                && [regexp {^sg13g2_s?dfrbpq_} [get_property [get_cells -of_objects $end] ref_name]]
                && [regexp {/D$} [get_full_name $end]]} {
                # the path's pins, from its end back
                set back [expr {[get_full_name [lindex $pins 0]] eq [get_full_name $end] ? $pins : [lreverse $pins]}]
                for {set i 1} {$i < [llength $back]} {incr i 2} {
                    set cell [get_cells -of_objects [lindex $back $i]]
                    if {[regexp {^sg13g2_buf_} [get_property $cell ref_name]]
                        && [llength [get_pins -of_objects [get_nets -of_objects [lindex $back $i]] -filter "direction == input"]] == 1} {
                        set string [linsert $string 0 [get_full_name $cell]]
                    } else {
                        set gate [get_full_name $cell]
                        break
                    }
                }
            }
            if {[llength $string] && $gate ne ""} {
                set register [get_full_name [get_cells -of_objects $end]]
                lassign [[db_inst $gate] getLocation] gx gy
                lassign [[db_inst $register] getLocation] rx ry
                set distance [expr {(abs($gx - $rx) + abs($gy - $ry)) / 1000.0}]
                if {$distance > 300 && ![dict exists $far $register]} {
                    dict set far $register [list $gate $string $distance [sta::time_sta_ui [$path_end slack]]]
                }
            }
            foreach pin $pins {
                if {![$pin is_top_level_port]
                    && [get_property $pin direction] eq "output" && [get_property $pin slew_max] > 0.5
                    && [[sta::sta_to_db_net [get_nets -of_objects $pin]] getSigType] ne "CLOCK"} {
                    puts $report [format "setup %s: %.3f ns, %s at %.3f ns of slew" [get_full_name [$path_end pin]] \
                        [sta::time_sta_ui [$path_end slack]] [get_full_name $pin] [get_property $pin slew_max]]
                    lappend drivers [get_full_name $pin]
                }
            }
        }
    }
    unset_case_analysis [get_ports {test_mode scan_en}]

    # a delay cell on a path that misses setup: the hold ends behind it that
    # would miss hold by itself, with a margin of 50 ps, at either corner
    set moves {}
    # (each report is a search of its own, which frees the path ends of the
    # search before, so their figures are taken first)
    dict for {name miss} $delay_cells {
        lassign $miss setup_end setup_slack
        set cell [get_cells $name]
        set ref [get_property $cell ref_name]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set slow_delay [path_cell_delay $cell [find_pin $setup_end] max slow]
        set ends {}
        foreach corner $corners {
            set found {}
            foreach path_end [find_timing_paths -path_delay min -corner $corner -through $output -slack_max 2.0 \
                                  -group_path_count 10000 -endpoint_path_count 1] {
                lappend found [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]
            }
            foreach {end slack} $found {
                set left [expr {$slack - [path_cell_delay $cell [find_pin $end] min $corner]}]
                if {$left < 0.05 && ![dict exists $ends $end]} {
                    dict set ends $end [format "%.3f ns at %s" $left $corner]
                }
            }
        }
        # the same cell in front of those ends delays every path to them
        set room 1
        dict for {end left} $ends {
            set setup [find_timing_paths -path_delay max -corner slow -to [find_pin $end]]
            set slack [expr {[llength $setup] ? [sta::time_sta_ui [[lindex $setup 0] slack]] : 1e30}]
            if {$slack < $slow_delay + 0.1} {
                puts $report [format "delay cell %s: hold end %s has %.3f ns of setup room, under %.3f ns" \
                    $name $end $slack [expr {$slow_delay + 0.1}]]
                set room 0
            }
        }
        puts $report [format "delay cell %s (%s, %.3f ns at slow) on setup %s: %.3f ns; %d hold ends need it%s" \
            $name $ref $slow_delay $setup_end $setup_slack [dict size $ends] [expr {$room ? ", moved to them" : ", left"}]]
        dict for {end left} $ends {
            puts $report "  hold end $end without it: $left"
        }
        if {$room} {
            lappend moves [list $name $ref {*}[dict keys $ends]]
        }
    }

    # far registers with room on their outputs, read with the test ports
    # free, as the hold search above
    set relocations {}
    dict for {register miss} $far {
        lassign $miss gate string distance slack
        set clock [find_pin $register/CLK]
        set paths [find_timing_paths -path_delay max -corner slow -from $clock]
        set room [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 1e30}]
        puts $report [format "far register %s: %.0f um from %s behind %d buffers, setup %.3f ns, %.3f ns from its output%s" \
            $register $distance $gate [llength $string] $slack $room [expr {$room > 1.0 ? ", placed beside it" : ", left"}]]
        if {$room > 1.0} {
            lappend relocations [list $register $gate {*}$string]
        }
    }

    # drivers on cells that are moved keep their cells, and so does the gate
    # beside which a far register goes
    set moved [lmap move $moves {lindex $move 0}]
    foreach line $relocations {
        lappend moved {*}[lrange $line 1 end]
    }
    set drivers [lsort -unique [lmap driver $drivers {
        expr {[get_full_name [get_cells -of_objects [find_pin $driver]]] in $moved ? [continue] : $driver}
    }]]
    puts $report "drivers within the margins: [llength $drivers]"
    puts $report "delay cells moved to their hold ends: [llength $moves]"
    puts $report "far registers placed beside their gates: [llength $relocations]"

    # register inputs within 5 ps of a hold miss at either corner get a
    # delay cell in front of them where setup at the slow corner leaves room
    # for it (1.0 ns for the smallest delay cell, 0.3 ns for a buffer)
    set holds {}
    set misses {}
    foreach corner $corners {
        # a later search frees these path ends, so their figures are taken first
        foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max 0.005 \
                              -group_path_count 1000 -endpoint_path_count 1] {
            lappend misses [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]] $corner]
        }
    }
    foreach miss $misses {
        lassign $miss pin slack corner
        if {[dict exists $holds $pin]} {
            continue
        }
        if {[llength [get_ports -quiet $pin]]} {
            puts $report [format "hold %s: %.3f ns at %s, an output port, left" $pin $slack $corner]
            continue
        }
        set setup [find_timing_paths -path_delay max -corner slow -to [find_pin $pin]]
        set room [expr {[llength $setup] ? [sta::time_sta_ui [[lindex $setup 0] slack]] : 1e30}]
        set cell [expr {$room > 1.0 ? "sg13g2_dlygate4sd1_1" : ($room > 0.3 ? "sg13g2_buf_1" : "")}]
        puts $report [format "hold %s: %.3f ns at %s, setup room %.3f ns, %s" \
            $pin $slack $corner $room [expr {$cell eq "" ? "no room, left" : $cell}]]
        if {$cell ne ""} {
            dict set holds $pin $cell
        }
    }
    puts $report "register inputs within the hold margin that get a cell: [dict size $holds]"
    close $report
    set file [open $drivers_file w]
    puts $file [join $drivers \n]
    close $file
    set file [open $holds_file w]
    dict for {pin cell} $holds {
        puts $file "$pin $cell"
    }
    close $file
    set file [open $moves_file w]
    foreach move $moves {
        puts $file [join $move]
    }
    close $file
    set file [open $far_file w]
    foreach line $relocations {
        puts $file $line
    }
    close $file

    # gate pins that the antenna check still names after the rounds of
    # diodes before: on the ninth build, the ECO's third round put two
    # diodes in, and its detailed route left two gates over the ratio,
    # _21545_/A1 on req_wdata[8] (Metal3, 260.9) and a drain sequencer clock
    # gate's GATE on net27078 (Metal4, 365.2); the check credits neither
    # gate's own branch with a diode. Each such gate gets a diode of its
    # own beside it.
    check_antennas -report_file $out/reports/patch_antenna_check_$round.txt
    set file [open $out/reports/patch_antenna_check_$round.txt]
    set gates {}
    set pin ""
    while {[gets $file line] >= 0} {
        regexp {^\s*Pin:\s+(\S+)} $line -> pin
        if {[string match *VIOLATED* $line] && $pin ne ""} {
            # the report escapes brackets, which db_inst adds again
            dict set gates [string map {\\ ""} $pin] 1
        }
    }
    close $file
    set report [open $out/reports/patch.txt a]
    puts $report "gates over the antenna ratio that get a diode beside them: [dict size $gates]"
    close $report
    set file [open $antennas_file w]
    puts $file [join [dict keys $gates] \n]
    close $file
    exit
}

set report [open $out/reports/patch.txt a]
set drivers [lines $drivers_file]
set holds [lines $holds_file]
set moves [lines $moves_file]
set relocations [lines $far_file]
set antenna_gates [lines $antennas_file]
if {[llength $drivers] == 0 && [llength $holds] == 0 && [llength $moves] == 0 && [llength $relocations] == 0
        && [llength $antenna_gates] == 0} {
    close $report
    write_db $target
    exit
}

# the global routes of the present placement, to follow the changes
routing_resources
global_route -congestion_iterations 100
global_route -start_incremental
set before [net_pins]

# each delay cell on a path that misses setup is taken out, its loads
# joining its input net, and the same cell goes in front of each group of
# its hold ends that share a net
set count 0
foreach line $moves {
    set ends [lassign $line name ref]
    take_out $name
    puts $report "taken out: $name ($ref)"
    set groups {}
    foreach end $ends {
        dict lappend groups [get_full_name [get_nets -of_objects [find_pin $end]]] [find_pin $end]
    }
    dict for {net pins} $groups {
        incr count
        insert_buffer -buffer_cell $ref -load_pins $pins \
            -buffer_name patch_${round}_hold_$count -net_name patch_${round}_net_$count
        puts $report "hold: $ref in front of [llength $pins] loads of $net"
    }
}

# each far register loses the buffers in front of it and goes beside its
# gate, where legalisation finds it a site, with clock buffers from its
# leaf's driver on the way
set far_registers {}
foreach line $relocations {
    set string [lassign $line register gate]
    foreach name $string {
        take_out $name
    }
    set inst [db_inst $register]
    lassign [[db_inst $gate] getLocation] x y
    $inst setLocation $x $y
    set leaf [[$inst findITerm CLK] getNet]
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] leaf_x leaf_y
        }
    }
    set buffers [expr {int(ceil((abs($x - $leaf_x) + abs($y - $leaf_y)) / 500000.0))}]
    for {set k 0} {$k < $buffers} {incr k} {
        incr count
        set at [list [expr {($leaf_x + ($x - $leaf_x) * $k / $buffers) / 1000.0}] \
                     [expr {($leaf_y + ($y - $leaf_y) * $k / $buffers) / 1000.0}]]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [find_pin $register/CLK] -location $at \
            -buffer_name patch_${round}_buffer_$count -net_name patch_${round}_net_$count
        [[$inst findITerm CLK] getNet] setSigType CLOCK
    }
    lappend far_registers $inst
    puts $report "placed beside $gate: $register, [llength $string] buffers taken out, $buffers clock buffers from [$leaf getName]"
}

# each driver one size up, or a buffer in front of the loads of a delay cell
set changed [size_up $drivers patch_$round count $report]
lappend changed {*}$far_registers

# a delay cell in front of each register input on the hold list
foreach line $holds {
    lassign $line pin cell
    incr count
    insert_buffer -buffer_cell $cell -load_pins [find_pin $pin] \
        -buffer_name patch_${round}_hold_$count -net_name patch_${round}_net_$count
    puts $report "hold: $cell in front of $pin"
}

# a diode beside each gate on the antenna list, on its side away from the
# cell's origin, joined to the gate's net
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
foreach name $antenna_gates {
    regexp {^(.*)/([^/]+)$} $name -> gate_name mterm
    set gate [db_inst $gate_name]
    set net [[$gate findITerm $mterm] getNet]
    incr count
    set diode [odb::dbInst_create $block $diode_master patch_${round}_antenna_$count]
    $diode setOrient [$gate getOrient]
    $diode setLocation [[$gate getBBox] xMax] [lindex [$gate getLocation] 1]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend changed $diode
    puts $report "antenna: diode patch_${round}_antenna_$count beside $name on [$net getName]"
}

# insert_buffer may append to the names it is given
foreach inst [$block getInsts] {
    if {[regexp "^patch_${round}_(buffer|hold)_" [$inst getName]]} {
        lappend changed $inst
    }
}

# only the changed cells may move in legalisation, and the standard cells
# within 10 um of a far register's new place, since the logic where its
# gate stands can leave no free site for a register within reach (on the
# ninth build's top, hdr_word1[16]_reg beside _17828_); fill goes first
# and comes back once routing is done
remove_fillers
set movable $changed
set reach [ord::microns_to_dbu 10.0]
foreach register $far_registers {
    lassign [$register getLocation] far_x far_y
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        if {abs($x - $far_x) <= $reach && abs($y - $far_y) <= $reach
            && [[$inst getMaster] getType] eq "CORE"} {
            lappend movable $inst
        }
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movable $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {200 40}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# a new or resized cell at a block input can leave its gate or pin without
# the diode beside it; cells that make room are routed again below
place_block_diodes {200 40}

# nets of changed or moved cells lose their wires and are routed again
puts $report "nets routed again: [remove_changed_wires $before]"
close $report

global_route -end_incremental -congestion_report_file $out/reports/patch_${round}_congestion.rpt

finish_routing patch_$round

write_db $target
