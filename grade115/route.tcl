# hold, slew and load repair after routing, as in release 1.1
source $::env(FLOW_SCRIPTS)/route_repair.tcl

# clock root trim
# The chip balances its trees to release 1.1's mean arrivals, and the tree stage's estimate of them came 0.04 to
# 0.09 ns off the sign-off's on routed trees (runs r17 and r18). Here the routed database is extracted as the sign-off
# extracts it, with the kit's rules, its cut resistances and each corner's wire capacitance, and the root cell of each
# clock takes the size that brings its mean closest to release 1.1's at both corners.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]

# The extraction drops the router's patches, so it runs on a copy in a session of its own.
set copy $::env(RESULTS_DIR)/5_2_route_trim.odb
set spef $::env(RESULTS_DIR)/5_2_route_trim.spef
write_db $copy
exec env ODB=$copy SPEF=$spef CUT_LEF=$::env(CLOCK_TRIM_LEF) RULES=$::env(CLOCK_TRIM_RULES) \
  openroad -exit -no_init -threads 1 $::env(GRADE_SCRIPTS)/extract.tcl >$::env(LOG_DIR)/5_2_route_trim.log 2>@1
file delete $copy
set channel [open $spef]
set text [read $channel]
close $channel
foreach {corner scale} $::env(CORNER_WIRE_CAPACITANCE) {
  set scaled [file rootname $spef]_$corner.spef
  set channel [open $scaled w]
  puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
  close $channel
  read_spef -corner $corner $scaled
}

proc ::root_error {clock} {
  # the larger miss of the two corners, then each corner's
  lassign $::env([string toupper $clock]_MEAN_SIGNOFF) slow fast
  set slow_error [expr {[mean_clock_arrival $clock slow] - $slow}]
  set fast_error [expr {[mean_clock_arrival $clock fast] - $fast}]
  return [list [expr {max(abs($slow_error), abs($fast_error))}] $slow_error $fast_error]
}

# sizes of each clock's root cell and of the buffers that it drives, chosen one cell at a time in two passes
set choices {}
foreach {clock root} {clk clk_trunk_0 cfg_clk cfg_clk_root} {
  set inst [$block findInst $root]
  if {$inst eq "NULL"} {
    utl::error FLW 921 "no root cell $root for $clock"
  }
  set cells [list $inst]
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend cells [$iterm getInst]
    }
  }
  set originals [lmap cell $cells {[$cell getMaster] getName}]
  set before [::root_error $clock]
  set best $before
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach cell $cells {
      set chosen [[$cell getMaster] getName]
      foreach size $::env(CLOCK_TRIM_CELLS) {
        $cell swapMaster [[ord::get_db] findMaster $size]
        set trial [::root_error $clock]
        if {[lindex $trial 0] < [lindex $best 0]} {
          set best $trial
          set chosen $size
        }
      }
      $cell swapMaster [[ord::get_db] findMaster $chosen]
    }
  }
  set sizes {}
  foreach cell $cells original $originals {
    set size [[$cell getMaster] getName]
    lappend sizes "[$cell getName] $size"
    if {$size ne $original} {
      dict set choices $cell $size
      $cell swapMaster [[ord::get_db] findMaster $original]
    }
  }
  puts [format "clock trim %s: %+.3f and %+.3f ns from release 1.1's mean at the slow and fast corners, %+.3f and\
    %+.3f ns with %s" $clock {*}[lrange $before 1 2] {*}[lrange $best 1 2] [join $sizes {, }]]
}

# a resized root is placed again and its nets routed again
if {[dict size $choices]} {
  global_route -start_incremental
  dict for {inst cell} $choices {
    $inst swapMaster [[ord::get_db] findMaster $cell]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $choices $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  dict for {inst cell} $choices {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}
