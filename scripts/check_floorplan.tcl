# run as: ODB=.../3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl

# settings
# Six SRAMs take about 41 of the 53 points, so 4 points are a third of the standard-cell area. That covers the
# scan swap and the placement buffers that come after the trial netlist, and still catches an outline sized from
# another netlist.
set utilization_target 53.0
set utilization_tolerance 4.0
set aspect_range {1.5 1.6}
set channel_minimum 50.0
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set north_row {u_count_bank0 u_membrane_bank0 u_membrane_bank1}
set south_row {u_count_bank1 u_membrane_bank2 u_membrane_bank3}
set channel_banks {u_count_bank1 u_membrane_bank2}
set signal_layers {Metal1 Metal5}
set pin_sides {
  west {evt_*}
  east {spk_*}
  south {reg_* scan_* test_mode clk cfg_clk rst_n cfg_rst_n}
}
set chain_count 8
set chain_balance 0.10
set flop_masters {sg13g2_df* sg13g2_sdf*}
set lockup_masters {sg13g2_dllrq_1}
set filler_masters {sg13g2_fill_* sg13g2_decap_*}

set failures 0
proc result {status item figure} {
  if {$status eq "FAIL"} {
    incr ::failures
  }
  puts [format "%-4s %-34s %s" $status $item $figure]
}

proc judge {ok item figure} {
  result [expr {$ok ? "PASS" : "FAIL"}] $item $figure
}

proc finish {} {
  puts [expr {$::failures ? "floorplan check: $::failures failed" : "floorplan check: passed"}]
  exit [expr {$::failures ? 1 : 0}]
}

# A configuration with an outline requirement of its own (the compact derivative's) names a file in
# FLOORPLAN_SETTINGS that sets the settings above again.
if {[info exists ::env(FLOORPLAN_SETTINGS)] && $::env(FLOORPLAN_SETTINGS) ne ""} {
  if {![file readable $::env(FLOORPLAN_SETTINGS)]} {
    result FAIL settings "$::env(FLOORPLAN_SETTINGS) is unreadable"
    finish
  }
  source $::env(FLOORPLAN_SETTINGS)
  result INFO settings "$::env(FLOORPLAN_SETTINGS)"
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc first_names {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "..."
  }
  return [join $shown " "]
}

# flow settings
# Settings are read from flow/config.mk (or FLOW_CONFIG), with the platform's defaults behind it as the flow
# reads them.
set repository [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(FLOW_CONFIG)]} {
  set flow_config [file normalize $::env(FLOW_CONFIG)]
} else {
  set flow_config [file join $repository flow config.mk]
}
set platform_config [file join $::env(FLOW_HOME) platforms ihp-sg13g2 config.mk]

proc flow_setting {name} {
  if {![file readable $::flow_config]} {
    error "$::flow_config is not readable"
  }
  set value [exec -ignorestderr make --no-print-directory -s -f $::flow_config -f $::platform_config \
    --eval "flow_setting: ; @echo \$($name)" flow_setting]
  if {[string trim $value] eq ""} {
    error "$name is not set"
  }
  return [string trim $value]
}

# database
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  result FAIL database "ODB is unset or unreadable"
  finish
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
judge [expr {[llength $unplaced] == 0}] placement \
  "[llength $unplaced] of [llength [$block getInsts]] instances unplaced [first_names $unplaced]"

# utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[matches [$master getName] $filler_masters]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_figure [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.1f +- %.1f" \
  $utilization $cell_area $macro_area $core_area $utilization_target $utilization_tolerance]

# The target is the starting utilization. A database after the clock tree and repair (STAGE=final) only reports
# it, since the tree and the hold buffers come on top.
if {[info exists ::env(STAGE)] && $::env(STAGE) eq "final"} {
  result INFO utilization $utilization_figure
} else {
  judge [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization $utilization_figure
}

# outline
lassign $aspect_range aspect_low aspect_high
set aspect [expr {double([$die dx]) / [$die dy]}]
judge [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] aspect [format \
  "die %.2f x %.2f um, %.4f (core %.4f), range %s to %s" [um [$die dx]] [um [$die dy]] $aspect \
  [expr {double([$core dx]) / [$core dy]}] $aspect_low $aspect_high]

# outline settings of the flow
if {[catch {list [flow_setting TRIAL_UTILIZATION] [flow_setting ASPECT_RANGE] [flow_setting PIN_CHANNEL]} found]} {
  result FAIL "flow outline settings" "unreadable: $found"
} else {
  lassign $found flow_utilization flow_aspects flow_channel
  lassign $flow_aspects flow_low flow_high
  judge [expr {$flow_utilization == $utilization_target && $flow_low >= $aspect_low && $flow_high <= $aspect_high &&
    $flow_channel >= $channel_minimum}] "flow outline settings" \
    "TRIAL_UTILIZATION $flow_utilization, ASPECT_RANGE $flow_aspects, PIN_CHANNEL $flow_channel"
}

# srams by bank
set banks {}
set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  incr sram_count
  foreach bank [concat $north_row $south_row] {
    if {[regexp "(^|\[./\])$bank\(\[./\]|\$)" [$inst getName]]} {
      dict lappend banks $bank $inst
    }
  }
}
judge [expr {$sram_count == 6}] "sram count" "$sram_count instances of $sram_master"

