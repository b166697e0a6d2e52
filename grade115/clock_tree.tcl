# lockup latches beside their launching registers
# The stitching leaves a lockup latch beside the register that it feeds, though the latch takes the launching
# register's clock. In run r27 one stood 551 um from count bank 0's read registers, which drew their clock gate 235 um
# off the SRAM pin edge and put three of them 0.11 ns after every other register, and the balance step followed them.
# Each latch on its launching register's clock net therefore moves beside that register, with its own tie cell,
# before the tree is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach latch [$block getInsts] {
  if {[[$latch getMaster] getName] ne "sg13g2_dllrq_1"} {
    continue
  }
  set data [[$latch findITerm D] getNet]
  set clock [[$latch findITerm GATE_N] getNet]
  if {$data eq "NULL" || $clock eq "NULL" || [$data getFirstOutput] eq "NULL"} {
    continue
  }
  set register [[$data getFirstOutput] getInst]
  set register_clock [$register findITerm CLK]
  if {$register_clock eq "NULL" || [$register_clock getNet] ne $clock} {
    continue
  }
  lassign [$latch getLocation] old_x old_y
  lassign [$register getLocation] x y
  $latch setLocation $x $y
  set reset [[$latch findITerm RESET_B] getNet]
  if {$reset ne "NULL" && [llength [$reset getITerms]] == 2 && [$reset getFirstOutput] ne "NULL"} {
    set tie [[$reset getFirstOutput] getInst]
    if {[[$tie getMaster] getName] eq "sg13g2_tiehi"} {
      $tie setLocation $x $y
    }
  }
  puts [format "lockup %s beside %s, moved %.1f um" [$latch getName] [$register getName] \
    [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]]
}

# tree as in release 1.1
source $::env(FLOW_SCRIPTS)/clock_tree.tcl
