# antenna diodes at the SRAM pins
# OpenROAD's antenna check reads an SRAM pin's gate area from the LEF view but not the macro's own metal behind the pin,
# which takes up to 41% of the kit's ratio of 200 on Metal2. The strict antenna deck (scripts/strict_antenna.sh) sees
# that metal and counts a driver or diode only from the metal that joins it. An sg13g2_antennanp stands beside every
# SRAM input pin, just outside the macro's pin edge, so that the short Metal2 wire into the pin joins it: a diode at
# one pin of a net does not protect another pin that the router joins only through a higher metal. Every cell input
# that an SRAM output drives has a diode beside it too.
# Clock pins get none (their nets are the clock tree's), and pins driven by a tie cell get none: the flow's tie repair
# gives each load a tie cell of its own beside it.
# The pass is idempotent: a diode that exists is connected again to its pin's net, since an ECO may move an SRAM pin
# to a new net, and only missing diodes are made. New diodes stand PLACED at their places, for the caller to legalize.
proc ::sram_diode {block master name net x y} {
  set diode [$block findInst $name]
  if {$diode ne "NULL"} {
    set iterm [$diode findITerm A]
    set old [$iterm getNet]
    if {$old ne $net} {
      $iterm connect $net
      # a net that only the diode held is removed
      if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
      return reconnected
    }
    return kept
  }
  set diode [odb::dbInst_create $block $master $name]
  if {$diode eq "NULL"} {
    error "sram_diodes: cannot create $name"
  }
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  return made
}

# plain names: a '$' of a synthesized cell's name breaks the SPEF that the flow's report reads back
proc ::sram_diode_name {prefix inst mterm} {
  return ${prefix}_[regsub -all {[^A-Za-z0-9_]} [$inst getName]_[$mterm getName] _]
}

# returns the counts of diodes made, connected again and kept
proc ::sram_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set height [$master getHeight]
  set width [$master getWidth]
  set core [$block getCoreArea]
  set counts [dict create made 0 reconnected 0 kept 0]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      if {[$mterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        if {[$mterm getName] in {A_CLK A_BIST_CLK}} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
        # outside the macro, on the side of its pin edge
        if {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]} {
          set y [expr {[$macro yMin] - $height}]
        } else {
          set y [$macro yMax]
        }
        dict incr counts [::sram_diode $block $master [::sram_diode_name sram_diode $inst $mterm] $net $x $y]
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          set cell [$sink getInst]
          if {$cell eq $inst || [[$sink getMTerm] getIoType] ne "INPUT" || [[$cell getMaster] isBlock] ||
              [[$cell getMaster] getName] eq "sg13g2_antennanp"} {
            continue
          }
          set box [$cell getBBox]
          set x [expr {min([$box xMax], [$core xMax] - $width)}]
          set y [$box yMin]
          set name [::sram_diode_name sram_sink_diode $cell [$sink getMTerm]]
          dict incr counts [::sram_diode $block $master $name $net $x $y]
        }
      }
    }
  }
  return $counts
}

# Splits every net that the diodes take over the fanout limit with buffers that each drive at most the limit's count
# of loads, an SRAM pin always with its diode and every load in order of its place along the pin edge, so that no
# design repair has to part an SRAM pin from its diode. Returns the number of buffers made.
proc ::sram_diode_fanout {limit buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set made 0
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match sram_diode_* [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] + [llength [$net getBTerms]] <= $limit} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      error "sram_diode_fanout: [$net getName] reaches a port and is over the fanout limit"
    }
    # units: an SRAM pin with its diode, or a load alone
    set units {}
    set taken {}
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set diode [$block findInst [::sram_diode_name sram_diode $inst [$iterm getMTerm]]]
        if {$diode ne "NULL" && [[$diode findITerm A] getNet] eq $net} {
          set box [$iterm getBBox]
          lappend units [list [$box xMin] [$box yMin] [list $iterm [$diode findITerm A]]]
          lappend taken [$diode getName]
        }
      }
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[$inst getName] in $taken} {
        continue
      }
      set unit_of_pin 0
      foreach unit $units {
        if {[lindex $unit 2 0] eq $iterm} {
          set unit_of_pin 1
          break
        }
      }
      if {!$unit_of_pin} {
        lassign [$inst getLocation] x y
        lappend units [list $x $y [list $iterm]]
      }
    }
    set units [lsort -integer -index 1 [lsort -integer -index 0 $units]]
    set groups {}
    set group {}
    set count 0
    foreach unit $units {
      set size [llength [lindex $unit 2]]
      if {$count + $size > $limit} {
        lappend groups $group
        set group {}
        set count 0
      }
      lappend group $unit
      incr count $size
    }
    lappend groups $group
    if {[llength $groups] > $limit} {
      error "sram_diode_fanout: [$net getName] needs [llength $groups] buffers, over the fanout limit"
    }
    foreach group $groups {
      set pins {}
      set xs 0
      set ys 0
      foreach unit $group {
        set xs [expr {$xs + [lindex $unit 0]}]
        set ys [expr {$ys + [lindex $unit 1]}]
        foreach iterm [lindex $unit 2] {
          lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
      }
      set n [llength $group]
      set index $made
      while {[$block findInst sram_fanout_$index] ne "NULL" || [$block findNet sram_fanout_net_$index] ne "NULL"} {
        incr index
      }
      insert_buffer -load_pins $pins -buffer_cell $buffer_cell -buffer_name sram_fanout_$index \
        -net_name sram_fanout_net_$index \
        -location [list [expr {double($xs) / $n / $dbu}] [expr {double($ys) / $n / $dbu}]]
      incr made
    }
  }
  return $made
}

