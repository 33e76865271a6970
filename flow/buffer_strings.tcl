# repair_timing can string dozens of single-load rebuffer cells along a
# side branch of a net, each a few microns from the last, and then fail on
# the path through them. Strings of at least MINIMUM such cells are
# removed, and the caller repairs again.
proc remove_buffer_strings {minimum} {
    set block [ord::get_db_block]
    set next {}
    set fed {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
            dict set next [$inst getName] [[[lindex $loads 0] getInst] getName]
            dict set fed [[[lindex $loads 0] getInst] getName] 1
        }
    }

    set names {}
    foreach first [dict keys $next] {
        if {[dict exists $fed $first]} {
            continue
        }
        set string [list $first]
        while {[dict exists $next [lindex $string end]]} {
            lappend string [dict get $next [lindex $string end]]
        }
        if {[llength $string] >= $minimum} {
            puts "buffer string: [llength $string] cells, [lindex $string 0] to [lindex $string end]"
            lappend names {*}$string
        }
    }

    # remove_buffers with no names strips every buffer, the clock tree too
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    return [llength $names]
}
