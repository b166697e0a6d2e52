# result lines shared by the views checks; each check sets ::check_label before calling finish

set failures 0
proc result {status item figure} {
  if {$status eq "FAIL"} {
    incr ::failures
  }
  puts [format "%-4s %-30s %s" $status $item $figure]
}

proc judge {ok item figure} {
  result [expr {$ok ? "PASS" : "FAIL"}] $item $figure
}

proc finish {} {
  puts [expr {$::failures ? "$::check_label: $::failures failed" : "$::check_label: passed"}]
  exit [expr {$::failures ? 1 : 0}]
}

# warnings and errors that a command printed
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  if {$failed && ![string match Error* $message]} {
    append text "\nError: $message"
  } elseif {$failed} {
    append text "\n$message"
  }
  return [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
}

proc first {items} {
  set shown [lrange $items 0 2]
  if {[llength $items] > 3} {
    lappend shown "... [llength $items] in all"
  }
  join $shown " | "
}
