# the middle scan flop of the database with its scan enable tied low, so
# that it captures its functional input while its chain shifts
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set victim [lindex $flops [expr {[llength $flops] / 2}]]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_bad_tie]
set low [odb::dbNet_create $block scan_bad_low]
[$tie findITerm L_LO] connect $low
[$victim findITerm SCE] disconnect
[$victim findITerm SCE] connect $low
puts "scan enable of [$victim getName] tied low"
