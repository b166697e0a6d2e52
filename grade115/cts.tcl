# configuration clock root
# The tool's tree for cfg_clk reaches the registers about 0.15 ns earlier at the slow corner than release 1.1's did,
# and the chip balances its configuration clock to release 1.1's mean arrival. A buffer between the port and the
# tree restores it, ahead of the balancing and repair that read the port budgets from that mean.
set loads {}
foreach iterm [[[ord::get_db_block] findNet cfg_clk] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
insert_buffer -load_pins $loads -buffer_cell $::env(CFG_CLOCK_ROOT_CELL) -buffer_name cfg_clk_root \
  -net_name cfg_clk_root_net

# balance, SRAM lead and repair as in release 1.1
source $::env(FLOW_SCRIPTS)/clock_tree_repair.tcl

# mean arrivals on the placement estimate
foreach clock {clk cfg_clk} {
  puts [format "mean arrival %s: %.3f ns slow, %.3f ns fast" $clock [mean_clock_arrival $clock slow] \
    [mean_clock_arrival $clock fast]]
}
