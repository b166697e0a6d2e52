# Run r30's probe: each SRAM pin's diode (eco/sram_diodes.tcl names) against its pin, on a final database.
# usage: ODB=6_final.odb openroad -exit -no_init runs/r30/diode_columns.tcl (generator of diode_columns.txt)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set total 0; set far 0; set dxs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach it [$inst getITerms] {
    set name sram_diode_[regsub -all {[^A-Za-z0-9_]} [$inst getName]_[[$it getMTerm] getName] _]
    set d [$block findInst $name]
    if {$d eq "NULL"} continue
    set pb [$it getBBox]; set db [$d getBBox]
    set dx [expr {(([$db xMin]+[$db xMax])-([$pb xMin]+[$pb xMax]))/2.0/$dbu}]
    set dy [expr {min(abs([$db yMin]-[$pb yMax]), abs([$pb yMin]-[$db yMax]))/double($dbu)}]
    incr total
    if {abs($dx) > 1.0 || $dy > 12} { incr far; if {$far < 15} {puts [format "%s dx %.2f dy %.2f" $name $dx $dy]} }
    lappend dxs [expr {int(abs($dx))}]
    dict incr dys [format %.1f $dy]
  }
}
puts "total $total over 1 um off the column or beyond the first row: $far"
set h [dict create]; foreach d $dxs { dict incr h $d }
puts "dx hist: [lsort -integer -stride 2 -index 0 $h]"
puts "dy hist: $dys"
