set start [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/$::env(LEVEL)/place.odb"}]
source flow/setup.tcl
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}

set block [ord::get_db_block]
set misses 0
proc verdict {name good detail} {
    puts [format "%-4s  %-22s %s" [expr {$good ? "PASS" : "FAIL"}] $name $detail]
    if {!$good} {
        incr ::misses
    }
}
proc microns {value} {
    return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set site 0.48
set row 3.78
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# utilization
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
# 52% is planned after global placement; repair then adds a few points
verdict utilization [expr {$utilization >= 49.0 && $utilization <= 58.0}] \
    [format "%.1f%% of the core less macros, 52%% planned before repair" $utilization]

# keep-outs: ten sites and one row around every macro and slice
set halo_x [ord::microns_to_dbu [expr {10 * $site - 0.01}]]
set halo_y [ord::microns_to_dbu [expr {$row - 0.01}]]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach inst $cells {
        if {![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            lappend intruders "[$inst getName] near [$macro getName]"
        }
    }
}
verdict keep-outs [expr {![llength $intruders]}] "[llength $intruders] cells inside a macro's keep-out [lrange $intruders 0 2]"

# macros by name: orientation and place
set unplaced [lmap inst $macros {expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} ? [continue] : [$inst getName]}}]
verdict macros-fixed [expr {![llength $unplaced]}] "[llength $macros] macros, not fixed: $unplaced"
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
if {$level eq "bsa_slice"} {
    set memories [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
    set expected {MX R0 MX R0}
    set found [lmap inst $memories {$inst getOrient}]
    set heights [lmap inst $memories {[$inst getBBox] yMin}]
    set columns [lsort -unique [lmap inst $memories {[$inst getBBox] xMin}]]
    verdict memory-orientation [expr {$found eq $expected && $heights eq [lsort -integer $heights]}] \
        "[lmap inst $memories {$inst getName}] from the pin edge: $found, $expected planned"
    verdict memory-column [expr {[llength $columns] == 1 && [lindex $columns 0] - [$core xMin] < $halo_x}] \
        "one column at the west edge of the core"
} else {
    set slices [instances_of bsa_slice]
    set expected {R0 MY MX R180}
    set quadrants {}
    foreach inst $slices {
        set box [$inst getBBox]
        lappend quadrants [expr {([$box yMin] + [$box yMax]) / 2 > $centre_y ? "N" : "S"}][expr {([$box xMin] + [$box xMax]) / 2 < $centre_x ? "W" : "E"}]
    }
    set found [lmap inst $slices {$inst getOrient}]
    verdict slice-orientation [expr {$found eq $expected && $quadrants eq {NW NE SW SE}}] \
        "[lmap inst $slices {$inst getName}]: $found in $quadrants, R0 MY MX R180 in NW NE SW SE planned"
    lassign [lmap inst $slices {$inst getBBox}] northwest northeast southwest southeast
    set band_bottom [$southwest yMax]
    set band_top [$northwest yMin]
    set memories [instances_of RM_IHPSG13_1P_64x64_c2_bm_bist]
    set lower [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $memories] 0]
    set inside 1
    foreach inst $memories {
        set box [$inst getBBox]
        set inside [expr {$inside && [$box yMin] >= $band_bottom && [$box yMax] <= $band_top && [$box xMax] < $centre_x}]
        set wanted [expr {$inst eq $lower ? "MX" : "R0"}]
        set inside [expr {$inside && [$inst getOrient] eq $wanted}]
    }
    set upper [lindex [lsearch -all -inline -not -exact $memories $lower] 0]
    set below [microns [expr {[[$lower getBBox] yMin] - $band_bottom}]]
    set above [microns [expr {$band_top - [[$upper getBBox] yMax]}]]
    set inside [expr {$inside && $below <= 4 * $row && $above <= 4 * $row}]
    verdict matcher-memories $inside [format "in the band west of the centre against its edges, %.2f um above the south slices and %.2f um below the north slices, pins facing the band (lower MX, upper R0)" $below $above]

    set ratio [expr {double([$die dx]) / [$die dy]}]
    set west_channel [microns [expr {[$northwest xMin] - [$core xMin]}]]
    set centre_channel [microns [expr {[$northeast xMin] - [$northwest xMax]}]]
    verdict outline [expr {abs($ratio - 1.5) < 0.01 && $west_channel <= 40.0 && $centre_channel <= 40.0}] \
        [format "%.3f:1, channels %.2f and %.2f um" $ratio $west_channel $centre_channel]

    # a TopMetal1 supply pair down every channel, from the first row to the last
    set reach [ord::microns_to_dbu $row]
    set channels [list \
        west [list [$core xMin] [$core yMin] [$northwest xMin] [$core yMax]] \
        north [list [$northwest xMax] $band_top [$northeast xMin] [$core yMax]] \
        south [list [$southwest xMax] [$core yMin] [$southeast xMin] $band_bottom]]
    foreach {channel area} $channels {
        lassign $area x0 y0 x1 y1
        set supplies {}
        foreach net {VDD VSS} {
            foreach wire [[$block findNet $net] getSWires] {
                foreach box [$wire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" &&
                            [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] <= $y0 + $reach && [$box yMax] >= $y1 - $reach} {
                        lappend supplies $net
                    }
                }
            }
        }
        verdict channel-$channel [expr {"VDD" in $supplies && "VSS" in $supplies}] "TopMetal1 straps: [lsort -unique $supplies]"
    }
}

