set start build/bsa_top/synth.v
source flow/setup.tcl

# outline 3:2 with whole rows, solved for 52% after global placement. The
# centre channels keep 83 sites for the sample bus and the AHB port, and the
# west channel, whose 20 or so nets need far less, takes what the outline
# leaves. The cell area is the frozen netlist's after global placement
# (589,655 um2 in run top-final-2); the outline is the one nearest 3:2 of
# those between 52% and 53%.
set row 3.78
set site 0.48
set placed_area 589655.0
set slice [[ord::get_db] findMaster bsa_slice]
set memory [[ord::get_db] findMaster RM_IHPSG13_1P_64x64_c2_bm_bist]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
set memory_width [ord::dbu_to_microns [$memory getWidth]]
set memory_height [ord::dbu_to_microns [$memory getHeight]]
set macro_area [expr {4 * $slice_width * $slice_height + 2 * $memory_width * $memory_height}]
set channel [expr {83 * $site}]
set margin_x [expr {10 * $site}]
set margin_y $row
set best ""
for {set sites 40} {$sites <= 83} {incr sites} {
    set west_channel [expr {$sites * $site}]
    set width [expr {2 * $margin_x + $west_channel + $channel + 2 * $slice_width}]
    set core_height [expr {round(($width / 1.5 - 2 * $margin_y) / $row) * $row}]
    set height [expr {$core_height + 2 * $margin_y}]
    set utilization [expr {100.0 * $placed_area / (($width - 2 * $margin_x) * $core_height - $macro_area)}]
    set ratio [expr {abs($width / $height - 1.5)}]
    if {$utilization >= 52.0 && $utilization <= 53.0 && ($best eq "" || $ratio < [lindex $best 0])} {
        set best [list $ratio $west_channel $width $height $utilization]
    }
}
if {$best eq ""} {
    error "no outline between 52% and 53% with whole rows"
}
lassign $best ratio west_channel width height utilization
puts [format "outline %.2f x %.2f um, west channel %.2f um, %.1f%% planned" $width $height $west_channel $utilization]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# signals up to TopMetal1, TopMetal2 carries power only
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# slices: every pin edge faces the band and every pin cluster the die centre
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $slice} {
        lappend slices [$inst getName]
    }
}
set west [expr {$margin_x + $west_channel}]
set east [expr {$west + $slice_width + $channel}]
set south $margin_y
set north [expr {$height - $margin_y - $slice_height}]
foreach name [lsort $slices] location [list "$west $north" "$east $north" "$west $south" "$east $south"] \
        orientation {R0 MY MX R180} {
    place_macro -macro_name $name -location $location -orientation $orientation
}

# matcher memories west in the band, one against each band edge with its
# pins facing the band's middle, three rows clear of the slices and on the
# horizontal tracks. Their east edge stays 420 um west of the die centre,
# clear of the west slices' pin columns. A memory blocks Metal1 to Metal3 and most of Metal4 over its
# whole width, so the band's logic between them must not have to cross one:
# stacked across a ten-row strip in the band's middle, about 270 nets
# crossed them on the Metal4 gaps between their supply stripes and on
# TopMetal1, and detailed routing stalled there.
set clearance [expr {3 * $row}]
set memory_x [expr {round(($width / 2 - 420.0 - $memory_width) / $site) * $site}]
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $memory} {
        lappend memories [$inst getName]
    }
}
lassign [lsort $memories] lower upper
place_macro -macro_name $lower -location [list $memory_x [expr {$south + $slice_height + $clearance}]] -orientation MX
place_macro -macro_name $upper -orientation R0 \
    -location [list $memory_x [expr {floor(($north - $clearance - $memory_height) / 0.42) * 0.42}]]

# rows stop one row and ten sites short of every slice and memory
cut_rows -halo_width_x [expr {10 * $site}] -halo_width_y $row

# pins by interface: timing words and clock at the southwest corner, sample
# bus north and ahb and test south in the mouths of the centre channels,
# drain east at the band
set centre_left [expr {$west + $slice_width}]
set centre_right $east
set_io_pin_constraint -region "left:$margin_y-[expr {$margin_y + 8.0}]" -pin_names {core_clk core_rst_n}
set_io_pin_constraint -region "left:[expr {$margin_y + 8.0}]-[expr {$margin_y + 40.0}]" -pin_names [get_ports {tw_*}]
set_io_pin_constraint -region "top:$centre_left-$centre_right" -pin_names [get_ports {smp_*}]
set_io_pin_constraint -region "right:[expr {$south + $slice_height}]-$north" -pin_names [get_ports {drn_*}]
set_io_pin_constraint -region "bottom:$centre_left-$centre_right" -pin_names [get_ports {h* test_mode scan_*}]
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks

# the revision unit's tie cells and nets stay as synthesized, since a
# metal-only change sets the revision by moving a bit's wire to the other
# cell; tie repair would replace every one and delete the unloaded ones
set revision_cells [get_cells u_revision.*]
set_dont_touch $revision_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $revision_cells]]

# tie cells next to their loads
repair_tie_fanout -separation 2 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 2 [get_lib_pins */sg13g2_tiehi/L_HI]
share_tie_cells

# the top's flops without a reset tie their reset pin high, one tie cell
# each; bits of one register share a tie cell, eight at most, and global
# placement then puts it among them
set registers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tiehi" || [$inst isDoNotTouch]} {
        continue
    }
    set output [$inst findITerm L_HI]
    set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || [[[$load getInst] getMaster] isBlock]} {
        continue
    }
    set name [[$load getInst] getName]
    set bit 0
    regexp {\\?\[([0-9]+)\\?\][^\[]*$} $name -> bit
    dict lappend registers "[regsub {\\?\[[0-9]+\\?\]([^\[]*)$} $name {\1}] [[$load getMTerm] getName]" [list $bit $inst $load]
}
set removed 0
dict for {register bits} $registers {
    set count 8
    foreach entry [lsort -integer -index 0 $bits] {
        lassign $entry bit inst load
        if {$count == 8} {
            set net [$load getNet]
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
puts "register reset ties: removed $removed tie cells"

report_design_area
write_db $out/floorplan.odb
