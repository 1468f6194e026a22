# Registers behind one clock gate
# The clock tree is balanced to its longest gated branch, so one register placed far from the
# rest of its gate's registers delays every register of the level. Run 63 placed bit 38 of
# slice 3's release-queue entries 250 um from the other 71 registers of each entry, and the
# tree grew from 6 to 9 levels and 40 ps later. Any register more than gated_group_radius from
# its group's median moves to the median before repair, and detailed placement legalizes it.
set gated_group_radius 60.0

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set moved 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $gate || [string match ICG* [[$inst getMaster] getName]]} continue
    lappend registers $inst
  }
  if {[llength $registers] < 4} continue

  set xs [lsort -integer [lmap inst $registers {lindex [$inst getLocation] 0}]]
  set ys [lsort -integer [lmap inst $registers {lindex [$inst getLocation] 1}]]
  set median_x [lindex $xs [expr {[llength $xs] / 2}]]
  set median_y [lindex $ys [expr {[llength $ys] / 2}]]
  foreach inst $registers {
    lassign [$inst getLocation] x y
    if {abs($x - $median_x) + abs($y - $median_y) > $gated_group_radius * $dbu} {
      $inst setLocation $median_x $median_y
      incr moved
    }
  }
}
puts "gated groups: $moved registers moved to their group's median"
