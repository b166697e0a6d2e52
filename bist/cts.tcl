# after the tree: the grade's configuration clock root, then release 1.1's balance, SRAM lead and repair, with a
# lighter smallest delay cell
# The balance step's smallest delay cell, an sg13g2_buf_8, drives a single clock pin. Run r22 had 328 of them at
# 5.5 uW each, 1.8 of the tree's 10.0 mW, and its power missed the goal by 0.33 mW. An sg13g2_buf_2 gives the same
# delay into a single pin (0.156 against 0.152 ns into 3 fF, 0.187 against 0.160 ns into 16 fF at the slow corner)
# for a quarter of the internal energy and a third of the input capacitance. Release 1.0's flow script is locked, so
# this flow runs a copy of it, made here in the build folder, in which only that line differs.
set bist_repair_from "  sg13g2_buf_8 0.12 0.14\n"
set bist_repair_to "  $::env(CLOCK_SMALL_DELAY_CELL)\n"
set channel [open [file join $::env(FLOW_SCRIPTS) clock_tree_repair.tcl]]
set bist_repair_text [read $channel]
close $channel
if {[regexp -all -- [string map {. \\.} $bist_repair_from] $bist_repair_text] != 1} {
  utl::error FLW 931 "clock_tree_repair.tcl has not exactly one line '[string trim $bist_repair_from]'"
}
set bist_flow_scripts [file join $::env(OBJECTS_DIR) bist_flow_scripts]
file mkdir $bist_flow_scripts
set channel [open [file join $bist_flow_scripts clock_tree_repair.tcl] w]
puts -nonewline $channel [string map [list $bist_repair_from $bist_repair_to] $bist_repair_text]
close $channel
puts "balance step's smallest delay cell: [string trim $bist_repair_to]"

set bist_saved_scripts $::env(FLOW_SCRIPTS)
set ::env(FLOW_SCRIPTS) $bist_flow_scripts
source $::env(GRADE_SCRIPTS)/cts.tcl
set ::env(FLOW_SCRIPTS) $bist_saved_scripts
