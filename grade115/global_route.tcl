# routing layers as in release 1.1
source $::env(FLOW_SCRIPTS)/route_adjustment.tcl

# buffers at far input pins
# An input whose farthest cell stands more than the given distance from its pin gets a buffer beside the pin, because
# the timing model takes the pin's wire as a lumped load. At 1,214 um (scan_in[6] of run r17) the model's port slack
# was 46 ps off the netlist's, against the views' tolerance of 30 ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {$::env(INPUT_BUFFER_DISTANCE) * $dbu}]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set loads {}
  set farthest 0
  foreach iterm [[$bterm getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
    lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {$farthest > $reach} {
    set name [regsub -all {[][]} [$bterm getName] _]
    insert_buffer -load_pins $loads -buffer_cell $::env(INPUT_BUFFER_CELL) -buffer_name pin_buffer_$name \
      -net_name pin_buffer_net_$name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    puts [format "input buffer: %s, farthest cell %.0f um from the pin" [$bterm getName] [expr {double($farthest) / $dbu}]]
    incr buffered
  }
}
puts "input buffers: $buffered pins"

# antenna diodes at the input pins
# The chip's wire to an input pin adds to the block's own metal on that net, and release 1.1 left the chip a Metal3
# ratio of only 11 below the kit's 200 on evt_y[6]. A diode beside each input pin protects the gates that the net
# reaches, whatever metal the chip adds.
set master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set diode [odb::dbInst_create $block $master pin_diode_[regsub -all {[][]} [$bterm getName] _]]
  [$diode findITerm A] connect [$bterm getNet]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
global_connect
detailed_placement
check_placement
puts "antenna diodes: $diodes input pins"
