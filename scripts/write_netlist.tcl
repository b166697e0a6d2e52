# run as: ODB=... NETLIST_FILE=... openroad -exit -no_init scripts/write_netlist.tcl
read_db $::env(ODB)

# nets named after an instance
# Scan stitching gives each lockup latch and its output net one name, which a Verilog scope does not allow.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

write_verilog $::env(NETLIST_FILE)
