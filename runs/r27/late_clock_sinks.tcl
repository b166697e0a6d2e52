# run as: ODB=... SPEF=.../slow_1p08V_125C.spef openroad -exit -no_init runs/r27/late_clock_sinks.tcl
# clk sinks within 30 ps of the latest flop and of the earliest SRAM at the slow corner, with the cell that drives
# each sink's clock net and that cell's own input arrival
set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
read_db $::env(ODB)
set block [ord::get_db_block]
read_liberty [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty [file join $platform lib RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib]
read_sdc [file rootname $::env(ODB)].sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
source [file join $platform setRC.tcl]
read_spef $::env(SPEF)

set flops {}
set srams {}
foreach pin [all_registers -clock_pins -clock clk] {
  lappend flops [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins [$inst getName]/A_CLK]
    lappend srams [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
}
set flops [lsort -real -index 0 $flops]
set srams [lsort -real -index 0 $srams]
set latest [lindex $flops end 0]
set earliest [lindex $srams 0 0]
puts [format "latest flop %.3f ns, earliest SRAM %.3f ns, skew %.3f ns" $latest $earliest [expr {$latest - $earliest}]]
proc driver_of {name} {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set inst [$other getInst]
      set input [get_pins [$inst getName]/A]
      return [format "%s %s (input %.3f ns, %d sinks)" [$inst getName] [[$inst getMaster] getName] \
        [get_property $input arrival_max_rise] [llength [[$iterm getNet] getITerms]]]
    }
  }
}
foreach entry [lreverse $flops] {
  if {[lindex $entry 0] < $latest - 0.03} break
  puts [format "flop %.3f %s <- %s" {*}$entry [driver_of [lindex $entry 1]]]
}
foreach entry $srams {
  puts [format "sram %.3f %s <- %s" {*}$entry [driver_of [lindex $entry 1]]]
}
