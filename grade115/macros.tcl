# SRAM rows as in release 1.1
source $::env(FLOW_SCRIPTS)/macros.tcl

# fences
# The spike FIFO stands at the east end beside the spike pins, because spk_ready forms the step that selects its
# serializer, counters, stall register and output register in the same cycle. The event input's first register
# stands at the west end beside the event pins. A unit is its registers and clock gates (instances named after it),
# and every gate whose outputs reach only those registers or the unit's output ports. The fences guide global
# placement and are taken down after it, so that the tree and repair may add buffers among the unit's cells.
proc ::unit_member {inst prefix} {
  return [string match "${prefix}.*" [$inst getName]]
}

proc ::is_combinational {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && [$master getName] ne "sg13g2_slgcp_1"}]
}

# Gates in the fan-in cone of the given input pins and output ports, back to registers, macros and input ports.
proc ::fan_in_gates {iterms bterms} {
  set seen [dict create]
  set nets {}
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  foreach bterm $bterms {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![::is_combinational $inst] || [dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $seen
}

proc ::inputs_of {insts} {
  set iterms {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

# The unit's instances: its registers and clock gates, and the gates that feed only them and its ports.
proc ::unit_instances {prefix port_pattern} {
  set block [ord::get_db_block]
  set members {}
  set others {}
  foreach inst [$block getInsts] {
    if {[::is_combinational $inst]} {
      continue
    }
    if {[::unit_member $inst $prefix]} {
      lappend members $inst
    } else {
      lappend others $inst
    }
  }
  set unit_ports {}
  set other_ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    if {[string match $port_pattern [$bterm getName]]} {
      lappend unit_ports $bterm
    } else {
      lappend other_ports $bterm
    }
  }
  set unit_gates [::fan_in_gates [::inputs_of $members] $unit_ports]
  set shared_gates [::fan_in_gates [::inputs_of $others] $other_ports]
  set insts $members
  set shared 0
  foreach inst [dict keys $unit_gates] {
    if {[dict exists $shared_gates $inst]} {
      incr shared
    } else {
      lappend insts $inst
    }
  }
  return [list $insts [llength $members] $shared]
}

proc ::area_um2 {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# The fence's height is the span of the unit's pins with the given margin, within the band and clear of the
# SRAM pin strips; its width gives the unit's cells the fence utilization.
proc ::make_fence {name prefix port_pattern side} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [::unit_instances $prefix $port_pattern] insts members shared
  set area [::area_um2 $insts]
  set core [$block getCoreArea]
  set band_low [$core yMin]
  set band_high [$core yMax]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box yMax] < $middle} {
        set band_low [expr {max($band_low, [$box yMax])}]
      } else {
        set band_high [expr {min($band_high, [$box yMin])}]
      }
    }
  }
  set strip [expr {int($::env(FENCE_SRAM_STRIP) * $dbu)}]
  set low [expr {$band_low + $strip}]
  set high [expr {$band_high - $strip}]
  set pin_low $high
  set pin_high $low
  foreach bterm [$block getBTerms] {
    if {[string match $port_pattern [$bterm getName]]} {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set pin_low [expr {min($pin_low, [$box yMin])}]
        set pin_high [expr {max($pin_high, [$box yMax])}]
      }
    }
  }
  if {$pin_low >= $pin_high} {
    utl::error FLW 914 "fence $name: no placed pin matches $port_pattern"
  }
  set margin [expr {int($::env(FENCE_PIN_MARGIN) * $dbu)}]
  set y0 [expr {max($low, $pin_low - $margin)}]
  set y1 [expr {min($high, $pin_high + $margin)}]
  set width [expr {max(int($::env(FENCE_MIN_WIDTH) * $dbu),
    int(ceil($area / $::env(FENCE_UTILIZATION) / (double($y1 - $y0) / $dbu) * $dbu)))}]
  if {$side eq "east"} {
    set x1 [$core xMax]
    set x0 [expr {$x1 - $width}]
  } else {
    set x0 [$core xMin]
    set x1 [expr {$x0 + $width}]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "fence %s: %d instances (%d registers and clock gates, %d gates; %d gates shared with other units left\
    out), %.0f um2, box %.2f %.2f %.2f %.2f um" $name [llength $insts] $members [expr {[llength $insts] - $members}] \
    $shared $area [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] \
    [expr {double($y1) / $dbu}]]
}

make_fence spike_fifo u_spike_fifo "spk_*" east
make_fence event_input u_event_in "evt_*" west
