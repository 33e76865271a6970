set level $::env(LEVEL)
set out build/$level
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(THREADS)

# physical views, or the previous stage's database
if {[file extension $start] eq ".odb"} {
    read_db $start
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
    if {$level eq "bsa_top"} {
        read_lef $sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
        read_lef build/bsa_slice/views/bsa_slice.lef
    }
}

# timing views of one corner, slow unless named, or of the corners a stage lists
if {![info exists corners]} {
    set corners [list [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]]
}
set scope {}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    if {[llength $corners] > 1} {
        set scope [list -corner $corner]
    }
    set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set memories [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    read_liberty {*}$scope $platform/lib/sg13g2_stdcell_$cells.lib
    read_liberty {*}$scope $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$memories.lib
    if {$level eq "bsa_top"} {
        read_liberty {*}$scope $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$memories.lib
        read_liberty {*}$scope build/bsa_slice/views/bsa_slice_$corner.lib
    }
}

if {[file extension $start] eq ".v"} {
    read_verilog $start
    link_design $level
}
read_sdc constraints/${level}_flow.sdc

# wire parasitics and cells kept out of repair
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# tie cells on a macro's unused inputs: one tie cell for each run of up to
# eight neighbouring pins within 40 um, the liberty fanout limit
proc share_tie_cells {} {
    set block [ord::get_db_block]
    set runs {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_tie* $master]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
        if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
            continue
        }
        set load [lindex $loads 0]
        dict lappend runs "$master [[$load getInst] getName]" [list [[$load getBBox] xMin] $inst $load]
    }

    set limit [ord::microns_to_dbu 40.0]
    set removed 0
    dict for {key pins} $runs {
        set keeper ""
        foreach pin [lsort -integer -index 0 $pins] {
            lassign $pin x inst load
            if {$keeper eq "" || $count == 8 || $x - $first > $limit} {
                set keeper $inst
                set net [$load getNet]
                set first $x
                set count 1
                continue
            }
            set old [$load getNet]
            $load disconnect
            $load connect $net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $old
            incr count
            incr removed
        }
    }
    puts "share_tie_cells: removed $removed tie cells"
}

# routing layers and global-route reserves; a crowded Metal2 slows detailed
# routing. The slice keeps Metal3 to Metal5 whole, because every net between
# a bank and the logic east of the memory column passes the 45 um mouth of
# its bank strip, and any reserve there overflows. At the top the sample bus
# (130 nets) runs down a 40 um channel, which holds about 114 vertical tracks
# with the usual reserves, so the vertical layers above Metal2 are kept whole.
proc routing_resources {} {
    set top_layer [dict get {bsa_slice Metal5 bsa_top TopMetal1} $::level]
    set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
    if {$::level eq "bsa_slice"} {
        set_global_routing_layer_adjustment Metal2 0.65
        set_global_routing_layer_adjustment Metal3-$top_layer 0.0
    } else {
        set_global_routing_layer_adjustment Metal2 0.3
        set_global_routing_layer_adjustment Metal3 0.3
        set_global_routing_layer_adjustment Metal4-$top_layer 0.0
    }
}

# extracted parasitics at each corner's RC: sign-off takes the rules'
# capacitance times 1.12 at the slow corner and 0.88 at the fast one, so the
# nominal extraction is written as it is and then scaled corner by corner
proc extract_corners {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $name.spef
    set scale 1.0
    foreach corner $::corners {
        set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
        adjust_rc -cc_factor [expr {$factor / $scale}] -gndc_factor [expr {$factor / $scale}]
        set scale $factor
        write_spef ${name}_$corner.spef
        read_spef {*}[expr {[llength $::corners] > 1 ? "-corner $corner" : ""}] ${name}_$corner.spef
    }
}
