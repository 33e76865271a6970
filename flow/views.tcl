set start build/bsa_slice/final.odb
set timing_views 1
set ::clock_tree_built 1
source flow/setup.tcl
file mkdir $out/views
read_spef [expr {$corner eq "typ" ? "$out/final.spef" : "$out/final_$corner.spef"}]

# the top derates the model's arcs itself, so they are written without
unset_timing_derate
write_timing_model -library_name bsa_slice_$corner -cell_name bsa_slice $out/views/bsa_slice_$corner.lib

# obstructions follow the slice's own shapes, so that the top can route
# over a slice where the slice leaves room, the sample bus above all
if {$corner eq "slow"} {
    write_abstract_lef -bloat_factor 0 $out/views/bsa_slice.lef
}
