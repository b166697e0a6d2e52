# fences down after global placement
# The fenced units' cells keep their places; clock and repair buffers may now stand among them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach group [$block getGroups] {
  set xs {}
  set ys {}
  foreach inst [$group getInsts] {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  puts [format "fence %s: %d instances placed in x %.2f to %.2f um, y %.2f to %.2f um" [$group getName] [llength $xs] \
    [expr {double([lindex $xs 0]) / $dbu}] [expr {double([lindex $xs end]) / $dbu}] \
    [expr {double([lindex $ys 0]) / $dbu}] [expr {double([lindex $ys end]) / $dbu}]]
}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
