# clock tree as in release 1.1
source $::env(FLOW_SCRIPTS)/clock_tree.tcl

# BIST clock gates on their SRAM's branch
# The tree hangs each BIST clock gate among the registers of its spine node, so A_BIST_CLK would trail A_CLK by the
# register branch and the gate. Each gate moves to the net that clocks its SRAM's A_CLK, so both pins of an SRAM
# see nearly the same arrival, and the SRAM lead step after the tree delays each pin to the same target.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set branch [[$inst findITerm A_CLK] getNet]
  set gate [[[[$inst findITerm A_BIST_CLK] getNet] getFirstOutput] getInst]
  if {[[$gate getMaster] getName] ne $gate_master} {
    utl::error FLW 921 "A_BIST_CLK of [$inst getName] is not driven by a clock gate"
  }
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $branch
  incr moved
}
puts "BIST clock gates on their SRAM's branch: $moved"
