set start build/bsa_slice/place.odb
set timing_views 1
source flow/setup.tcl
file mkdir $out/views
estimate_parasitics -placement

# the top derates the model's arcs itself, so they are written without
unset_timing_derate
write_timing_model -library_name bsa_slice_$corner -cell_name bsa_slice $out/views/bsa_slice_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/views/bsa_slice.lef
}
