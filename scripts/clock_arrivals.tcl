# run as: ODB=... PARASITICS=placement|global_routing|FILE.spef OUT=FILE openroad -exit -no_init scripts/clock_arrivals.tcl
# Writes the slow-corner arrival at every input pin of the core clock's tree, one line a pin:
# pin, master, driver pin, arrival, slew, and the net's wire length and layers.

set corner slow_1p08V_125C
read_db $::env(ODB)
set block [ord::get_db_block]
set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
read_liberty [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell lib sg13g2_stdcell_$corner.lib]
read_liberty [file join $platform lib RM_IHPSG13_1P_1024x64_c2_bm_bist_$corner.lib]
set ::clock_tree_built 1
read_sdc [file rootname $::env(ODB)].sdc
set_propagated_clock [all_clocks]
source [file join $platform setRC.tcl]
if {[info exists ::env(CLOCK_WIRE_RC)]} {
  set_wire_rc -clock {*}$::env(CLOCK_WIRE_RC)
}

switch -glob -- $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing {
    source [file join [file dirname [info script]] .. flow routing_layers.tcl]
    source [file join [file dirname [info script]] .. flow route_adjustment.tcl]
    global_route
    estimate_parasitics -global_routing
  }
  default { read_spef $::env(PARASITICS) }
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc wire_summary {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "- -"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers [dict create]
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT
        || $op == $odb::dbWireDecoder_VWIRE} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {[llength $last]} {
        set run [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr layers [[$decoder getLayer] getName] $run
      }
      set last $point
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length 0
  set parts {}
  dict for {layer run} $layers {
    incr length $run
    lappend parts [format %s:%.0f $layer [expr {double($run) / $dbu}]]
  }
  return "[format %.0f [expr {double($length) / $dbu}]] [join $parts ,]"
}

report_worst_slack -max
set out [open $::env(OUT) w]
set pending [list [$block findNet clk]]
set driver clk
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver_pin clk
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_pin [pin_name $iterm]
    }
  }
  set wire [wire_summary $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match *antenna* [$master getName]]} {
      continue
    }
    set pin [get_pins [pin_name $iterm]]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    puts $out "[pin_name $iterm] [$master getName] $driver_pin [format %.4f $arrival] [format %.4f $slew] [$net getName] $wire"
    if {[$master isBlock] || ([$master isSequential] && ![string match *lgcp* [$master getName]])} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
close $out
