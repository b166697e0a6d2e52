# signal pins of the derivative
# The chip connects the derivative as it connects release 1.1: each edge keeps its pins, their order and layers. The
# south pins keep their positions, since the south SRAM row and the pin channel stand where they stood. The band
# between the SRAM rows is 412 um lower than release 1.1's, so each side edge's pins move as one group, spacing kept,
# until the group's middle meets the band's middle line, by whole rows so that each pin stays on its track. The moved
# list is written beside the results and placed by the grade's pin script.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set sram [[ord::get_db] findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist]
if {$sram eq "NULL"} {
  utl::error FLW 930 "SRAM master not found"
}
set band_low [expr {[$core yMin] + [$sram getHeight]}]
set band_high [expr {[$core yMax] - [$sram getHeight]}]
set band_middle [expr {($band_low + $band_high) / 2}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

set list [open $::env(RELEASE_1_1_PINS)]
set entries {}
while {[gets $list line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lappend entries $line
}
close $list

# the side of each pin in release 1.1's die: x at 0 is west; the east edge is the largest x_max in the list
set east_edge 0
foreach entry $entries {
  set east_edge [expr {max($east_edge, [lindex $entry 4])}]
}
proc ::pin_side {entry east_edge} {
  lassign $entry name layer x_min y_min x_max y_max
  if {$x_min == 0} {
    return west
  }
  if {$x_max == $east_edge} {
    return east
  }
  if {$y_min == 0} {
    return south
  }
  utl::error FLW 931 "pin $name of release 1.1 lies on no west, east or south edge"
}

set shifts {}
foreach side {west east} {
  set low {}
  set high {}
  foreach entry $entries {
    if {[::pin_side $entry $east_edge] eq $side} {
      set low [expr {$low eq "" ? [lindex $entry 3] : min($low, [lindex $entry 3])}]
      set high [expr {$high eq "" ? [lindex $entry 5] : max($high, [lindex $entry 5])}]
    }
  }
  set shift [expr {round(($band_middle - ($low + $high) / 2.0) / $row_height) * $row_height}]
  if {$low + $shift < $band_low || $high + $shift > $band_high} {
    utl::error FLW 932 "the $side pins do not fit in the band"
  }
  dict set shifts $side $shift
  puts [format "pins %s: release 1.1's y %.2f to %.2f um move by %+.2f um to %.2f to %.2f um (band %.2f to %.2f um)" \
    $side [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] [expr {double($shift) / $dbu}] \
    [expr {double($low + $shift) / $dbu}] [expr {double($high + $shift) / $dbu}] \
    [expr {double($band_low) / $dbu}] [expr {double($band_high) / $dbu}]]
}

set moved $::env(RESULTS_DIR)/pins_compact.txt
set channel [open $moved w]
puts $channel "# written by compact/pins.tcl from $::env(RELEASE_1_1_PINS)"
foreach entry $entries {
  lassign $entry name layer x_min y_min x_max y_max
  set side [::pin_side $entry $east_edge]
  if {$side eq "east"} {
    # the east edge is the derivative's die edge
    set width [expr {$x_max - $x_min}]
    set x_max [$die xMax]
    set x_min [expr {$x_max - $width}]
  }
  if {$side ne "south"} {
    set y_min [expr {$y_min + [dict get $shifts $side]}]
    set y_max [expr {$y_max + [dict get $shifts $side]}]
  }
  puts $channel [list $name $layer $x_min $y_min $x_max $y_max]
}
close $channel
set ::env(GRADE_PINS) $moved
source $::env(GRADE_SCRIPTS)/pins.tcl
