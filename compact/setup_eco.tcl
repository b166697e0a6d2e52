# setup on the sign-off's extraction
# The repair after routing fixes hold, slew and load only, and a fanout that the antenna diodes push over the limit is
# buffered there without regard to setup. In run r20 (c3) that put an sg13g2_buf_1 on the spk_ready path to the
# FIFO's word clock gate, and the sign-off missed setup by 0.159 ns. Here the routed database is extracted as the
# sign-off extracts it, timed at the slow corner with the 5% derate, and every gate and buffer on a path with less
# than the given slack takes the next larger drive; the resized cells are legalized and their nets routed again.
set block [ord::get_db_block]
set copy $::env(RESULTS_DIR)/5_2_route_eco.odb
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_db $copy
exec env ODB=$copy SPEF=$spef CUT_LEF=$::env(SETUP_ECO_LEF) RULES=$::env(SETUP_ECO_RULES) \
  openroad -exit -no_init -threads 1 $::env(GRADE_SCRIPTS)/extract.tcl >$::env(LOG_DIR)/5_2_route_eco.log 2>@1
file delete $copy
set channel [open $spef]
set text [read $channel]
close $channel
set scale [dict get $::env(CORNER_WIRE_CAPACITANCE) slow]
set channel [open [file rootname $spef]_slow.spef w]
puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
close $channel
read_spef -corner slow [file rootname $spef]_slow.spef
set_timing_derate -early 0.95
set_timing_derate -late 1.05

proc ::larger_master {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || ![regexp {^(sg13g2_.*_)(\d+)$} [$master getName] -> stem size]} {
    return NULL
  }
  if {[string match sg13g2_dlygate* [$master getName]] || [string match sg13g2_*lgcp* [$master getName]]} {
    return NULL
  }
  set larger [[ord::get_db] findMaster $stem[expr {2 * $size}]]
  if {$larger eq "NULL" || [lsearch -exact $::env(DONT_USE_CELLS) [$larger getName]] >= 0} {
    return NULL
  }
  return $larger
}

proc ::latest_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# gates and buffers from an endpoint back to the register, macro or port that launches its latest arrival
proc ::critical_cells {iterm} {
  set cells {}
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      break
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      break
    }
    lappend cells $inst
    set latest NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" &&
          ($latest eq "NULL" || [::latest_arrival $input] > [::latest_arrival $latest])} {
        set latest $input
      }
    }
    if {$latest eq "NULL"} {
      break
    }
    set iterm $latest
  }
  return $cells
}

set resized {}
for {set round 0} {$round < 3} {incr round} {
  set worst [sta::worst_slack -max]
  set paths [find_timing_paths -path_delay max -slack_max $::env(SETUP_ECO_MARGIN) -group_path_count 1000 \
    -endpoint_path_count 1]
  set endpoints [lmap path $paths {get_full_name [get_property $path endpoint]}]
  puts [format "setup eco round %d: %d endpoints under %.2f ns, worst %.3f ns" $round [llength $endpoints] \
    $::env(SETUP_ECO_MARGIN) $worst]
  # A path's cells are traced back from its endpoint along the latest input of each cell, because reading a path's
  # points crashed the timer (signal 11 in PathExpanded), and the paths are dropped before any timing update.
  set candidates {}
  foreach endpoint $endpoints {
    lappend candidates {*}[::critical_cells [sta::sta_to_db_pin [get_pins $endpoint]]]
  }
  set changed 0
  foreach inst [lsort -unique $candidates] {
    if {[lsearch -exact $resized [$inst getName]] >= 0} {
      continue
    }
    set larger [::larger_master $inst]
    if {$larger ne "NULL"} {
      puts "  [$inst getName] [[$inst getMaster] getName] to [$larger getName]"
      $inst swapMaster $larger
      lappend resized [$inst getName]
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}
puts [format "setup eco: %d cells resized, worst %.3f ns on the extraction before routing again" \
  [llength $resized] [sta::worst_slack -max]]
unset_timing_derate

# resized cells legalized, their nets routed again
if {[llength $resized]} {
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set rerouted 0
  foreach name $resized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$::all_args
    incr antenna_rounds
  }
  global_connect
  puts "setup eco: $rerouted nets routed again"
}
