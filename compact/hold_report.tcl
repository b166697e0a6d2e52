# run as: ODB=... SPEF=.../fast_1p32V_m40C.spef SDC=.../effective.sdc openroad -exit -no_init compact/hold_report.tcl
# The ten least hold endpoints at the fast corner (CORNER=slow for the slow one) on the sign-off's extraction and
# effective constraints, each with what launches and captures it; the three least paths follow in full.
# SRAM_ONLY=1 restricts the list to SRAM inputs.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "fast"}]
set libraries {fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C}
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C}}
lassign [dict get $libraries $corner] cells sram
read_liberty [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell lib $cells.lib]
read_liberty [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib $sram.lib]
foreach name {ODB SPEF SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL $name is unset or unreadable"
    exit 1
  }
}
read_db $::env(ODB)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
puts "corner: $corner, parasitics: $::env(SPEF)"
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
set through {}
if {[info exists ::env(SRAM_ONLY)] && $::env(SRAM_ONLY)} {
  set through [list -to [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"]]
}
foreach path [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack {*}$through] {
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
foreach path [lrange $paths 0 2] {
  report_checks -path_delay min -to [get_property $path endpoint] -format full_clock_expanded -fields {fanout cap slew}
}
