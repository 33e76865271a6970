set start build/bsa_slice/synth.v
source flow/setup.tcl

# outline: a column of four memories with two bank strips, logic to the east
set row 3.78
set site 0.48
set memory [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set memory_height [ord::dbu_to_microns [$memory getHeight]]
# strip and width are solved for 52% utilization at both levels
set strip 45.47
set back_to_back [expr {2 * $row}]
set margin_x [expr {10 * $site}]
set margin_y $row
set core_height [expr {4 * $memory_height + 2 * $strip + $back_to_back}]
set core_height [expr {ceil($core_height / $row - 1e-6) * $row}]
set width 1274.40
set height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# signals up to Metal5, kept in the database for every later stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# bank memories, bank 0 nearest the pin edge; in each bank the lower
# memory faces its pins up (MX) and the upper one down (R0), across the strip
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $memory} {
        lappend banks [$inst getName]
    }
}
set banks [lsort $banks]
set y $margin_y
foreach {lower upper} $banks {
    place_macro -macro_name $lower -location [list $margin_x $y] -orientation MX
    set y [expr {$y + $memory_height + $strip}]
    place_macro -macro_name $upper -location [list $margin_x $y] -orientation R0
    set y [expr {$y + $memory_height + $back_to_back}]
}

# rows stop one row and ten sites short of every memory
cut_rows -halo_width_x [expr {10 * $site}] -halo_width_y $row

# pins on the south edge at the east end, in interface groups, with the
# clock nearest the die centre; Metal2 and Metal4 alternate two tracks apart
set pins {}
foreach group {drain_data* drain_valid drain_last drain_credit drain_cmd_*
               pulse_valid pulse_match* pulse_first* pulse_close*
               sample_valid sample_data* scan_* test_mode core_rst_n core_clk} {
    lappend pins {*}[lsort -dictionary [lmap port [get_ports $group] {get_full_name $port}]]
}
set pitch [expr {2 * $site}]
set x [expr {$width - $margin_x - [llength $pins] * $pitch}]
set layers {Metal2 Metal4}
foreach pin $pins {
    place_pin -pin_name $pin -layer [lindex $layers 0] -location [list $x 0.36] \
        -pin_size {0.2 0.72} -force_to_die_boundary
    set layers [lreverse $layers]
    set x [expr {$x + $pitch}]
}

# tie cells next to their loads
repair_tie_fanout -separation 2 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 2 [get_lib_pins */sg13g2_tiehi/L_HI]
share_tie_cells

report_design_area
write_db $out/floorplan.odb
