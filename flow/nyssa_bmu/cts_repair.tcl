# Repair after the clock tree

source flow/common/report.tcl
source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_net [[$block findBTerm core_clk] getNet]
set root_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {[$root_box xMin] / double($dbu)}]
set root_y [expr {[$root_box yMin] / double($dbu)}]

# Read the constraints again once the tree is built, so that the port budgets count from the registers'
# mean clock arrival at each corner.
set ::clock_tree_built 1
log_cmd read_sdc $::env(NYSSA_BMU_SDC)
set_propagated_clock [all_clocks]

# Find the cell that drives a pin's net
proc pin_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other getIoType] eq "OUTPUT"} {
      return [$other getInst]
    }
  }
  return ""
}

# Name an instance pin for the timer
proc timing_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "cts: no timing pin $name"
  }
  return $pin
}

# Move the slice gates and their enable registers to the root
# The tree builder skips a net that already holds a buffer, so the early branch cannot be split off ahead
# of it. The tree is built for every sink, and these 16 clock pins then leave their leaf nets for a
# buffer of their own at the root. Leaf buffers left without a load are removed.
set early_pins {}
set left_nets {}
foreach entry [slice_gates] {
  lassign $entry slice gate enable
  foreach inst [list $gate [lindex $enable 0]] {
    set pin [$inst findITerm CLK]
    lappend left_nets [$pin getNet]
    $pin disconnect
    $pin connect $root_net
    lappend early_pins $pin
  }
}
set removed 0
foreach net [lsort -unique $left_nets] {
  while {$net ne $root_net && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      break
    }
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
estimate_parasitics -placement
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [lmap pin $early_pins {timing_pin $pin}] \
  -location [list [expr {$root_x - 6.0}] [expr {$root_y - 2.0}]] -buffer_name core_clock_early \
  -net_name core_clock_early
set early_buffer [pin_driver [lindex $early_pins 0]]
puts "cts: [llength $early_pins] early clock pins on [$early_buffer getName], $removed empty leaf buffers removed"
estimate_parasitics -placement

# Thin the repeaters between each slice gate and its partition
# The tree builder sees one sink behind each gate and leaves the wire to repair_clock_nets, which puts a
# small buffer every 30 um or so, about 400 ps on the way to slice 0. Every repeater closer than 70 um to
# the one before it is removed, and the rest become BUFx12.
set db [ord::get_db]
set repeater [$db findMaster BUFx12_ASAP7_75t_L]
set spacing [expr {70.0 * $dbu}]
set thinned 0
foreach entry [slice_gates] {
  lassign $entry slice gate enable
  set chain {}
  set driver [pin_driver [$slice findITerm core_clk]]
  while {$driver ne $gate} {
    set chain [linsert $chain 0 $driver]
    set driver [pin_driver [$driver findITerm A]]
  }
  lassign [$gate getLocation] last_x last_y
  foreach buffer $chain {
    lassign [$buffer getLocation] x y
    if {abs($x - $last_x) + abs($y - $last_y) >= $spacing} {
      $buffer swapMaster $repeater
      lassign [list $x $y] last_x last_y
      continue
    }
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr thinned
  }
}
estimate_parasitics -placement
puts "cts: $thinned repeaters removed between the slice gates and the partitions"

# Pad the slices' clocks to one arrival
# Each slice talks to top registers beside its own pins, so the eight clock pins must arrive together.
# They are padded to the farthest slice, or later still where the top's own tree is deeper than the
# slices' insertion allows. A BUFx12 stage goes right after a gate while its slice is more than half a
# stage early.
set stage_delay 20.0
set late_mean [mean [dict get [clock_groups] [list late_registers slow]]]
set insertion [view_insertion slow]
set arrivals [slice_pin_arrivals slow]
set target [expr {max([tcl::mathfunc::max {*}[dict values $arrivals]], $late_mean - $insertion)}]
for {set round 1} {$round <= 40} {incr round} {
  set padded 0
  foreach entry [slice_gates] {
    lassign $entry slice gate enable
    if {$target - [dict get $arrivals [$slice getName]] <= $stage_delay / 2} {
      continue
    }
    set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] eq $gate} continue
      timing_pin $iterm
    }]
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads \
      -location [list [expr {$x / double($dbu) - 1.0}] [expr {$y / double($dbu)}]] \
      -buffer_name [$slice getName]_clock_pad -net_name [$slice getName]_clock_pad
    incr padded
  }
  if {!$padded} {
    break
  }
  estimate_parasitics -placement
  set arrivals [slice_pin_arrivals slow]
  puts [format "cts: round %d padded %d slice clocks toward %.1f ps" $round $padded $target]
}
puts [format "cts: slice clock pins at slow from %.1f to %.1f ps" [tcl::mathfunc::min {*}[dict values $arrivals]] \
  [tcl::mathfunc::max {*}[dict values $arrivals]]]

