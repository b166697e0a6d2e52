# no functional change: release 1.0's antenna repair runs eco/eco.tcl for its antenna diodes at the SRAM pins only
