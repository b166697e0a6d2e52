# antenna repair on the routed database
# The clock root trim in grade115/route.tcl routes its nets again after the flow's own antenna rounds, which left
# two nets over the ratio in run r27. The routed database keeps no guides, so the global router first takes every
# net from its wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

source $::env(FASTROUTE_TCL)
source $::env(FLOW_SCRIPTS)/route_adjustment.tcl
global_route

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_antenna_drc.rpt -droute_end_iter 64 -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_antenna.log
puts "antenna repair: $rounds rounds"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