# rows, orientation and pin edge
# The pin edge is taken from the placed pins, so it holds whatever the orientation is called.
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distances [list \
    [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north \
    [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east]
  return [lindex [lsort -real -stride 2 -index 0 $distances] 1]
}

set placed_banks {}
foreach {row orientation facing} {north R0 south south MX north} {
  foreach bank [set ${row}_row] {
    if {![dict exists $banks $bank] || [llength [dict get $banks $bank]] != 1} {
      set found [expr {[dict exists $banks $bank] ? [llength [dict get $banks $bank]] : 0}]
      result FAIL "macro $bank" "$found instances of $sram_master match the bank name"
      continue
    }
    set inst [dict get $banks $bank]
    dict set placed_banks $bank $inst
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set in_row [expr {$row eq "north" ? $middle > $core_middle : $middle < $core_middle}]
    set edge [pin_edge $inst]
    set edge_gap [expr {$row eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
    judge [expr {$in_row && [$inst getOrient] eq $orientation && $edge eq $facing}] "macro $bank" [format \
      "%s row %s, %s, pins face %s, at %.2f %.2f um, %.2f um from the core edge" $row \
      [expr {$in_row ? "yes" : "no"}] [$inst getOrient] $edge [um [$box xMin]] [um [$box yMin]] [um $edge_gap]]
  }
}

foreach row {north south} {
  set order {}
  foreach bank [set ${row}_row] {
    if {[dict exists $placed_banks $bank]} {
      lappend order [list $bank [[[dict get $placed_banks $bank] getBBox] xMin]]
    }
  }
  set west_to_east [lmap entry [lsort -integer -index 1 $order] {lindex $entry 0}]
  judge [expr {$west_to_east eq [set ${row}_row]}] "$row row order" "west to east $west_to_east"
}

if {[dict exists $placed_banks u_count_bank0] && [dict exists $placed_banks u_count_bank1]} {
  set band [expr {[[[dict get $placed_banks u_count_bank0] getBBox] yMin] -
    [[[dict get $placed_banks u_count_bank1] getBBox] yMax]}]
  if {[info exists band_height]} {
    judge [expr {abs([um $band] - $band_height) < 0.01}] "logic band" [format "%.2f um high, planned %.2f" \
      [um $band] $band_height]
  } else {
    result INFO "logic band" [format "%.2f um high" [um $band]]
  }
}

# south pin channel
lassign $channel_banks left_bank right_bank
set channel_ok [expr {[dict exists $placed_banks $left_bank] && [dict exists $placed_banks $right_bank]}]
if {$channel_ok} {
  set channel_x0 [[[dict get $placed_banks $left_bank] getBBox] xMax]
  set channel_x1 [[[dict get $placed_banks $right_bank] getBBox] xMin]
  judge [expr {[um [expr {$channel_x1 - $channel_x0}]] >= $channel_minimum}] "pin channel" [format \
    "%.2f um between %s and %s (x %.2f to %.2f), minimum %.0f" [um [expr {$channel_x1 - $channel_x0}]] \
    $left_bank $right_bank [um $channel_x0] [um $channel_x1] $channel_minimum]
} else {
  result FAIL "pin channel" "$left_bank or $right_bank not found"
}

# keep-outs
# The keep-out is the halo of the flow's row cut, read from its script, with any halo stored on the macro on top.
set halo_ok 0
if {[catch {flow_setting TAPCELL_TCL} rows_script] || ![file readable $rows_script]} {
  result FAIL keep-outs "row script of the flow unreadable: $rows_script"
} else {
  set channel [open $rows_script]
  set text [read $channel]
  close $channel
  if {[regexp {cut_rows[^\n]*-halo_width_x\s+([0-9.]+)} $text -> halo_x] &&
      [regexp {cut_rows[^\n]*-halo_width_y\s+([0-9.]+)} $text -> halo_y]} {
    set halo_ok 1
  } else {
    result FAIL keep-outs "no cut_rows halo in $rows_script"
  }
}
if {$halo_ok} {
  set zones {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {round($halo_x * $dbu)}]
    set right $left
    set bottom [expr {round($halo_y * $dbu)}]
    set top $bottom
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set left [expr {max($left, [$halo xMin])}]
      set bottom [expr {max($bottom, [$halo yMin])}]
      set right [expr {max($right, [$halo xMax])}]
      set top [expr {max($top, [$halo yMax])}]
    }
    lappend zones [list [$inst getName] [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
      [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone macro x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend intruders "[$inst getName] ($macro)"
      }
    }
  }
  judge [expr {[llength $intruders] == 0}] keep-outs [format "%d cells inside a macro or its halo (%s x %s um) %s" \
    [llength $intruders] $halo_x $halo_y [first_names $intruders]]
}

# pin sides
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set boxes [concat $boxes [$bpin getBoxes]]
    }
  }
  dict set pins $name $boxes
}

