# self-test regions after timing-driven placement
# With these regions in place, the repair inside timing-driven global placement crashed (RSZ-2008, wire step options
# empty), so they stand down for it. They come back after it, and every member that the placer left outside its
# region moves to the nearest point inside. A second global placement from there, without timing, spread the whole
# band again (its overflow rose from 0.27 to 0.68), so detailed placement legalizes the moved cells instead. The
# grade's step then takes every fence and region down.
source $::env(BIST_SCRIPTS)/regions.tcl
make_bist_regions

set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {![string match collar_* [$group getName]] && [$group getName] ne "bist_control"} {
    continue
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set moved 0
  foreach inst [$group getInsts] {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
    set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
    if {$inside_x != $x || $inside_y != $y} {
      $inst setLocation $inside_x $inside_y
      incr moved
    }
  }
  puts "region [$group getName]: $moved instances moved in"
}
estimate_parasitics -placement

# fences and regions down
source $::env(GRADE_SCRIPTS)/place.tcl
