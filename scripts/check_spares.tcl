set level $::env(LEVEL)

# planned spares of each level: core groups, core groups without a flop
# (the top's west channel), fabric flops
set plan {
    bsa_slice {groups 32 without_flop 0 fabric 0}
    bsa_top   {groups 82 without_flop 6 fabric 4}
}
set reach 150.0
set metal_revision 0x01
set kinds {
    nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
    inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1
    mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 buf sg13g2_buf_4 delay sg13g2_dlygate4sd1_1
    flop sg13g2_sdfrbpq_1 tielo sg13g2_tielo tiehi sg13g2_tiehi
}
set chains [dict get {bsa_slice {0 core_clk 1 core_clk} bsa_top {8 core_clk 9 core_clk 10 core_clk 11 hclk}} $level]

set misses {}
proc miss {what item} {
    dict lappend ::misses $what $item
}
proc finish {} {
    global level input misses
    if {![dict size $misses]} {
        puts "spares $level $input: PASS"
        exit 0
    }
    set reasons {}
    dict for {what items} $misses {
        if {$items eq "{}"} {
            lappend reasons $what
            continue
        }
        set shown [join [lrange $items 0 2] ", "]
        if {[llength $items] > 3} {
            append shown ", ..."
        }
        lappend reasons "$what ([llength $items]: $shown)"
    }
    puts "spares $level $input: FAIL: [join $reasons {; }]"
    exit 1
}

# input: a stage database, or a final netlist on the kit's views
if {[info exists ::env(ODB)]} {
    set input $::env(ODB)
    set placed 1
} elseif {[info exists ::env(NETLIST)]} {
    set input $::env(NETLIST)
    set placed 0
} else {
    set input "(no input)"
    miss "no input" "ODB or NETLIST unset"
    finish
}
if {![dict exists $plan $level]} {
    miss "unknown level" $level
    finish
}
if {![file readable $input]} {
    miss "cannot read" $input
    finish
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/bsa_slice/views"}]
if {[catch {
    if {$placed} {
        read_db $input
    } else {
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $platform/lef/sg13g2_stdcell.lef
        read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
        read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
        if {$level eq "bsa_top"} {
            read_lef $sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
            read_lef $views/bsa_slice.lef
            read_liberty $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
            read_liberty $views/bsa_slice_slow.lib
        }
        read_verilog $input
        link_design $level
    }
} message]} {
    miss "cannot load" [string range $message 0 200]
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    miss "cannot load" "no block $level in $input"
    finish
}
if {[info exists ::env(CASE)] && [catch {source $::env(CASE)} message]} {
    miss "case stopped" [string range $message 0 200]
    finish
}

# spares, revision cells and logic cells, by name
set groups {}
set fabric {}
set revision_cells {}
set logic {}
set cell_area 0.0
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {[regexp {^spare_(\d\d)_(\w+)$} $name -> group kind]} {
        dict set groups $group $kind $inst
    } elseif {[regexp {^spare_fabric_(\w+)$} $name -> kind]} {
        dict set fabric $kind $inst
    } elseif {[string match spare_* $name]} {
        miss "unknown spare" $name
    } elseif {[string match u_revision.* $name]} {
        dict set revision_cells $name $inst
        continue
    } else {
        lappend logic $inst
        continue
    }
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
}

