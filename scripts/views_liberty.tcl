# run as: ODB=... SPEF=... LIBERTY="CELLS SRAM" MODEL_SDC=... CORNER=slow_1p08V_125C LIB_OUT=... \
#   [WORK=... [OCV_DERATE=0.05] [ONE_SIDE=early] [OUTPUT_ARCS=model.lib]] \
#   openroad -exit -no_init scripts/views_liberty.tcl
# copies of the libraries
# write_timing_model leaves set_timing_derate out of every arc, so the derate is carried by copies of the libraries
# and the extraction read as the early and the late side instead. Cell delay tables and the resistance unit are
# scaled, while constraint and transition tables are not, as with the committed derates. A one-sided copy also
# takes that side's end of every input pin's capacitance range, because the timer writes the arcs from the upper
# end, which only the late side uses.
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

proc one_sided_ranges {source text side} {
  set count [regexp -all {capacitance_range} $text]
  set number {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?}
  set kept [dict get {early \\2 late \\4} $side]
  set done [regsub -all "((?:rise|fall)_capacitance_range\\s*\\(\\s*)($number)(\\s*,\\s*)($number)(\\s*\\))" $text \
    "\\1$kept\\3$kept\\5" text]
  if {$done != $count} {
    error "$source: $done of $count capacitance ranges understood"
  }
  return $text
}

proc scaled_library {source side factor} {
  set text [contents $source]
  if {![regsub -line {^library\s*\(\s*"?([^")\s]+)"?\s*\)} $text "library (\\1_$side)" text]} {
    error "$source has no library name"
  }
  if {$::one_side ne ""} {
    set text [one_sided_ranges $source $text $side]
  }
  if {$factor == 1.0} {
    set name [file join $::env(WORK) ${side}_[file tail $source]]
    write_file $name $text
    return $name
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

set one_side {}
if {[info exists ::env(ONE_SIDE)]} {
  set one_side $::env(ONE_SIDE)
  if {$one_side ni {early late}} {
    error "ONE_SIDE $one_side is neither early nor late"
  }
}
set derate 0.0
if {[info exists ::env(OCV_DERATE)]} {
  set derate $::env(OCV_DERATE)
  if {![string is double -strict $derate] || $derate <= 0 || $derate >= 0.5} {
    error "OCV_DERATE $derate is not a fraction between 0 and 0.5"
  }
}
set factor(early) [expr {1.0 - $derate}]
set factor(late) [expr {1.0 + $derate}]
set roles {-min early -max late}
if {$one_side ne ""} {
  set roles [list {} $one_side]
}

# libraries and extraction, or their copies
set scratch {}
if {$one_side eq "" && $derate == 0.0} {
  foreach library $::env(LIBERTY) {
    read_liberty $library
  }
} else {
  foreach {role side} $roles {
    foreach library $::env(LIBERTY) {
      set copy [scaled_library $library $side $factor($side)]
      lappend scratch $copy
      read_liberty {*}$role $copy
    }
  }
}
read_db $::env(ODB)
read_sdc $::env(MODEL_SDC)
if {$derate == 0.0} {
  read_spef $::env(SPEF)
} else {
  foreach {role side} $roles {
    set copy [scaled_parasitics $::env(SPEF) $side $factor($side)]
    lappend scratch $copy
    read_spef {*}$role $copy
  }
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
