# probe of runs top-diodes-route-probe-2 and top-diodes-clock-probe-1: instances within 2 um of points (DB=odb PTS="x y ..."), run by openroad -no_init -exit
# prints instances within 2 um of each point, with their input pins' nets
set db [ord::get_db]
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {x y} $::env(PTS) {
  set px [expr {int($x*$dbu)}]; set py [expr {int($y*$dbu)}]
  puts "point $x $y"
  foreach inst [$block getInsts] {
    set b [$inst getBBox]
    if {[$b xMin] - 2*$dbu <= $px && $px <= [$b xMax] + 2*$dbu && [$b yMin] - 2*$dbu <= $py && $py <= [$b yMax] + 2*$dbu} {
      set pins {}
      foreach it [$inst getITerms] {
        if {[$it isInputSignal] && [$it getNet] ne "NULL"} { lappend pins "[[$it getMTerm] getName]=[[$it getNet] getName]" }
      }
      puts "  [$inst getName] [[$inst getMaster] getName] $pins"
    }
  }
}