# count and mix
set planned [dict get $plan $level groups]
set numbers {}
for {set index 0} {$index < $planned} {incr index} {
    lappend numbers [format %02d $index]
}
foreach number $numbers {
    if {![dict exists $groups $number]} {
        miss "missing group" spare_$number
    }
}
set flop_groups 0
dict for {number cells} $groups {
    if {$number ni $numbers} {
        miss "unplanned group" spare_$number
    }
    foreach {kind master} $kinds {
        if {![dict exists $cells $kind]} {
            if {$kind ne "flop"} {
                miss "missing spare" spare_${number}_$kind
            }
            continue
        }
        set found [[[dict get $cells $kind] getMaster] getName]
        if {$found ne $master} {
            miss "wrong master" "spare_${number}_$kind $found"
        }
    }
    foreach kind [dict keys $cells] {
        if {![dict exists $kinds $kind]} {
            miss "unknown spare" spare_${number}_$kind
        }
    }
    if {[dict exists $cells flop]} {
        incr flop_groups
    }
}
set without_flop [expr {[dict size $groups] - $flop_groups}]
if {$without_flop != [dict get $plan $level without_flop]} {
    miss "$without_flop groups without a flop, [dict get $plan $level without_flop] planned" {}
}
set fabric_flops [dict get $plan $level fabric]
set fabric_kinds {}
for {set index 0} {$index < $fabric_flops} {incr index} {
    lappend fabric_kinds flop_$index sg13g2_sdfrbpq_1
}
if {$fabric_flops} {
    lappend fabric_kinds tielo sg13g2_tielo tiehi sg13g2_tiehi
}
foreach {kind master} $fabric_kinds {
    if {![dict exists $fabric $kind]} {
        miss "missing spare" spare_fabric_$kind
    } elseif {[set found [[[dict get $fabric $kind] getMaster] getName]] ne $master} {
        miss "wrong master" "spare_fabric_$kind $found"
    }
}
foreach kind [dict keys $fabric] {
    if {![dict exists $fabric_kinds $kind]} {
        miss "unknown spare" spare_fabric_$kind
    }
}

# connections: the tie cell that drives a pin, the port that a pin traces
# back to, and whether an output drives anything
proc tie_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    return [expr {$master in {sg13g2_tielo sg13g2_tiehi} ? $master : ""}]
}
proc port_of {iterm passes} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 500} {incr depth} {
        if {$net eq "NULL"} {
            return "no net"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "no driver on [$net getName]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set through ""
        foreach {pattern pin} $passes {
            if {[string match $pattern $master]} {
                set through $pin
                break
            }
        }
        if {$through eq ""} {
            return "[$inst getName] ($master)"
        }
        set net [[$inst findITerm $through] getNet]
    }
    return "a loop"
}
set clock_passes {sg13g2_buf_* A sg13g2_*lgcp_* CLK}
set buffer_passes {sg13g2_buf_* A sg13g2_dlygate* A}
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc loaded {iterm} {
    set net [$iterm getNet]
    return [expr {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)}]
}

# scan chains from their scan_in ports, through buffers and hold cells
proc scan_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set next [[output_of $inst] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[scan_sinks $next]
            }
        } else {
            lappend found $iterm
        }
    }
    return [concat $found [$net getBTerms]]
}
set chain_of {}
set lengths {}
dict for {chain clock} $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        miss "broken chain" "no scan_in\[$chain\]"
        continue
    }
    set sinks [scan_sinks [$port getNet]]
    set length 0
    set ends {}
    while {true} {
        set next [lmap sink $sinks {expr {[string match *ITerm* $sink] && [[$sink getMTerm] getName] eq "SCD" ? [$sink getInst] : [continue]}}]
        set ends [lmap sink $sinks {expr {[string match *BTerm* $sink] ? [$sink getName] : [continue]}}]
        if {[llength $next] != 1} {
            if {[llength $next] > 1} {
                miss "broken chain" "chain $chain forks after $length flops"
            }
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $chain_of [$flop getName]]} {
            miss "broken chain" "chain $chain meets [$flop getName] again"
            break
        }
        dict set chain_of [$flop getName] $chain
        incr length
        set shift [[$flop findITerm Q] getNet]
        set sinks [expr {$shift eq "NULL" ? {} : [scan_sinks $shift]}]
    }
    if {"scan_out\[$chain\]" ni $ends} {
        miss "broken chain" "chain $chain ends after $length flops short of scan_out\[$chain\]"
    }
    lappend lengths "$chain: $length"
}

