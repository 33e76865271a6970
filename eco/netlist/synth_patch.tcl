yosys -import

set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cells $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
    lappend dont_use -dont_use $cell
}

read_liberty -lib -overwrite -setattr liberty_cell $cells
read_slang -D SYNTHESIS --top bsa_def_state_patch eco/netlist/bsa_def_state_patch.v
hierarchy -check -top bsa_def_state_patch
synth -top bsa_def_state_patch -flatten -noabc
opt -purge

# mapped for delay as the released top was; buffering is left to the ECO
set constraints [open $out/patch_abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -D 2000 -liberty $cells {*}$dont_use -constr $out/patch_abc.constr \
    -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

tee -o $out/reports/patch_check.txt check -mapped -assert
tee -o $out/reports/patch_area.txt stat -liberty $cells
write_verilog -noexpr -noattr $out/patch.v
write_json $out/patch.json
