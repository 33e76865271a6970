# antenna diodes at the inputs of hardened blocks, placed by the stages that
# place or legalize cells (global route, ECO, patch).
#
# A driver or a diode protects a gate only from the step of the metal that
# joins it to the gate onward. A hardened block joins the level's wires only
# at its pin, so the gates inside it see the level's lower wires with no
# driver joined, and their own wire inside the block adds to that: up to 41%
# of the ratio limit for a memory input (the memories' ANTENNAMAXAREACAR).
# So:
#   - every input pin of a memory, and at the top of a slice, gets a diode of
#     its net in the nearest row beside the pin;
#   - in the slice, every gate behind an input pin of the slice gets a diode
#     of its net abutting it, since the top's wires join that net no lower
#     than the slice pin;
#   - at the top, every gate that a slice output drives gets a diode of its
#     net abutting it, since the slice's driver joins at the slice pin.
# A diode set on its target's own spot and left to the legalizer is pushed
# off, up to 90 um in the crowded rows behind the slice pins, and then joins
# the gate only through the routed net, where a jumper can lift the join
# above the wires it has to protect. So each diode is placed where it
# displaces the fewest cells, and the pair is locked while the legalizer
# makes room around it; a gate that a new diode pushes aside gets its own
# diode in the next round. Nets driven by a tie cell are left out: the tie
# cell's diffusion joins them at Metal1.

# targets of the level: a list of {kind iterm}, kind "gate" or "pin"
proc diode_targets {} {
    set block [ord::get_db_block]
    set targets {}
    set skip {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            dict set skip $net 1
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                dict set skip $net 1
            }
        }
    }

    # memory and slice inputs
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![dict exists $skip $net] && [$iterm isInputSignal]} {
                lappend targets [list pin $iterm]
            }
        }
    }

    # gates that a slice input (in the slice) or a slice output (at the top)
    # drives
    set nets {}
    if {$::level eq "bsa_slice"} {
        foreach bterm [$block getBTerms] {
            if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
                lappend nets [$bterm getNet]
            }
        }
    } else {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "bsa_slice"} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    foreach net [lsort -unique $nets] {
        if {[dict exists $skip $net]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ![$master isBlock] && [$master getName] ne "sg13g2_antennanp"} {
                lappend targets [list gate $iterm]
            }
        }
    }
    return $targets
}

# places a diode may take for a target, nearest first: beside a gate in its
# row, on its pin's side first, then above or below it; for a block pin,
# along the two rows nearest the pin, at the pin first. A second tier, tried
# only where the first has no free place, holds a block pin's next four
# rows, within 20 um of the pin: at the top, slice pins stand 0.96 um apart,
# and the diodes of a long run of them fill its two nearest rows.
proc diode_places {kind iterm rows width site tier} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set places {}
    if {$kind eq "gate" && $tier > 1} {
        return {}
    }
    if {$kind eq "gate"} {
        set gate [[$iterm getInst] getBBox]
        set height [expr {[$gate yMax] - [$gate yMin]}]
        set places [list [list [expr {[$gate xMin] - $width}] [$gate yMin]] [list [$gate xMax] [$gate yMin]]]
        if {$pin_x > ([$gate xMin] + [$gate xMax]) / 2} {
            set places [lreverse $places]
        }
        set steps {}
        for {set x [expr {[$gate xMin] - $width + $site}]} {$x < [$gate xMax]} {incr x $site} {
            lappend steps [list [expr {abs($x + $width / 2 - $pin_x)}] $x]
        }
        foreach step [lsort -integer -index 0 $steps] {
            set x [lindex $step 1]
            lappend places [list $x [$gate yMax]] [list $x [expr {[$gate yMin] - $height}]]
        }
        # where pinned cells fill all of those: one site off the gate's side
        # or one row off its top or foot
        lappend places [list [expr {[$gate xMin] - $width - $site}] [$gate yMin]] [list [expr {[$gate xMax] + $site}] [$gate yMin]]
        foreach step [lsort -integer -index 0 $steps] {
            set x [lindex $step 1]
            lappend places [list $x [expr {[$gate yMax] + $height}]] [list $x [expr {[$gate yMin] - 2 * $height}]]
        }
        # and where pinned cells fill those too, on the gate itself, which
        # the legalizer then moves aside, and the next round follows it
        lappend places [list [$gate xMin] [$gate yMin]]
        return $places
    }
    # the two row pieces nearest the pin, each at the pin's x as far as the
    # piece allows, then to either side
    set near {}
    dict for {y pieces} $rows {
        foreach piece $pieces {
            lassign $piece low high orient half
            set x [expr {min(max($pin_x - $width / 2, $low), $high - $width)}]
            lappend near [list [expr {abs($x + $width / 2 - $pin_x) + abs($y + $half - $pin_y)}] $x $y]
        }
    }
    if {$tier == 1} {
        foreach row [lrange [lsort -integer -index 0 $near] 0 1] {
            lassign $row distance x y
            foreach step {0 -1 1 -2 2 -3 3 -4 4} {
                lappend places [list [expr {$x + $step * $width}] $y]
            }
        }
        return $places
    }
    set reach [ord::microns_to_dbu 19.0]
    foreach row [lrange [lsort -integer -index 0 $near] 2 5] {
        lassign $row distance x y
        set height [expr {2 * [lindex [lindex [dict get $rows $y] 0] 3]}]
        for {set step 0} {$step <= 8} {incr step} {
            foreach sign {-1 1} {
                set left [expr {$x + $sign * $step * $width}]
                set dx [expr {max($left - $pin_x, $pin_x - $left - $width, 0)}]
                set dy [expr {max($y - $pin_y, $pin_y - $y - $height, 0)}]
                if {$dx + $dy <= $reach} {
                    lappend places [list $left $y]
                }
            }
        }
    }
    return $places
}

