# self-test regions
# Each SRAM's wrapper, with its collar and read register, goes into a strip along the SRAM's pin edge, so that the
# BIST pins are driven from nearby registers. The controller goes beside the register file, whose cells centre on
# the given point in release 1.0's placement.
# A unit is its named instances and every gate whose loads all belong to the unit.
proc unit_members {prefix} {
  set members [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${prefix}.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      dict set members $inst 1
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach member [dict keys $members] {
      foreach input [$member getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set gate [$driver getInst]
        set master [$gate getMaster]
        if {[dict exists $members $gate] || [$master isBlock] || [$master isSequential]} {
          continue
        }
        set only [expr {[llength [$gate getITerms]] > 0}]
        foreach output [$gate getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          if {[llength [[$output getNet] getBTerms]]} {
            set only 0
          }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
              set only 0
            }
          }
        }
        if {$only} {
          dict set members $gate 1
          set grown 1
        }
      }
    }
  }
  return [dict keys $members]
}

proc make_region {name insts x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "region %s: %d instances, %.0f um2, box %.2f %.2f %.2f %.2f um" $name [llength $insts] \
    [area_um2 $insts] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] \
    [expr {double($y1) / $dbu}]]
}

proc area_um2 {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc make_bist_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # collars
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set halo [expr {int($::env(COLLAR_HALO) * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set bank [lindex [split [$inst getName] ./] 0]
    set insts [unit_members $bank]
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set depth [expr {max(int($::env(COLLAR_MIN_DEPTH) * $dbu),
      int(ceil([area_um2 $insts] / $::env(COLLAR_UTILIZATION) / (double($width) / $dbu) * $dbu)))}]
    if {[$box yMin] > $middle} {
      set y1 [expr {[$box yMin] - $halo}]
      set y0 [expr {$y1 - $depth}]
    } else {
      set y0 [expr {[$box yMax] + $halo}]
      set y1 [expr {$y0 + $depth}]
    }
    make_region collar_$bank $insts [$box xMin] $y0 [$box xMax] $y1
  }

  # controller
  set insts [unit_members u_bist]
  lassign $::env(CONTROL_CENTRE) centre_x centre_y
  set side [expr {int(ceil(sqrt([area_um2 $insts] / $::env(CONTROL_UTILIZATION)) * $dbu))}]
  set x0 [expr {int($centre_x * $dbu) - $side / 2}]
  set y0 [expr {int($centre_y * $dbu) - $side / 2}]
  make_region bist_control $insts $x0 $y0 [expr {$x0 + $side}] [expr {$y0 + $side}]
}
