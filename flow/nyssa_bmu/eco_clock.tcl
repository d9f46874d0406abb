# Clock balance on the routed top

source [file join [file dirname [info script]] stage_report.tcl]

# Find the clock gate's or buffer's loads on one net
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $loads
}

# Measure the slice pins' spread and the slices' lag behind the top's registers at SS
proc clock_balance_figures {} {
  set arrivals [slice_pin_arrivals slow]
  set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
  return [list $spread [slice_lag [clock_groups] slow]]
}

# Pad the slice branches and the top's branch on the routed wires
# The tree was balanced on placement estimates, and the routed wires to the slices differ by tens of ps from
# them (release 1.1: pins from 402 to 479 ps at SS against 422 to 447 estimated). Every slice pad goes right
# after its gate and every top stage at the head of the top's chain, both at the split, so only short nets
# change and the long wires keep their routes. The counts come from one measurement on the routed wires,
# because a net that a new buffer takes over has no parasitics in this session until it is routed again:
# measured again after a pad, a slice's pin read 71 ps earlier. The round's check session measures the result.
proc balance_clock {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stage 21.0
  lassign [clock_balance_figures] spread lag
  set arrivals [slice_pin_arrivals slow]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts [format "eco: slice clock pins spread %.1f ps, slice registers lag the top's by %.1f ps at slow" $spread $lag]

  # Count the pads of each slice and the top's stages
  set counts [dict create]
  foreach entry [slice_gates] {
    set name [[lindex $entry 0] getName]
    dict set counts $name [expr {int(round(($latest - [dict get $arrivals $name]) / $stage))}]
  }
  set lag [expr {$lag + $stage * [tcl::mathop::+ {*}[dict values $counts]] / double([dict size $counts])}]
  set top_stages [expr {$lag > $stage / 2 ? int(round($lag / $stage)) : 0}]
  if {$lag < -$stage / 2} {
    dict for {name count} $counts {
      dict set counts $name [expr {$count + int(round(-$lag / $stage))}]
    }
  }

  # Pad each slice right after its gate
  set pads 0
  foreach entry [slice_gates] {
    lassign $entry slice gate enable
    lassign [$gate getLocation] x y
    for {set pad 0} {$pad < [dict get $counts [$slice getName]]} {incr pad} {
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [clock_loads [[$gate findITerm GCLK] getNet]] \
        -location [list [expr {$x / double($dbu) - 1.0}] [expr {$y / double($dbu)}]] \
        -buffer_name [$slice getName]_clock_pad -net_name [$slice getName]_clock_pad
      incr pads
    }
  }

  # Lengthen the top's chain at its head
  set split_net ""
  foreach inst [$block getInsts] {
    if {[string match core_clock_split* [$inst getName]]} {
      set split_net [[$inst findITerm Y] getNet]
    }
  }
  if {$split_net eq ""} {
    error "eco: no core_clock_split buffer in the database"
  }
  set head ""
  foreach iterm [$split_net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match core_clock_delay* [[$iterm getInst] getName]]} {
      set head [$iterm getInst]
    }
  }
  if {$head eq ""} {
    error "eco: no delay stage on [$split_net getName]"
  }
  for {set added 0} {$added < $top_stages} {incr added} {
    lassign [$head getLocation] x y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list [get_pins [$head getName]/A]] \
      -location [list [expr {$x / double($dbu) + 1.0}] [expr {$y / double($dbu)}]] \
      -buffer_name core_clock_delay_eco -net_name core_clock_delay_eco
    set head [net_driver [[$head findITerm A] getNet]]
  }
  puts [format "eco: %d slice pads (%s) and %d top stages of about %.0f ps each" $pads \
    [join [lmap {name count} $counts {format "%s %d" $name $count}] ", "] $top_stages $stage]
}
