# run as: ODB=... SPEF=... CUT_LEF=... RULES=... openroad -exit -no_init grade115/extract.tcl
# Extracts a routed database with the kit's OpenRCX rules and the cut resistances of the kit's technology LEF.
proc cut_resistances {lef} {
  set found {}
  set layer ""
  set cut 0
  set channel [open $lef]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    }
  }
  close $channel
  return $found
}

read_db $::env(ODB)
set tech [ord::get_db_tech]
set resistances [cut_resistances $::env(CUT_LEF)]
if {![dict size $resistances]} {
  utl::error FLW 920 "no cut resistance in $::env(CUT_LEF)"
}
dict for {layer ohms} $resistances {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer ne "NULL"} {
    $tech_layer setResistance $ohms
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
