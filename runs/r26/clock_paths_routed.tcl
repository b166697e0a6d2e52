source $::env(SCRIPTS_DIR)/load.tcl
source /opt/signoff/sdc.tcl
load_design $::env(DB) 4_cts.sdc
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
set block [ord::get_db_block]
proc walk {} {
  set block [ord::get_db_block]
  # latest register on slow
  set best {0 ""}
  foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {![$m isSequential] || [$m getName] eq "sg13g2_slgcp_1"} continue
    set it [$inst findITerm CLK]
    if {$it eq "NULL" || [$it getNet] eq "NULL"} continue
    set a [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$a eq ""} continue
    if {$a > [lindex $best 0]} {set best [list $a [$inst getName]]}
  }
  puts "latest $best  mean slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]"
  set n [[[$block findInst [lindex $best 1]] findITerm CLK] getNet]
  set k 0
  while {$n ne "NULL" && $k < 25} {
    set drv [$n getFirstOutput]
    if {$drv eq "NULL"} break
    set di [$drv getInst]
    set mn [[$di getMaster] getName]
    set inpin [expr {$mn eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    set outpin [expr {$mn eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]
    if {[$di findITerm $inpin] eq "NULL"} break
    set ai [get_property [get_pins [$di getName]/$inpin] arrival_max_rise]
    set ao [get_property [get_pins [$di getName]/$outpin] arrival_max_rise]
    set wl 0
    set layers {}
    set w [$n getWire]
    if {$w ne "NULL"} {
      catch {set wl [expr {[$w getLength]+0}]}
    }
    puts [format "   %-28s %-16s in %.3f out %.3f fanout %d net %s len %.0f" [$di getName] $mn $ai $ao [llength [$n getITerms]] [$n getName] [expr {$wl/1000.0}]]
    set n [[$di findITerm $inpin] getNet]
    incr k
  }
}
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
puts "=== estimate"
walk
foreach {corner scale} $::env(CORNER_WIRE_CAPACITANCE) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_trim_$corner.spef
}
puts "=== routed extraction"
walk
# layers of trunk nets
foreach net [$block getNets] {
  if {![string match clk_trunk* [$net getName]] && [$net getName] ne "clk"} continue
  set w [$net getWire]
  if {$w eq "NULL"} continue
  set d [dict create]
  set dec [odb::dbWireDecoder]
  $dec begin $w
  set layer ""
  set px ""; set py ""
  while {1} {
    set op [$dec next]
    if {$op == 12} break ;# END_DECODE
    if {$op == 0 || $op == 1 || $op == 2} { set layer [[$dec getLayer] getName]; set px ""}
    if {$op == 5 || $op == 6} {
      lassign [$dec getPoint] x y
      if {$px ne ""} { dict incr d $layer [expr {abs($x-$px)+abs($y-$py)}] }
      set px $x; set py $y
    }
    if {$op == 3} { set layer [[$dec getLayer] getName] }
  }
  puts "net [$net getName] [dict map {k v} $d {expr {$v/1000}}]"
}
