# sparse strips along the SRAM pin edges
# Each SRAM's data, mask and address pins face the band, whose rows begin 10 um from the pin edge (the rows' halo).
# In the compact band the placer would fill the first rows along each pin edge as densely as any other, and the wires
# into the pins would meet a full strip. The strip's rows are therefore partly taken by fixed filler cells, in blocks
# that leave the given share of each period free, staggered from row to row.
# A placement blockage with a maximum density would say the same, but the global placer adds every blockage's area to
# each fence region's fixed area: with the six strips, the spike FIFO's fence read 200% utilization (GPL-0301).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set halo [expr {round(10 * $dbu)}]
set strip [expr {round($::env(PIN_EDGE_STRIP) * $dbu)}]
set fillers {}
foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
  set master [[ord::get_db] findMaster $name]
  lappend fillers $master [$master getWidth]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set period [expr {2 * round($::env(PIN_EDGE_PERIOD) * $dbu / $site_width / 2) * $site_width}]
set blocked [expr {int(round((1.0 - $::env(PIN_EDGE_DENSITY) / 100.0) * $period / $site_width)) * $site_width}]

set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    lappend strips [list [$inst getName] [$box xMin] [expr {[$box yMin] - $halo - $strip}] [$box xMax] \
      [expr {[$box yMin] - $halo}]]
  } else {
    lappend strips [list [$inst getName] [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] \
      [expr {[$box yMax] + $halo + $strip}]]
  }
}

set count 0
foreach entry $strips {
  lassign $entry macro x0 y0 x1 y1
  set rows 0
  set free 0
  set taken 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1} {
      continue
    }
    # blocks on the site grid, every other row half a period on
    set row_x0 [expr {[$box xMin] + (max($x0, [$box xMin]) - [$box xMin] + $site_width - 1) / $site_width * $site_width}]
    set row_x1 [expr {min($x1, [$box xMax])}]
    set start [expr {$row_x0 + ($rows % 2) * $period / 2}]
    for {set x [expr {$start - $period}]} {$x < $row_x1} {incr x $period} {
      set block_x0 [expr {max($x, $row_x0)}]
      set block_x1 [expr {min($x + $blocked, $row_x1)}]
      set cursor $block_x0
      foreach {master width} $fillers {
        while {$cursor + $width <= $block_x1} {
          set inst [odb::dbInst_create $block $master pin_edge_fill_$count]
          $inst setOrient [$row getOrient]
          $inst setLocation $cursor [$box yMin]
          $inst setPlacementStatus FIRM
          set cursor [expr {$cursor + $width}]
          incr count
        }
      }
      set taken [expr {$taken + $cursor - $block_x0}]
    }
    set free [expr {$free + $row_x1 - $row_x0}]
    incr rows
  }
  puts [format "pin edge strip of %s: y %.2f to %.2f um, %d rows, %.0f%% taken by fixed fillers" $macro \
    [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] $rows [expr {$free ? 100.0 * $taken / $free : 0}]]
}
global_connect
puts "pin edge strips: $count fixed fillers"

# scan placement and stitching as in the grade
source $::env(GRADE_SCRIPTS)/place_skip_io.tcl
