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

# Carry the clock from the pin to the split
# The tree builder roots the top's tree at the pin. A buffer at the pin and one at the split now drive
# every load, so that the slices' branch and the top's branch share the trunk between them and each
# partition-edge path gets its common-path credit.
lassign [clock_split_point] split_x split_y
proc net_loads {net {skip {}}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ni $skip} {
      lappend loads $iterm
    }
  }
  return $loads
}
estimate_parasitics -placement
insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins [lmap pin [net_loads $root_net] {timing_pin $pin}] \
  -location [list [expr {$root_x - 3.0}] [expr {$root_y + 1.0}]] -buffer_name core_clock_root \
  -net_name core_clock_trunk
set trunk_net [[[[lindex [net_loads $root_net] 0] getInst] findITerm Y] getNet]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [lmap pin [net_loads $trunk_net] {timing_pin $pin}] \
  -location [list [expr {$split_x + 1.0}] [expr {$split_y + 1.0}]] -buffer_name core_clock_split \
  -net_name core_clock_split
set split_buffer [[lindex [net_loads $trunk_net] 0] getInst]
set split_net [[$split_buffer findITerm Y] getNet]

# Start the top's branch with its first delay stage
# The stage goes in before the slices are balanced, so that the split net keeps its final load.
set top_loads [net_loads $split_net]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [lmap pin $top_loads {timing_pin $pin}] \
  -location [list [expr {$split_x + 2.0}] [expr {$split_y + 2.0}]] -buffer_name core_clock_delay_1 \
  -net_name core_clock_delay_1
set top_head [pin_driver [lindex $top_loads 0]]
puts [format "cts: trunk from the pin at (%.1f, %.1f) to the split at (%.1f, %.1f)" $root_x $root_y $split_x $split_y]

# Hang the slice gates and their enable registers on the split
# The tree was built without these 16 clock pins (cts_prepare.tcl). Leaf buffers left without a load are
# removed.
set early_pins {}
set left_nets {}
foreach entry [slice_gates] {
  lassign $entry slice gate enable
  foreach inst [list $gate [lindex $enable 0]] {
    set pin [$inst findITerm CLK]
    if {[$pin getNet] ne "NULL"} {
      lappend left_nets [$pin getNet]
      $pin disconnect
    }
    $pin connect $split_net
    lappend early_pins $pin
  }
}
set early_insts [lmap pin $early_pins {$pin getInst}]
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
puts "cts: [llength $early_pins] slice gate and enable clock pins on [$split_net getName], $removed empty leaf buffers removed"

# Buffer the gate-to-partition wires, which the tree builder did not see
estimate_parasitics -placement
repair_clock_nets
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

# Drive each slice clock pin from a buffer beside it
# In flat timing the partitions' own latency from the pin read 303 to 369 ps at SS, against 257 ps in
# their views, while a repeater up to 70 um away drove the pin, because its slow edge reached the
# partition's first buffers.
foreach entry [slice_gates] {
  set slice [lindex $entry 0]
  set pin [$slice findITerm core_clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set outward [expr {[$box yMin] > [[$slice getBBox] yMin] + [[$slice getBBox] getDY] / 2 ? 1.5 : -1.5}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + $outward}]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list [timing_pin $pin]] -location [list $x $y] \
    -buffer_name [$slice getName]_clock_pin -net_name [$slice getName]_clock_pin
}
estimate_parasitics -placement

# Pad the slices' clocks to one arrival
# Each slice talks to top registers beside its own pins, so the eight clock pins must arrive together.
# They are padded to the farthest slice, or later still where the top's own tree is deeper than the
# slices' insertion allows. A BUFx12 stage goes right after a gate while its slice is more than half a
# stage early.
set stage_delay 20.0
foreach entry [slice_gates] {
  set slice [lindex $entry 0]
  set stages 0
  set driver [pin_driver [$slice findITerm core_clk]]
  while {$driver ne [lindex $entry 1] && $driver ne ""} {
    incr stages
    set driver [pin_driver [$driver findITerm A]]
  }
  puts [format "cts: %s clock pin at %.1f ps at slow behind %d repeaters" [$slice getName] \
    [dict get [slice_pin_arrivals slow] [$slice getName]] $stages]
}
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

