read_db $::env(ODB)
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}
write_verilog $::env(NETLIST)
