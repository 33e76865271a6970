# core clock trunk: from the pin at the southwest corner up the west channel,
# east along the band below the matcher memories, then north to the die
# centre, where all four slice clock pins are
set trunk_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set branch_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set spacing 250.0

proc clock_buffer {master name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    return $output
}

# landmarks, found from the slices, the memories and the clock pin
set slices {}
set slice_pins {}
set memory_bottom ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "bsa_slice"} {
        lappend slices $inst
        lappend slice_pins [$inst findITerm core_clk]
    } elseif {[string match RM_IHPSG13_1P_* $master]} {
        set bottom [ord::dbu_to_microns [[$inst getBBox] yMin]]
        if {$memory_bottom eq "" || $bottom < $memory_bottom} {
            set memory_bottom $bottom
        }
    }
}
set west_edge [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set slice_west [tcl::mathfunc::min {*}[lmap inst $slices {ord::dbu_to_microns [[$inst getBBox] xMin]}]]
set middle [ord::dbu_to_microns [expr {[[$block getDieArea] yMax] / 2}]]
set band_bottom 0.0
set band_top 1e9
foreach inst $slices {
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box yMax]] < $middle} {
        set band_bottom [expr {max($band_bottom, [ord::dbu_to_microns [$box yMax]])}]
    } else {
        set band_top [expr {min($band_top, [ord::dbu_to_microns [$box yMin]])}]
    }
}
set centre_x [expr {[tcl::mathop::+ {*}[lmap iterm $slice_pins {ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]}]] / 4.0}]
set centre_y [expr {($band_bottom + $band_top) / 2.0}]
set channel_x [expr {($west_edge + $slice_west) / 2.0}]
set run_y [expr {($band_bottom + $memory_bottom) / 2.0}]
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
set pin_y [ord::dbu_to_microns [[[lindex [$clock_port getBPins] 0] getBBox] yMin]]

# buffers every 250 um along the route; the top's own registers and clock
# gates move to the net that the top's tree is built under
set route [list $channel_x $pin_y $channel_x $run_y $centre_x $run_y $centre_x $centre_y]
set loads [lsearch -all -inline -not [$port_net getITerms] [$port_net getFirstOutput]]
set net $port_net
set travelled 0.0
set index 0
set next_at 20.0
set previous_x $channel_x
set previous_y $pin_y
foreach {x y} [lrange $route 2 end] {
    set length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    while {$next_at <= $travelled + $length} {
        set fraction [expr {($next_at - $travelled) / $length}]
        set net [clock_buffer $trunk_buffer clock_trunk_[incr index] \
            [expr {$previous_x + $fraction * ($x - $previous_x)}] [expr {$previous_y + $fraction * ($y - $previous_y)}] $net]
        set next_at [expr {$next_at + $spacing}]
    }
    set travelled [expr {$travelled + $length}]
    set previous_x $x
    set previous_y $y
}
set hub $net
puts "clock trunk: $index buffers over [format %.0f $travelled] um, ending at [format {%.1f %.1f} $centre_x $centre_y]"

# slice branches: one buffer near each pair of slice pins, both at the same
# distance from the hub
foreach {side pin_y} [list south $band_bottom north $band_top] {
    set offset [expr {$side eq "south" ? 12.0 : -12.0}]
    set branch [clock_buffer $branch_buffer clock_slices_$side $centre_x [expr {$pin_y + $offset}] $hub]
    foreach iterm $slice_pins {
        if {abs([ord::dbu_to_microns [lindex [$iterm getAvgXY] 2]] - $pin_y) < 5.0} {
            $iterm disconnect
            $iterm connect $branch
        }
    }
}

# the top's own tree hangs under a root buffer at the hub
set top_tap [clock_buffer $branch_buffer clock_top_root $centre_x $centre_y $hub]
foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] getName] ne "bsa_slice"} {
        $iterm disconnect
        $iterm connect $top_tap
    }
}

# the tree builder gets the tap net, the clock gates' outputs and hclk, so
# that it leaves the trunk as built; it splits the names at spaces, so they
# go as one string
set tree_nets [list [$top_tap getName] [[[$block findBTerm hclk] getNet] getName]]
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf sg13g2_buf_16 -distance_between_buffers 100 {*}$tree_options