proc pin_side {boxes} {
  set die $::die
  set sides {}
  foreach box $boxes {
    if {[$box xMin] == [$die xMin]} {
      lappend sides west
    } elseif {[$box xMax] == [$die xMax]} {
      lappend sides east
    } elseif {[$box yMin] == [$die yMin]} {
      lappend sides south
    } elseif {[$box yMax] == [$die yMax]} {
      lappend sides north
    } else {
      lappend sides inside
    }
  }
  set sides [lsort -unique $sides]
  return [expr {[llength $sides] == 1 ? $sides : [llength $sides] ? "mixed" : "unplaced"}]
}

set planned {}
foreach {side patterns} $pin_sides {
  set members {}
  set misplaced {}
  set outside {}
  dict for {name boxes} $pins {
    if {![matches $name $patterns]} {
      continue
    }
    lappend members $name
    lappend planned $name
    set found [pin_side $boxes]
    if {$found ne $side} {
      lappend misplaced "$name ($found)"
    } elseif {$side eq "south" && $channel_ok} {
      foreach box $boxes {
        if {[$box xMin] < $channel_x0 || [$box xMax] > $channel_x1} {
          lappend outside $name
        }
      }
    }
  }
  judge [expr {[llength $members] > 0 && [llength $misplaced] == 0}] "pins $side" \
    "[expr {[llength $members] - [llength $misplaced]}] of [llength $members] ($patterns) [first_names $misplaced]"
  if {$side eq "south"} {
    if {$channel_ok} {
      judge [expr {[llength $outside] == 0}] "pins in channel" \
        "[llength [lsort -unique $outside]] south pins outside the channel [first_names [lsort -unique $outside]]"
    } else {
      result FAIL "pins in channel" "channel unknown"
    }
  }
}
set unplanned [lmap name [dict keys $pins] {expr {$name in $planned ? [continue] : $name}}]
judge [expr {[llength $unplanned] == 0}] "pins without a side" "[llength $unplanned] [first_names $unplanned]"

# layers
lassign $signal_layers lowest highest
set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
proc layer_allowed {layer} {
  set level [$layer getRoutingLevel]
  return [expr {$level >= $::lowest_level && $level <= $::highest_level}]
}

set wrong_pins {}
dict for {name boxes} $pins {
  foreach box $boxes {
    if {![layer_allowed [$box getTechLayer]]} {
      lappend wrong_pins "$name ([[$box getTechLayer] getName])"
    }
  }
}
judge [expr {[llength $wrong_pins] == 0}] "pin layers" \
  "[llength $wrong_pins] pins outside $lowest to $highest [first_names $wrong_pins]"

if {[catch {list [flow_setting MIN_ROUTING_LAYER] [flow_setting MAX_ROUTING_LAYER]} flow_layers]} {
  result FAIL "routing layers, flow" "unreadable: $flow_layers"
} else {
  set ok 1
  foreach name $flow_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || ![layer_allowed $layer]} {
      set ok 0
    }
  }
  lassign $flow_layers min_layer max_layer
  judge $ok "routing layers, flow" "MIN_ROUTING_LAYER $min_layer, MAX_ROUTING_LAYER $max_layer"
}

set stored {}
foreach {kind low high} [list signal [$block getMinRoutingLayer] [$block getMaxRoutingLayer] \
    clock [$block getMinLayerForClock] [$block getMaxLayerForClock]] {
  if {$low > 0 && $high > 0} {
    lappend stored $kind [[$tech findRoutingLayer $low] getName] [[$tech findRoutingLayer $high] getName] \
      [expr {$low >= $lowest_level && $high <= $highest_level}]
  }
}
if {[llength $stored] == 0} {
  result N/A "routing layers, database" "none stored"
} else {
  set ok 1
  set figure {}
  foreach {kind low high allowed} $stored {
    set ok [expr {$ok && $allowed}]
    lappend figure "$kind $low-$high"
  }
  judge $ok "routing layers, database" [join $figure ", "]
}

