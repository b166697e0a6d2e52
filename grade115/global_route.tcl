# routing layers as in release 1.1
source $::env(FLOW_SCRIPTS)/route_adjustment.tcl

# antenna diodes at the input pins
# The chip's wire to an input pin adds to the block's own metal on that net, and release 1.1 left the chip a Metal3
# ratio of only 11 below the kit's 200 on evt_y[6]. A diode beside each input pin protects the gates that the net
# reaches, whatever metal the chip adds.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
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
