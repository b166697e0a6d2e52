read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out [open $::env(CONGESTION_GRID) w]

proc emit {kind args} {
  global out
  puts $out [join [concat $kind $args]]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

emit dbu [$block getDbUnitsPerMicron]
emit die {*}[corners [$block getDieArea]]

# gcell grid of the global router
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 940 "no gcell grid in $::env(CONGESTION_DB), run global_route first"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if {![llength $grid_x] || ![llength $grid_y]} {
  utl::error FLW 941 "empty gcell grid in $::env(CONGESTION_DB)"
}
emit grid_x {*}$grid_x
emit grid_y {*}$grid_y

# capacity and usage by layer
# The grid answers any index without a range check, so the loops stay within its own size.
set total 0.0
set empty {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    utl::error FLW 942 "no layer $name"
  }
  emit layer $name [$layer getDirection]
  set layer_capacity 0.0
  for {set y 0} {$y < [llength $grid_y]} {incr y} {
    set capacities {}
    set usages {}
    for {set x 0} {$x < [llength $grid_x]} {incr x} {
      set capacity [$grid getCapacity $layer $x $y]
      set usage [$grid getUsage $layer $x $y]
      lappend capacities $capacity
      lappend usages $usage
      set layer_capacity [expr {$layer_capacity + $capacity}]
      set total [expr {$total + $usage}]
    }
    emit capacity $name $y {*}$capacities
    emit usage $name $y {*}$usages
  }
  if {$layer_capacity <= 0} {
    lappend empty $name
  }
}
if {$total <= 0} {
  utl::error FLW 944 "no stored usage on Metal2 to Metal5 in $::env(CONGESTION_DB), run global_route first"
}
if {[llength $empty]} {
  utl::error FLW 943 "no stored capacity on [join $empty {, }] in $::env(CONGESTION_DB)"
}

# sram footprints and pin edges
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$found} {
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
      incr pins
    }
  }
  if {!$pins} {
    utl::error FLW 945 "no connected signal pins on [$inst getName]"
  }
  set x [expr {$x / $pins}]
  set y [expr {$y / $pins}]
  set distances [list south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  emit macro [$inst getName] $edge {*}[corners $box]
}
close $out
