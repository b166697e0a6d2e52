# run as: NETLIST=... LIBERTY="CELLS SRAM" SPEF=... SDC=... MODE=func CORNER=slow_1p08V_125C REPORT=.../report.json \
#   SIGNOFF_TIMING=.../timing [PORTS=ports.tsv [OUTPUT_SIDE=late [OCV_DERATE=0.05]]] \
#   sta -no_splash -exit scripts/views_timing.tcl
package require json

# settings
# The hand-off constraints round every delay to 1 ps, so the timing of the views stays within a few ps of the
# sign-off's own session.
set tolerance 0.005
set supply_ports {VDD VSS}
set supply_pins {VDD|VSS|VDD!|VSS!|VDDARRAY!}
set sram_pattern RM_IHPSG13_*
set mode $::env(MODE)
set corner $::env(CORNER)

set check_label "views timing $mode $corner ([file tail $::env(NETLIST)])"
source [file join [file dirname [info script]] views_report.tcl]

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# netlist
# The kit's cell Liberty has no supply pins and the SRAM's names them without the LEF's "!", so every supply
# connection of the netlist with supply pins draws a warning, and those warnings alone are expected.
foreach library $::env(LIBERTY) {
  read_liberty $library
}
set messages [captured {
  read_verilog $::env(NETLIST)
  link_design antlia_sce
}]
set supply_warnings [lsearch -all -inline -regexp $messages "port ($supply_pins) not found"]
set other [lsearch -all -inline -regexp -not $messages "port ($supply_pins) not found"]
if {[catch {get_cells *} cells] || ![llength $cells]} {
  result FAIL netlist "[file tail $::env(NETLIST)] did not link: [first $messages]"
  finish
}
judge [expr {![llength $other]}] netlist \
  [format "%d instances, %d supply connections without a Liberty pin, %d other messages %s" [llength $cells] \
  [llength $supply_warnings] [llength $other] [first $other]]

# parasitics
set messages [captured { read_spef $::env(SPEF) }]
judge [expr {![llength $messages]}] "parasitics read" \
  "[file tail $::env(SPEF)], [llength $messages] messages [first $messages]"
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  result FAIL "parasitics annotated" "report_parasitic_annotation not understood"
  finish
}
# A driver with no load, such as a dummy load of the clock tree, has no net in the extraction.
set loaded {}
set listed [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $text] 1]
foreach name [split $listed \n] {
  set pin [get_pins -quiet [string trim $name]]
  if {$pin eq ""} continue
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -of_objects $net]] > 1} {
    lappend loaded [string trim $name]
  }
}
judge [expr {$partial == 0 && ![llength $loaded]}] "parasitics annotated" \
  [format "%d drivers without parasitics (%d of them without load), %d partly annotated %s" $unannotated \
  [expr {$unannotated - [llength $loaded]}] $partial [first $loaded]]

# constraints
# The hand-off constraints must read in any timer as they are, so they hold no variable, sourced file or
# condition.
set channel [open $::env(SDC)]
set text [read $channel]
close $channel
set foreign [regexp -all -line -inline {^[^#]*(?:\$|\msource\M|\minfo\M|\mif\M|/opt/).*$} $text]
judge [expr {![llength $foreign]}] "constraints stand alone" "[file tail $::env(SDC)] [first $foreign]"
set messages [captured { read_sdc $::env(SDC) }]
judge [expr {![llength $messages]}] "constraints read" "[llength $messages] messages [first $messages]"

# The sign-off times recovery, removal and clock gating checks, which the timer leaves out by default.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# worst slack against the sign-off run
set channel [open $::env(REPORT)]
set figures [dict get [json::json2dict [read $channel]] figures]
close $channel
foreach {side check} {max setup min hold} {
  set key ${check}_slack_${mode}_${corner}_ns
  set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
  if {![dict exists $figures $key]} {
    result FAIL "worst $check" "the sign-off report has no $key"
    continue
  }
  set signed [dict get $figures $key]
  judge [expr {abs($worst - $signed) <= $tolerance}] "worst $check" \
    [format "%.4f ns, sign-off %.4f ns, difference %+.4f, tolerance %.3f" $worst $signed [expr {$worst - $signed}] \
    $tolerance]
}

# every endpoint against the sign-off run
set signed {}
set table [file join $::env(SIGNOFF_TIMING) $mode $corner sta.tsv]
if {[catch {open $table} channel]} {
  result FAIL endpoints "$table is unreadable"
  finish
}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} continue
  if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
    result FAIL endpoints "unparsed line in $table: $line"
    finish
  }
  dict lappend signed [lindex $fields 1],[lindex $fields 5] [lindex $fields 4]
}
close $channel
set compared 0
set beyond {}
set missing {}
set largest 0.0
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    set key $side,[plain [$end pin]]
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $signed $key]} {
      lappend missing $key
      continue
    }
    # An endpoint can be listed once for each path group that reaches it (in shift mode rst_n reaches the SRAM
    # enables through the reset bypass), so each path takes the nearest of the sign-off's figures for it.
    set figures [dict get $signed $key]
    set nearest 0
    for {set index 1} {$index < [llength $figures]} {incr index} {
      if {abs($slack - [lindex $figures $index]) < abs($slack - [lindex $figures $nearest])} {
        set nearest $index
      }
    }
    set difference [expr {$slack - [lindex $figures $nearest]}]
    set figures [lreplace $figures $nearest $nearest]
    if {[llength $figures]} {
      dict set signed $key $figures
    } else {
      dict unset signed $key
    }
    incr compared
    if {abs($difference) > abs($largest)} {
      set largest $difference
    }
    if {abs($difference) > $tolerance} {
      lappend beyond [format "%s %+.4f" $key $difference]
    }
  }
}
set missing [concat $missing [lmap key [dict keys $signed] { string cat "$key (sign-off only)" }]]
judge [expr {![llength $missing]}] "endpoints matched" "$compared endpoints, [llength $missing] unmatched [first $missing]"
judge [expr {![llength $beyond]}] "endpoint slack" \
  [format "largest difference %+.4f ns, %d beyond %.3f ns %s" $largest [llength $beyond] $tolerance [first $beyond]]

