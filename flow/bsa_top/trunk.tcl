# core clock trunk: from the pin at the southwest corner up the west channel,
# east along the band below the matcher memories, then north to the die
# centre, where all four slice clock pins are
set trunk_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set branch_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set spacing 250.0

proc clock_buffer {master name x y input} {
    set inst [clock_cell $master $name [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] $input {}]
    return [[$inst findITerm X] getNet]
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
puts "clock trunk: $index buffers over [format %.0f $travelled] um"

# hub at the die centre, so that the wires to the north and south slice
# pins and to the top's tree are of one length
set hub [clock_buffer $trunk_buffer clock_hub $centre_x $centre_y $net]

# slice branches: one buffer near each pair of slice pins, both at the same
# distance from the hub, of the trunk's cell, since a slice pin carries the
# slice's own root wire (sg13g2_buf_8 gave 0.18 ns of slew there before
# routing, 0.2 ns after, against the clock slew limit of 0.15 ns)
foreach {side pin_y} [list south $band_bottom north $band_top] {
    set offset [expr {$side eq "south" ? 12.0 : -12.0}]
    set branch [clock_buffer $trunk_buffer clock_slices_$side $centre_x [expr {$pin_y + $offset}] $hub]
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
leaf_drivers $top_tap

# the tree builder gets the tap net and hclk, so that it leaves the trunk
# as built; it splits the names at spaces, so they go as one string
set tree_nets [list [$top_tap getName] [[[$block findBTerm hclk] getNet] getName]]
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf sg13g2_buf_16 -distance_between_buffers 200 {*}$tree_options

# the tree builder can leave a sink unconnected (one gate copy of 1,297 on
# the first outline): it joins the nearest leaf net with room
set leaf_nets {}
set orphans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set input [$inst findITerm CLK]
    if {[$input getNet] eq "NULL"} {
        lappend orphans $input
    } elseif {[string match sg13g2_buf_* [[[[[$input getNet] getFirstOutput] getInst] getMaster] getName]]} {
        dict set leaf_nets [$input getNet] 1
    }
}
foreach input $orphans {
    lassign [$input getAvgXY] found x y
    set best ""
    foreach net [dict keys $leaf_nets] {
        if {[llength [$net getITerms]] > 8} {
            continue
        }
        lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $input connect $best
    puts "[[$input getInst] getName] left unconnected by the tree builder, joins [$best getName] at [ord::dbu_to_microns $best_distance] um"
}
