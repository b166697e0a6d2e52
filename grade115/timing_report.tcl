# run as: ODB=... [SPEF=...] [SDC=...] openroad -exit -no_init grade115/timing_report.tcl
# Setup at the slow corner for the paths that the grade's plan names: the SRAM reads, every spk_ready endpoint and the
# stall registers' fanout, and where the fenced units stand. Without SPEF it reads the placement estimate with ideal
# clocks; with SPEF (the sign-off extraction of a routed database) it reads propagated clocks.
set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
read_liberty [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib \
  RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib]
read_db $::env(ODB)
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
}
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "[file rootname $::env(ODB)].sdc"}]
source [file join $platform setRC.tcl]
if {[info exists ::env(SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  puts "parasitics: $::env(SPEF), propagated clocks"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimate, ideal clocks"
}

proc line {slack start end} {
  puts [format "  %7.3f ns  %s -> %s" $slack $start $end]
}

proc path_line {path} {
  line [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

puts [format "worst setup slack %.3f ns, total negative %.3f ns" [sta::worst_slack -max] \
  [sta::total_negative_slack -max]]

# sram reads
puts "SRAM reads, worst path of each macro"
foreach inst [get_cells -hierarchical *u_macro] {
  path_line [lindex [find_timing_paths -path_delay max -from [get_pins [get_full_name $inst]/A_DOUT*]] 0]
}

# spike port
puts "every endpoint of spk_ready"
foreach path [find_timing_paths -path_delay max -from [get_ports spk_ready] -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack] {
  path_line $path
}
puts "spike outputs, worst path"
path_line [lindex [find_timing_paths -path_delay max -to [get_ports spk_*]] 0]
# The stall is a register, and stall_ahead a compare of the record and spike count registers.
puts "stall and stall_ahead, worst path that leaves the FIFO"
foreach {label pattern} {stall {u_spike_fifo.stall$*} stall_ahead {u_spike_fifo.record_count* u_spike_fifo.spike_count*}} {
  foreach path [find_timing_paths -path_delay max -from [get_cells $pattern] -group_path_count 1000 \
      -endpoint_path_count 1 -sort_by_slack] {
    if {![string match u_spike_fifo.* [get_full_name [get_property $path endpoint]]]} {
      path_line $path
      break
    }
  }
}

# fenced units
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {unit pattern} {"spike FIFO" u_spike_fifo.* "event input registers" u_event_in.*} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs [expr {double($x) / $dbu}]
      lappend ys [expr {double($y) / $dbu}]
    }
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  puts [format "%s: %d instances in x %.1f to %.1f um, y %.1f to %.1f um" $unit [llength $xs] [lindex $xs 0] \
    [lindex $xs end] [lindex $ys 0] [lindex $ys end]]
}
