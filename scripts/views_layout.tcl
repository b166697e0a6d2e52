# run as: ODB=.../6_final.odb VIEWS=build/views openroad -exit -no_init scripts/views_layout.tcl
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
puts "views: $name.lef, $name.v and $name.pg.v written, [llength $pins] pins, left out [lsort $physical]"
