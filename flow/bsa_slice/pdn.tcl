set start build/bsa_slice/scan.odb
source flow/setup.tcl

# supplies; the memories' array supply is VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails joined by TopMetal1 straps, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memories: Metal5 straps across the full width, crossing every Metal4 supply
# stripe; a 45 um pitch puts a VDD strap inside the VDDARRAY band and one
# over the VDD band whether the memory is upright or mirrored
define_pdn_grid -name memories -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist \
    -orient {R0 MX} -grid_over_pg_pins -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width 3.0 -spacing 4.0 -pitch 45.0 -offset 18.0 -starts_with POWER
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

write_db $out/pdn.odb
