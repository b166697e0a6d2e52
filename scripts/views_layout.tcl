# run as: ODB=.../6_final.odb VIEWS=build/views CELL_LEFS="CELLS SRAM" openroad -exit -no_init scripts/views_layout.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set name [$block getName]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "the die of $name does not start at the origin"
}
set width [$die xMax]
set height [$die yMax]

# obstructed layers
# The chip's grid reaches the TopMetal1 pins from TopMetal2, so TopMetal2 carries no obstruction.
set obstructed {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

proc microns {value} {
  format %.3f [expr {double($value) / $::units}]
}

proc rect {x0 y0 x1 y1} {
  return "RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}

# pins by layer
set pins {}
set shapes {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $boxes]} {
    error "[$bterm getName] has no pin shape"
  }
  lappend pins [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $boxes]
}

# Each layer's obstruction is the die less its pins, each pin grown by the layer's spacing so that a wire or via
# can land on the pin without touching the obstruction. The remainder is cut into vertical strips.
proc obstruction {layer} {
  set clearance [[[ord::get_db_tech] findLayer $layer] getSpacing]
  set cuts {}
  if {[dict exists $::shapes $layer]} {
    foreach box [dict get $::shapes $layer] {
      lassign $box x0 y0 x1 y1
      lappend cuts [list [expr {max(0, $x0 - $clearance)}] [expr {max(0, $y0 - $clearance)}] \
        [expr {min($::width, $x1 + $clearance)}] [expr {min($::height, $y1 + $clearance)}]]
    }
  }
  set edges [list 0 $::width]
  foreach cut $cuts {
    lappend edges [lindex $cut 0] [lindex $cut 2]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set covered {}
    foreach cut $cuts {
      lassign $cut x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend covered [list $y0 $y1]
      }
    }
    set bottom 0
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span y0 y1
      if {$y0 > $bottom} {
        lappend rects [list $left $bottom $right $y0]
      }
      set bottom [expr {max($bottom, $y1)}]
    }
    if {$bottom < $::height} {
      lappend rects [list $left $bottom $right $::height]
    }
  }
  return $rects
}

# antenna areas of the library pins
# The database holds no antenna values that Tcl can read, so they are taken from the LEF files that the flow read.
proc library_areas {files} {
  set areas {}
  foreach file $files {
    set channel [open $file]
    set macro ""
    set pin ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
      } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind value]} {
        set key [list $macro $pin [string tolower $kind]]
        if {![dict exists $areas $key] || [dict get $areas $key] < $value} {
          dict set areas $key $value
        }
      }
    }
    close $channel
  }
  return $areas
}
set library [library_areas $::env(CELL_LEFS)]

proc area {master pin kind} {
  set key [list $master $pin $kind]
  if {[dict exists $::library $key]} {
    return [dict get $::library $key]
  }
  return 0.0
}

# conductors of a net: the pin's shapes, each wire segment and via, and the cell pins
# An element is its routing level, its kind, its gate and diffusion areas and its boxes, each a level and a
# rectangle. A via is taken as its bounding box on both of its layers, and a cell pin as its bounding box.
proc net_elements {net bterm} {
  set elements {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      lappend elements [list $level pin {0 0} [list [list $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
    }
  }
  foreach iterm [$net getITerms] {
    set levels {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 0} {
          lappend levels [[$box getTechLayer] getRoutingLevel]
        }
      }
    }
    set level [tcl::mathfunc::min {*}$levels]
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    set bbox [$iterm getBBox]
    lappend elements [list $level cell [list [area [$master getName] $pin gate] [area [$master getName] $pin diff]] \
      [list [list $level [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]]]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $elements
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set segment [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $segment]} {
      set shape [$segment cget -shape]
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set bottom [[$via getBottomLayer] getRoutingLevel]
        set top [[$via getTopLayer] getRoutingLevel]
        lappend elements [list $top via {0 0} [list [list $bottom {*}$rect] [list $top {*}$rect]]]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
        lappend elements [list $level wire {0 0} [list [list $level {*}$rect]]]
      }
    }
  }
  return $elements
}

proc touch {first second} {
  foreach a $first {
    lassign $a level x0 y0 x1 y1
    foreach b $second {
      lassign $b other u0 v0 u1 v1
      if {$level == $other && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
        return 1
      }
    }
  }
  return 0
}

