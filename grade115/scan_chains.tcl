# scan chains by location
# The grade's copy of release 1.1's stitching (flow/scan_chains.tcl), which stays unchanged; only the hand-over
# between slices below is new.
# Stitched by script, because execute_dft_plan adds no lockup latch and may end a chain on a synchronizer.
set chain_count 8
set block [ord::get_db_block]

proc ::scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the clock port behind a clock pin, through clock gates
proc ::scan_clock {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [::scan_driver $net]
    if {$driver eq "" || [set input [$driver findITerm CLK]] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# scan registers
# Neither a chain nor a run of one clock in it may end on the first stage of a synchronizer, which samples
# another clock's register or a constant (a reset synchronizer), nor on a register that drives a port.
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock [::scan_clock [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  set free_end 1
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL" && [set source [::scan_driver $data]] ne ""} {
    set source_clock [$source findITerm CLK]
    if {$source_clock ne "NULL" && [::scan_clock [$source_clock getNet]] ne $clock} {
      set free_end 0
    }
    if {![llength [lsearch -all -exact [lmap term [$source getITerms] {$term isInputSignal}] 1]]} {
      set free_end 0
    }
  }
  set output [[$inst findITerm Q] getNet]
  if {$output ne "NULL" && [llength [$output getBTerms]]} {
    set free_end 0
  }

  # a register whose reset pin is tied off has no reset, and would leave scan_out unknown after reset
  set resettable 0
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
    set reset_driver [::scan_driver [$reset getNet]]
    if {$reset_driver eq "" || [[$reset_driver getMaster] getName] ne "sg13g2_tiehi"} {
      set resettable 1
    }
  }
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    $inst $clock $free_end $resettable]
}

# a run of one clock's registers, ending on one that may end it
proc ::scan_segment {run} {
  if {![llength $run]} {
    return {}
  }
  set free [lsearch -all -exact -index 4 $run 1]
  if {![llength $free]} {
    utl::error FLW 905 "no register may end the scan segment from [[lindex $run 0 2] getName]"
  }
  set last [lindex $free end]
  return [concat [lreplace $run $last $last] [list [lindex $run $last]]]
}

# lockup latch and its tie cell
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]

# slices of equal length across the block
# Each chain walks up the west half of its slice and down the east half, so both ends lie near the south pins.
# It starts and ends on registers of the clock that times the scan ports, takes the registers of any other
# clock in between, and has a lockup latch on the launching clock at each change.
set port_clock clk

# chain ends
# Each chain ends on a register of the port clock with a reset, so that scan_out is known after reset. Some
# slices hold none (SRAM read registers and FIFO words have no reset), so the eight southmost such registers
# are taken out of the slices and put at the chain ends.
set chain_ends {}
foreach entry [lsort -integer -index 1 $registers] {
  if {[llength $chain_ends] < $chain_count && [lindex $entry 3] eq $port_clock && [lindex $entry 4] && [lindex $entry 5]} {
    lappend chain_ends $entry
  }
}
if {[llength $chain_ends] < $chain_count} {
  utl::error FLW 906 "only [llength $chain_ends] registers with a reset may end a scan chain"
}
foreach entry $chain_ends {
  set registers [lsearch -all -inline -not -exact $registers $entry]
}
set registers [lsort -integer -index 0 $registers]
set total [llength $registers]
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set slices {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend slices [lrange $registers [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
}
# A slice whose registers of a clock other than the port clock hold none that may end their run hands them to the
# nearest slice that holds one, the western first, and takes back as many registers of the port clock. This is the
# grade's change to release 1.1's stitching: with the spike FIFO fenced at the east end, a slice edge fell among
# the register port's registers, and one slice held only registers that drive reg_rdata.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set slice [lindex $slices $chain]
  foreach clock [lsort -unique [lmap entry $slice {lindex $entry 3}]] {
    set run [lsearch -all -inline -exact -index 3 $slice $clock]
    if {$clock eq $port_clock || [llength [lsearch -all -exact -index 4 $run 1]]} {
      continue
    }
    set other ""
    for {set distance 1} {$other eq "" && $distance < $chain_count} {incr distance} {
      foreach candidate [list [expr {$chain - $distance}] [expr {$chain + $distance}]] {
        if {$other eq "" && $candidate >= 0 && $candidate < $chain_count && [llength [lsearch -all -exact -index 4 \
            [lsearch -all -inline -exact -index 3 [lindex $slices $candidate] $clock] 1]]} {
          set other $candidate
        }
      }
    }
    if {$other eq ""} {
      utl::error FLW 907 "no slice holds a register of $clock that may end a run"
    }
    # as many registers of the port clock, those nearest to this slice, go the other way to keep the chains even
    set receiving [lsort -integer -index 0 [lindex $slices $other]]
    set port_registers [lsearch -all -inline -exact -index 3 $receiving $port_clock]
    set count [llength $run]
    set returned [expr {$other < $chain ? [lrange $port_registers end-[expr {$count - 1}] end] \
      : [lrange $port_registers 0 [expr {$count - 1}]]}]
    foreach entry $returned {
      set receiving [lsearch -all -inline -not -exact $receiving $entry]
    }
    set slice [concat [lsearch -all -inline -not -exact -index 3 $slice $clock] $returned]
    lset slices $other [concat $receiving $run]
    puts "scan: $count registers of $clock move from slice $chain to slice $other, and $count of $port_clock back"
  }
  lset slices $chain $slice
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set slice [lsort -integer -index 0 [lindex $slices $chain]]
  set half [expr {[llength $slice] / 2}]
  set walk [concat [lsort -integer -index 1 [lrange $slice 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $slice $half end]]]
  set core [lsearch -all -inline -exact -index 3 $walk $port_clock]
  set half [expr {[llength $core] / 2}]
  set order [::scan_segment [lrange $core 0 [expr {$half - 1}]]]
  foreach clock [lsort -unique [lmap entry $walk {lindex $entry 3}]] {
    if {$clock ne $port_clock} {
      lappend order {*}[::scan_segment [lsearch -all -inline -exact -index 3 $walk $clock]]
    }
  }
  lappend order {*}[::scan_segment [lrange $core $half end]]
  lappend order [lindex $chain_ends $chain]

  # scan input
  set port [$block findBTerm [format {scan_in[%d]} $chain]]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [format {scan_in[%d]} $chain]]
    $port connect $previous
  }

  # registers and lockup latches
  set previous_clock ""
  set lockups 0
  set names {}
  foreach entry $order {
    lassign $entry x y inst clock
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set high [odb::dbNet_create $block "${name}_high"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect $previous_clock_net
      set previous [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous
      lappend names $name
      incr lockups
    }
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
    set previous_clock $clock
    set previous_clock_net [[$inst findITerm CLK] getNet]
    lappend names [$inst getName]
  }

  # scan output, tied low in the RTL
  set port [$block findBTerm [format {scan_out[%d]} $chain]]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  }
  set length [llength $order]
  puts "scan: chain $chain has $length registers and $lockups lockup latches"
  puts $report "chain $chain length $length lockups $lockups: $names"
}
close $report
global_connect