# Balance the top's own clock gates and free registers
# The tree builder's delay buffers leave the gated groups' mean arrivals up to about 120 ps apart at SS,
# and the free registers ahead of them. Every gate whose registers' mean, and every free register, that
# lies more than half a stage before the 95th percentile of the top's registers, taken once before any
# pad, is delayed. The early sinks on one net share one small pad a round, because each pad runs in idle.
set register_gates [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set driver [pin_driver $clock]
  while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set driver [pin_driver [$driver findITerm A]]
  }
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
    dict set register_gates [get_full_name [[timing_pin $clock] instance]] $driver
  }
}
set slice_gate_names [lmap entry [slice_gates] {[lindex $entry 1] getName}]
set early_names [lmap inst $early_insts {$inst getName}]
# Collect the top's sinks at the slow corner
# Each gate counts with its registers' mean arrival and each free register with its own, in ps.
proc top_sinks {register_gates early_names slice_gate_names} {
  sta::worst_slack_cmd max
  set means [dict create]
  set all {}
  set sinks [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set name [get_full_name [$pin instance]]
    if {$name in $early_names || [string match ICG* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set time [expr {[dict get $corners slow] * 1e12}]
    lappend all $time
    if {[dict exists $register_gates $name]} {
      dict lappend means [dict get $register_gates $name] $time
    } else {
      dict set sinks [sta::sta_to_db_pin $pin] $time
    }
  }
  dict for {gate times} $means {
    if {[$gate getName] ni $slice_gate_names} {
      dict set sinks [$gate findITerm CLK] [mean $times]
    }
  }
  return [list $sinks $all]
}

set pad_cell BUFx4_ASAP7_75t_L
set pad_stage 15.0
set pads 0
for {set round 1} {$round <= 12} {incr round} {
  lassign [top_sinks $register_gates $early_names $slice_gate_names] sinks all
  if {$round == 1} {
    set all [lsort -real $all]
    set target [lindex $all [expr {[llength $all] * 19 / 20}]]
  }
  set by_net [dict create]
  dict for {sink time} $sinks {
    if {$time < $target - $pad_stage / 2} {
      dict lappend by_net [[$sink getNet] getName] $sink
    }
  }
  set early 0
  dict for {net early_sinks} $by_net {
    set xs [lmap sink $early_sinks {lindex [[$sink getInst] getLocation] 0}]
    set ys [lmap sink $early_sinks {lindex [[$sink getInst] getLocation] 1}]
    insert_buffer -buffer_cell $pad_cell -load_pins [lmap sink $early_sinks {timing_pin $sink}] \
      -location [list [expr {[mean $xs] / $dbu}] [expr {[mean $ys] / $dbu}]] \
      -buffer_name clock_pad -net_name clock_pad
    incr early [llength $early_sinks]
    incr pads
  }
  puts [format "cts: pad round %d, target %.1f ps, %d early gates and free registers, %d pads" $round $target \
    $early [dict size $by_net]]
  if {![dict size $by_net]} {
    break
  }
  estimate_parasitics -placement
}
puts "cts: $pads pads ahead of the top's early gates and free registers"

# Collect the top's registers at the slow corner, in ps
proc top_registers {early_names} {
  sta::worst_slack_cmd max
  set registers [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set name [get_full_name [$pin instance]]
    if {$name in $early_names || [string match ICG* [get_property [$pin instance] ref_name]]} {
      continue
    }
    dict set registers [sta::sta_to_db_pin $pin] [expr {[dict get $corners slow] * 1e12}]
  }
  return $registers
}

# Pad the early leaves behind the gates
# A gate's registers can spread over a hundred um of rows, so its leaves differ even when the group's mean
# meets the target. Early registers on one leaf share one BUFx4 a round, behind the gate, where it stops
# with the gate.
set leaf_pads 0
for {set round 1} {$round <= 8} {incr round} {
  set by_net [dict create]
  dict for {sink time} [top_registers $early_names] {
    if {$time < $target - $pad_stage / 2} {
      dict lappend by_net [[$sink getNet] getName] $sink
    }
  }
  dict for {net early_sinks} $by_net {
    set xs [lmap sink $early_sinks {lindex [[$sink getInst] getLocation] 0}]
    set ys [lmap sink $early_sinks {lindex [[$sink getInst] getLocation] 1}]
    insert_buffer -buffer_cell $pad_cell -load_pins [lmap sink $early_sinks {timing_pin $sink}] \
      -location [list [expr {[mean $xs] / $dbu}] [expr {[mean $ys] / $dbu}]] \
      -buffer_name leaf_pad -net_name leaf_pad
    incr leaf_pads
  }
  puts [format "cts: leaf round %d, %d leaves padded" $round [dict size $by_net]]
  if {![dict size $by_net]} {
    break
  }
  estimate_parasitics -placement
}

# Advance the late gates and free registers
# A free register or a gate far from the rest of the tree, such as one from the spine down a column channel
# into the row channel, arrives after the target, and no pad can help it. The buffer that drives it takes
# its input one buffer further up the tree in each round while it lies more than 20 ps after the target.
# Moving the leaves behind the gates in the same way made the tree later in a trial, since each move loads
# the net above. The net above must be driven by a buffer, never a gate, and keep a small fanout: moved onto a
# gate's own output, late leaves put 1.4 ns on the tree in one trial. A buffer left without a load is removed.
set advanced 0
set advance_fanout 6
for {set round 1} {$round <= 4} {incr round} {
  set drivers {}
  lassign [top_sinks $register_gates $early_names $slice_gate_names] sinks all
  dict for {sink time} $sinks {
    set driver [pin_driver $sink]
    if {$time > $target + 20.0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      lappend drivers $driver
    }
  }
  set moved 0
  foreach driver [lsort -unique $drivers] {
    set input [$driver findITerm A]
    set upper [pin_driver $input]
    if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} {
      continue
    }
    set upper_net [[$upper findITerm A] getNet]
    set source [pin_driver [$upper findITerm A]]
    if {$source eq "" || ![string match BUF* [[$source getMaster] getName]] \
          || [llength [net_loads $upper_net]] >= $advance_fanout} {
      continue
    }
    set old_net [$input getNet]
    $input disconnect
    $input connect $upper_net
    if {[llength [net_loads $old_net]] == 0} {
      odb::dbInst_destroy $upper
      odb::dbNet_destroy $old_net
    }
    incr moved
  }
  incr advanced $moved
  puts [format "cts: advance round %d, %d late leaf drivers moved up one buffer" $round $moved]
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}
set registers [top_registers $early_names]
puts [format "cts: %d leaf pads, %d leaf drivers advanced, top registers from %.1f to %.1f ps before the chain" \
  $leaf_pads $advanced [tcl::mathfunc::min {*}[dict values $registers]] [tcl::mathfunc::max {*}[dict values $registers]]]

# Lengthen the late branch until the top's registers meet the slices' own
# Each stage is a BUFx12 at the head of the top's branch, so that the added delay scales between corners
# like the slices' internal tree, which is built of the same buffer. The slow corner sets the length.
set lag [slice_lag [clock_groups] slow]
puts [format "cts: slice registers lag the late branch by %.1f ps at slow before balancing" $lag]
for {set stage 2} {$stage <= 30 && $lag > $stage_delay / 2} {incr stage} {
  set head_pin [$top_head findITerm A]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list [timing_pin $head_pin]] \
    -location [list [expr {$split_x + 2.0 + 1.0 * $stage}] [expr {$split_y + 2.0}]] \
    -buffer_name core_clock_delay_$stage -net_name core_clock_delay_$stage
  set top_head [pin_driver $head_pin]
  estimate_parasitics -placement
  set previous $lag
  set lag [slice_lag [clock_groups] slow]
  set stage_delay [expr {max($previous - $lag, 5.0)}]
  puts [format "cts: delay stage %d adds %.1f ps, lag %.1f ps" $stage $stage_delay $lag]
}

