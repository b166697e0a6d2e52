# signal pins of release 1.1
# The grade drops into the 103 MHz macro's place, so every signal pin gets the layer and box that release 1.1's final
# database holds. Placed again, the pin placer would order the pins by wire length to the new placement and move the
# east span with the spike FIFO's fence. The flow's pin placer keeps FIRM pins, and the grade gives it no pin
# constraints.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set list [open $::env(GRADE_PINS)]
set placed 0
while {[gets $list line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name layer_name x_min y_min x_max y_max
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 911 "pin $name of release 1.1 is not a port of this netlist"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] $x_min $y_min $x_max $y_max
  $bpin setPlacementStatus FIRM
  incr placed
}
close $list
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
    if {![llength [$bterm getBPins]]} {
      utl::error FLW 912 "port [$bterm getName] has no pin in release 1.1's list"
    }
  }
}
if {$placed != $signals} {
  utl::error FLW 913 "placed $placed pins for $signals signal ports"
}
puts "pins: $placed signal pins placed as in release 1.1"
