read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_SHAPES) w]

proc emit {kind name box} {
  global out dbu
  puts $out [format "%s %s %.3f %.3f %.3f %.3f" $kind $name [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc unit_of {name} {
  if {[regexp {^(clk_|clkbuf|clkload|delaybuf)} $name]} {
    return clock
  }
  if {[regexp {^u_(count|membrane)_bank} $name]} {
    return sram
  }
  if {[regexp {reset_sync[.]} $name]} {
    return reset
  }
  if {[regexp {^u_([a-z_]+)[.]} $name -> unit]} {
    return $unit
  }
  return ""
}

emit die - [$block getDieArea]

# sram banks
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    emit sram [lindex [split [$inst getName] .] 0] [$inst getBBox]
  }
}

# units of the standard cells
# Synthesis keeps the unit in the names of registers and clock gates only, so every other cell takes the unit
# of the cells that it drives, or failing that of the cells that drive it.
set cells {}
set unit [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  lappend cells $inst
  set name [unit_of [$inst getName]]
  if {$name ne ""} {
    dict set unit $inst $name
  }
}

proc neighbours {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "fanout") != [$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && ([$other isOutputSignal] != [$iterm isOutputSignal])} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

proc unresolved {cells unit} {
  set open {}
  foreach inst $cells {
    if {![dict exists $unit $inst]} {
      lappend open $inst
    }
  }
  return $open
}

foreach direction {fanout fanin} {
  set open [unresolved $cells $unit]
  set neighbour [dict create]
  foreach inst $open {
    dict set neighbour $inst [neighbours $inst $direction]
  }
  while {[llength $open]} {
    set resolved [dict create]
    foreach inst $open {
      set votes [dict create]
      foreach other [dict get $neighbour $inst] {
        if {[dict exists $unit $other] && [dict get $unit $other] ne "clock"} {
          dict incr votes [dict get $unit $other]
        }
      }
      if {[dict size $votes]} {
        dict set resolved $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      }
    }
    if {![dict size $resolved]} {
      break
    }
    set unit [dict merge $unit $resolved]
    set open [unresolved $open $unit]
  }
}

foreach inst $cells {
  set name other
  if {[dict exists $unit $inst]} {
    set name [dict get $unit $inst]
  }
  emit cell $name [$inst getBBox]
}

# pins by interface
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set group [lindex [split [$bterm getName] _] 0]
  if {$group ni {evt spk reg scan}} {
    set group clock
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      emit pin $group $box
    }
  }
}

# core clock trunk and spine
# The spine is the chain of repeaters that starts at the trunk's tap and runs along the tap's row. The branch
# buffers of a spine node stand within 150 um of it or leave the row.
set names {}
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set trunk [lmap name [lsort -dictionary $names] {$block findInst $name}]
if {![llength $trunk]} {
  error "no clk_trunk buffers in $::env(PICTURE_DB)"
}
set tap_y [lindex [[lindex $trunk end] getLocation] 1]
set row_tolerance [expr {8 * $dbu}]
set step [expr {150 * $dbu}]
set spine $trunk
set queue [list [lindex $trunk end]]
while {[llength $queue]} {
  set queue [lassign $queue driver]
  set driver_x [lindex [$driver getLocation] 0]
  foreach iterm [[[$driver findITerm X] getNet] getITerms] {
    set load [$iterm getInst]
    if {![string match clk_tree_* [$load getName]] || [$iterm isOutputSignal]} {
      continue
    }
    lassign [$load getLocation] x y
    if {abs($y - $tap_y) <= $row_tolerance && abs($x - $driver_x) >= $step} {
      lappend spine $load
      lappend queue $load
    }
  }
}

set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach inst $spine {
  emit buffer [$inst getName] [$inst getBBox]
  set wire [[[$inst findITerm X] getNet] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        emit clock [[$shape getTechLayer] getName] $shape
      }
    }
  }
}

# top supply straps
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        emit strap [$net getName] $box
      }
    }
  }
}

close $out
