source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# pins of every signal net before the change
proc ::net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y"
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [::net_pins $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers

# functional patch
proc eco_add_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_add_cell {name master} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
}

proc eco_connect {inst pin net} {
  set iterm [[[ord::get_db_block] findInst $inst] findITerm $pin]
  set target [[ord::get_db_block] findNet $net]
  if {$iterm eq "NULL" || $target eq "NULL"} {
    error "eco: cannot connect $inst/$pin to $net"
  }
  $iterm connect $target
}

proc eco_disconnect {inst pin} {
  [[[ord::get_db_block] findInst $inst] findITerm $pin] disconnect
}

proc eco_remove_cell {name} {
  odb::dbInst_destroy [[ord::get_db_block] findInst $name]
}

source $::env(ECO_PATCH)

set removed_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "eco: $removed_nets nets without pins removed"
global_connect

# new cells start at the centre of the cells that they connect to, unless the patch placed them
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "NONE"} {
    lappend added $inst
  }
}
for {set round 0} {$round < 3} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE"} {
          lassign [$peer getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
  }
}

# only new and resized cells move when legalized
proc ::place_changed {block masters} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
# the antenna diodes at the SRAM pins follow pins that the patch moved to new nets, and new cells that SRAM outputs
# drive get theirs (eco/sram_diodes.tcl)
source [file join [file dirname [info script]] sram_diodes.tcl]
# The kit's fanout limit of 8 binds the nets that the diodes take over it.
set diode_counts [::sram_diodes]
set fanout_buffers [::sram_diode_fanout 8 sg13g2_buf_2]
puts "eco: antenna diodes at the SRAM pins: [dict get $diode_counts made] made,\
  [dict get $diode_counts reconnected] connected again, [dict get $diode_counts kept] kept;\
  $fanout_buffers buffers for the fanout"
::place_changed $block $masters

# nets whose pins changed or moved lose their wires
proc ::unroute_changed {block before} {
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [::net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend changed $name
    }
  }
  return $changed
}

# The routed database keeps no guides. The global router takes the routed nets from their wires and routes the
# patched ones.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set rerouted [::unroute_changed $block $before]
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# repair of hold, slew and load
global_route -start_incremental
source $::env(ECO_REPAIR_TCL)
# A buffer of the repair may take an SRAM pin away from its diode's net, or become a load of an SRAM output. A diode
# connected again adds a load to the buffer's net, so the fanout is split again, keeping each SRAM pin with its diode,
# until nothing changes, for at most four rounds; the design repair's own buffering does not keep them together.
for {set round 1} {$round <= 4} {incr round} {
  set diode_counts [::sram_diodes]
  set fanout_buffers [::sram_diode_fanout 8 sg13g2_buf_2]
  puts "eco: antenna diodes at the SRAM pins after the repair, round $round: [dict get $diode_counts made] made,\
    [dict get $diode_counts reconnected] connected again, $fanout_buffers buffers for the fanout"
  if {[dict get $diode_counts made] == 0 && [dict get $diode_counts reconnected] == 0 && $fanout_buffers == 0} {
    break
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
::place_changed $block $masters
set rerouted [lsort -unique [concat $rerouted [::unroute_changed $block $before]]]
puts "eco: [llength $rerouted] nets routed again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# rerouted nets can break antenna rules again
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
    continue
  }
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco: $added cells added, $resized resized, [llength $rerouted] nets routed again"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
