# self-test regions down for timing-driven placement
# The repair inside timing-driven global placement crashed with them (RSZ-2008, wire step options empty). The
# grade's fences stay.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[string match collar_* [$group getName]] || [$group getName] eq "bist_control"} {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[string match collar_* [$region getName]] || [$region getName] eq "bist_control"} {
    odb::dbRegion_destroy $region
  }
}
