set level $::env(LEVEL)
read_db $::env(ODB)
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}

# repair_timing -hold names every cell that it inserts hold<number>, in the
# tree, global route and ECO stages alike, so each such cell is given to
# the first of their databases that holds it. The patch stage names its
# hold cells patch_<round>_hold_<number>.
set folder [file dirname $::env(ODB)]
set stage_names {cts "tree" grt "global route" eco "ECO"}
set stage_cells {}
foreach {stage label} $stage_names {
    set path $folder/$stage.odb
    if {![file exists $path]} {
        puts "$level: no $stage database at $path, so hold cells cannot be given to their stages"
        exit 1
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set names {}
    foreach inst [[[$database getChip] getBlock] getInsts] {
        if {[regexp {^hold\d+$} [$inst getName]]} {
            dict set names [$inst getName] 1
        }
    }
    dict set stage_cells $label $names
    odb::dbDatabase_destroy $database
}

set total 0.0
set hold 0.0
set count 0
set other 0
set by_stage {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
        continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set total [expr {$total + $area}]

    set name [$inst getName]
    set stage ""
    if {[regexp {^hold\d+$} $name]} {
        set stage "unknown stage"
        foreach {label names} $stage_cells {
            if {[dict exists $names $name]} {
                set stage $label
                break
            }
        }
    } elseif {[regexp {^patch_(\d+)_hold_} $name -> round]} {
        set stage "patch round $round"
    } elseif {[string match sg13g2_dlygate* [$master getName]]} {
        incr other
    }
    if {$stage ne ""} {
        set hold [expr {$hold + $area}]
        incr count
        dict incr by_stage $stage
    }
}

set order [list tree "global route" ECO "unknown stage" {*}[lsort -dictionary [lsearch -all -inline [dict keys $by_stage] "patch round *"]]]
set counts {}
foreach stage $order {
    if {[dict exists $by_stage $stage]} {
        lappend counts "$stage [dict get $by_stage $stage]"
    }
}
puts [format "%-9s hold cells by stage: %s" $level [expr {$count ? [join $counts ", "] : "none"}]]
set share [expr {100.0 * $hold / $total}]
puts [format "%-9s %5d hold cells, %.0f of %.0f um2 cell area, %.2f%%, under 10%%: %s (%d other delay cells)" \
    $level $count $hold $total $share [expr {$share < 10.0 ? "PASS" : "FAIL"}] $other]
exit [expr {$share >= 10.0}]
