# run as: ODB=.../4_cts.odb openroad -exit -no_init scripts/clock_report.tcl
# CORNER=fast gives the fast corner. MEAN_REFERENCE="clk 2.226 cfg_clk 1.191" judges each clock's mean arrival at
# its registers, as the port budgets count it, against another macro's.

# settings
set insertion_limit 2.7
set skew_limit 0.6
# The SRAM lead is planned at 0.35 ns. Below 0.2 ns the hold buffers at the SRAM inputs grow, and above 0.5 ns
# the lead takes most of the skew limit.
set sram_lead_range {0.2 0.5}
set ocv_derate 0.05
set corners {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
set corner_name [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mean_tolerance 0.05
# A_BIST_CLK is a clock pin only where the self-test drives it
set sram_clock_pins {A_CLK A_BIST_CLK}
set hold_buffer_pattern hold*

set failures 0
proc result {status item figure} {
  if {$status eq "FAIL"} {
    incr ::failures
  }
  puts [format "%-4s %-32s %s" $status $item $figure]
}

proc judge {ok item figure} {
  result [expr {$ok ? "PASS" : "FAIL"}] $item $figure
}

proc finish {} {
  puts [expr {$::failures ? "clock report: $::failures failed" : "clock report: passed"}]
  exit [expr {$::failures ? 1 : 0}]
}

# database, views and constraints
# SDC defaults to the .sdc that the flow writes beside the database.
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  result FAIL database "ODB is unset or unreadable"
  finish
}
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
} else {
  set sdc [file rootname $::env(ODB)].sdc
}
if {![file readable $sdc]} {
  result FAIL constraints "$sdc is unreadable"
  finish
}
read_db $::env(ODB)
set block [ord::get_db_block]
set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
if {![dict exists $corners $corner_name]} {
  result FAIL corner "CORNER $corner_name is neither slow nor fast"
  finish
}
lassign [dict get $corners $corner_name] corner sram_corner

# the kit's cell Liberty (revision 0.1.4), as the sign-off reads it
set libraries [list [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell lib sg13g2_stdcell_$corner.lib]]
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
foreach master [dict keys $macro_masters] {
  lappend libraries [file join $platform lib ${master}_$sram_corner.lib]
}
foreach library $libraries {
  if {![file readable $library]} {
    result FAIL liberty "$library is unreadable"
    finish
  }
  read_liberty $library
}

read_sdc $sdc
set_propagated_clock [all_clocks]
set_timing_derate -early [expr {1 - $ocv_derate}]
set_timing_derate -late [expr {1 + $ocv_derate}]

# parasitics
# SPEF replaces the placement estimate once the database is routed and extracted.
source [file join $platform setRC.tcl]
if {[info exists ::env(SPEF)]} {
  if {![file readable $::env(SPEF)]} {
    result FAIL parasitics "$::env(SPEF) is unreadable"
    finish
  }
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
result INFO conditions "$corner, propagated clocks, OCV [expr {100 * $ocv_derate}]%, $parasitics"

# mean arrival at the registers
# The port budgets count from it, and a chip balances its neighbours to it.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  if {[info exists ::env(MEAN_REFERENCE)] && [dict exists $::env(MEAN_REFERENCE) $name]} {
    set reference [dict get $::env(MEAN_REFERENCE) $name]
    judge [expr {abs($mean - $reference) <= $mean_tolerance}] "$name mean arrival" [format \
      "%.3f ns, reference %.3f ns, difference %+.3f ns, limit %.2f" $mean $reference [expr {$mean - $reference}] \
      $mean_tolerance]
  } else {
    result INFO "$name mean arrival" [format "%.3f ns" $mean]
  }
}

# clock tree present
# A register clock pin on the port's own net means that no tree was built, and the figures would be ideal.
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [sta::sta_to_db_pin $pin] 1
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set direct 0
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      if {[dict exists $register_clock_pins $iterm]} {
        incr direct
      }
    }
    judge [expr {$direct == 0}] "[get_name $clock] tree" \
      "$direct register clock pins on the port net [get_full_name $source]"
  }
}

# arrivals by clock and sink kind
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend values [list $arrival [get_full_name $pin]]
  }
  return [lsort -real -index 0 $values]
}