# clock insertion
# Insertion is the late clock arrival at each clock pin with the derates applied, as the project's clock report
# takes it.
if {$mode eq "func"} {
  proc summary {clock kind pins} {
    set values [lsort -real [lmap pin $pins { get_property $pin arrival_max_rise }]]
    if {![llength $values]} {
      return {}
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    result INFO "$clock $kind insertion" [format "least %.3f mean %.3f largest %.3f skew %.3f ns, %d pins" \
      [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] [llength $values]]
    return [list [lindex $values 0] $mean [lindex $values end]]
  }
  foreach clock {clk cfg_clk} {
    set flops {}
    set srams {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[string match $sram_pattern [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend srams $pin
      } else {
        lappend flops $pin
      }
    }
    set flop_figures [summary $clock flops $flops]
    set sram_figures [summary $clock srams $srams]
    if {[llength $sram_figures]} {
      set lead [expr {[lindex $flop_figures 1] - [lindex $sram_figures 1]}]
      set spread [expr {[lindex $flop_figures 2] - [lindex $sram_figures 0]}]
      result INFO "$clock sram lead" \
        [format "%.3f ns ahead of the flops' mean, %.3f ns from the first SRAM to the latest flop" $lead $spread]
    }
  }
}

# port timing for the timing models, with and without the derates
if {[info exists ::env(PORTS)]} {
  set clock_ports $supply_ports
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [plain $source]
    }
  }
  proc port_slacks {} {
    set found {}
    foreach port [get_ports *] {
      set name [plain $port]
      if {$name in $::clock_ports} continue
      foreach side {max min} {
        if {[get_property $port direction] eq "input"} {
          set paths [find_timing_paths -from $port -path_delay $side]
        } else {
          set paths [find_timing_paths -to $port -path_delay $side]
        }
        dict set found $name,$side [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
      }
    }
    return $found
  }

  # A model's clock-to-output arc holds one side (OUTPUT_SIDE) of the arrival at an output, so a fifth column
  # times that arrival against the other side's required time as well. The netlist's two sides differ by the
  # derates and by the ends of the cell Liberty's capacitance ranges. The column takes the derates only where the
  # model carries them.
  proc one_sided_slacks {found side} {
    set kept [dict get {late max early min} $side]
    set other [dict get {max min min max} $kept]
    foreach port [get_ports *] {
      set name [plain $port]
      if {$name in $::clock_ports || [get_property $port direction] eq "input"} continue
      set worst none
      # A search frees the paths of the one before, so each figure is read at once.
      foreach edge {rise fall} {
        set path [lindex [find_timing_paths -${edge}_to $port -path_delay $kept] 0]
        if {$path eq ""} continue
        set arrival [$path data_arrival_time]
        set path [lindex [find_timing_paths -${edge}_to $port -path_delay $other] 0]
        if {$path eq ""} continue
        set slack [expr {([$path data_required_time] - $arrival) * 1e9}]
        if {$other eq "min"} {
          set slack [expr {-$slack}]
        }
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne "none"} {
        set worst [format %.4f $worst]
      }
      dict set found $name,$other $worst
    }
    return $found
  }

  set derated [port_slacks]
  if {[info exists ::env(OUTPUT_SIDE)] && [info exists ::env(OCV_DERATE)]} {
    set one_side [one_sided_slacks $derated $::env(OUTPUT_SIDE)]
  }
  unset_timing_derate
  set nominal [port_slacks]
  if {[info exists ::env(OUTPUT_SIDE)] && ![info exists ::env(OCV_DERATE)]} {
    set one_side [one_sided_slacks $nominal $::env(OUTPUT_SIDE)]
  }

  set channel [open $::env(PORTS) w]
  dict for {key slack} $nominal {
    set fields [list {*}[split $key ,] $slack [dict get $derated $key]]
    if {[info exists one_side]} {
      lappend fields [dict get $one_side $key]
    }
    puts $channel [join $fields \t]
  }
  close $channel
  result INFO "port timing" "[dict size $nominal] port checks written to [file tail $::env(PORTS)]"
}

finish
