# patch-stage hold cells, unplaced, until they are 12% of the cell area
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delay_area [expr {[ord::dbu_to_microns [$delay getWidth]] * [ord::dbu_to_microns [$delay getHeight]]}]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set added [expr {int(ceil(0.12 * $area / (0.88 * $delay_area)))}]
for {set index 1} {$index <= $added} {incr index} {
    odb::dbInst_create $block $delay patch_1_hold_$index
}
