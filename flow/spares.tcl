# spare cells for metal-only changes. Each region of a level's logic, less
# its macros, is cut into the fewest equal tiles whose half width plus half
# height is at most 130 um, and a group is set on free sites around each
# tile's centre before the logic is legalized around it. Its cells' centres
# stand up to about 15 um off the tile's centre, so every point of the tile
# is within 150 um of each of them.
set spare_reach 130.0
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

proc box_microns {inst} {
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# regions: name, box, whether its groups hold a flop
set regions {}
if {$level eq "bsa_top"} {
    set west {}
    set east {}
    set south {}
    set north {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "bsa_slice"} {
            continue
        }
        lassign [box_microns $inst] x0 y0 x1 y1
        if {$x0 < ($core_x0 + $core_x1) / 2} {
            lappend west $x0 $x1
        } else {
            lappend east $x0
        }
        if {$y0 < ($core_y0 + $core_y1) / 2} {
            lappend south $y1
        } else {
            lappend north $y0
        }
    }
    set west_edge [tcl::mathfunc::min {*}$west]
    set centre_x0 [tcl::mathfunc::max {*}$west]
    set centre_x1 [tcl::mathfunc::min {*}$east]
    set band_y0 [tcl::mathfunc::max {*}$south]
    set band_y1 [tcl::mathfunc::min {*}$north]

    # the west channel is about 2 mm of trunk from the hub, where the top's
    # registers hang on the tree, so a flop there would land late
    lappend regions \
        band [list $core_x0 $band_y0 $core_x1 $band_y1] 1 \
        centre_north [list $centre_x0 $band_y1 $centre_x1 $core_y1] 1 \
        centre_south [list $centre_x0 $core_y0 $centre_x1 $band_y0] 1 \
        west_north [list $core_x0 $band_y1 $west_edge $core_y1] 0 \
        west_south [list $core_x0 $core_y0 $west_edge $band_y0] 0
} else {
    set memories {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend memories [box_microns $inst]
        }
    }
    set memories [lsort -real -index 1 $memories]
    set column_x1 [tcl::mathfunc::max {*}[lmap box $memories {lindex $box 2}]]
    lappend regions east [list $column_x1 $core_y0 $core_x1 $core_y1] 1
    set strip 0
    foreach lower [lrange $memories 0 end-1] upper [lrange $memories 1 end] {
        if {[lindex $upper 1] - [lindex $lower 3] > 20.0} {
            lappend regions strip_[incr strip] [list $core_x0 [lindex $lower 3] $column_x1 [lindex $upper 1]] 1
        }
    }
}

# the parts of a region that no macro inside it covers, with the rows'
# clearance around each macro: the band's matcher memories leave a middle
# part and a strip of two rows along each band edge
set clearance_x [expr {10 * [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]}]
set clearance_y [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
proc free_parts {box} {
    global block clearance_x clearance_y
    lassign $box x0 y0 x1 y1
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        lassign [box_microns $inst] mx0 my0 mx1 my1
        if {$mx1 > $x0 && $mx0 < $x1 && $my1 > $y0 && $my0 < $y1} {
            lappend macro_boxes [list [expr {$mx0 - $clearance_x}] [expr {$my0 - $clearance_y}] \
                [expr {$mx1 + $clearance_x}] [expr {$my1 + $clearance_y}]]
        }
    }
    set cuts [list $x0 $x1]
    foreach macro $macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        lappend cuts [expr {max($mx0, $x0)}] [expr {min($mx1, $x1)}]
    }
    set cuts [lsort -real -unique $cuts]
    set parts {}
    foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
        set bottom $y0
        foreach macro [lsort -real -index 1 $macro_boxes] {
            lassign $macro mx0 my0 mx1 my1
            if {$mx0 >= $right || $mx1 <= $left || $my1 <= $bottom || $my0 >= $y1} {
                continue
            }
            if {$my0 > $bottom} {
                lappend parts [list $left $bottom $right $my0]
            }
            set bottom $my1
        }
        if {$bottom < $y1} {
            lappend parts [list $left $bottom $right $y1]
        }
    }
    return [lsearch -all -inline -not -exact [lmap part $parts {
        lassign $part px0 py0 px1 py1
        expr {$px1 - $px0 >= 10.0 && $py1 - $py0 >= $::clearance_y ? $part : ""}
    }] {}]
}