# Places every SRAM pin's diode in its pin's column, in the nearest row outside the macro where the diode's sites
# are free of other diodes and of fixed cells, and fixes it there for the design's legalization to move other cells
# aside. A diode in the pin's column is joined to the pin by the straight Metal2 wire out of the pin edge; a diode
# that legalization puts beside other cells' sites may stand tens of um from its pin, joined only through Metal3.
# The diode covers the pin's x, at most one site off its centre, in one of the nearest `depth` rows. The clock tree
# stands: every cell that drives a clock net is locked where the tree stage put it, and its sites are taken, until
# ::sram_diode_columns_release after the legalization. Returns the number of diodes placed and the number that found
# no such place (left where they stand).
proc ::sram_diode_columns {depth} {
  set block [ord::get_db_block]
  set rows [$block getRows]
  set site [[lindex $rows 0] getSite]
  set step [$site getWidth]
  set ::sram_diode_locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        $inst setPlacementStatus LOCKED
        lappend ::sram_diode_locked $inst
        break
      }
    }
  }
  # sites taken, per row y: fixed cells other than these diodes, the clock tree's cells among them
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set placed 0
  set missed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
      set diode [$block findInst [::sram_diode_name sram_diode $inst [$iterm getMTerm]]]
      if {$diode eq "NULL" || [$iterm getNet] eq "NULL" || [[$diode findITerm A] getNet] ne [$iterm getNet]} {
        continue
      }
      set pin [$iterm getBBox]
      lappend pins [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $diode \
        [expr {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]}]]
    }
    foreach pin [lsort -integer -index 0 $pins] {
      lassign $pin centre diode below
      set width [[$diode getMaster] getWidth]
      # the rows outside the pin edge, nearest first
      set candidates {}
      foreach row $rows {
        set box [$row getBBox]
        if {[$box xMin] > $centre - $width || [$box xMax] < $centre + $width} {
          continue
        }
        if {$below && [$box yMax] <= [$macro yMin]} {
          lappend candidates [list [expr {[$macro yMin] - [$box yMax]}] $row]
        } elseif {!$below && [$box yMin] >= [$macro yMax]} {
          lappend candidates [list [expr {[$box yMin] - [$macro yMax]}] $row]
        }
      }
      set done 0
      foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {$depth - 1}]] {
        set row [lindex $candidate 1]
        set box [$row getBBox]
        set y [$box yMin]
        set origin [$box xMin]
        set x0 [expr {$origin + round(double($centre - $width / 2 - $origin) / $step) * $step}]
        foreach offset {0 -1 1} {
          set x [expr {$x0 + $offset * $step}]
          set free [expr {$x >= [$box xMin] && $x + $width <= [$box xMax]}]
          if {$free && [dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
              if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                set free 0
                break
              }
            }
          }
          if {$free} {
            # the orientation first: setting it moves the box about the location
            $diode setOrient [$row getOrient]
            $diode setLocation $x $y
            $diode setPlacementStatus LOCKED
            dict lappend taken $y [list $x [expr {$x + $width}]]
            set done 1
            break
          }
        }
        if {$done} {
          break
        }
      }
      if {$done} {
        incr placed
      } else {
        incr missed
      }
    }
  }
  return [list $placed $missed]
}

# the clock tree's cells, locked by ::sram_diode_columns, placed again; returns their count
proc ::sram_diode_columns_release {} {
  foreach inst $::sram_diode_locked {
    $inst setPlacementStatus PLACED
  }
  set count [llength $::sram_diode_locked]
  set ::sram_diode_locked {}
  return $count
}