# Lengthen the late branch until the top's registers meet the slices' own
# Each stage is a BUFx12 between the root and the tree, so that the added delay scales between corners like
# the slices' internal tree, which is built of the same buffer. The slow corner sets the length.
set lag [slice_lag [clock_groups] slow]
set branch_nets [list [[lindex $early_pins 0] getNet]]
puts [format "cts: slice registers lag the late branch by %.1f ps at slow before balancing" $lag]
for {set stage 1} {$stage <= 30 && $lag > $stage_delay / 2} {incr stage} {
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ne $early_buffer} {
      lappend loads $iterm
    }
  }
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [lmap pin $loads {timing_pin $pin}] \
    -location [list [expr {$root_x - 8.0 - 1.0 * $stage}] $root_y] -buffer_name core_clock_delay_$stage \
    -net_name core_clock_delay_$stage
  lappend branch_nets [[lindex $loads 0] getNet]
  estimate_parasitics -placement
  set previous $lag
  set lag [slice_lag [clock_groups] slow]
  set stage_delay [expr {max($previous - $lag, 5.0)}]
  puts [format "cts: delay stage %d adds %.1f ps, lag %.1f ps" $stage $stage_delay $lag]
}

# Clock the slice gate enables midway between the gates and the latest register
# An enable's inputs come from late registers and its output goes to a gate at the root, so on the root
# branch itself the inputs had less than the period minus the tree's depth (a 295 ps miss). The enables
# move to the net along the delay chain whose arrival is nearest the midpoint, which splits the depth
# between the two sides.
set groups [clock_groups]
set midpoint [expr {([mean [dict get $groups {gate_enables slow}]] \
  + [tcl::mathfunc::max {*}[dict get $groups {late_registers slow}]]) / 2}]
set best_net ""
set best_gap inf
foreach net $branch_nets {
  set driver [pin_driver [lindex [lmap iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set iterm
  }] 0]]
  set output [sta::find_pin "[$driver getName]/Y"]
  set arrival [expr {[dict get [::clock_arrival::at_vertex [lindex [$output vertices] 0] rise] core_clk slow] * 1e12}]
  if {abs($arrival - $midpoint) < $best_gap} {
    set best_gap [expr {abs($arrival - $midpoint)}]
    set best_net $net
  }
}
foreach entry [slice_gates] {
  set pin [[lindex $entry 2 0] findITerm CLK]
  $pin disconnect
  $pin connect $best_net
}
estimate_parasitics -placement
puts [format "cts: slice gate enables on %s, %.1f ps from the midpoint %.1f ps" [$best_net getName] $best_gap $midpoint]

# Report the tree
estimate_parasitics -placement
report_clock_tree $::env(REPORTS_DIR)/4_cts_clock.rpt core_clk
report_clock_balance $::env(REPORTS_DIR)/4_cts_clock.rpt
report_corner_slack $::env(REPORTS_DIR)/4_cts_clock.rpt
puts [exec cat $::env(REPORTS_DIR)/4_cts_clock.rpt]

# Repair setup and hold at both corners
# Hold repair needs about 5,600 buffers, mostly on shift paths between branches of the top's tree, which
# is just over the default cap of a fifth of the instances (RSZ-0060).
repair_timing_helper -max_buffer_percent 40

# Legalize the delay stages and the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the stage
report_stage $::env(REPORTS_DIR)/4_cts_summary.rpt 5
report_corner_slack $::env(REPORTS_DIR)/4_cts_summary.rpt
