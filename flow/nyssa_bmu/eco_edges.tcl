# Timing ECO at the partition edges

# Widen hold at the partition edges
# Flat timing read hold across a partition edge up to 13 ps worse than the level's views did (fourth pass:
# -10.9 ps flat where the top read +2.2 ps). For the hold repair only, the partitions' clock pins and the
# clock pins of the top's registers that capture a partition output get a larger hold uncertainty, so that
# repair covers that gap. Sign-off and the ECO's figures keep the SDC's uncertainty.
proc edge_hold_uncertainty {value} {
  set block [ord::get_db_block]
  set clocks {}
  set nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend nets $net
      } elseif {[get_property $pin is_clock]} {
        lappend clocks $pin
      }
    }
  }
  # Walk each output's fan-out through the top's logic to its registers
  set seen [dict create]
  set captures [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      } elseif {[$master isSequential]} {
        if {[$inst findITerm CLK] ne "NULL"} {
          dict set captures [$inst getName] 1
        }
      } else {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  foreach name [dict keys $captures] {
    lappend clocks [get_pins "$name/CLK"]
  }
  set_clock_uncertainty -hold $value $clocks
  puts "eco: hold uncertainty $value ps for the repair on [llength $clocks] clock pins at the partition edges\
    ([dict size $captures] of them top registers)"
}

# Hold endpoints that miss with the partition edges' uncertainty
proc edge_hold_misses {} {
  edge_hold_uncertainty [env_ps ECO_EDGE_HOLD_UNCERTAINTY]
  set ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  return [llength [lsort -unique [lmap end $ends {get_full_name [$end pin]}]]]
}

# Hold paths into pins under a limit
# Returns {pin {slack-ps start cells}} for each pin whose hold slack lies under the limit in ps, with the
# startpoint and the cells of its worst path, launch clock included.
proc edge_hold_paths {pins limit} {
  set found [dict create]
  if {[llength $pins] == 0} {
    return $found
  }
  foreach end [find_timing_paths -path_delay min -to $pins -slack_max $limit -group_path_count 1000000 \
                 -endpoint_path_count 1] {
    dict set found [get_full_name [$end pin]] [list [expr {[$end slack] * 1e12}] \
      [get_full_name [get_property $end startpoint]] [path_cells $end]]
  }
  return $found
}

# Database names of a path's cells
proc path_cells {end} {
  set cells {}
  foreach pin [[$end path] pins] {
    if {![$pin is_top_level_port]} {
      lappend cells [[sta::sta_to_db_inst [$pin instance]] getName]
    }
  }
  return [lsort -unique $cells]
}

# Hold slack and cells of the worst path from a startpoint into a pin
proc hold_path_from {start pin} {
  set start_pin [get_pins -quiet $start]
  set from [expr {$start_pin eq "" ? [list -from [get_ports $start]] : [list -through $start_pin]}]
  set ends [find_timing_paths -path_delay min {*}$from -to [get_pins $pin] -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [expr {[$end slack] * 1e12}] [path_cells $end]]
}

# Write what a hold repair put on each edge input's path
# before: {pin {slack start cells}} ahead of the repair; cells: the cells ahead of the repair, each name
# with a list whose first item is its master. Each input is timed again from its old startpoint, and its
# worst path now is named when it starts elsewhere.
proc report_edge_repairs {file label before cells} {
  set block [ord::get_db_block]
  set now_worst [edge_hold_paths [get_pins [dict keys $before]] 1e6]
  set lines {}
  set under 0
  dict for {pin values} $before {
    lassign $values was start path_was
    set same [hold_path_from $start $pin]
    if {[llength $same] == 0} {
      lappend lines [format "edge hold %s: %s %.1f ps from %s before the repair, no such path after it" \
        $label $pin $was $start]
      continue
    }
    lassign $same now path_now
    set put {}
    foreach name $path_now {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {![dict exists $cells $name]} {
        lappend put "$name ($master, added)"
      } elseif {[lindex [dict get $cells $name] 0] ne $master} {
        lappend put "$name ([lindex [dict get $cells $name] 0] to $master)"
      }
    }
    set line [format "edge hold %s: %s from %s %.1f ps to %.1f ps; on its path now: %s" $label $pin $start \
      $was $now [expr {[llength $put] ? [join $put ", "] : "nothing new"}]]
    if {[dict exists $now_worst $pin]} {
      lassign [dict get $now_worst $pin] worst worst_start
      if {$worst_start ne $start} {
        append line [format "; worst path now %.1f ps from %s" $worst $worst_start]
      }
      if {$worst < 0} {
        incr under
      }
    }
    lappend lines $line
  }
  lappend lines [format "edge hold %s: %d of %d inputs under 0 ps" $label $under [dict size $before]]
  set out [open $file a]
  puts $out [join $lines "\n"]
  close $out
}

# Report the worst hold paths into a list of pins
proc report_edge_paths {pins file} {
  foreach pin [lrange $pins 0 9] {
    report_checks -path_delay min -to [get_pins $pin] -format full_clock_expanded -fields {cap slew} -digits 1 \
      >> $file
  }
}

