set start build/$::env(LEVEL)/place.odb
set corners {slow fast}
source flow/setup.tcl
source flow/buffer_strings.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# the memories' clock pins leave the core clock net, so that the tree builder
# puts them on no macro tree of their own; they join the register tree later
set memory_clocks {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
        lappend memory_clocks $iterm
    }
}
foreach iterm $memory_clocks {
    $iterm disconnect
}

# leaf drivers at the top: every clock gate is cloned so that each copy
# drives a group of up to eight registers near it through a buffer of its
# own, and each group of up to eight free registers gets a first-stage
# buffer and a buffer of the same kind behind it. Gated and free registers
# then pass the same number of stages, and every register's clock pin is
# driven by the same cell, whose slew stays within the clock slew limit
# (a gate copy, the kit's only clock gate of drive 1, driving four
# registers gave up to 255 ps at the typical corner). The tree builder
# sees only the first stages as sinks. The free registers' first stages
# stand in as clock gates while the tree is built, because the builder
# takes only clock pins as sinks, and become buffers after it.
set leaf_stage_master sg13g2_buf_4
set leaf_stages 0
proc split_by_location {iterms size} {
    set points [lmap iterm $iterms {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] == 1 || ([llength $iterms] <= $size && $width + $height <= [ord::microns_to_dbu 100.0])} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set groups [expr {max(2, ([llength $iterms] + $size - 1) / $size)}]
    set first [expr {round(double([llength $iterms]) * ($groups / 2) / $groups)}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$first - 1}]] $size] \
        [split_by_location [lrange $sorted $first end] $size]]
}

# small clusters, left where the registers are sparse, join the nearest
# cluster within 80 um that stays within the limit, since a driver of one
# or two registers comes out 0.1 to 0.15 ns before one of six
proc merge_small {clusters small limit} {
    set centres {}
    foreach cluster $clusters {
        set x 0
        set y 0
        foreach iterm $cluster {
            lassign [$iterm getAvgXY] found pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        lappend centres [list [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]]
    }
    set order {}
    for {set index 0} {$index < [llength $clusters]} {incr index} {
        lappend order [list [llength [lindex $clusters $index]] $index]
    }
    foreach entry [lsort -integer -index 0 $order] {
        set index [lindex $entry 1]
        set cluster [lindex $clusters $index]
        if {[llength $cluster] == 0 || [llength $cluster] > $small} {
            continue
        }
        lassign [lindex $centres $index] x y
        set best ""
        for {set other 0} {$other < [llength $clusters]} {incr other} {
            set size [llength [lindex $clusters $other]]
            if {$other == $index || $size == 0 || $size + [llength $cluster] > $limit} {
                continue
            }
            lassign [lindex $centres $other] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        if {$best ne "" && $best_distance <= [ord::microns_to_dbu 80.0]} {
            lset clusters $best [concat [lindex $clusters $best] $cluster]
            lset clusters $index {}
        }
    }
    return [lsearch -all -inline -not $clusters {}]
}

proc place_at_centre {inst iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$x / [llength $iterms] - [$master getWidth] / 2}] [expr {$y / [llength $iterms] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# a clock cell at x y (dbu), its input on the net input and its output on
# a new net of its name, to which the loads move
proc clock_cell {master name x y input loads {in A} {out X}} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm $in] connect $input
    [$inst findITerm $out] connect $output
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    return $inst
}

# the second stage of a leaf: a buffer amid its registers, on the net that
# the first stage drives
proc leaf_buffer {net loads} {
    set inst [clock_cell [[ord::get_db] findMaster $::leaf_stage_master] clkdrv_[incr ::leaf_stages] 0 0 $net $loads]
    place_at_centre $inst $loads
    return $inst
}

# a first stage (a gate copy or a stand-in) and its second stage
proc leaf_cell {master name net loads} {
    set inst [clock_cell $master $name 0 0 $net {} CLK GCLK]
    place_at_centre $inst $loads
    leaf_buffer [[$inst findITerm GCLK] getNet] $loads
    return $inst
}

proc leaf_drivers {net} {
    set block [ord::get_db_block]
    set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
    set driver [$net getFirstOutput]
    set free {}
    set clones 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {$master eq $gate_master} {
            set output [$inst findITerm GCLK]
            set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
            set clusters [merge_small [split_by_location $loads 8] 3 8]
            place_at_centre $inst [lindex $clusters 0]
            leaf_buffer [$output getNet] [lindex $clusters 0]
            set index 0
            foreach cluster [lrange $clusters 1 end] {
                set clone [leaf_cell $gate_master "[$inst getName]_leaf[incr index]" $net $cluster]
                [$clone findITerm GATE] connect [[$inst findITerm GATE] getNet]
                [$clone findITerm SCE] connect [[$inst findITerm SCE] getNet]
                incr clones
            }
            dict set ::leaf_groups [$inst getName] [concat {*}$clusters]
        } elseif {[$master isSequential] && ![$master isBlock]} {
            lappend free $iterm
        }
    }
    set index 0
    foreach cluster [merge_small [split_by_location $free 8] 4 8] {
        leaf_cell $gate_master clkleaf_stand_in_[incr index] $net $cluster
        dict lappend ::leaf_groups free {*}$cluster
    }
    puts "leaf drivers on [$net getName]: $clones gate copies, $index drivers for [llength $free] free registers"
}

