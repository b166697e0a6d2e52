# run as: ODB=.../3_place.odb [SDC=...] openroad -exit -no_init grade115/placed_report.tcl
# Setup at the slow corner on the placement estimate, ideal clocks, for the path groups that the grade's plan names:
# the SRAM reads, every spk_ready endpoint, the stall registers' fanout and the worst paths overall.
set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
read_liberty [file join $platform lib sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib]
read_db $::env(ODB)
if {[info exists ::env(SDC)]} {
  read_sdc $::env(SDC)
} else {
  read_sdc [file rootname $::env(ODB)].sdc
}
source [file join $platform setRC.tcl]
estimate_parasitics -placement

proc worst {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    puts [format "%-34s no path" $label]
    return
  }
  set path [lindex $paths 0]
  puts [format "%-34s %7.3f ns  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts "worst setup slack [format %.3f [sta::worst_slack -max]] ns, total negative [format %.3f [sta::total_negative_slack -max]] ns"

# sram reads, one line a macro
foreach inst [get_cells -hierarchical *u_macro] {
  worst "read [get_full_name $inst]" -from [get_pins [get_full_name $inst]/A_DOUT*]
}

# spike port
worst "from spk_ready" -from [get_ports spk_ready]
worst "to spk_*" -to [get_ports spk_*]
worst "from the stall registers" -from [get_cells {u_spike_fifo.stall* u_spike_fifo.stall_ahead*}]

# the twenty worst endpoints of the core clock
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -to [get_clocks clk]] {
  puts [format "  %7.3f ns  %s -> %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
