set corner $::env(CORNER)

# the view is written under the flow constraints, so its input checks are
# measured under them too
if {![info exists ::env(MODE)]} {
    set ::env(MODE) flow
}
source scripts/flat_design.tcl

# drive delay of a port in a reported path, from its last "(in)" line
proc drive_delay {text port} {
    set delay ""
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+) \(in\)$} $line -> value name] && $name eq $port} {
            set delay $value
        }
    }
    if {$delay eq ""} {
        puts "Error: no drive delay of $port in\n$text"
        exit 1
    }
    return $delay
}

# drive delay of each clock port as its registers see it
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 6
set clock_ports {}
set clock_drive {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    dict set clock_ports $name $port
    foreach {edge option} {^ -rise_to v -fall_to} {
        foreach side {max min} {
            foreach end [find_timing_paths $option $clock -path_delay $side -group_path_count 10 -endpoint_path_count 1] {
                if {[$end is_check]} {
                    sta::redirect_string_begin
                    sta::report_path_end $end
                    dict set clock_drive [list $name $edge $side] [drive_delay [sta::redirect_string_end] $port]
                }
            }
        }
    }
}

# worst setup and hold margin of every input and transition against each
# clock edge, with the derates in force. Both ends are measured from the
# block's pins: the driving cells of the data and clock ports are left
# out, because the reader puts its own drivers on the same pins and would
# count them twice.
set margins {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in [dict values $clock_ports]} {
        continue
    }
    foreach rf {rise fall} {
        foreach side {max min} {
            set data_drive ""
            set ends [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
            foreach end $ends {
                if {[$end is_unconstrained] || [$end is_output_delay]} {
                    continue
                }
                set edge [$end target_clk_edge]
                if {$edge eq "NULL" || $edge eq ""} {
                    continue
                }
                set clock [get_name [$edge clock]]
                set clock_edge [$edge transition]

                set key [list $clock $clock_edge $side]
                if {![dict exists $clock_drive $key]} {
                    puts "Error: no drive delay measured for $key"
                    exit 1
                }
                if {$data_drive eq ""} {
                    sta::redirect_string_begin
                    sta::report_path_end $end
                    set data_drive [drive_delay [sta::redirect_string_end] $name]
                }

                set path [$end path]
                set data [expr {([$end data_arrival_time] - [[$path start_path] arrival]) * 1e9 - $data_drive}]
                set latency [expr {([[$end target_clk_path] arrival] - [$edge time]) * 1e9 - [dict get $clock_drive $key]}]
                set check [expr {[$end margin] * 1e9}]
                set margin [expr {$side eq "max" ? $data - $latency + $check : $latency - $data + $check}]
                set entry [list $name $clock $clock_edge $side $rf]
                if {![dict exists $margins $entry] || $margin > [lindex [dict get $margins $entry] 0]} {
                    dict set margins $entry [list $margin [get_full_name [$end pin]] [$end is_path_delay]]
                }
            }
        }
    }
}
puts "$corner: [dict size $margins] derated input margins from the flat netlists"

# clock-to-output delays, nominal since the reader derates these arcs
# itself, and without the clock port's drive delay, as for the inputs. A
# set_load changed now would not reach the nets already reduced from the
# parasitics, so the delays are taken at the constraints' load and each
# table is read at the same load.
unset_timing_derate
set nominal_drive {}
foreach {name port} $clock_ports {
    foreach {edge option} {^ -rise_to v -fall_to} {
        foreach end [find_timing_paths $option [get_clocks $name] -path_delay max -group_path_count 10 -endpoint_path_count 1] {
            if {[$end is_check]} {
                sta::redirect_string_begin
                sta::report_path_end $end
                dict set nominal_drive [list $name $edge] [drive_delay [sta::redirect_string_end] $port]
            }
        }
    }
}
puts "$corner: nominal clock drive delays $nominal_drive"

set delays {}
set earliest {}
set external {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    dict set external $name [expr {[sta::port_ext_pin_cap $port max] * 1e12}]
    foreach rf {rise fall} {
        foreach side {max min} {
            foreach end [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 10 -endpoint_path_count 10] {
                if {[$end is_unconstrained] || ![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [[$end path] tag] -> clock edge]} {
                    continue
                }
                set delay [expr {[$end data_arrival_time] * 1e9 - [dict get $nominal_drive [list $clock $edge]]}]
                set entry [list $name $clock $edge $rf]
                if {$side eq "max" && (![dict exists $delays $entry] || $delay > [dict get $delays $entry])} {
                    dict set delays $entry $delay
                }
                if {$side eq "min" && (![dict exists $earliest $entry] || $delay < [dict get $earliest $entry])} {
                    dict set earliest $entry $delay
                }
            }
        }
    }
}