# the stand-ins become buffers of the given cell
proc free_leaf_buffers {master} {
    set block [ord::get_db_block]
    set buffer [[ord::get_db] findMaster $master]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^clkleaf_stand_in_([0-9]+)$} $name -> index]} {
            set input [[$inst findITerm CLK] getNet]
            set output [[$inst findITerm GCLK] getNet]
            set location [$inst getLocation]
            odb::dbInst_destroy $inst
            set inst [odb::dbInst_create $block $buffer clkleaf_$index]
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $input
            [$inst findITerm X] connect $output
            [$inst findITerm VDD] connect [$block findNet VDD]
            [$inst findITerm VSS] connect [$block findNet VSS]
        } elseif {[string match clkleaf_* $name] && [[$inst getMaster] getName] ne $master} {
            $inst swapMaster $buffer
        }
    }
}

# registers grouped by leaf kind, with their mean slow late arrival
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
    if {$found eq ""} {
        error "clock balance: $name has no slow-corner arrival of core_clk"
    }
    return $found
}
proc leaf_group_means {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set means {}
    dict for {name iterms} $::leaf_groups {
        set times [lmap iterm $iterms {
            late_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }]
        dict set means $name [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    return $means
}

# the free registers' first stage is the cell whose registers come closest
# to the gated registers' mean
proc choose_leaf_buffer {masters} {
    set best ""
    foreach master $masters {
        free_leaf_buffers $master
        set means [leaf_group_means]
        set sum 0.0
        set count 0
        dict for {name entry} $means {
            if {$name ne "free"} {
                set sum [expr {$sum + [lindex $entry 0] * [lindex $entry 1]}]
                incr count [lindex $entry 1]
            }
        }
        set gap [expr {[lindex [dict get $means free] 0] - $sum / $count}]
        puts [format "free leaf %s: free registers %.3f ns, gated registers %.3f ns" $master [lindex [dict get $means free] 0] [expr {$sum / $count}]]
        if {$best eq "" || abs($gap) < abs([lindex $best 1])} {
            set best [list $master $gap]
        }
    }
    free_leaf_buffers [lindex $best 0]
    return [lindex $best 0]
}

# leaves of eight at most, the liberty fanout limit
set tree_options {-buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_enable
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -balance_levels -apply_ndr none -dont_use_dummy_load}
set leaf_groups {}
if {$level eq "bsa_slice"} {
    clock_tree_synthesis -root_buf sg13g2_buf_16 -distance_between_buffers 100 {*}$tree_options
} else {
    source flow/bsa_top/trunk.tcl
}

# a clock net over the fanout limit, as the builder leaves some small gated
# trees, gets its loads split by location under buffers of its own driver
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
        continue
    }
    set loads [lsearch -all -inline -not [$net getITerms] $driver]
    if {[llength $loads] <= 8} {
        continue
    }
    set master [[$driver getInst] getMaster]
    set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [$iterm getAvgXY] 1]}]]
    set groups [expr {([llength $sorted] + 7) / 8}]
    set size [expr {([llength $sorted] + $groups - 1) / $groups}]
    for {set index 0} {$index < $groups} {incr index} {
        set group [lmap entry [lrange $sorted [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] {lindex $entry 0}]
        set name "[$net getName]_split$index"
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        set x 0
        set y 0
        foreach iterm $group {
            lassign [$iterm getAvgXY] found pin_x pin_y
            incr x $pin_x
            incr y $pin_y
            $iterm disconnect
            $iterm connect $output
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        [$buffer findITerm VDD] connect [$block findNet VDD]
        [$buffer findITerm VSS] connect [$block findNet VSS]
    }
    puts "[$net getName]: [llength $loads] loads split under $groups buffers"
}

# the tree builder hangs a few sinks on a net one level above the leaf
# buffers, beside them, so that their registers are clocked a buffer early
# (0.13 ns at the slow corner on the first routed slice): each gets a
# buffer of its own, of the leaf buffers' cell, beside it. The slice's
# sinks are its registers, the top's its leaf drivers.
set count 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" ||
            ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set leaf ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_buf_* [$master getName]]} {
            set leaf $master
        } elseif {[$master isSequential] && ![$master isBlock] &&
                ($level eq "bsa_top" || ![string match *lgcp* [$master getName]])} {
            lappend sinks $iterm
        }
    }
    if {$leaf eq ""} {
        continue
    }
    foreach iterm $sinks {
        set name clkbuf_level_[incr count]
        set buffer [odb::dbInst_create $block $leaf $name]
        set output [odb::dbNet_create $block clknet_level_$count]
        $output setSigType CLOCK
        $buffer setLocation {*}[[$iterm getInst] getLocation]
        $buffer setPlacementStatus PLACED
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        [$buffer findITerm VDD] connect [$block findNet VDD]
        [$buffer findITerm VSS] connect [$block findNet VSS]
        $iterm connect $output
        puts "[[$iterm getInst] getName] from [$net getName] under $name"
    }
}