proc summary {values} {
  set sum 0.0
  foreach entry $values {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set earliest [lindex $values 0]
  set latest [lindex $values end]
  return [dict create min [lindex $earliest 0] max [lindex $latest 0] mean [expr {$sum / [llength $values]}] \
    skew [expr {[lindex $latest 0] - [lindex $earliest 0]}] first [lindex $earliest 1] last [lindex $latest 1] \
    count [llength $values]]
}

proc judge_sinks {clock kind figures} {
  judge [expr {[dict get $figures max] <= $::insertion_limit}] "$clock $kind insertion" [format \
    "min %.3f mean %.3f max %.3f ns at %s, limit %.1f, %d pins" [dict get $figures min] [dict get $figures mean] \
    [dict get $figures max] [dict get $figures last] $::insertion_limit [dict get $figures count]]
  judge [expr {[dict get $figures skew] <= $::skew_limit}] "$clock $kind skew" [format \
    "%.3f ns from %s to %s, limit %.1f" [dict get $figures skew] [dict get $figures first] [dict get $figures last] \
    $::skew_limit]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set flop_pins {}
  set sram_pins {}
  set functional_pins {}
  set bist_pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend flop_pins $pin
    }
  }
  # STA lists a gated A_BIST_CLK among no register's clock pins, so the SRAMs' pins are taken by name.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin_name $sram_clock_pins {
      set pin [get_pins -quiet [$inst getName]/$pin_name]
      if {$pin eq "" || [lsearch -exact [lmap found [get_property $pin clocks] {get_name $found}] $name] < 0} {
        continue
      }
      lappend sram_pins $pin
      if {$pin_name eq "A_CLK"} {
        lappend functional_pins $pin
      } else {
        dict set bist_pins [$inst getName] $pin
      }
    }
  }
  if {[llength $flop_pins] == 0} {
    result FAIL "$name flops" "no flop clock pins"
    continue
  }
  if {[catch {arrivals $flop_pins} flop_values]} {
    result FAIL "$name flops" $flop_values
    continue
  }
  set flops [summary $flop_values]
  judge_sinks $name flops $flops
  if {[llength $sram_pins] == 0} {
    continue
  }
  if {[catch {arrivals $sram_pins} sram_values]} {
    result FAIL "$name srams" $sram_values
    continue
  }
  set srams [summary $sram_values]
  judge_sinks $name srams $srams
  set all [summary [lsort -real -index 0 [concat $flop_values $sram_values]]]
  judge [expr {[dict get $all skew] <= $skew_limit}] "$name flops and srams skew" [format \
    "%.3f ns from %s to %s, limit %.1f" [dict get $all skew] [dict get $all first] [dict get $all last] $skew_limit]
  set lead [expr {[dict get $flops mean] - [dict get [summary [arrivals $functional_pins]] mean]}]
  if {[dict size $bist_pins]} {
    set worst 0.0
    set worst_name ""
    foreach pin $functional_pins {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {![dict exists $bist_pins [$inst getName]]} {
        result FAIL "$name sram pin pairs" "[$inst getName] has no clocked A_BIST_CLK"
        continue
      }
      set difference [expr {[get_property [dict get $bist_pins [$inst getName]] arrival_max_rise] \
        - [get_property $pin arrival_max_rise]}]
      if {abs($difference) >= abs($worst)} {
        set worst $difference
        set worst_name [$inst getName]
      }
    }
    judge [expr {abs($worst) <= [dict get $flops skew]}] "$name sram pin pairs" [format \
      "A_BIST_CLK %+.3f ns from A_CLK at %s, limit the flops' skew %.3f" $worst $worst_name [dict get $flops skew]]
  }
  lassign $sram_lead_range lead_low lead_high
  # The planned lead is a slow-corner figure; the fast corner's delays are about half as long.
  set lead_figure [format "%.3f ns ahead of the flops' mean, range %.2f to %.2f at the slow corner" $lead $lead_low \
    $lead_high]
  if {$corner_name eq "slow"} {
    judge [expr {$lead >= $lead_low && $lead <= $lead_high}] "$name sram lead" $lead_figure
  } else {
    result INFO "$name sram lead" $lead_figure
  }
}

# hold buffers
set masters {}
foreach inst [$block getInsts] {
  if {[string match $hold_buffer_pattern [$inst getName]]} {
    dict incr masters [[$inst getMaster] getName]
  }
}
set count 0
set figure {}
dict for {master number} $masters {
  incr count $number
  lappend figure "$master $number"
}
result INFO "hold buffers" "$count named $hold_buffer_pattern ([join $figure {, }])"

finish
