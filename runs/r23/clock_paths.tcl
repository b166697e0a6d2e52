# run as: make -f $FLOW_HOME/Makefile DESIGN_CONFIG=<config.mk> WORK_HOME=<work> RUN_SCRIPT=runs/r23/clock_paths.tcl DB=4_cts.odb run
# The latest registers' clock paths on the placement estimate of a tree stage's database, with arrivals at each cell.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DB) 4_cts.sdc
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {![$m isSequential] || [$m getName] eq "sg13g2_slgcp_1"} continue
  set it [$inst findITerm CLK]
  if {$it eq "NULL" || [$it getNet] eq "NULL"} continue
  set a [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if {$a eq ""} continue
  lappend rows [list $a [$inst getName]]
}
set rows [lsort -real -decreasing -index 0 $rows]
set all [lmap r $rows {lindex $r 0}]
puts "registers [llength $all] latest [lindex $all 0] mean [expr {[tcl::mathop::+ {*}$all]/[llength $all]}]"
foreach r [lrange $rows 0 5] {
  lassign $r a name
  puts "== $a $name"
  set n [[[$block findInst $name] findITerm CLK] getNet]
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
    lassign [$di getLocation] x y
    puts [format "   %-28s %-22s in %.3f out %.3f fanout %d @ %d,%d" [$di getName] $mn $ai $ao [llength [$n getITerms]] [expr {$x/1000}] [expr {$y/1000}]]
    set n [[$di findITerm $inpin] getNet]
    incr k
  }
}