# the top's free leaf buffer, and its leaf groups as built
if {$level eq "bsa_top"} {
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    choose_leaf_buffer {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1}
    file mkdir $out/reports
    set file [open $out/reports/clock_groups.txt w]
    dict for {name entry} [leaf_group_means] {
        puts $file [format "%-60s %5d registers, slow late arrival mean %.3f min %.3f max %.3f ns" $name [lindex $entry 1] \
            [lindex $entry 0] {*}[lrange $entry 2 3]]
    }
    close $file
}

# each memory clock pin gets a buffer beside it, fed from the nearest net
# one level above the leaf buffers that has room and no clock gate upstream,
# so that the memory is clocked with its registers and its clock pin sees a
# short wire; at the top, that net is a free leaf's first stage, and the
# buffer is of the second stages' cell
proc ungated {net} {
    while {true} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return true
        }
        if {![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            return false
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
set leaf_inputs {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" ||
            ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] || ![ungated $net] ||
            ($level eq "bsa_top" && ![string match clkdrv_* [[$driver getInst] getName]])} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            dict set leaf_inputs [[[$driver getInst] findITerm A] getNet] [[$driver getInst] getMaster]
            break
        }
    }
}
foreach iterm $memory_clocks {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach net [dict keys $leaf_inputs] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getITerms]] > 8} {
            continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set buffer [odb::dbInst_create $block [dict get $leaf_inputs $best] clkbuf_$name]
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $output
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $iterm connect $output
    puts "$name from [$best getName], [ord::dbu_to_microns $best_distance] um"
}

if {$level eq "bsa_top"} {
    source flow/bsa_top/balance.tcl
}

# port budgets now count from the propagated tree
set ::clock_tree_built 1
read_sdc constraints/${level}_flow.sdc
estimate_parasitics -placement
file mkdir $out/reports
report_clock_skew > $out/reports/cts_clock.txt
report_clock_latency >> $out/reports/cts_clock.txt

# the gate copies' enables fan out across the band, so they get buffered,
# with placement's transition limit of 0.75 ns in force (without it, the
# repair strung sg13g2_buf_1 chains with routed slews up to 1.45 ns)
if {$level eq "bsa_top"} {
    set_max_transition 0.75 [current_design]
    repair_design
}

# setup, then hold at both corners with a small margin
repair_timing -setup -setup_margin 0.3 -repair_tns 100
if {[remove_buffer_strings 8]} {
    repair_timing -setup -setup_margin 0.3 -repair_tns 100
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement -max_displacement {2000 400}
check_placement -verbose

set timing $out/reports/cts_timing.txt
report_wns -digits 3 > $timing
report_tns -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_checks -path_delay max -format end -group_path_count 5 >> $timing
report_checks -path_delay min -format end -group_path_count 5 >> $timing
report_checks -path_delay max -group_path_count 2 -fields {slew capacitance fanout} -digits 3 >> $timing
report_checks -path_delay min -group_path_count 2 -fields {slew capacitance fanout} -digits 3 >> $timing

write_db $out/cts.odb
