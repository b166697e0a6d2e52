# SRAM clock delay after routing
# The tree stage sets each SRAM's clock lead on the placement estimate. In run r27 membrane bank 0's routed clock came
# 0.1 ns before the other SRAMs', 0.603 ns before the latest flop at the slow corner, against the skew limit of
# 0.6 ns. An SRAM clock more than the limit, less a margin, before the latest flop gets a buffer in front of its pin,
# which adds about 0.12 ns at the slow corner. Sourced by eco/eco.tcl as its patch.
set skew_limit 0.6
set skew_margin 0.03
set delay_cell sg13g2_buf_8

read_spef -corner slow $::env(ECO_SPEF_SLOW)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set latest 0.0
foreach pin [all_registers -clock_pins -clock clk] {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
set delayed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
  puts [format "sram clock: %s %.3f ns, %.3f ns before the latest flop" $name $arrival [expr {$latest - $arrival}]]
  if {$latest - $arrival > $skew_limit - $skew_margin} {
    incr delayed
    set net [[$inst findITerm A_CLK] getNet]
    eco_add_net eco_sram_clock_$delayed
    eco_add_cell eco_sram_clock_delay_$delayed $delay_cell
    eco_disconnect $name A_CLK
    eco_connect eco_sram_clock_delay_$delayed A [$net getName]
    eco_connect eco_sram_clock_delay_$delayed X eco_sram_clock_$delayed
    eco_connect $name A_CLK eco_sram_clock_$delayed

    # beside the cell that drives the SRAM's clock
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set buffer [[ord::get_db_block] findInst eco_sram_clock_delay_$delayed]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      }
    }
  }
}
unset_timing_derate
puts "sram clock: $delayed delayed"
