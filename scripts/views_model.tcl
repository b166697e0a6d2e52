# run as: MODEL=antlia_sce_slow_1p08V_125C.lib CELLS=.../sg13g2_stdcell_slow_1p08V_125C.lib NETLIST=antlia_sce.v \
#   SDC=... PORTS=ports.tsv WORK=... sta -no_splash -exit scripts/views_model.tcl
# PORTS is the port timing that scripts/views_timing.tcl wrote from the full netlist with the same constraints.

# settings
# The model's constraint arcs are single values, taken at the transition that an sg13g2_buf_2 gives at each
# port. The cfg_clk port drives 128 fF of wire, which the model takes as a lumped pin load behind a ramp at the
# port, and that moves the cfg_clk arcs by up to 28 ps. Every other port agrees within 16 ps.
set tolerance 0.030
# The reset bounds are max delays that ignore the clock latency, while the model turns each reset into a
# recovery arc against its clock pin, so the two are different checks.
set uncompared {rst_n cfg_rst_n}

set check_label "views model [file tail $::env(MODEL)] with [file tail $::env(SDC)]"
source [file join [file dirname [info script]] views_report.tcl]

# model
read_liberty $::env(CELLS)
set messages [captured { read_liberty $::env(MODEL) }]
set cell [get_lib_cells -quiet */antlia_sce]
judge [expr {![llength $messages] && $cell ne ""}] "model read" \
  "[file tail $::env(MODEL)], [llength $messages] messages [first $messages]"
if {$cell eq ""} {
  finish
}

# a top that holds the model, with the netlist's ports
set channel [open $::env(NETLIST)]
set header {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} break
  append header $line \n
}
close $channel
if {![regexp {module antlia_sce \(([^)]*)\);(.*)$} $header -> names declarations]} {
  result FAIL "model top" "no module header in [file tail $::env(NETLIST)]"
  finish
}
set names [lmap name [split $names ,] { string trim $name }]
set wrapper [file join $::env(WORK) model_top.v]
set channel [open $wrapper w]
puts $channel "module antlia_sce_top ([join $names {, }]);"
puts $channel [string trim $declarations]
puts $channel "  antlia_sce u_antlia_sce ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
puts $channel "endmodule"
close $channel
set messages [captured {
  read_verilog $wrapper
  link_design antlia_sce_top
}]
judge [expr {![llength $messages]}] "model ports" \
  "[llength $names] ports of the netlist, [llength $messages] messages [first $messages]"

# constraints
# Cells that the hand-off constraints find among the registers are inside the model, so those lines match
# nothing here.
set messages [captured { read_sdc $::env(SDC) }]
set unexpected [lsearch -all -inline -regexp -not $messages {no valid objects specified for -to}]
judge [expr {![llength $unexpected]}] "constraints read" \
  "[llength $messages] messages, [llength $unexpected] of them on other than registers inside the model [first $unexpected]"
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# port timing without the derates, which the model does not hold
unset_timing_derate
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set model {}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {$name in $clock_ports} continue
  foreach side {max min} {
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $side]
    } else {
      set paths [find_timing_paths -to $port -path_delay $side]
    }
    dict set model $name,$side [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  }
}

# against the full netlist
if {[catch {open $::env(PORTS)} channel]} {
  result FAIL "port timing" "$::env(PORTS) is unreadable"
  finish
}
set compared 0
set beyond {}
set unmatched {}
set largest 0.0
set optimism {}
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name side nominal derated
  set key $name,$side
  if {$name in $uncompared} {
    dict unset model $key
    continue
  }
  if {![dict exists $model $key]} {
    lappend unmatched "$key (netlist only)"
    continue
  }
  set figure [dict get $model $key]
  dict unset model $key
  if {$nominal eq "none" && $figure eq "none"} continue
  if {$nominal eq "none" || $figure eq "none"} {
    lappend unmatched "$key (netlist $nominal, model $figure)"
    continue
  }
  incr compared
  set difference [expr {$figure - $nominal}]
  if {abs($difference) > abs($largest)} {
    set largest $difference
  }
  if {abs($difference) > $tolerance} {
    lappend beyond [format "%s %+.4f" $key $difference]
  }
  if {$derated ne "none"} {
    dict lappend optimism $side [list [expr {$figure - $derated}] $name]
  }
}
close $channel
foreach key [dict keys $model] {
  if {[dict get $model $key] ne "none"} {
    lappend unmatched "$key (model only)"
  }
}
result INFO "not compared" "[join $uncompared {, }]"
judge [expr {![llength $unmatched]}] "port checks matched" \
  "$compared checks, [llength $unmatched] unmatched [first $unmatched]"
judge [expr {![llength $beyond]}] "port slack" \
  [format "largest difference %+.4f ns, %d beyond %.3f ns %s" $largest [llength $beyond] $tolerance [first $beyond]]
dict for {side values} $optimism {
  lassign [lindex [lsort -real -decreasing -index 0 $values] 0] most name
  result INFO "model without derates, $side" [format "up to %.3f ns above the derated netlist (%s)" $most $name]
}

finish