# Smallest delay of a cell's arcs
proc cell_delay {name} {
  set delays {}
  foreach arc [get_timing_edges -of_objects [get_cells $name]] {
    foreach value [get_property $arc delay_min_rise] {
      lappend delays $value
    }
    foreach value [get_property $arc delay_min_fall] {
      lappend delays $value
    }
  }
  if {[llength $delays] == 0} {
    error "eco: no delay on the arcs of $name"
  }
  return [tcl::mathfunc::min {*}$delays]
}

# Delay the edge inputs under the margin, at the partition pin
# A hold repair times every net that it changes on a placement estimate, and on this layout the estimates
# read hold tens of ps better than the extraction. The sixth pass's second round listed u_slice_3/ctl_abort
# at -4.8 ps, ended with every endpoint met and left nothing on its path, and the routed wires read -4.9 ps.
# So each partition input gets its delay from its extracted slack before any hold repair: BUFx2 cells
# beside its pin, as many as its shortfall under the margin and a guard of 3 ps takes at the smallest delay
# of the first one, counted at 10 ps at most. A buffer at the pin leaves the long wire in place, so the gain
# is the cells' own delay.
# An input keeps at least 40 ps of setup slack over the setup margin, and gets four buffers at most.
proc delay_edge_inputs {report before} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set target [expr {[env_ps ECO_HOLD_MARGIN] + 3.0}]
  set lines {}
  set added 0
  dict for {pin values} $before {
    set slack [lindex $values 0]
    if {$slack >= $target} {
      continue
    }
    set ends [find_timing_paths -path_delay max -to [get_pins $pin] -endpoint_path_count 1]
    set setup [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : 1e6}]
    if {$setup < [env_ps ECO_SETUP_MARGIN] + 40.0} {
      lappend lines [format "edge hold delay: %s %.1f ps left alone, setup slack %.1f ps" $pin $slack $setup]
      continue
    }
    set inst [$block findInst [file dirname $pin]]
    set iterm [$inst findITerm [file tail $pin]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "eco: partition pin $pin has no shape"
    }
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set count 0
    set needed 1
    set delay 0.0
    while {$count < $needed} {
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] -location $location \
        -buffer_name edge_hold -net_name edge_hold]
      incr count
      if {$count == 1} {
        set delay [cell_delay [get_full_name $buffer]]
        set needed [expr {min(4, int(ceil(($target - $slack) / min($delay, 10.0))))}]
      }
    }
    incr added $count
    lappend lines [format "edge hold delay: %s %.1f ps, %d BUFx2 of %.1f ps at its pin, setup slack %.1f ps before" \
      $pin $slack $count $delay $setup]
  }
  lappend lines "edge hold delay: $added buffers at partition pins"
  set out [open $report a]
  puts $out [join $lines "\n"]
  close $out
  puts "eco: $added hold buffers at partition pins"
}

# Repair hold with the edge uncertainty
# Each partition input under the margin is recorded with its path before the repair, so that the round's
# report can say what was put on that path, in the repair and after the route.
proc repair_edge_hold {report results stem cells} {
  edge_hold_uncertainty [env_ps ECO_EDGE_HOLD_UNCERTAINTY]
  set before [edge_hold_paths [partition_inputs] [expr {[env_ps ECO_HOLD_MARGIN] + 3.0}]]
  write_dict $results/${stem}_edge.txt $before
  write_dict $results/${stem}_cells.txt [dict map {name cell} $cells {lindex $cell 0}]
  report_edge_paths [dict keys $before] $::env(REPORTS_DIR)/${stem}_edge_paths_before.rpt

  if {[env_ps ECO_EDGE_DELAY] > 0} {
    delay_edge_inputs $report $before
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)

  if {[dict size $before] > 0} {
    report_edge_repairs $report "in the repair" $before $cells
    report_edge_paths [dict keys $before] $::env(REPORTS_DIR)/${stem}_edge_paths_repair.rpt
  }
}

# Time the recorded edge inputs on the extracted wires
proc check_edge_repairs {report results stem} {
  if {![file exists $results/${stem}_edge.txt]} {
    return
  }
  edge_hold_uncertainty [env_ps ECO_EDGE_HOLD_UNCERTAINTY]
  set before [read_dict $results/${stem}_edge.txt]
  report_edge_repairs $report "after the route" $before [read_dict $results/${stem}_cells.txt]
  set left [edge_hold_paths [partition_inputs] 0]
  set out [open $report a]
  puts $out [format "edge hold after the route: %d partition inputs under 0 ps with %.0f ps of uncertainty" \
    [dict size $left] [env_ps ECO_EDGE_HOLD_UNCERTAINTY]]
  dict for {pin values} $left {
    puts $out [format "  %s %.1f ps" $pin [lindex $values 0]]
  }
  close $out
  report_edge_paths [dict keys $before] $::env(REPORTS_DIR)/${stem}_edge_paths_routed.rpt
}
