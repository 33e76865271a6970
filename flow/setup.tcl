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

# timing views of one corner, slow unless named
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set memories [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$memories.lib
if {$level eq "bsa_top"} {
    read_liberty $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$memories.lib
    read_liberty build/bsa_slice/views/bsa_slice_$corner.lib
}

if {[file extension $start] eq ".v"} {
    read_verilog $start
    link_design $level
}
read_sdc constraints/${level}_func.sdc

# wire parasitics and cells kept out of repair
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