# the view carries one delay for both checks, so a port whose early and
# late paths differ is timed optimistically for hold by the difference
dict for {entry delay} $delays {
    if {[dict exists $earliest $entry] && $delay - [dict get $earliest $entry] > 0.005} {
        puts [format "spread: %s %.3f ns between late and early path" $entry [expr {$delay - [dict get $earliest $entry]}]]
    }
}

# value of a one-axis table at a load, linear between and beyond its points
proc table_value {index values load} {
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# the view with its input checks replaced and its output delay tables moved
# to the flat delays, every other line as written
set types {setup_rising {^ max} hold_rising {^ min} setup_falling {v max} hold_falling {v min}}
set launches {rising_edge ^ falling_edge v}
set source [open $::env(VIEW)]
set target [open $::env(TARGET).tmp w]
set replaced 0
set moved 0
set kept {}
set pin ""
set related ""
set type ""
while {[gets $source line] >= 0} {
    if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
        set related ""
        set type ""
        set pin_load ""
    }
    regexp {^\s*capacitance : ([0-9.]+);} $line -> pin_load
    regexp {^\s*related_pin : "(.+)";} $line -> related
    regexp {^\s*timing_type : (\w+);} $line -> type
    if {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> rf] && [dict exists $types $type]} {
        puts $target $line
        gets $source line
        lassign [dict get $types $type] clock_edge side
        set entry [list $pin $related $clock_edge $side $rf]
        if {![dict exists $margins $entry]} {
            lappend kept $entry
            puts $target $line
            continue
        }
        regexp {values\("(.+)"\)} $line -> nominal
        set margin [lindex [dict get $margins $entry] 0]
        puts $target [regsub {values\(".+"\)} $line [format {values("%.5f")} $margin]]
        puts [format "%-5s %-14s %-9s %-4s %-5s %9.5f %9.5f %+8.5f  %s" $corner $pin $related $side $rf \
            $nominal $margin [expr {$margin - $nominal}] [lindex [dict get $margins $entry] 1]]
        dict unset margins $entry
        incr replaced
        continue
    }
    if {[regexp {^\s*cell_(rise|fall)\(} $line -> rf] && [dict exists $launches $type]} {
        set entry [list $pin $related [dict get $launches $type] $rf]
        if {![dict exists $delays $entry]} {
            puts "Error: no flat delay for the arc $entry"
            exit 1
        }
        puts $target $line
        while {[gets $source line] >= 0 && ![regexp {^(\s*values\(")(.+)("\);.*)$} $line -> head numbers tail]} {
            regexp {index_1\("(.+)"\)} $line -> index
            puts $target $line
        }
        set numbers [lmap value [split $numbers ,] {string trim $value}]
        set load [expr {$pin_load + [dict get $external $pin]}]
        set old [table_value [lmap value [split $index ,] {string trim $value}] $numbers $load]
        set new [dict get $delays $entry]
        puts $target "$head[join [lmap value $numbers {format %.5f [expr {$value + $new - $old}]}] ,]$tail"
        puts [format "%-5s %-14s %-9s %-4s %-5s %9.5f %9.5f %+8.5f  at %.4f pF" $corner $pin $related out $rf \
            $old $new [expr {$new - $old}] $load]
        dict unset delays $entry
        incr moved
        continue
    }
    puts $target $line
}
close $source
close $target

set missing [dict merge $margins $delays]
puts "$corner: $replaced check values replaced, $moved output delay tables moved, [llength $kept] kept as written, [dict size $missing] measured without an arc in the view"
foreach entry $kept {
    puts "kept: $entry"
}
dict for {entry value} $missing {
    puts "no arc: $entry $value"
}

# a path that the view has no arc for would go untimed by its reader
if {[dict size $missing]} {
    puts "Error: [dict size $missing] measured arcs are missing from $::env(VIEW)"
    exit 1
}
file rename -force $::env(TARGET).tmp $::env(TARGET)
