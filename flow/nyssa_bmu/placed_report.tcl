# Placed figures of the top

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1

# Measure cell area and free row area inside a box
proc box_usage {left bottom right top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [list [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  set free 0.0
  foreach row [$block getRows] {
    set free [expr {$free + [overlap [$row getBBox] $box]}]
  }
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set used [expr {$used + [overlap [$inst getBBox] $box]}]
  }
  return [list [expr {$used / $dbu / $dbu}] [expr {$free / $dbu / $dbu}]]
}

proc overlap {rect box} {
  lassign $box left bottom right top
  set width [expr {min([$rect xMax], $right) - max([$rect xMin], $left)}]
  set height [expr {min([$rect yMax], $top) - max([$rect yMin], $bottom)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

# Report utilisation of the hub, spine and row channel
set regions [list \
  hub [list $core_left $notch_y $core_notch_x $arm_row_y] \
  spine [list $core_left [expr {$upper_row_y + $slice_height}] $core_right $core_notch_y] \
  row_channel [list $core_left [expr {$lower_row_y + $slice_height}] $core_right $upper_row_y] \
  whole_core [list 0 0 $die_width $die_height]]
foreach {name box} $regions {
  lassign [box_usage {*}$box] used free
  puts [format "placed: %-12s cells %9.1f um2 of %9.1f um2 rows, utilisation %5.1f%%" $name $used $free \
    [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]]
}

# Report the slice gates against the clock root
set root_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2.0 / $dbu}]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2.0 / $dbu}]
set farthest 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set drives_slice 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "band_slice"} {
      set drives_slice 1
    }
  }
  if {!$drives_slice} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x / double($dbu) - $root_x) + abs($y / double($dbu) - $root_y)}]
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "placed: farthest slice clock gate %.1f um from the clock root (Manhattan)" $farthest]

# Find the registers that a port net reaches through buffers
proc port_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend found {*}[port_registers [$output getNet]]
        }
      }
    }
  }
  return $found
}

# Report the stream registers against the notch corner
set stream_count 0
set stream_farthest 0.0
foreach bterm [$block getBTerms] {
  if {![string match s_axis_* [$bterm getName]]} {
    continue
  }
  foreach inst [port_registers [$bterm getNet]] {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x / double($dbu) - $notch_x) + abs($y / double($dbu) - $notch_y)}]
    set stream_farthest [expr {max($stream_farthest, $distance)}]
    incr stream_count
  }
}
puts [format "placed: %d stream registers, the farthest %.1f um from the notch corner (Manhattan)" \
  $stream_count $stream_farthest]
