set start build/$::env(LEVEL)/place.odb
set corners {slow fast}
source flow/setup.tcl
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

# leaves of eight at most, the liberty fanout limit
set tree_options {-buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_enable
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -balance_levels -apply_ndr none -dont_use_dummy_load}
if {$level eq "bsa_slice"} {
    clock_tree_synthesis -root_buf sg13g2_buf_16 -distance_between_buffers 100 {*}$tree_options
} else {
    source flow/bsa_top/trunk.tcl
}
repair_clock_nets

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

# in the slice, the tree builder hangs a few registers on a net one level
# above the leaf buffers, beside them, so that they are clocked a buffer
# early (0.13 ns at the slow corner on the routed slice, the slice's
# earliest registers): each gets a buffer of its own, of the leaf buffers'
# cell, beside it
if {$level eq "bsa_slice"} {
    set count 0
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" ||
                ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set leaf ""
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_buf_* [$master getName]]} {
                set leaf $master
            } elseif {[$master isSequential] && ![string match *lgcp* [$master getName]]} {
                lappend registers $iterm
            }
        }
        if {$leaf eq ""} {
            continue
        }
        foreach iterm $registers {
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
}

# each memory clock pin gets a buffer beside it, fed from the nearest net
# one level above the leaf buffers that has room and no clock gate upstream,
# so that the memory is clocked with its registers and its clock pin sees a
# short wire
proc ungated {net} {
    while {true} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return true
        }
        if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return false
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
set leaf_inputs {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" ||
            ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] || ![ungated $net]} {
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

# port budgets now count from the propagated tree
set ::clock_tree_built 1
read_sdc constraints/${level}_flow.sdc
estimate_parasitics -placement
file mkdir $out/reports
report_clock_skew > $out/reports/cts_clock.txt
report_clock_latency >> $out/reports/cts_clock.txt

# setup, then hold at both corners with a small margin
repair_timing -setup -setup_margin 0.3 -repair_tns 100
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
