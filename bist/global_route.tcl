# before global routing: the grade's input buffers and pin diodes, then a diode beside every SRAM data input
source $::env(GRADE_SCRIPTS)/global_route.tcl

# clock nets above Metal2
# The tree stage estimates clock wires on Metal4, but the router laid r24's clock nets mostly on Metal3 (40.6 mm) and
# Metal2 (20.2 mm), with 5.8 mm on Metal4 and 6.6 mm on Metal5, and the routed slow-corner clk mean came 0.13 ns
# later than the placement estimate of the same database (2.293 against 2.160 ns). The global route's own estimate
# on r24's tree read 2.351 ns with clocks on Metal2 to Metal5 and 2.241 ns with them on Metal3 to Metal5
# (runs/r26_clock_layers.rst). The setting is kept in the database for the later stages.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# antenna diodes at the SRAM inputs
# The flow's antenna check passed run r22's routed self-test layout, but the closing guide's stricter deck found
# gate ratios of 254.3 and 239.8 (against the 220 that may stand) on count bank 0's address inputs, whose nets have
# neither the longest wires nor anything else that singles them out before routing; release 1.0's GDS has two at
# 226.9 inside membrane bank 0's pin row. As the closing guide gives for a hardened block, each SRAM input net gets
# an sg13g2_antennanp beside its first pin on each SRAM, outside the macro; one diode on a net serves the gates that
# the net joins.
# Clock pins and tied pins get none. One diode per pin (run r24) added load and wire after the tree stage's repair to
# leaves that drive several SRAM pins with one background or mask bit: the global route's design repair, on the
# global route's estimate, left 31 SRAM inputs that missed the pins' slew limit after detailed routing. The placement
# estimate saw those 31 on the global route's database, so the design repair runs on it once the diodes stand.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set height [$master getHeight]
set width [$master getWidth]
set sram_diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getBBox]
  set protected {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || $net eq "NULL" ||
        [$net getSigType] eq "CLOCK" || [$mterm getName] in {A_CLK A_BIST_CLK}} {
      continue
    }
    if {[$net getName] in $protected} {
      continue
    }
    lappend protected [$net getName]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
    # outside the macro, on the side of its pin edge
    if {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]} {
      set y [expr {[$macro yMin] - $height}]
    } else {
      set y [$macro yMax]
    }
    set name sram_diode_[regsub -all {[].[]} [$inst getName]_[$mterm getName] _]
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr sram_diodes
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement
puts "antenna diodes: $sram_diodes SRAM input nets"
