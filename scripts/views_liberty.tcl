# run as: ODB=... SPEF=... LIBERTY="CELLS SRAM" MODEL_SDC=... CORNER=slow_1p08V_125C LIB_OUT=... \
#   [OCV_DERATE=0.05 WORK=... [ONE_SIDE=early] [OUTPUT_ARCS=model.lib]] \
#   openroad -exit -no_init scripts/views_liberty.tcl
if {![info exists ::env(OCV_DERATE)]} {
  foreach library $::env(LIBERTY) {
    read_liberty $library
  }
  read_db $::env(ODB)
  read_sdc $::env(MODEL_SDC)
  read_spef $::env(SPEF)
  write_timing_model -library_name antlia_sce_$::env(CORNER) -cell_name antlia_sce $::env(LIB_OUT)
  exit
}

# derated model
# write_timing_model leaves set_timing_derate out of every arc, so the derate is carried by copies of the libraries
# and the extraction read as the early and the late side instead. Cell delay tables and the resistance unit are
# scaled, while constraint and transition tables are not, as with the committed derates.
proc contents {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {name text} {
  set channel [open $name w]
  puts -nonewline $channel $text
  close $channel
}

proc scaled_library {source side factor} {
  set text [contents $source]
  if {![regsub -line {^library\s*\(\s*"?([^")\s]+)"?\s*\)} $text "library (\\1_$side)" text]} {
    error "$source has no library name"
  }
  set tables [regexp -all -indices -inline {cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^\}]*?values\s*\(([^)]*)\)} $text]
  set count [regexp -all {\mcell_(?:rise|fall)\s*\(} $text]
  if {!$count || [llength $tables] != 2 * $count} {
    error "$source: [expr {[llength $tables] / 2}] of $count delay tables understood"
  }
  set result {}
  set done 0
  foreach {table values} $tables {
    lassign $values first last
    append result [string range $text $done [expr {$first - 1}]]
    set numbers [string range $text $first $last]
    set position 0
    foreach range [regexp -all -indices -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $numbers] {
      lassign $range start end
      append result [string range $numbers $position [expr {$start - 1}]]
      append result [format %.6g [expr {[string range $numbers $start $end] * $factor}]]
      set position [expr {$end + 1}]
    }
    append result [string range $numbers $position end]
    set done [expr {$last + 1}]
  }
  append result [string range $text $done end]
  set name [file join $::env(WORK) ${side}_[file tail $source]]
  write_file $name $result
  return $name
}

proc scaled_parasitics {source side factor} {
  set text [contents $source]
  if {![regexp -line -indices {^\*R_UNIT\s+([0-9.eE+-]+)\s+\S+\s*$} $text -> unit]} {
    error "$source has no *R_UNIT line"
  }
  set value [expr {[string range $text {*}$unit] * $factor}]
  set name [file join $::env(WORK) ${side}_[file tail $source]]
  write_file $name [string replace $text {*}$unit [format %.6g $value]]
  return $name
}

set derate $::env(OCV_DERATE)
if {![string is double -strict $derate] || $derate <= 0 || $derate >= 0.5} {
  error "OCV_DERATE $derate is not a fraction between 0 and 0.5"
}
set factor(early) [expr {1.0 - $derate}]
set factor(late) [expr {1.0 + $derate}]
set roles {-min early -max late}
if {[info exists ::env(ONE_SIDE)]} {
  set roles [list {} $::env(ONE_SIDE)]
}

# early and late copies
set scratch {}
foreach {role side} $roles {
  foreach library $::env(LIBERTY) {
    set copy [scaled_library $library $side $factor($side)]
    lappend scratch $copy
    read_liberty {*}$role $copy
  }
}
read_db $::env(ODB)
read_sdc $::env(MODEL_SDC)
foreach {role side} $roles {
  set copy [scaled_parasitics $::env(SPEF) $side $factor($side)]
  lappend scratch $copy
  read_spef {*}$role $copy
}
write_timing_model -library_name antlia_sce_$::env(CORNER) -cell_name antlia_sce $::env(LIB_OUT)
file delete {*}$scratch

# clock-to-output arcs from another model
# A model arc has one value for both sides, and the timer writes the late one. The fast corner's model takes
# its clock-to-output arcs from a model written with the early side on both, so that the hold of a register
# behind the outputs is not overstated. The timer orders the arcs of a pin differently from run to run, so
# tables are matched by pin, related pin, arc type and table.
proc keyed {lines} {
  set result {}
  set pin {}
  set related {}
  set type {}
  set table {}
  foreach line $lines {
    if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set related {}
      set type {}
    }
    regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin
    regexp {related_pin\s*:\s*"?([^";]+)} $line -> related
    regexp {timing_type\s*:\s*(\w+)} $line -> type
    regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $line -> table
    set key {}
    if {[regexp {^\s*values\s*\(} $line] && $type in {rising_edge falling_edge}} {
      set key [list $pin $related $type $table]
    }
    lappend result $key $line
  }
  return $result
}

if {[info exists ::env(OUTPUT_ARCS)]} {
  set other {}
  foreach {key line} [keyed [split [contents $::env(OUTPUT_ARCS)] \n]] {
    if {$key ne ""} {
      if {[dict exists $other $key]} {
        error "$::env(OUTPUT_ARCS) has two tables for $key"
      }
      dict set other $key $line
    }
  }
  set merged {}
  set replaced 0
  foreach {key line} [keyed [split [contents $::env(LIB_OUT)] \n]] {
    if {$key ne ""} {
      if {![dict exists $other $key]} {
        error "$::env(OUTPUT_ARCS) has no table for $key"
      }
      set line [dict get $other $key]
      dict unset other $key
      incr replaced
    }
    lappend merged $line
  }
  if {!$replaced || [dict size $other]} {
    error "$replaced clock-to-output tables replaced, [dict size $other] of $::env(OUTPUT_ARCS) unused"
  }
  write_file $::env(LIB_OUT) [join $merged \n]
  puts "views_liberty: $replaced clock-to-output tables taken from [file tail $::env(OUTPUT_ARCS)]"
}
