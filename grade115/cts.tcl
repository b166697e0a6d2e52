# configuration clock root
# The chip balances its configuration clock to release 1.1's mean arrival at the registers. The tool's tree for
# cfg_clk lands 0.05 to 0.15 ns away from it, and differently with each placement, so the cell between the port and
# the tree's root that comes closest at both corners is chosen by trial: none, or one of the root cells.
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

proc ::mean_error {clock targets} {
  lassign $targets slow fast
  set slow_error [expr {[mean_clock_arrival $clock slow] - $slow}]
  set fast_error [expr {[mean_clock_arrival $clock fast] - $fast}]
  return [list [expr {max(abs($slow_error), abs($fast_error))}] $slow_error $fast_error]
}

proc ::insert_root {cell loads x y} {
  set block [ord::get_db_block]
  set port_net [$block findNet cfg_clk]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $cell] cfg_clk_root]
  set root_net [odb::dbNet_create $block cfg_clk_root_net]
  $root_net setSigType CLOCK
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $port_net
  [$root findITerm X] connect $root_net
  return $root
}

proc ::remove_root {root loads} {
  set root_net [[$root findITerm X] getNet]
  set port_net [[$root findITerm A] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_net
}

# The root cell stands among its loads, so that the port drives the wire up the channel as in release 1.1. At the
# pin, an sg13g2_buf_2 driving that wire was 0.09 ns slower at the slow corner on the routed tree than on the
# estimate (run r18).
set block [ord::get_db_block]
set loads [lmap iterm [[$block findNet cfg_clk] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set x [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]] / [llength $loads]}]
set y [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]] / [llength $loads]}]
set targets $::env(CFG_CLK_MEAN_TARGET)
set best [list {*}[::mean_error cfg_clk $targets] none]
foreach cell $::env(CFG_CLOCK_ROOT_CELLS) {
  set root [::insert_root $cell $loads $x $y]
  estimate_parasitics -placement
  set trial [list {*}[::mean_error cfg_clk $targets] $cell]
  puts [format "cfg_clk root %s: %+.3f ns slow, %+.3f ns fast from release 1.1's mean" $cell {*}[lrange $trial 1 2]]
  if {[lindex $trial 0] < [lindex $best 0]} {
    set best $trial
  }
  ::remove_root $root $loads
}
set cell [lindex $best end]
if {$cell ne "none"} {
  ::insert_root $cell $loads $x $y
}
puts [format "cfg_clk root: %s, %+.3f ns slow, %+.3f ns fast from release 1.1's mean" $cell {*}[lrange $best 1 2]]

# balance, SRAM lead and repair as in release 1.1
source $::env(FLOW_SCRIPTS)/clock_tree_repair.tcl

# mean arrivals on the placement estimate
foreach clock {clk cfg_clk} {
  lassign [::mean_error $clock $::env([string toupper $clock]_MEAN_TARGET)] error slow_error fast_error
  puts [format "mean arrival %s: %.3f ns slow, %.3f ns fast, %+.3f and %+.3f ns from release 1.1's" $clock \
    [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast] $slow_error $fast_error]
}