# memory straps: a VDD Metal5 strap across every Metal4 stripe of each supply band
set straps {}
foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5"} {
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set bare {}
set slack [ord::microns_to_dbu 1.0]
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "bsa_slice"} {
        continue
    }
    foreach pin {VDD! VDDARRAY!} {
        set band [[$inst findITerm $pin] getBBox]
        set covered 0
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            if {$x0 <= [$band xMin] + $slack && $x1 >= [$band xMax] - $slack && $y0 >= [$band yMin] && $y1 <= [$band yMax]} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend bare "[$inst getName]/$pin"
        }
    }
}
verdict memory-straps [expr {![llength $bare]}] "memory supply bands that no Metal5 strap crosses: $bare"

# pin sides
if {$level eq "bsa_slice"} {
    set sides {* bottom}
} else {
    set sides {core_clk left core_rst_n left tw_* left smp_* top drn_* right h* bottom test_mode bottom scan_* bottom}
}
set astray {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            break
        }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set edges {}
    if {[$box xMin] == [$die xMin]} { lappend edges left }
    if {[$box xMax] == [$die xMax]} { lappend edges right }
    if {[$box yMin] == [$die yMin]} { lappend edges bottom }
    if {[$box yMax] == [$die yMax]} { lappend edges top }
    set near_centre [expr {$level eq "bsa_slice" ? ([$box xMin] + [$box xMax]) / 2 > $centre_x : 1}]
    if {$level eq "bsa_top" && $side in {top bottom}} {
        set near_centre [expr {([$box xMin] + [$box xMax]) / 2 >= [$northwest xMax] && ([$box xMin] + [$box xMax]) / 2 <= [$northeast xMin]}]
    }
    if {$level eq "bsa_top" && $side eq "right"} {
        set near_centre [expr {([$box yMin] + [$box yMax]) / 2 >= $band_bottom && ([$box yMin] + [$box yMax]) / 2 <= $band_top}]
    }
    if {$level eq "bsa_top" && $side eq "left"} {
        set near_centre [expr {([$box yMin] + [$box yMax]) / 2 <= $band_bottom}]
    }
    if {$side ni $edges || !$near_centre} {
        lappend astray "$name ($edges)"
    }
}
verdict pin-sides [expr {![llength $astray]}] "[llength $astray] pins off their edge or place [lrange $astray 0 4]"