# what is joined to the pin when one level is etched: metal on that level, gate and diffusion areas
proc joined_areas {elements level} {
  set reached {}
  set waiting {}
  foreach element $elements {
    if {[lindex $element 0] > $level} {
      continue
    }
    if {[lindex $element 1] eq "pin"} {
      lappend reached $element
    } else {
      lappend waiting $element
    }
  }
  set front $reached
  while {[llength $front] && [llength $waiting]} {
    set next {}
    set rest {}
    foreach element $waiting {
      set joined 0
      foreach seen $front {
        if {[touch [lindex $seen 3] [lindex $element 3]]} {
          set joined 1
          break
        }
      }
      if {$joined} {
        lappend next $element
      } else {
        lappend rest $element
      }
    }
    lappend reached {*}$next
    set front $next
    set waiting $rest
  }
  set metal 0.0
  set gate 0.0
  set diff 0.0
  foreach element $reached {
    lassign $element element_level kind areas boxes
    if {$kind in {pin wire} && $element_level == $level} {
      lassign [lindex $boxes 0] -> x0 y0 x1 y1
      set metal [expr {$metal + double($x1 - $x0) * ($y1 - $y0) / $::units / $::units}]
    }
    set gate [expr {$gate + [lindex $areas 0]}]
    set diff [expr {$diff + [lindex $areas 1]}]
  }
  list $metal $gate $diff
}

# Each layer from the pin's upward gets the block's metal on it that is joined to the pin when the layer is
# etched, with the gate and diffusion areas joined by then. A chip's antenna check adds its own wire to these.
# Routing jumps to a higher layer in front of a gate, so a gate often joins the pin only at a higher layer.
set antenna {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  set elements [net_elements $net $bterm]
  set pin_level [tcl::mathfunc::min {*}[lmap element [lsearch -all -inline -index 1 $elements pin] { lindex $element 0 }]]
  set top_level [tcl::mathfunc::max {*}[lmap element $elements { lindex $element 0 }]]
  set layers {}
  for {set level $pin_level} {$level <= $top_level} {incr level} {
    set layer [[[ord::get_db_tech] findRoutingLayer $level] getName]
    dict set layers $layer [joined_areas $elements $level]
  }
  dict set antenna [$bterm getName] $layers
}

# abstract
set lef [open [file join $::env(VIEWS) $name.lef] w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $name"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $name 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [microns $width] BY [microns $height] ;"
puts $lef "  SYMMETRY X Y ;"
foreach pin $pins {
  lassign $pin pin_name direction use boxes
  puts $lef "  PIN $pin_name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  if {[dict exists $antenna $pin_name]} {
    set model {}
    dict for {layer areas} [dict get $antenna $pin_name] {
      lassign $areas metal gate diff
      if {$metal > 0} {
        puts $lef [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $metal $layer]
      }
      if {$diff > 0} {
        puts $lef [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $layer]
      }
      if {$gate > 0} {
        lappend model [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
      }
    }
    if {[llength $model]} {
      puts $lef "    ANTENNAMODEL OXIDE1 ;"
      puts $lef [join $model \n]
    }
  }
  puts $lef "    PORT"
  foreach layer [lsort -unique [lmap box $boxes { lindex $box 0 }]] {
    puts $lef "      LAYER $layer ;"
    foreach box $boxes {
      if {[lindex $box 0] eq $layer} {
        puts $lef "        [rect {*}[lrange $box 1 end]]"
      }
    }
  }
  puts $lef "    END"
  puts $lef "  END $pin_name"
}
puts $lef "  OBS"
foreach layer $obstructed {
  puts $lef "    LAYER $layer ;"
  foreach box [obstruction $layer] {
    puts $lef "      [rect {*}$box]"
  }
}
puts $lef "  END"
puts $lef "END $name"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

# netlists
# Fill cells have no signal pin and stay out of both netlists. Antenna diodes stay in, because the extraction
# names their pins and a net whose pin is missing loses its parasitics in the timer.
set used {}
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {master_name master} $used {
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal
    }
  }
  if {!$signal} {
    lappend physical $master_name
  }
}
write_verilog -remove_cells $physical [file join $::env(VIEWS) $name.v]
write_verilog -include_pwr_gnd -remove_cells $physical [file join $::env(VIEWS) $name.pg.v]
puts "views: $name.lef, $name.v and $name.pg.v written, [llength $pins] pins, [dict size $antenna] with antenna areas, left out [lsort $physical]"
