# run as: ODB=.../6_final.odb GDS=.../6_final.gds LEF=build/views/antlia_sce.lef REPORT=.../report.json \
#   openroad -exit -no_init scripts/views_abstract.tcl
package require json

# settings
set obstructed {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set free {TopMetal2}
set supply_layer TopMetal1

set check_label "views abstract"
source [file join [file dirname [info script]] views_report.tcl]

# database and layout as signed off
set channel [open $::env(REPORT)]
set inputs [dict get [json::json2dict [read $channel]] inputs]
close $channel
foreach {item file} [list database $::env(ODB) layout $::env(GDS)] {
  # the ECO's run also lists its start database, so the entry is found by its whole path
  set signed [dict filter $inputs script {key value} {expr {[file normalize $key] eq [file normalize $file]}}]
  set digest [lindex [exec sha256sum $file] 0]
  judge [expr {[dict size $signed] == 1 && [lindex [dict values $signed] 0] eq $digest}] "$item as signed off" \
    "[file tail $file] [string range $digest 0 11], sign-off input [string range [lindex [dict values $signed] 0] 0 11]"
}

# database and abstract
read_db $::env(ODB)
set block [ord::get_db_block]
set name [$block getName]
if {[catch {read_lef $::env(LEF)} message]} {
  result FAIL "abstract read" $message
  finish
}
set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
  result FAIL "abstract read" "no macro $name in [file tail $::env(LEF)]"
  finish
}
set die [$block getDieArea]
judge [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy] && [$die xMin] == 0 && [$die yMin] == 0}] \
  outline [format "%.3f x %.3f um, die %.3f x %.3f um from %d, %d" [ord::dbu_to_microns [$master getWidth]] \
  [ord::dbu_to_microns [$master getHeight]] [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
  [$die xMin] [$die yMin]]

proc boxes {pins {method getBoxes}} {
  set found {}
  foreach pin $pins {
    foreach box [$pin $method] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lsort $found
}

# pins as the floorplan places them
set differ {}
set sides {}
foreach bterm [$block getBTerms] {
  set pin_name [$bterm getName]
  set mterm [$master findMTerm $pin_name]
  if {$mterm eq "NULL"} {
    lappend differ "$pin_name missing"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    lappend differ "$pin_name [$mterm getIoType] [$mterm getSigType]"
  }
  set placed [boxes [$bterm getBPins]]
  if {[boxes [$mterm getMPins] getGeometry] ne $placed} {
    lappend differ "$pin_name shapes"
  }
  foreach box $placed {
    lassign $box layer x0 y0 x1 y1
    set side inside
    foreach {edge touches} [list west [expr {$x0 == 0}] east [expr {$x1 == [$die xMax]}] south [expr {$y0 == 0}] \
      north [expr {$y1 == [$die yMax]}]] {
      if {$touches} {
        set side $edge
      }
    }
    dict lappend sides "$side $layer" $pin_name
  }
}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    lappend differ "[$mterm getName] extra"
  }
}
judge [expr {![llength $differ]}] "pins" "[llength [$master getMTerms]] pins, [llength $differ] differ [first $differ]"
dict for {key names} $sides {
  set shown [lsort -unique $names]
  result INFO "pins $key" "[llength $names] shapes of [llength $shown] pins: [first $shown]"
}
set supply {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap box [boxes [$mterm getMPins] getGeometry] { lindex $box 0 }]]
    lappend supply "[$mterm getName] $layers"
  }
}
judge [expr {[llength $supply] == 2 && [lsearch -not -all $supply "* $supply_layer"] eq ""}] "supply pins" \
  [join $supply ", "]

