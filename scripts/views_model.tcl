# run as: MODEL=antlia_sce_slow_1p08V_125C.lib CELLS=.../sg13g2_stdcell_slow_1p08V_125C.lib NETLIST=antlia_sce.v \
#   SDC=... PORTS=ports.tsv WORK=... [OUTPUT_SIDE=late MODE=func OCV_TABLE=... [OCV_DERATE=0.05]] \
#   sta -no_splash -exit scripts/views_model.tcl
# PORTS is the port timing that scripts/views_timing.tcl wrote from the full netlist with the same constraints.

# settings
# The model's constraint arcs are single values, taken at the transition that an sg13g2_buf_2 gives at each
# port. The cfg_clk port drives 128 fF of wire, which the model takes as a lumped pin load behind a ramp at the
# port, and that moves the cfg_clk arcs by up to 28 ps. Every other port agrees within 17 ps.
set tolerance 0.030
# The reset bounds are max delays that ignore the clock latency, while the model turns each reset into a
# recovery arc against its clock pin, so the two are different checks.
set uncompared {rst_n cfg_rst_n}
# A model written with OCV_DERATE carries the derate, so its input checks are compared with the derated netlist.
# Its clock-to-output arcs hold one side only (OUTPUT_SIDE), so the outputs are compared with the netlist's arrival
# on that side against both sides' required times, and what the other side loses is written to OCV_TABLE.
set derated_model [info exists ::env(OCV_DERATE)]
set one_sided [info exists ::env(OUTPUT_SIDE)]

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

# port timing of the model alone
# A derated model keeps the constraints' derates on the ports' driving cells, as the netlist has them, and takes
# none on its own arcs.
if {$derated_model} {
  set_timing_derate -early -cell_delay 1.0 [get_cells u_antlia_sce]
  set_timing_derate -late -cell_delay 1.0 [get_cells u_antlia_sce]
} else {
  unset_timing_derate
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set model {}
set direction {}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {$name in $clock_ports} continue
  dict set direction $name [get_property $port direction]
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
set table {}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != ($one_sided ? 5 : 4)} {
    result FAIL "port timing" "unparsed line in [file tail $::env(PORTS)]: $line"
    finish
  }
  lassign $fields name side nominal derated one_side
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
  set output [expr {[dict get $direction $name] ne "input"}]
  set reference [expr {$derated_model ? $derated : $nominal}]
  set both_sides $reference
  if {$one_sided && $output} {
    set reference $one_side
  }
  if {$reference eq "none" && $figure eq "none"} continue
  if {$reference eq "none" || $figure eq "none"} {
    lappend unmatched "$key (netlist $reference, model $figure)"
    continue
  }
  incr compared
  set difference [expr {$figure - $reference}]
  if {abs($difference) > abs($largest)} {
    set largest $difference
  }
  if {abs($difference) > $tolerance} {
    lappend beyond [format "%s %+.4f" $key $difference]
  }
  if {$derated ne "none"} {
    dict lappend optimism $side [list [expr {$figure - $derated}] $name]
  }
  if {$one_sided && $output && $side ne [dict get {late max early min} $::env(OUTPUT_SIDE)]} {
    if {$both_sides eq "none"} {
      lappend unmatched "$key (no netlist figure on both sides)"
      continue
    }
    set check [dict get {max setup min hold} $side]
    lappend table [join [list $name $::env(MODE) $check [format %.3f [expr {$figure - $both_sides}]]] \t]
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
set label [expr {$derated_model ? "model with derates" : "model without derates"}]
dict for {side values} $optimism {
  lassign [lindex [lsort -real -decreasing -index 0 $values] 0] most name
  result INFO "$label, $side" [format "up to %.3f ns above the derated netlist (%s)" $most $name]
}
if {$one_sided} {
  set channel [open $::env(OCV_TABLE) w]
  puts -nonewline $channel [join [lmap row $table { string cat $row \n }] {}]
  close $channel
  result INFO "outputs, other side" "[llength $table] checks written to [file tail $::env(OCV_TABLE)]"
}

finish