# gates and ties of every group
set held {}
foreach cells [concat [dict values $groups] [list $fabric]] {
    dict for {kind inst} $cells {
        if {[string match flop* $kind]} {
            continue
        }
        lappend held $inst
        if {$kind in {tielo tiehi}} {
            set net [[output_of $inst] getNet]
            if {$net eq "NULL"} {
                miss "tie cell without its net" [$inst getName]
            } elseif {$placed && ![$net isDoNotTouch]} {
                miss "not dont_touch" [$net getName]
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [tie_of $iterm] eq ""} {
                miss "untied spare input" "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[$iterm isOutputSignal] && [loaded $iterm]} {
                miss "spare output not open" "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$placed} {
    foreach inst $held {
        if {![$inst isDoNotTouch]} {
            miss "not dont_touch" [$inst getName]
        }
    }
}

# flops: tied data and reset, scan enable, clock tree and chain of their domain
set flops {}
dict for {number cells} $groups {
    if {[dict exists $cells flop]} {
        lappend flops [dict get $cells flop] core_clk
    }
}
dict for {kind inst} $fabric {
    if {[string match flop_* $kind]} {
        lappend flops $inst hclk
    }
}
set chained 0
foreach {flop clock} $flops {
    set name [$flop getName]
    if {[tie_of [$flop findITerm D]] eq ""} {
        miss "untied spare input" $name/D
    }
    if {[tie_of [$flop findITerm RESET_B]] ne "sg13g2_tiehi"} {
        miss "spare flop reset not tied high" $name/RESET_B
    }
    set source [port_of [$flop findITerm SCE] $buffer_passes]
    if {$source ne "scan_en"} {
        miss "scan enable not from scan_en" "$name/SCE from $source"
    }
    set source [port_of [$flop findITerm CLK] $clock_passes]
    if {$source ne $clock} {
        miss "spare flop off its clock tree" "$name/CLK from $source"
    }

    # once the tree is built the port's own net drives only its root
    # buffers, and a flop left there would be outside the balanced tree
    set net [[$flop findITerm CLK] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
        set registers 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [$master findMTerm Q] ne "NULL" && ![string match spare_* [[$iterm getInst] getName]]} {
                incr registers
            }
        }
        if {!$registers} {
            miss "spare flop on the clock root after the tree" $name
        }
    }
    if {![dict exists $chain_of $name]} {
        miss "spare flop on no chain" $name
    } elseif {[dict get $chains [dict get $chain_of $name]] ne $clock} {
        miss "spare flop on a chain of another domain" "$name on chain [dict get $chain_of $name]"
    } else {
        incr chained
    }
    if {$placed && [$flop isDoNotTouch]} {
        miss "spare flop dont_touch" $name
    }
}

# revision unit: one cell of each pair loaded, which together read the metal revision
set revision_value 0
if {$level eq "bsa_top"} {
    set pairs {}
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend pairs $bit u_revision.u_high_$bit u_revision.u_low_$bit
    }
    set expected_names [concat {*}[lmap {bit high low} $pairs {list $high $low}]]
    foreach name [dict keys $revision_cells] {
        if {$name ni $expected_names} {
            miss "unplanned revision cell" $name
        }
    }
    foreach {bit high low} $pairs {
        set loads {}
        foreach name [list $high $low] master {sg13g2_tiehi sg13g2_tielo} {
            if {![dict exists $revision_cells $name]} {
                miss "missing revision cell" $name
                continue
            }
            set inst [dict get $revision_cells $name]
            if {[set found [[$inst getMaster] getName]] ne $master} {
                miss "wrong master" "$name $found"
                continue
            }
            if {$placed && ![$inst isDoNotTouch]} {
                miss "not dont_touch" $name
            }
            set output [output_of $inst]
            if {[loaded $output]} {
                lappend loads $name
            }
        }
        set wanted [expr {($metal_revision >> $bit) & 1 ? $high : $low}]
        set present [expr {[dict exists $revision_cells $high] && [dict exists $revision_cells $low]}]
        if {$loads ne [list $wanted] && ($present || [llength $loads])} {
            miss "revision bit loaded wrongly" "bit $bit from [expr {[llength $loads] ? [join $loads " and "] : "neither cell"}], $wanted planned"
        }
        if {$high in $loads} {
            set revision_value [expr {$revision_value | (1 << $bit)}]
        }
    }
}