# tile centres of each region
set points {}
foreach {region whole flops} $regions {
  foreach box [free_parts $whole] {
    lassign $box x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set best ""
    for {set rows 1} {$rows <= 20} {incr rows} {
        set room [expr {2 * $spare_reach - $height / $rows}]
        if {$room <= 0} {
            continue
        }
        set columns [expr {int(ceil($width / $room - 1e-9))}]
        if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
            set best [list $columns $rows]
        }
    }
    lassign $best columns rows
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$x0 + ($column + 0.5) * $width / $columns}] \
                [expr {$y0 + ($row + 0.5) * $height / $rows}] $flops]
        }
    }
    puts [format "spares: %s at (%.1f, %.1f), %.1f x %.1f um, %d x %d groups" $region $x0 $y0 $width $height $columns $rows]
  }
}

# a cell of the group, placed later with the rest of its group
proc spare_cell {master name} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    return $inst
}

# spares on free sites of the rows, apart from each other but over the
# logic, and FIRM, so that detailed placement moves the logic out of their
# way: legalized with the logic, groups in the crowded centre channels were
# pushed up to 100 um along them
set rows [lmap row [$block getRows] {list [$row getBBox] [$row getOrient] [[$row getSite] getWidth]}]
set taken {}
proc free_x {index target width} {
    global rows taken
    lassign [lindex $rows $index] box orient site
    set low [$box xMin]
    set high [expr {[$box xMax] - $width}]
    if {$high < $low} {
        return ""
    }
    set spans [lsort -integer -index 0 [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]]
    set candidates [list $target]
    foreach span $spans {
        lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $width}]
    }
    set best ""
    foreach x $candidates {
        set x [expr {min(max($x, $low), $high)}]
        set x [expr {$low + (($x - $low) / $site) * $site}]
        if {$x < $low} {
            incr x $site
        }
        set clear 1
        foreach span $spans {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                set clear 0
                break
            }
        }
        if {$clear && $x <= $high && ($best eq "" || abs($x - $target) < abs($best - $target))} {
            set best $x
        }
    }
    return $best
}
proc place_spare {inst x y} {
    global rows taken
    set width [[$inst getMaster] getWidth]
    set best ""
    for {set index 0} {$index < [llength $rows]} {incr index} {
        set row_y [[lindex $rows $index 0] yMin]
        if {$best ne "" && abs($row_y - $y) >= [lindex $best 0]} {
            continue
        }
        set place_x [free_x $index [expr {$x - $width / 2}] $width]
        if {$place_x eq ""} {
            continue
        }
        set cost [expr {abs($place_x + $width / 2 - $x) + abs($row_y - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $index $place_x $row_y]
        }
    }
    if {$best eq ""} {
        error "spares: no free site for [$inst getName]"
    }
    lassign $best cost index place_x row_y
    $inst setOrient [lindex $rows $index 1]
    $inst setLocation $place_x $row_y
    $inst setPlacementStatus FIRM
    dict lappend taken $index [list $place_x [expr {$place_x + $width}]]
}

# a group around its centre (dbu), the flops first, the widest cells
proc arrange_group {insts x y} {
    set flops [lsearch -all -inline -glob [lmap inst $insts {expr {[string match *_flop* [$inst getName]] ? $inst : ""}}] ?*]
    set others [lsearch -all -inline -glob [lmap inst $insts {expr {[string match *_flop* [$inst getName]] ? "" : $inst}}] ?*]
    foreach inst [concat $flops $others] {
        place_spare $inst $x $y
    }
}

# the clock domain of a flop, from the port that its clock comes from
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# chain flops of each domain, with their places
set chain_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || [[$inst findITerm SCE] getNet] eq "NULL"} {
        continue
    }
    set domain [clock_port [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    dict lappend chain_flops $domain [list $inst $x $y]
}

# a spare flop joins its chain just ahead of the nearest chain flop of its
# domain that follows another flop, so that no chain changes its ends and
# the spare drives a short shift wire; after the nearest chain flop, it
# drove hops of up to 460 um, and repair upsized it
proc join_chain {flop domain} {
    global block chain_flops
    lassign [$flop getLocation] x y
    set order [lsort -integer -index 0 [lmap entry [dict get $chain_flops $domain] {
        list [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}] [lindex $entry 0]
    }]]
    foreach entry $order {
        set follower [[lindex $entry 1] findITerm SCD]
        set driver [[$follower getNet] getFirstOutput]
        if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
            continue
        }
        set shift [$follower getNet]
        set output [odb::dbNet_create $block "[$flop getName]_q"]
        [$flop findITerm SCD] connect $shift
        [$flop findITerm Q] connect $output
        $follower disconnect
        $follower connect $output
        [$flop findITerm SCE] connect [[[lindex $entry 1] findITerm SCE] getNet]
        [$flop findITerm CLK] connect [[$block findBTerm $domain] getNet]
        dict lappend chain_flops $domain [list $flop $x $y]
        return
    }
    error "spares: no chain flop of $domain that follows another near [$flop getName]"
}

