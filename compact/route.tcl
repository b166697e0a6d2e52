# hold, slew and load repair after routing, as in release 1.1
source $::env(FLOW_SCRIPTS)/route_repair.tcl

# setup on the sign-off's extraction
source $::env(COMPACT_SCRIPTS)/setup_eco.tcl
