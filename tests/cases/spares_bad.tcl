# the unloaded tie cell of revision bit 5 swept away, and one input of a
# spare gate cut off its tie net. The database refuses both edits on
# dont_touch objects, so the mark is lifted for the edit and put back.
set block [ord::get_db_block]
set revision_cell [$block findInst u_revision.u_high_5]
set revision_net [[$revision_cell findITerm L_HI] getNet]
$revision_cell setDoNotTouch 0
if {$revision_net ne "NULL"} {
    $revision_net setDoNotTouch 0
}
odb::dbInst_destroy $revision_cell

set gate [$block findInst spare_00_nand2_0]
set tie_net [[$gate findITerm B] getNet]
set marks [list [$gate isDoNotTouch] [$tie_net isDoNotTouch]]
$gate setDoNotTouch 0
$tie_net setDoNotTouch 0
[$gate findITerm B] disconnect
$gate setDoNotTouch [lindex $marks 0]
$tie_net setDoNotTouch [lindex $marks 1]
puts "removed u_revision.u_high_5, cut spare_00_nand2_0/B"
