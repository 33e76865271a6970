set start build/$::env(LEVEL)/floorplan.odb
source flow/setup.tcl

# scan flops, swapped in before the power grid is built
scan_replace

# chains by clock domain: two in the slice; three through the top's core
# flops and one through its fabric flops
set chains [dict get {bsa_slice 2 bsa_top 3} $level]
set_dft_config -max_chains $chains -clock_mixing no_mix \
    -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern "chain_in_{}" \
    -scan_out_name_pattern "chain_out_{}"
report_dft_plan
execute_dft_plan

# the tool's own chain ports are replaced by the scan ports that the rtl
# declares (at the top, 0 to 7 already pass straight through to the slices).
# The tool may end a chain on an output that its last flop already drives,
# so each chain is traced from its head to find that flop.
set block [ord::get_db_block]
set next [dict get {bsa_slice {core_clk 0} bsa_top {core_clk 8 hclk 11}} $level]
set heads [lsearch -all -inline [lmap port [$block getBTerms] {$port getName}] chain_in_*]
set plan {}
foreach name [lsort -dictionary $heads] {
    set head [lindex [[[$block findBTerm $name] getNet] getITerms] 0]
    set clock [get_name [get_property [get_pins [[$head getInst] getName]/CLK] clocks]]
    set chain [dict get $next $clock]
    dict incr next $clock

    set tail [$head getInst]
    set length 1
    while {true} {
        set follower ""
        foreach iterm [[[$tail findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set follower [$iterm getInst]
            }
        }
        if {$follower eq ""} {
            break
        }
        set tail $follower
        incr length
    }
    if {[string match *stage1_reg [$tail getName]]} {
        error "chain $chain ends on the first stage of a synchronizer, [$tail getName]"
    }
    lappend plan $name $chain $head $tail
    puts "chain $chain on $clock: $length flops, [[$head getInst] getName] to [$tail getName]"
}

# netlist edits only once every chain is traced, since the timer's view of
# the netlist is not kept up to date through them
foreach {name chain head tail} $plan {
    set head_port [$block findBTerm $name]
    set head_net [$head_port getNet]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block [$scan_in getName]]
    }
    $head disconnect
    $head connect [$scan_in getNet]
    odb::dbBTerm_destroy $head_port
    odb::dbNet_destroy $head_net

    set tail_port [$block findBTerm [string map {chain_in_ chain_out_} $name]]
    if {$tail_port ne "NULL"} {
        odb::dbBTerm_destroy $tail_port
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    $scan_out disconnect
    $scan_out connect [[$tail findITerm Q] getNet]

    foreach record [[$block getDft] getScanChains] {
        if {[$record getName] eq [string map {chain_in_ chain_} $name]} {
            $record setScanIn $scan_in
            $record setScanOut $scan_out
        }
    }
}

eliminate_dead_logic

write_db $out/scan.odb
