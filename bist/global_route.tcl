# before global routing: the grade's input buffers and pin diodes, then the antenna diodes at the SRAM pins
source $::env(GRADE_SCRIPTS)/global_route.tcl

# clock nets above Metal2
# The tree stage estimates clock wires on Metal4, but the router laid r24's clock nets mostly on Metal3 (40.6 mm) and
# Metal2 (20.2 mm), with 5.8 mm on Metal4 and 6.6 mm on Metal5, and the routed slow-corner clk mean came 0.13 ns
# later than the placement estimate of the same database (2.293 against 2.160 ns). The global route's own estimate
# on r24's tree read 2.351 ns with clocks on Metal2 to Metal5 and 2.241 ns with them on Metal3 to Metal5
# (runs/r26_clock_layers.rst). The setting is kept in the database for the later stages.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# antenna diodes at the SRAM pins (eco/sram_diodes.tcl)
# The diodes add load and wire after the tree stage's repair to leaves that drive several SRAM pins with one background
# or mask bit, and the global route's design repair, on the global route's estimate, misses slew at SRAM inputs that
# the placement estimate sees (31 pins after detailed routing in run r24), so the design repair runs on the placement
# estimate once the diodes stand.
source [file dirname $::env(BIST_SCRIPTS)]/eco/sram_diodes.tcl
set counts [::sram_diodes]
set buffers [::sram_diode_fanout 8 sg13g2_buf_2]
global_connect
detailed_placement
estimate_parasitics -placement
repair_design_helper
# a buffer of the repair may take an SRAM pin away from its diode's net, or become a load of an SRAM output
set again [::sram_diodes]
incr buffers [::sram_diode_fanout 8 sg13g2_buf_2]
global_connect
detailed_placement
# each SRAM pin's diode fixed in its pin's column, other cells but the clock tree's moved aside
lassign [::sram_diode_columns 8] columns missed
detailed_placement
::sram_diode_columns_release
check_placement
puts "antenna diodes at the SRAM pins: [dict get $counts made] made; after the repair\
  [dict get $again made] made, [dict get $again reconnected] connected again; $buffers buffers for the fanout;\
  $columns fixed in their pins' columns, $missed without a place there"
