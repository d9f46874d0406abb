# Reference registers of the port budgets

# Return each clock's reference pins, from the input delays of an SDC file
proc reference_pins {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set found [dict create]
  foreach {line clock pin} [regexp -all -inline -line \
      {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict lappend found $clock $pin
  }
  return [dict map {clock pins} $found { lsort -unique $pins }]
}

# Compare the reference pins of two SDC files, and return one line for each clock
# The list starts with 1 when every clock names the same pins in both files
# and at least one reference pin is found, and with 0 otherwise.
proc compare_reference_pins {ours theirs} {
  set mine [reference_pins $ours]
  set other [reference_pins $theirs]
  if {![dict size $mine]} {
    return [list 0 "$ours gives no input delay a reference pin"]
  }
  set same 1
  set lines {}
  foreach clock [lsort -unique [concat [dict keys $mine] [dict keys $other]]] {
    set pins [expr {[dict exists $mine $clock] ? [join [dict get $mine $clock] ", "] : "none"}]
    set other_pins [expr {[dict exists $other $clock] ? [join [dict get $other $clock] ", "] : "none"}]
    if {$pins eq $other_pins} {
      lappend lines "port budgets of $clock count from $pins, as sign-off's"
    } else {
      lappend lines "port budgets of $clock count from $pins, sign-off's from $other_pins"
      set same 0
    }
  }
  return [linsert $lines 0 $same]
}
