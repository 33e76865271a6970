# a memory or slice turned the wrong way
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set victim $inst
    }
}
$victim setPlacementStatus PLACED
$victim setOrient R90
$victim setPlacementStatus FIRM

# a port moved to the far edge
set port [lindex [$block getBTerms] 0]
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [$die xMax] [expr {[$die yMax] / 2}] [$die xMax] [expr {[$die yMax] / 2 + 200}]

# signals allowed onto every layer
set_routing_layers -signal Metal2-TopMetal2
