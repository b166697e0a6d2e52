read_db /work/rel26/build/bist/flow/results/ihp-sg13g2/antlia_sce/base/5_1_grt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set c [dict create]; set area 0.0; set n 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set x [expr {$x/double($dbu)}]; set y [expr {$y/double($dbu)}]
  if {$x < 1300 || $x > 1450 || $y < 550 || $y > 750} continue
  set name [$inst getName]
  set m [[$inst getMaster] getName]
  if {[string match *FILL* $m] || [string match *fill* $m] || [string match *TAP* $m] || [string match *tap* $m]} continue
  regexp {^([^.]+)} $name -> top
  if {[string match _* $name] || [string match net* $name] || [string match rebuffer* $name] || [string match split* $name]} {set top "(flat/repair)"}
  if {[string match clk_* $name]} {set top "(clock)"}
  dict incr c $top
  set area [expr {$area + [[$inst getMaster] getWidth]*[[$inst getMaster] getHeight]/double($dbu*$dbu)}]
  incr n
}
puts "cells $n area $area um2 of [expr {150*200}] um2 box ([expr {$area/30000.0}])"
dict for {k v} $c {puts "$k $v"}
foreach r [$block getRegions] { foreach b [$r getBoundaries] { puts "region [$r getName] [expr {[$b xMin]/$dbu}] [expr {[$b yMin]/$dbu}] [expr {[$b xMax]/$dbu}] [expr {[$b yMax]/$dbu}]" } }