# the tree builder puts the clock gates' inputs on a tree of their own, as
# sinks level with the registers' leaf buffers, so a gate's registers come
# one gate and its short subtree behind that level, about 0.5 ns before the
# registers on the free tree. Registers are grouped by the clock gate above
# them; buffers go in front of the gates' tree, then in front of each gate
# that stays early, until each group's mean is within a buffer of the free
# registers' mean. Arrivals are the slow corner's late rise arrivals.
proc clock_groups {net gate} {
    set groups {}
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set below [clock_groups [[$inst findITerm X] getNet] $gate]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set below [clock_groups [[$inst findITerm GCLK] getNet] [$inst getName]]
        } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            set below [dict create $gate [list "[$inst getName]/[[$iterm getMTerm] getName]"]]
        } else {
            continue
        }
        dict for {name pins} $below {
            dict lappend groups $name {*}$pins
        }
    }
    return $groups
}
proc late_arrival {name} {
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set paths [$vertex path_iterator rise max]
    set found ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ slow \S+ core_clk \^ \(clock prop\)} [$path tag]]} {
            set found [expr {[$path arrival] * 1e9}]
            break
        }
    }
    $paths finish
    return $found
}
proc group_means {groups} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set means {}
    dict for {name pins} $groups {
        set times {}
        foreach pin $pins {
            set time [late_arrival $pin]
            if {$time eq ""} {
                error "clock balance: $pin has no slow-corner arrival of core_clk"
            }
            lappend times $time
        }
        dict set means $name [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
    }
    return $means
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# the loads on the tap net whose subtrees hold clock gates and no free register
set groups [clock_groups $top_tap free]
set gate_roots {}
foreach iterm [$top_tap getITerms] {
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        continue
    }
    set below [clock_groups [[[$iterm getInst] findITerm X] getNet] free]
    if {[dict size $below] && ![dict exists $below free]} {
        lappend gate_roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
puts "clock gates: [expr {[dict size $groups] - 1}], trees of gates only under [llength $gate_roots] tap loads"

set step 0.06
for {set round 0} {$round < 8 && [llength $gate_roots]} {incr round} {
    set means [group_means $groups]
    set free [lindex [dict get $means free] 0]
    set sum 0.0
    set count 0
    set latest 0.0
    dict for {name entry} $means {
        if {$name ne "free"} {
            set sum [expr {$sum + [lindex $entry 0] * [lindex $entry 1]}]
            incr count [lindex $entry 1]
            set latest [expr {max($latest, [lindex $entry 0])}]
        }
    }
    set gated [expr {$sum / $count}]
    puts [format "gated branches %d: free registers %.3f ns, gated registers %.3f ns, latest gate's %.3f ns" \
        $round $free $gated $latest]
    # a buffer here delays every gate by about 0.1 ns, the latest one too
    if {$free - $gated < $step || $latest + 0.1 > $free + $step} {
        break
    }
    set root [$block findInst [lindex [split [lindex $gate_roots 0] /] 0]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap pin $gate_roots {get_pins $pin}] \
        -location [lmap value [$root getLocation] {ord::dbu_to_microns $value}] -buffer_name clock_gates_delay$round
}
for {set round 0} {$round < 6} {incr round} {
    set means [group_means $groups]
    set free [lindex [dict get $means free] 0]
    set early {}
    dict for {name entry} $means {
        if {$name ne "free" && $free - [lindex $entry 0] >= $step} {
            lappend early $name
        }
    }
    puts [format "clock gates %d: free registers %.3f ns, %d gates early by more than %.2f ns" $round $free [llength $early] $step]
    if {![llength $early]} {
        break
    }
    foreach name $early {
        set gate [$block findInst $name]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/CLK] \
            -location [lmap value [$gate getLocation] {ord::dbu_to_microns $value}] -buffer_name clock_gate_delay$round
    }
}
file mkdir $out/reports
set file [open $out/reports/clock_groups.txt w]
dict for {name entry} [group_means $groups] {
    puts $file [format "%-60s %5d registers, mean late arrival %.3f ns" $name [lindex $entry 1] [lindex $entry 0]]
}
close $file

# balance: the slices' registers sit their own insertion delay (from the
# slice's timing view, midway between its earliest and latest register)
# behind their pins, and buffers go on the shorter side, at the hub, until
# the two means are within half a buffer
set view [open build/bsa_slice/views/bsa_slice_slow.lib]
set text [read $view]
close $view
set pattern {_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
foreach side {min max} {
    regexp $side$pattern $text -> tree($side)
}
set slice_insertion [expr {($tree(min) + $tree(max)) / 2.0}]
puts [format "slice insertion from its view: %.3f to %.3f ns, mid %.3f ns" $tree(min) $tree(max) $slice_insertion]
proc clock_means {} {
    global slice_pins slice_insertion
    estimate_parasitics -placement
    lassign [::clock_arrival::measure core_clk] name pins means
    set top [expr {[dict get $means slow] * 1e9}]
    set slice 0.0
    foreach iterm $slice_pins {
        set pin [sta::find_pin [[$iterm getInst] getName]/core_clk]
        set slice [expr {$slice + [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk slow] * 1e9 / 4.0}]
    }
    return [list $top [expr {$slice + $slice_insertion}]]
}
for {set round 0} {$round < 12} {incr round} {
    lassign [clock_means] top_mean slice_mean
    puts [format "clock balance %d: top registers %.3f ns, slice registers %.3f ns" $round $top_mean $slice_mean]
    if {abs($top_mean - $slice_mean) < 0.06} {
        break
    }
    if {$top_mean < $slice_mean} {
        insert_buffer -net [$top_tap getName] -buffer_cell sg13g2_buf_8 -location [list $centre_x $centre_y] -buffer_name clock_top_delay$round
    } else {
        foreach side {south north} {
            set branch [$block findInst clock_slices_$side]
            set location [lmap value [$branch getLocation] {ord::dbu_to_microns $value}]
            insert_buffer -net [[[$branch findITerm X] getNet] getName] -buffer_cell sg13g2_buf_8 \
                -location $location -buffer_name clock_slices_${side}_delay$round
        }
    }
}
