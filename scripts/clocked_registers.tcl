# Registers that their clock reaches

# A register counts as clocked only when its own active edge arrives from a
# clock, because a clock gate that passes falling edges alone still gives a
# rising-edge register a clock in check_setup.
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

proc clock_arrives {vertex edge} {
  set found 0
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    if {[regexp {\(clock (prop|ideal)\)} [[$paths next] tag]]} {
      set found 1
    }
  }
  $paths finish
  return $found
}

# Return the clock pins of the registers that get no clock at their active edge
proc unclocked_registers {} {
  sta::worst_slack_cmd max
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $vertex]
    if {$edge eq "" || ![clock_arrives $vertex $edge]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  return $unclocked
}