# antenna areas
# A chip's antenna check sees the block's gates, drivers and wires only through these values, so every signal pin
# needs them: partial metal area on the pin's own layer, gate area on an input and diffusion area on an output.
set channel [open $::env(LEF)]
set pin_name ""
set stated {}
set values {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin_name]} {
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin_name} {
    set pin_name ""
  } elseif {$pin_name ne "" && [regexp {^\s*ANTENNA(GATE|DIFF|PARTIALMETAL)AREA\s+(\S+)\s+LAYER\s+(\S+)} $line -> kind value layer] \
    && $value > 0} {
    dict lappend stated $pin_name "$kind $layer"
    dict set values $pin_name $kind $layer $value
  }
}
close $channel
set lacking {}
set counts {GATE 0 DIFF 0 PARTIALMETAL 0}
foreach mterm [$master getMTerms] {
  set pin_name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set found [expr {[dict exists $stated $pin_name] ? [dict get $stated $pin_name] : {}}]
  set needed [list "PARTIALMETAL [lindex [boxes [$mterm getMPins] getGeometry] 0 0]" \
    [expr {[$mterm getIoType] eq "INPUT" ? "GATE *" : "DIFF *"}]]
  foreach pattern $needed {
    if {[lsearch -glob $found $pattern] < 0} {
      lappend lacking "$pin_name [lindex $pattern 0]"
    } else {
      dict incr counts [lindex $pattern 0]
    }
  }
}
# The chip's own wire on a layer adds to the block's metal there, against the gate joined by then. Pins with a
# diode joined by then are left out of the figure.
set ratios {}
dict for {pin_name kinds} $values {
  if {![dict exists $kinds GATE] || ![dict exists $kinds PARTIALMETAL]} {
    continue
  }
  dict for {layer metal} [dict get $kinds PARTIALMETAL] {
    if {[dict exists $kinds GATE $layer] && ![dict exists $kinds DIFF $layer]} {
      lappend ratios [list [expr {$metal / [dict get $kinds GATE $layer]}] $pin_name $layer]
    }
  }
}
set ratios [lsort -real -decreasing -index 0 $ratios]
result INFO "antenna ratios" [join [lmap ratio [lrange $ratios 0 2] { format "%.0f %s %s" {*}$ratio }] " | "]
judge [expr {![llength $lacking]}] "antenna areas" \
  "gate area on [dict get $counts GATE] inputs, diffusion area on [dict get $counts DIFF] outputs,\
  partial metal area on [dict get $counts PARTIALMETAL] pins, [llength $lacking] lacking [first $lacking]"

# obstructions
set layers {}
foreach box [$master getObstructions] {
  dict lappend layers [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
judge [expr {[lsort [dict keys $layers]] eq [lsort $obstructed]}] "obstructed layers" [lsort [dict keys $layers]]
set blocked [lmap layer $free { if {[dict exists $layers $layer]} { set layer } else continue }]
judge [expr {![llength $blocked]}] "free layers" \
  "$free carry [expr {[llength $blocked] ? "obstructions" : "no obstruction"}]"

# Every pin keeps the layer's spacing to the obstruction, and the obstruction covers the rest of the die.
set pins_by_layer {}
foreach mterm [$master getMTerms] {
  foreach box [boxes [$mterm getMPins] getGeometry] {
    dict lappend pins_by_layer [lindex $box 0] [lrange $box 1 end]
  }
}
set die_area [expr {double([$die dx]) * [$die dy]}]
dict for {layer rects} $layers {
  set clearance [[[ord::get_db_tech] findLayer $layer] getSpacing]
  set area 0.0
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
  }
  set near {}
  set cut 0.0
  if {[dict exists $pins_by_layer $layer]} {
    foreach pin [dict get $pins_by_layer $layer] {
      lassign $pin px0 py0 px1 py1
      set gx0 [expr {max(0, $px0 - $clearance)}]
      set gy0 [expr {max(0, $py0 - $clearance)}]
      set gx1 [expr {min([$die xMax], $px1 + $clearance)}]
      set gy1 [expr {min([$die yMax], $py1 + $clearance)}]
      set cut [expr {$cut + double($gx1 - $gx0) * ($gy1 - $gy0)}]
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x0 < $gx1 && $x1 > $gx0 && $y0 < $gy1 && $y1 > $gy0} {
          lappend near "$pin"
          break
        }
      }
    }
  }
  judge [expr {![llength $near] && $area >= $die_area - $cut - 1 && $area <= $die_area}] "obstruction $layer" \
    [format "%d rectangles, %.1f%% of the die, %d pins closer than %.2f um %s" [llength $rects] \
    [expr {100 * $area / $die_area}] [llength $near] [ord::dbu_to_microns $clearance] [first $near]]
}

finish
