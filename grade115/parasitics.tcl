# wire parasitics by corner
# The sign-off extracts the slow corner with 12% more wire capacitance than nominal and the fast corner with 12%
# less, and the flow's estimates take the same scaling, so that its repairs judge each corner as the sign-off does.
# The platform's figures are read from its own file.
source $::env(PLATFORM_DIR)/setRC.tcl
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $settings] \n]
close $settings
foreach {corner scale} $::env(CORNER_WIRE_CAPACITANCE) {
  foreach line $lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance \
        capacitance]} {
      set_wire_rc -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
    }
  }
}