# a diode of the net stands beside the target: at a gate's side, at most a
# site off, or over or under it, at most a row off; within 20 um of a block
# pin, which holds the two rows nearest a memory pin
proc diode_beside {kind iterm diode} {
    set box [$diode getBBox]
    if {$kind eq "gate"} {
        set gate [[$iterm getInst] getBBox]
        set height [expr {[$gate yMax] - [$gate yMin]}]
        set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
        set beside [expr {[$box yMin] == [$gate yMin] && ([$box xMax] + $site >= [$gate xMin] && [$box xMin] - $site <= [$gate xMax])}]
        set over [expr {abs([$box yMin] - [$gate yMin]) <= 2 * $height && [$box yMin] != [$gate yMin]
                        && [$box xMin] < [$gate xMax] && [$box xMax] > [$gate xMin]}]
        return [expr {$beside || $over}]
    }
    lassign [$iterm getAvgXY] found x y
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    return [expr {$dx + $dy <= [ord::microns_to_dbu 20.0]}]
}

proc place_block_diodes {displacement} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set width [$master getWidth]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [expr {([$box yMax] - [$box yMin]) / 2}]]
    }
    set targets [diode_targets]
    set number 0

    for {set round 1} {$round <= 5} {incr round} {
        set kept 0
        set placed 0
        set waiting 0

        # cells by the foot of their row
        set cells {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                dict lappend cells [[$inst getBBox] yMin] $inst
            }
        }

        # diodes already beside their target stay, pinned with it
        set pinned {}
        set open {}
        set free {}
        set taken {}
        foreach target $targets {
            lassign $target kind iterm
            set net [$iterm getNet]
            if {![dict exists $free $net]} {
                set diodes {}
                foreach load [$net getITerms] {
                    if {[[$load getInst] getMaster] eq $master} {
                        lappend diodes [$load getInst]
                    }
                }
                dict set free $net $diodes
            }
            set found ""
            foreach diode [dict get $free $net] {
                if {[diode_beside $kind $iterm $diode]} {
                    set found $diode
                    break
                }
            }
            if {$found eq ""} {
                lappend open $target
                continue
            }
            if {$kind eq "gate"} {
                dict set pinned [$iterm getInst] 1
            }
            dict set pinned $found 1
            dict set free $net [lsearch -all -inline -not -exact [dict get $free $net] $found]
            incr kept
        }

        foreach target $open {
            lassign $target kind iterm
            set net [$iterm getNet]

            # a gate under a diode placed in this round moves first
            if {$kind eq "gate"} {
                set gate [[$iterm getInst] getBBox]
                set blocked 0
                foreach inst [dict get $cells [$gate yMin]] {
                    set box [$inst getBBox]
                    if {[dict exists $pinned $inst] && $inst ne [$iterm getInst] && [$box yMin] == [$gate yMin]
                        && [$box xMin] < [$gate xMax] && [$box xMax] > [$gate xMin]} {
                        set blocked 1
                        break
                    }
                }
                if {$blocked} {
                    incr waiting
                    continue
                }
            }

            # the place inside a row that displaces the fewest cells and no
            # pinned one
            set best {}
            foreach tier {1 2} {
                if {$best ne ""} {
                    break
                }
                foreach place [diode_places $kind $iterm $rows $width $site $tier] {
                    lassign $place x y
                    set orient ""
                    foreach piece [expr {[dict exists $rows $y] ? [dict get $rows $y] : ""}] {
                        lassign $piece low high row_orient
                        set x [expr {$low + ($x - $low) / $site * $site}]
                        if {$x >= $low && $x + $width <= $high} {
                            set orient $row_orient
                            break
                        }
                    }
                    if {$orient eq ""} {
                        continue
                    }
                    set cost 0
                    foreach inst [expr {[dict exists $cells $y] ? [dict get $cells $y] : ""}] {
                        set box [$inst getBBox]
                        if {[$box yMin] != $y || [$box xMax] <= $x || [$box xMin] >= $x + $width} {
                            continue
                        }
                        if {[dict exists $pinned $inst]} {
                            set cost 1e9
                            break
                        }
                        incr cost
                    }
                    if {$cost < 1e9 && ($best eq "" || $cost < [lindex $best 0])} {
                        set best [list $cost $x $y $orient]
                    }
                }
            }
            if {$best eq ""} {
                incr waiting
                continue
            }
            lassign $best cost x y orient

            # a free diode of the net, else a new one
            set diodes [dict get $free $net]
            if {[llength $diodes]} {
                set diode [lindex $diodes 0]
                dict set free $net [lrange $diodes 1 end]
            } else {
                while {[$block findInst antenna_block_[incr number]] ne "NULL"} {}
                set diode [odb::dbInst_create $block $master antenna_block_$number]
                [$diode findITerm A] connect $net
            }
            $diode setOrient $orient
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            # a gate that its diode covers is left free to move aside
            set gate [[$iterm getInst] getBBox]
            if {$kind eq "gate" && !([$gate yMin] == $y && [$gate xMin] < $x + $width && [$gate xMax] > $x)} {
                dict set pinned [$iterm getInst] 1
            }
            dict set pinned $diode 1
            dict lappend cells $y $diode
            incr placed
        }
        puts "block diodes, round $round: $kept kept, $placed placed, $waiting waiting"
        if {$placed == 0} {
            break
        }

        # the legalizer makes room around the pinned cells
        global_connect
        foreach inst [dict keys $pinned] {
            $inst setPlacementStatus LOCKED
        }
        detailed_placement -max_displacement $displacement
        foreach inst [dict keys $pinned] {
            $inst setPlacementStatus PLACED
        }
    }
    return $waiting
}
