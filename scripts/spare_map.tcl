set level $::env(LEVEL)
set map $::env(MAP)
read_db $::env(ODB)
set block [ord::get_db_block]

# spare groups by number, the fabric group, and the revision unit's tie cells
set rows {}
set groups {}
set revision_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(\d\d|fabric)_} $name -> group]} {
        dict incr groups $group
    } elseif {[string match u_revision.* $name]} {
        set group revision
        incr revision_cells
    } else {
        continue
    }
    if {![$inst isPlaced]} {
        puts "Error: $name is not placed"
        exit 1
    }
    lassign [$inst getLocation] x y
    lappend rows [list $name [[$inst getMaster] getName] \
        [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]] [$inst getOrient] $group]
}
if {![dict size $groups]} {
    puts "Error: $::env(ODB) holds no spare cells"
    exit 1
}

# x and y are the placement point of the cell, as in the def
set file [open $map.tmp w]
puts $file "instance,cell,x_um,y_um,orientation,group"
foreach row [lsort -dictionary -index 0 $rows] {
    puts $file [join $row ,]
}
close $file
file rename -force $map.tmp $map
puts "$level: [expr {[llength $rows] - $revision_cells}] spare cells in [dict size $groups] groups, $revision_cells revision cells, $map"
