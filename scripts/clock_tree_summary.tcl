# the top's core_clk tree as built: stages by level, leaf drivers (first
# stages: gate copies and free leaves) by kind, the second stages behind
# them by fanout, and the slow late arrival of each gate's registers
set level bsa_top
set start $::env(ODB)
set corners {slow}
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
sta::worst_slack_cmd max
set block [ord::get_db_block]

proc late_arrival {pin} {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set paths [$vertex path_iterator rise max]
    set found ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {core_clk \^ \(clock prop\)} [$path tag]]} {
            set found [expr {[$path arrival] * 1e9}]
            break
        }
    }
    $paths finish
    if {$found eq ""} {
        error "no arrival of core_clk at $pin"
    }
    return $found
}

# walk the tree from the hub, counting stages
set hub [[[$block findInst clock_hub] findITerm X] getNet]
set stages {}
set leaves {}
set pending [list [list $hub 1]]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master] || [string match clkleaf_* [$inst getName]]} {
            lappend leaves [list $inst $depth]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            dict incr stages "$depth $master"
            set output [lindex [lsearch -all -inline -not [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : ""}}] {}] 0]
            lappend pending [list [$output getNet] [expr {$depth + 1}]]
        }
    }
}
puts "stages below the hub, by depth and cell:"
foreach key [lsort -dictionary [dict keys $stages]] {
    puts [format "  %-30s %5d" $key [dict get $stages $key]]
}

set groups {}
set fanouts {}
set depths {}
foreach entry $leaves {
    lassign $entry inst depth
    set master [[$inst getMaster] getName]
    set output [$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]]
    set first [lsearch -all -inline -not [[$output getNet] getITerms] $output]
    set group free
    if {$master eq "sg13g2_slgcp_1"} {
        regsub {_leaf[0-9]+$} [$inst getName] {} group
    }
    dict incr depths "$depth $master"
    # a second stage, or a memory's own buffer, passes its loads on
    foreach load $first {
        set second [$load getInst]
        if {[string match *antenna* [[$second getMaster] getName]]} {
            continue
        }
        if {![string match sg13g2_buf_* [[$second getMaster] getName]]} {
            dict incr fanouts "$master [llength $first] (no second stage)"
            dict lappend groups $group [late_arrival "[$second getName]/[[$load getMTerm] getName]"]
            continue
        }
        set output [$second findITerm X]
        set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
        set kind [expr {[string match clkdrv_* [$second getName]] ? $group : "memories"}]
        dict incr fanouts "[[$second getMaster] getName] [llength $loads] behind $master"
        foreach load $loads {
            if {[string match *antenna* [[[$load getInst] getMaster] getName]]} {
                continue
            }
            dict lappend groups $kind [late_arrival "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
    }
}
puts "\nleaf drivers by depth below the hub:"
foreach key [lsort -dictionary [dict keys $depths]] {
    puts [format "  %-30s %5d" $key [dict get $depths $key]]
}
puts "\nsecond stages by fanout and the first stage above them:"
foreach key [lsort -dictionary [dict keys $fanouts]] {
    puts [format "  %-30s %5d" $key [dict get $fanouts $key]]
}
puts "\nslow late arrival at the registers, by the gate above them, and at the matcher memories (ns):"
puts [format "  %-60s %5s %7s %7s %7s" group sinks min mean max]
set all {}
set rows {}
dict for {group times} $groups {
    if {$group ne "memories"} {
        lappend all {*}$times
    }
    lappend rows [list $group [llength $times] [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}
foreach row [lsort -real -index 3 $rows] {
    puts [format "  %-60s %5d %7.3f %7.3f %7.3f" {*}$row]
}
puts [format "  %-60s %5d %7.3f %7.3f %7.3f" "all the top's registers" [llength $all] [tcl::mathfunc::min {*}$all] \
    [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [tcl::mathfunc::max {*}$all]]
foreach pin [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "bsa_slice" ? "[$inst getName]/core_clk" : ""}}]] {
    if {$pin ne ""} {
        set iterm [[$block findInst [lindex [split $pin /] 0]] findITerm core_clk]
        set driver [[$iterm getNet] getFirstOutput]
        puts [format "  %-60s       at the driver's output %.3f" $pin [late_arrival "[[$driver getInst] getName]/X"]]
    }
}