# signal wires and route guides
set wired 0
set guided 0
set wrong_nets {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach guide [$net getGuides] {
    lappend layers [$guide getLayer]
  }
  if {[llength $layers]} {
    incr guided
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wired
    $decoder begin $wire
    for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        lappend layers [$decoder getLayer]
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        lappend layers [[$decoder getTechVia] getTopLayer] [[$decoder getTechVia] getBottomLayer]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        lappend layers [[$decoder getVia] getTopLayer] [[$decoder getVia] getBottomLayer]
      }
    }
  }
  foreach layer [lsort -unique $layers] {
    if {[$layer getType] eq "ROUTING" && ![layer_allowed $layer]} {
      lappend wrong_nets "[$net getName] ([$layer getName])"
    }
  }
}
if {$wired == 0 && $guided == 0} {
  result N/A "signal routing" "no wires or route guides yet"
} else {
  judge [expr {[llength $wrong_nets] == 0}] "signal routing" [format \
    "%d nets outside %s to %s, of %d wired and %d guided %s" \
    [llength $wrong_nets] $lowest $highest $wired $guided [first_names $wrong_nets]]
}

# scan chains
# A chain is traced from its scan_in port through SCD pins, buffers and lockup latches to a scan_out port.
proc passes_through {master} {
  set key [$master getName]
  if {![info exists ::through($key)]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        incr inputs
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        incr outputs
      }
    }
    set ::through($key) [expr {$inputs == 1 && $outputs == 1}]
  }
  return $::through($key)
}

proc output_net {inst} {
  foreach name {Q Q_N X Y} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc scan_successors {start} {
  set found {}
  set queue [list $start]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master findMTerm SCD] ne "NULL"} {
        if {$pin eq "SCD"} {
          lappend found [list flop $inst]
        }
      } elseif {[matches [$master getName] $::lockup_masters] && $pin eq "D"} {
        lappend queue [output_net $inst]
      } elseif {[passes_through $master]} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $found
}

set scan_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set chain_lengths {}
set chain_faults {}
set complete 0
set chained {}
foreach port $scan_ports {
  set net [[$block findBTerm $port] getNet]
  set length 0
  while 1 {
    if {$net eq "NULL"} {
      lappend chain_faults "$port: open after $length flops"
      break
    }
    set next [scan_successors $net]
    set flops [lmap entry $next {expr {[lindex $entry 0] eq "flop" ? [lindex $entry 1] : [continue]}}]
    set ports [lmap entry $next {expr {[lindex $entry 0] eq "port" ? [lindex $entry 1] : [continue]}}]
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      set flop [lindex $flops 0]
      if {[dict exists $chained $flop]} {
        lappend chain_faults "$port: loops at [$flop getName]"
        break
      }
      dict set chained $flop $port
      incr length
      set net [output_net $flop]
    } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
      incr complete
      break
    } else {
      lappend chain_faults "$port: [llength $flops] flops and [llength $ports] ports after $length flops"
      break
    }
  }
  lappend chain_lengths $length
}

set flop_count 0
set outside {}
foreach inst [$block getInsts] {
  if {[matches [[$inst getMaster] getName] $flop_masters]} {
    incr flop_count
    if {![dict exists $chained $inst]} {
      lappend outside [$inst getName]
    }
  }
}

if {[llength $scan_ports] && [tcl::mathfunc::max {*}$chain_lengths] == 0} {
  result N/A "scan chains" "not stitched: [llength $scan_ports] scan_in ports reach no scan flop"
} else {
  judge [expr {[llength $scan_ports] == $chain_count && $complete == $chain_count}] "scan chains" \
    "$complete of $chain_count traced from scan_in to scan_out [join $chain_faults {; }]"
  if {[llength $chain_lengths]} {
    set shortest [tcl::mathfunc::min {*}$chain_lengths]
    set longest [tcl::mathfunc::max {*}$chain_lengths]
    set spread [expr {$shortest ? double($longest - $shortest) / $shortest : 1.0}]
    judge [expr {$spread <= $chain_balance}] "scan chain balance" [format \
      "lengths %s, spread %.1f%% of the shortest, limit %.0f%%" $chain_lengths [expr {100 * $spread}] \
      [expr {100 * $chain_balance}]]
  }
  judge [expr {[llength $outside] == 0}] "flops outside chains" \
    "[llength $outside] of $flop_count [first_names $outside]"
}

finish