# routing layers against the specification's limits
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer = "(\w+)"} $limits -> signal_top
regexp {top_supply_layer = "(\w+)"} $limits -> supply_top
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $signal_top] getRoutingLevel]
set setting [$block getMaxRoutingLayer]
verdict routing-layers [expr {$setting == $top_level}] "flow routes signals up to level $setting, $signal_top is level $top_level"
set high {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_layers [$layer getName]
            } elseif {[$layer getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    foreach shape [[$net getWire] getShapes] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            lappend high [$net getName]
            break
        }
    }
}
verdict signal-layers [expr {![llength $high]}] "signal pins or wires above $signal_top: [lrange [lsort -unique $high] 0 4]"
verdict supply-pins [expr {[lsort -unique $supply_layers] eq $supply_top}] "supply pins on [lsort -unique $supply_layers], $supply_top planned"

# scan: every flop a scan flop, on its chain from scan_in to scan_out
set flops [lmap inst $cells {expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm Q] ne "NULL" ? $inst : [continue]}}]
set plain [lmap inst $flops {expr {[[$inst getMaster] findMTerm SCD] eq "NULL" ? [$inst getName] : [continue]}}]
verdict scan-flops [expr {![llength $plain]}] "[llength $flops] flops, [llength $plain] without scan [lrange $plain 0 2]"
# sinks of a net, looking through the buffers that repair put in
proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend found {*}[sinks [[$inst findITerm X] getNet]]
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}
# the pin that drives a net, looking back through buffers
proc source_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                return [source_of [[$inst findITerm A] getNet]]
            }
            return $iterm
        }
    }
    return [lindex [$net getBTerms] 0]
}
set chains [dict get {bsa_slice {0 core_clk 1 core_clk} bsa_top {8 core_clk 9 core_clk 10 core_clk 11 hclk}} $level]
set stitched 0
dict for {chain clock} $chains {
    set head ""
    foreach sink [sinks [[$block findBTerm "scan_in\[$chain\]"] getNet]] {
        if {[string match *ITerm* $sink] && [[$sink getMTerm] getName] eq "SCD"} {
            set head [$sink getInst]
        }
    }
    if {$head eq ""} {
        verdict chain-$chain 0 "scan_in\[$chain\] reaches no flop"
        continue
    }
    set tail $head
    set length 1
    set clocks [list [get_name [get_property [get_pins [$tail getName]/CLK] clocks]]]
    while {true} {
        set follower ""
        set ends {}
        foreach sink [sinks [[$tail findITerm Q] getNet]] {
            if {[string match *BTerm* $sink]} {
                lappend ends [$sink getName]
            } elseif {[[$sink getMTerm] getName] eq "SCD"} {
                set follower [$sink getInst]
            }
        }
        if {$follower eq ""} {
            break
        }
        set tail $follower
        incr length
        lappend clocks [get_name [get_property [get_pins [$tail getName]/CLK] clocks]]
    }
    set good [expr {"scan_out\[$chain\]" in $ends && [lsort -unique $clocks] eq $clock && ![string match *stage1_reg [$tail getName]]}]
    verdict chain-$chain $good "$length flops on [lsort -unique $clocks], ends at [$tail getName] into $ends"
    incr stitched $length
}
verdict chains-complete [expr {$stitched == [llength $flops]}] "$stitched of [llength $flops] flops on the chains"
if {$level eq "bsa_top"} {
    set broken {}
    foreach slice $slices number {0 1 2 3} {
        foreach bit {0 1} {
            set chain [expr {2 * $number + $bit}]
            set pins [sinks [[$block findBTerm "scan_in\[$chain\]"] getNet]]
            set pins [lmap pin $pins {expr {[string match *ITerm* $pin] ? "[[$pin getInst] getName]/[[$pin getMTerm] getName]" : [continue]}}]
            if {"[$slice getName]/scan_in\[$bit\]" ni $pins} {
                lappend broken "scan_in\[$chain\]"
            }
            set pin [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
            if {![string match *ITerm* $pin] || "[[$pin getInst] getName]/[[$pin getMTerm] getName]" ne "[$slice getName]/scan_out\[$bit\]"} {
                lappend broken "scan_out\[$chain\]"
            }
        }
    }
    verdict slice-chains [expr {![llength $broken]}] "chains 0 to 7 straight through to the slices, broken: $broken"
}

puts "$misses misses"
exit [expr {$misses > 0}]
