# input buffers and pin diodes as in the grade
source $::env(GRADE_SCRIPTS)/global_route.tcl

# drivers of the SRAM inputs
# The repairs judge a net's slew at its driver, and the wire to an SRAM pin adds to it. In run r20 the sign-off read
# 0.714 ns at u_membrane_bank3's A_BM[8], above the SRAM's limit of 0.595 ns, behind an sg13g2_nand2_1 whose own slew
# the repairs accepted. Here every driver of an SRAM input whose slew at the pin exceeds the given limit on the
# placement estimate takes the next larger drive, until none is left or none is larger.
estimate_parasitics -placement
set block [ord::get_db_block]
set limit $::env(SRAM_INPUT_SLEW)
set resized {}
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver NULL
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(.*_)(\d+)$} [[$driver getMaster] getName] -> stem size]} {
      continue
    }
    set larger [[ord::get_db] findMaster $stem[expr {2 * $size}]]
    if {$larger eq "NULL" || [lsearch -exact $::env(DONT_USE_CELLS) [$larger getName]] >= 0} {
      continue
    }
    puts [format "sram input %s: %.3f ns, %s %s to %s" [get_full_name $pin] $slew [$driver getName] \
      [[$driver getMaster] getName] [$larger getName]]
    $driver swapMaster $larger
    lappend resized [$driver getName]
    incr changed
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}
puts "sram input drivers resized: [llength [lsort -unique $resized]]"
detailed_placement
check_placement
