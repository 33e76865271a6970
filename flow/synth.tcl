yosys -import

set level $::env(LEVEL)
set out build/$level
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cells $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros [list \
    $sram/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
    lappend dont_use -dont_use $cell
}

# cells and macros as black boxes
read_liberty -lib -overwrite -setattr liberty_cell $cells
foreach lib $macros {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# elaborate; the top keeps the slice as a black box
set frontend [list -D SYNTHESIS --top $level]
if {$level eq "bsa_top"} {
    lappend frontend --blackboxed-module bsa_slice
}
# the two banks of a slice run in lockstep, so flat synthesis would merge
# their equal registers and one bank would drive the other's memories across
# the memory column; each bank stays a module until mapping is done
if {$level eq "bsa_slice"} {
    lappend frontend --keep-hierarchy
}
read_slang {*}$frontend {*}$::env(RTL)
hierarchy -check -top $level
if {$level eq "bsa_slice"} {
    setattr -mod -set keep_hierarchy 1 bsa_bank*
}

# generic synthesis with fast adders; its own quick abc pass is skipped,
# since it maps the adders for area before the delay-driven pass below
synth -top $level -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# flops keep their register names for equivalence
splitnets
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $cells {*}$dont_use
opt

# abc maps for delay; its buffering and sizing are left to placement
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -D 7353 -liberty $cells {*}$dont_use -constr $out/abc.constr \
    -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"

setundef -zero
if {$level eq "bsa_slice"} {
    setattr -mod -unset keep_hierarchy bsa_bank*
    flatten
    opt_clean -purge
}
if {$level eq "bsa_top"} {
    # the slice is built with its default channels, so its instances carry no parameter
    setparam -unset CHANNELS t:bsa_slice
}
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# reports and netlist
file mkdir $out/reports
tee -o $out/reports/synth_check.txt check -mapped
tee -o $out/reports/synth_area.txt stat -top $level -liberty $cells {*}[concat {*}[lmap lib $macros {list -liberty $lib}]]
write_verilog -noexpr -noattr -nohex -nodec $out/synth.v
