set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set memories [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# kit cells and memories, with the slice read as its netlist and never as its timing model
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$memories.lib
read_liberty $sram/RM_IHPSG13_1P_64x64_c2_bm_bist_$memories.lib
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design bsa_top

# one slice extraction for each of the four placements, then the top's own
# nets, unless the netlists are from before routing
if {$::env(SLICE_PARASITICS) eq "none" || $::env(TOP_PARASITICS) eq "none"} {
    puts "note: no parasitics, wire delays are not counted"
} else {
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
        read_spef -path $slice $::env(SLICE_PARASITICS)/$cells.spef
    }
    read_spef $::env(TOP_PARASITICS)/$cells.spef
}

# clocks propagate through the built trees, and are ideal only for netlists
# from before clock tree synthesis
if {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "ideal"} {
    puts "note: ideal clocks"
} else {
    set ::clock_tree_built 1
}
read_sdc constraints/bsa_top_$mode.sdc
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}
