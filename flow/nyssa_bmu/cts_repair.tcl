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

# Hang the slice gates and their enable registers on the root
# The tree builder skips a net that already holds a buffer, so the early branch cannot be split off ahead
# of it. The tree is built without these 16 clock pins (cts_prepare.tcl), which then get a buffer of their
# own at the root. Leaf buffers left without a load are removed.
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
proc pad_slice_clocks {target stage_delay dbu} {
  set arrivals [slice_pin_arrivals slow]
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
}

set late_mean [mean [dict get [clock_groups] [list late_registers slow]]]
set insertion [view_insertion slow]
set arrivals [slice_pin_arrivals slow]
pad_slice_clocks [expr {max([tcl::mathfunc::max {*}[dict values $arrivals]], $late_mean - $insertion)}] $stage_delay $dbu

# Balance the top's own clock gates
# The tree builder's delay buffers leave the gated groups' mean arrivals up to about 120 ps apart at SS.
# Each gate whose registers' mean lies more than half a stage before the 95th percentile of the top's
# registers, taken once before any pad, gets BUFx12 stages ahead of its clock pin, and each free register
# as early gets them ahead of its own clock pin, so that the groups line up.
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
set early_names [lmap pin $early_pins {get_full_name [[timing_pin $pin] instance]}]
set gate_stage 15.0
for {set round 1} {$round <= 10} {incr round} {
  sta::worst_slack_cmd max
  set means [dict create]
  set all {}
  set free [dict create]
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
      dict set free $pin $time
    }
  }
  if {$round == 1} {
    set all [lsort -real $all]
    set target [lindex $all [expr {[llength $all] * 19 / 20}]]
  }
  set free_early [dict keys [dict filter $free script {pin time} {expr {$time < $target - $gate_stage / 2}}]]
  set padded 0
  foreach pin $free_early {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list $pin] \
      -location [lmap value [[sta::sta_to_db_inst [$pin instance]] getLocation] {expr {$value / double($dbu)}}] \
      -buffer_name clock_pad -net_name clock_pad
    incr padded
  }
  dict for {gate times} $means {
    if {[$gate getName] in $slice_gate_names || [mean $times] > $target - $gate_stage / 2} {
      continue
    }
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list [timing_pin [$gate findITerm CLK]]] \
      -location [list [expr {$x / double($dbu) - 1.0}] [expr {$y / double($dbu)}]] \
      -buffer_name [$gate getName]_clock_pad -net_name [$gate getName]_clock_pad
    incr padded
  }
  puts [format "cts: gate round %d, target %.1f ps, %d of %d gates and %d free registers padded" $round $target \
    [expr {$padded - [llength $free_early]}] [dict size $means] [llength $free_early]]
  if {!$padded} {
    break
  }
  estimate_parasitics -placement
}

# Pad the slices again where the gate pads made the top's registers later
# The chain below can only delay the top's branch. When the gate pads have taken the top's mean past the
# slices' own, the slice branches take more pads instead: on the RTL of 9919f5d the slices were left 50 ps
# early at SS with no chain stage.
set late_mean [mean [dict get [clock_groups] [list late_registers slow]]]
if {$late_mean - $insertion > [tcl::mathfunc::max {*}[dict values [slice_pin_arrivals slow]]] + $stage_delay / 2} {
  pad_slice_clocks [expr {$late_mean - $insertion}] $stage_delay $dbu
}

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
set enable_pins {}
foreach entry [slice_gates] {
  set pin [[lindex $entry 2 0] findITerm CLK]
  $pin disconnect
  $pin connect $best_net
  lappend enable_pins $pin
}
estimate_parasitics -placement
puts [format "cts: slice gate enables on %s, %.1f ps from the midpoint %.1f ps" [$best_net getName] $best_gap $midpoint]

# Pad the enables up to the midpoint
# The gate pads above leave the chain short, so its latest net can still lie well before the midpoint.
set enable_inst [[lindex $enable_pins 0] getInst]
lassign [$enable_inst getLocation] enable_x enable_y
for {set stage 1} {$stage <= 20} {incr stage} {
  set enable_mean [mean [dict get [clock_groups] {gate_enables slow}]]
  if {$enable_mean > $midpoint - 10.0} {
    break
  }
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [lmap pin $enable_pins {timing_pin $pin}] \
    -location [list [expr {$enable_x / double($dbu) - 2.0}] [expr {$enable_y / double($dbu)}]] \
    -buffer_name gate_enable_pad -net_name gate_enable_pad
  estimate_parasitics -placement
}
puts [format "cts: slice gate enables at %.1f ps after %d pads" [mean [dict get [clock_groups] {gate_enables slow}]] \
  [expr {$stage - 1}]]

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