# Clock each slice gate enable a little ahead of its request register
# On the root branch an enable's inputs had less than the period minus the tree's depth (a 295 ps miss).
# On the request register's own leaf its path to the gate, a few um away, missed by 30 ps at SS, since the
# gate takes 67 ps of setup. The enable therefore hangs on the net of the request register's branch that
# arrives at least 100 ps ahead of the request register's clock, which leaves both paths a margin and keeps
# the scan hop from the enables to the request registers short of hold buffers.
proc arrival_at {iterm} {
  set pin [timing_pin $iterm]
  return [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk slow] * 1e12}]
}
sta::worst_slack_cmd max
set enable_pins {}
foreach entry [slice_gates] {
  set enable [lindex $entry 2 0]
  set request [lindex [path_from [$enable findITerm D] *request_held* 6] 0]
  if {$request eq ""} {
    error "cts: no request register in front of [$enable getName]"
  }
  set latest [expr {[arrival_at [$request findITerm CLK]] - 100.0}]
  set net [[$request findITerm CLK] getNet]
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    if {[arrival_at [$driver findITerm A]] <= $latest} {
      break
    }
  }
  set pin [$enable findITerm CLK]
  $pin disconnect
  $pin connect $net
  lappend enable_pins $pin
}
estimate_parasitics -placement
puts [format "cts: slice gate enables at %.1f ps, their request registers at %.1f ps" \
  [mean [dict get [clock_groups] {gate_enables slow}]] \
  [mean [lmap entry [slice_gates] {arrival_at [[lindex [path_from [[lindex $entry 2 0] findITerm D] *request_held* 6] 0] findITerm CLK]}]]]

# Report the tree
estimate_parasitics -placement
report_clock_tree $::env(REPORTS_DIR)/4_cts_clock.rpt core_clk
report_clock_balance $::env(REPORTS_DIR)/4_cts_clock.rpt
report_corner_slack $::env(REPORTS_DIR)/4_cts_clock.rpt
puts [exec cat $::env(REPORTS_DIR)/4_cts_clock.rpt]

# Free the delay cells for hold repair
# The platform bars every xp cell, and with them the HB delay cells. Hold repair at the stream inputs, whose
# least input delay is zero, took about four BUFx2 an input in release 1.1, where one delay cell serves.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Repair setup and hold at both corners
# Hold repair needs about 5,600 buffers, mostly on shift paths between branches of the top's tree, which
# is just over the default cap of a fifth of the instances (RSZ-0060).
repair_timing_helper -max_buffer_percent 40
foreach corner $::env(CORNERS) {
  set hold [tcl::mathfunc::min {*}[lmap end [find_timing_paths -path_delay min -scenes $corner] {$end slack}]]
  if {$hold < 0} {
    puts [format "cts: hold %.1f ps at %s after repair, repairing hold again" [expr {$hold * 1e12}] $corner]
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 -verbose
    break
  }
}

# Legalize the delay stages and the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the stage
report_stage $::env(REPORTS_DIR)/4_cts_summary.rpt 5
report_corner_slack $::env(REPORTS_DIR)/4_cts_summary.rpt