# distances from every logic cell to the nearest spare of each kind
set distance_lines {}
if {$placed} {
    proc centre {inst} {
        set box [$inst getBBox]
        return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set west_edge -1e9
    set band {1e9 -1e9}
    set slices [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "bsa_slice" ? [$inst getBBox] : [continue]}}]
    if {$level eq "bsa_top" && [llength $slices] != 4} {
        miss "cannot find the west channel" "[llength $slices] slices placed"
        finish
    }
    if {$level eq "bsa_top"} {
        set die [$block getDieArea]
        set middle [expr {([$die yMin] + [$die yMax]) / 2}]
        set west_edge [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $slices {$box xMin}]]]
        set south [lmap box $slices {expr {[$box yMax] < $middle ? [$box yMax] : [continue]}}]
        set north [lmap box $slices {expr {[$box yMin] > $middle ? [$box yMin] : [continue]}}]
        set band [list [ord::dbu_to_microns [tcl::mathfunc::max {*}$south]] [ord::dbu_to_microns [tcl::mathfunc::min {*}$north]]]
    }
    proc in_west {x y} {
        return [expr {$x < $::west_edge && ($y < [lindex $::band 0] || $y > [lindex $::band 1])}]
    }

    # spare places by kind, the two gates of a pair as one kind
    set places {}
    dict for {number cells} $groups {
        dict for {kind inst} $cells {
            if {![$inst isPlaced]} {
                miss "unplaced spare" [$inst getName]
                continue
            }
            dict lappend places [regsub {_\d$} $kind {}] {*}[centre $inst]
        }
        set west [in_west {*}[centre [lindex [dict values $cells] 0]]]
        if {$west && [dict exists $cells flop]} {
            miss "spare flop in the west channel" spare_${number}_flop
        } elseif {!$west && ![dict exists $cells flop]} {
            miss "group without a flop outside the west channel" spare_$number
        }
    }

    proc nearest {x y points} {
        set best 1e9
        foreach {px py} $points {
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best} {
                set best $distance
            }
        }
        return $best
    }
    set worst {}
    set worst_west {0.0 none 0.0 0.0}
    foreach {kind master} $kinds {
        set kind [regsub {_\d$} $kind {}]
        if {[dict exists $places $kind] && ![dict exists $worst $kind]} {
            dict set worst $kind {0.0 none 0.0 0.0}
        }
    }
    foreach inst $logic {
        if {![$inst isPlaced]} {
            miss "unplaced cell" [$inst getName]
            continue
        }
        lassign [centre $inst] x y
        set west [in_west $x $y]
        dict for {kind found} $worst {
            set distance [nearest $x $y [dict get $places $kind]]
            if {$kind eq "flop" && $west} {
                if {$distance > [lindex $worst_west 0]} {
                    set worst_west [list $distance [$inst getName] $x $y]
                }
            } elseif {$distance > [lindex $found 0]} {
                dict set worst $kind [list $distance [$inst getName] $x $y]
            }
        }
    }
    dict for {kind found} $worst {
        lassign $found distance name x y
        lappend distance_lines [format "  %-6s %7.1f um  %s at (%.1f, %.1f)" $kind $distance $name $x $y]
        if {$distance > $reach} {
            miss "logic farther than $reach um from a spare" [format "%s %.1f um from %s" $name $distance $kind]
        }
    }
    if {$level eq "bsa_top" && [dict exists $worst flop]} {
        lassign $worst_west distance name x y
        lappend distance_lines [format "  %-6s %7.1f um  %s at (%.1f, %.1f), west channel, not judged" flop $distance $name $x $y]
    }
    if {![dict size $places]} {
        lappend distance_lines "  no spares placed"
    }
}

# summary
puts [format "%s: %d core groups of %d, %d with a flop, %s" $level [dict size $groups] $planned $flop_groups \
    [expr {$fabric_flops ? "fabric group of [llength [lsearch -all [dict keys $fabric] flop_*]] flops" : "no fabric group"}]]
puts [format "spare cells %d, %.0f um2, %.2f%% of %.0f um2 standard-cell area" $spare_cells $spare_area \
    [expr {100.0 * $spare_area / max($cell_area, 1.0)}] $cell_area]
puts "spare flops on their chains: $chained of [expr {[llength $flops] / 2}], flops per chain [join $lengths {, }]"
if {$level eq "bsa_top"} {
    puts [format "revision unit: %d cells, reads 0x%02X, 0x%02X planned" [dict size $revision_cells] $revision_value $metal_revision]
}
if {$placed} {
    puts "worst distance to a spare, centre to centre, $reach um planned:"
    puts [join $distance_lines \n]
} else {
    puts "a netlist has no places and no dont_touch, so distances and dont_touch are not checked"
}
finish
