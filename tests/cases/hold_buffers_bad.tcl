# hold repair asked for 0.5 ns more than every hold check needs
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
read_sdc constraints/bsa_slice_func.sdc
source $platform/setRC.tcl
# the final database holds fill, which leaves no room to legalise buffers
remove_fillers
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.5 -max_buffer_percent 100
