# before global routing: the routing adjustment, then the antenna diodes at the SRAM pins
source $::env(FLOW_SCRIPTS)/route_adjustment.tcl
source $::env(FLOW_SCRIPTS)/sram_diodes.tcl
set counts [::sram_diodes]
# The diodes add load to the nets that reach SRAM inputs, so the design repair runs again on the placement estimate.
global_connect
detailed_placement
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement
puts "antenna diodes at the SRAM pins: [dict get $counts made] made"
