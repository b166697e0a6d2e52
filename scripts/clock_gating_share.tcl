# run as: ODB=.../3_place.odb openroad -exit -no_init scripts/clock_gating_share.tcl

# settings
set flop_masters {sg13g2_df* sg13g2_sdf*}
set gate_masters {sg13g2_slgcp_* sg13g2_lgcp_*}
set clock_pin CLK

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "FAIL database ODB is unset or unreadable"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

# clock source of a net
# The trace climbs through single-input cells, which covers clock buffers, inverters and clock-tree delay cells.
proc clock_source {net} {
  if {[info exists ::source($net)]} {
    return $::source($net)
  }
  set ::source($net) open
  set found open
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set found "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set inputs [lmap candidate [$inst getITerms] {
      expr {[$candidate isInputSignal] ? $candidate : [continue]}
    }]
    if {[matches [$master getName] $::gate_masters]} {
      set upstream [[$inst findITerm $::clock_pin] getNet]
      set found [expr {$upstream eq "NULL" || [clock_source $upstream] eq "open" ? "open" : "gate"}]
    } elseif {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
      set found [clock_source [[lindex $inputs 0] getNet]]
    } else {
      set found "cell [$master getName]"
    }
  }
  set ::source($net) $found
  return $found
}

# flops by source
set flops 0
set gated 0
set sources {}
set ungated_groups {}
foreach inst [$block getInsts] {
  if {![matches [[$inst getMaster] getName] $flop_masters]} {
    continue
  }
  incr flops
  set net [[$inst findITerm $clock_pin] getNet]
  set found [expr {$net eq "NULL" ? "open" : [clock_source $net]}]
  if {$found eq "gate"} {
    incr gated
  } else {
    dict incr sources $found
    regsub -all {\\?\[[0-9]+\\?\]|\$.*$} [lindex [split [$inst getName] ./] 0] {} group
    dict incr ungated_groups [expr {[regexp {^_[0-9_]+$} $group] ? "unnamed" : $group}]
  }
}

if {$flops == 0} {
  puts "FAIL flops none matching $flop_masters"
  exit 1
}
set gates 0
foreach inst [$block getInsts] {
  if {[matches [[$inst getMaster] getName] $gate_masters]} {
    incr gates
  }
}
puts [format "INFO clock gating %d of %d flops behind %d gates, %.1f%%" $gated $flops $gates \
  [expr {100.0 * $gated / $flops}]]
dict for {found count} $sources {
  puts "INFO ungated from $found: $count flops"
}

# ten largest groups of ungated flops
foreach {group count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $ungated_groups] 0 19] {
  puts "INFO ungated in $group: $count flops"
}

# a flop clock that reaches no port or gate is a broken netlist
if {[dict exists $sources open]} {
  puts "FAIL clock gating: [dict get $sources open] flops with an open clock"
  exit 1
}