# a group's tie cells and their nets, every other input on the low one
proc tie_cells {prefix} {
    global block
    set low [spare_cell sg13g2_tielo ${prefix}_tielo]
    set high [spare_cell sg13g2_tiehi ${prefix}_tiehi]
    set low_net [odb::dbNet_create $block ${prefix}_low]
    set high_net [odb::dbNet_create $block ${prefix}_high]
    [$low findITerm L_LO] connect $low_net
    [$high findITerm L_HI] connect $high_net
    return [list $low_net $high_net $low $high]
}

# ties and gates are dont_touch once every pin is connected
proc hold_group {prefix} {
    global block
    foreach name [list ${prefix}_tielo ${prefix}_tiehi] {
        [$block findInst $name] setDoNotTouch 1
    }
    foreach name [list ${prefix}_low ${prefix}_high] {
        [$block findNet $name] setDoNotTouch 1
    }
}

proc spare_flop {name low high} {
    set flop [spare_cell sg13g2_sdfrbpq_1 $name]
    [$flop findITerm D] connect $low
    [$flop findITerm RESET_B] connect $high
    return $flop
}

# core groups
set kinds {
    nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
    inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1
    mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 buf sg13g2_buf_4 delay sg13g2_dlygate4sd1_1
}
set group 0
foreach point $points {
    lassign $point x y flops
    set prefix [format spare_%02d $group]
    lassign [tie_cells $prefix] low high low_cell high_cell
    set insts [list $low_cell $high_cell]
    foreach {kind master} $kinds {
        set inst [spare_cell $master ${prefix}_$kind]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        $inst setDoNotTouch 1
        lappend insts $inst
    }
    if {$flops} {
        set flop [spare_flop ${prefix}_flop $low $high]
        lappend insts $flop
    }
    arrange_group $insts [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    if {$flops} {
        join_chain $flop core_clk
    }
    hold_group $prefix
    incr group
}

# each revision bit's unloaded tie cell beside its loaded one, so that a
# metal-only change moves a short wire; global placement, which sees no net
# on the unloaded cell, leaves it anywhere
proc tie_loads {inst} {
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    return [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
}
if {$level eq "bsa_top"} {
    for {set bit 0} {$bit < 8} {incr bit} {
        set high [$block findInst u_revision.u_high_$bit]
        set low [$block findInst u_revision.u_low_$bit]
        if {[tie_loads $high] > 0 && [tie_loads $low] == 0} {
            lassign [list $high $low] loaded unloaded
        } elseif {[tie_loads $low] > 0 && [tie_loads $high] == 0} {
            lassign [list $low $high] loaded unloaded
        } else {
            error "spares: revision bit $bit does not have exactly one loaded tie cell"
        }
        lassign [$loaded getLocation] x y
        $unloaded setLocation [expr {$x + [[$loaded getMaster] getWidth]}] $y
    }
}

# four fabric flops beside the register port's hclk registers, since a fix
# there cannot use a core flop without a new crossing
if {$level eq "bsa_top"} {
    set xs [lmap entry [dict get $chain_flops hclk] {lindex $entry 1}]
    set ys [lmap entry [dict get $chain_flops hclk] {lindex $entry 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [tie_cells spare_fabric] low high low_cell high_cell
    set insts [list $low_cell $high_cell]
    for {set index 0} {$index < 4} {incr index} {
        lappend insts [spare_flop spare_fabric_flop_$index $low $high]
    }
    arrange_group $insts $x $y
    foreach flop [lrange $insts 2 end] {
        join_chain $flop hclk
    }
    hold_group spare_fabric
}

# count and share of cell area
set spare_cells 0
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        incr spare_cells
        set spare_area [expr {$spare_area + $area}]
    }
}
set spare_line [format "spares: %d groups, %d cells, %.0f um2, %.2f%% of cell area" \
    $group $spare_cells $spare_area [expr {100.0 * $spare_area / $cell_area}]]
puts $spare_line
