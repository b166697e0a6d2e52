source /opt/signoff/sdc.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
proc report_means {tag} {
  puts [format "%s: clk mean %.3f slow %.3f fast; cfg_clk %.3f slow %.3f fast" $tag [mean_clock_arrival clk slow] [mean_clock_arrival clk fast] [mean_clock_arrival cfg_clk slow] [mean_clock_arrival cfg_clk fast]]
}
estimate_parasitics -placement
report_means "placement estimate"
estimate_parasitics -global_routing
report_means "global-route estimate, clocks Metal2-Metal5"
set_routing_layers -signal Metal2-Metal5 -clock $::env(CLOCK_LAYERS)
source $::env(FLOW_SCRIPTS)/route_adjustment.tcl
global_route -congestion_iterations 30 -congestion_report_file /var/cache/antlia/scratch/trunk/congestion_$::env(CLOCK_LAYERS).rpt
estimate_parasitics -global_routing
report_means "global-route estimate, clocks $::env(CLOCK_LAYERS)"
