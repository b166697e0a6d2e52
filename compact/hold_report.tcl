# run as: ODB=... SPEF=.../fast_1p32V_m40C.spef SDC=.../effective.sdc openroad -exit -no_init compact/hold_report.tcl
# The ten least hold endpoints at the fast corner on the sign-off's extraction and effective constraints, each with
# what launches and captures it; the three least paths follow in full.
set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
read_liberty [file join $platform lib sg13g2_stdcell_fast_1p32V_m40C.lib]
read_liberty [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib]
foreach name {ODB SPEF SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL $name is unset or unreadable"
    exit 1
  }
}
read_db $::env(ODB)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
puts "parasitics: $::env(SPEF)"
puts "constraints: $::env(SDC)"

proc kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match RM_IHPSG13_* $master]} {
    return "SRAM [get_property $pin lib_pin_name]"
  }
  return "[get_property $pin lib_pin_name] of $master"
}

# the ten least endpoints over every path group
set paths {}
foreach path [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  lappend paths [list [get_property $path slack] $path]
}
set paths [lmap entry [lrange [lsort -real -index 0 $paths] 0 9] {lindex $entry 1}]
if {![llength $paths]} {
  puts "FAIL no hold path found"
  exit 1
}
puts [format "%-8s %-8s %-8s  %s" "slack" "launch" "capture" "start -> end"]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set capture [get_property $path endpoint_clock]
  set capture_name [expr {$capture eq "" ? "-" : [get_name $capture]}]
  puts [format "%7.3f  %-8s %-8s  %s (%s) -> %s (%s)" [get_property $path slack] \
    [get_name [get_property $path startpoint_clock]] $capture_name [get_full_name $start] [kind $start] \
    [get_full_name $end] [kind $end]]
}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
