# Top register clock groups

set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set ::clock_tree_built 1
read_sdc constraints/nyssa_bmu.sdc
set_propagated_clock [all_clocks]
puts "clock_trace: propagating the clocks"
sta::worst_slack_cmd max

# Rising arrival in ps
proc arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock]} {
    return ""
  }
  return [expr {[lindex [dict values [dict get $times $clock]] 0] * 1e12}]
}

# Top-level driver of a net
proc driver_pin {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output" && [llength [split [get_full_name $other] /]] == 2} {
      return $other
    }
  }
  return ""
}

# Trace back through buffers
# Gives the first cell that is neither a buffer nor an inverter, or the port's name at the root, and the
# buffers on the way, nearest first.
proc trace_back {pin} {
  set buffers {}
  while 1 {
    set output [driver_pin $pin]
    if {$output eq ""} {
      set port [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
      return [list port [expr {$port eq "" ? "" : [get_full_name $port]}] $buffers]
    }
    set cell [get_cells -of_objects $output]
    if {![regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
      return [list cell $cell $buffers]
    }
    lappend buffers $cell
    set pin [get_pins [get_full_name $cell]/A]
  }
}

# Every cell from the port to a pin
# Clock gates on the way are crossed at their CLK pin. The port's name comes first.
proc root_path {pin} {
  lassign [trace_back $pin] kind stop buffers
  set cells [lreverse $buffers]
  if {$kind eq "port"} {
    return [linsert $cells 0 $stop]
  }
  if {![string match ICG* [get_property $stop ref_name]]} {
    return [linsert $cells 0 "" $stop]
  }
  return [concat [root_path [get_pins [get_full_name $stop]/CLK]] [list $stop] $cells]
}

proc pad_count {cells} {
  set count 0
  foreach cell [lrange $cells 1 end] {
    if {[string match *clock_pad* [get_full_name $cell]] || [string match core_clock_delay* [get_full_name $cell]]} {
      incr count
    }
  }
  return $count
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Find the slice gates and their enable registers
set slices [lsort [lmap cell [get_cells -filter "ref_name == band_slice" *] {get_full_name $cell}]]
set slice_gates {}
set enables {}
foreach slice $slices {
  lassign [trace_back [get_pins $slice/core_clk]] kind gate
  if {$kind ne "cell" || ![string match ICG* [get_property $gate ref_name]]} {
    puts "clock_trace: FAIL, $slice/core_clk does not come from a clock gate"
    exit 2
  }
  lappend slice_gates [get_full_name $gate]
  lassign [trace_back [get_pins [get_full_name $gate]/ENA]] kind enable
  if {$kind eq "cell"} {
    lappend enables [get_full_name $enable]
  }
}
puts "clock_trace: [llength $slice_gates] slice gates, [llength $enables] enable registers left out"

# Find the top's core_clk gates
set gates [dict create]
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $cell]
  if {$name in $slice_gates} {
    continue
  }
  set clock_pin [get_pins $name/CLK]
  set clock_arrival [arrival $clock_pin core_clk]
  if {$clock_arrival eq ""} {
    continue
  }
  set gated_arrival [arrival [get_pins $name/GCLK] core_clk]
  if {$gated_arrival eq ""} {
    puts "clock_trace: FAIL, clock gate $name passes no core_clk"
    exit 1
  }
  dict set gates $name [dict create clock $clock_arrival delay [expr {$gated_arrival - $clock_arrival}] \
    gated $gated_arrival path [root_path $clock_pin]]
}
if {![dict size $gates]} {
  puts "clock_trace: FAIL, no core_clk clock gate found at the top"
  exit 2
}
puts "clock_trace: [dict size $gates] core_clk clock gates at the top"

# Sort the registers into groups
puts "clock_trace: tracing the register clock pins"
set registers [dict create]
set missing {}
set read 0
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  set instance [get_full_name [$pin instance]]
  if {[lindex [split $name /] 0] in $slices} {
    continue
  }
  if {$instance in $enables} {
    continue
  }
  incr read
  set time [arrival $pin core_clk]
  set path [root_path $pin]
  set names [lmap cell [lrange $path 1 end] {get_full_name $cell}]
  set gate ""
  foreach cell $names {
    if {[dict exists $gates $cell]} {
      set gate $cell
    }
  }
  if {$time eq ""} {
    if {$gate ne "" || [lindex $path 0] eq "core_clk" || [arrival $pin report_clk] eq ""} {
      lappend missing $name
    }
    continue
  }
  set last [lindex $names end]
  if {$gate ne ""} {
    set group $gate
    set levels [expr {[llength $names] - [lsearch $names $gate] - 1}]
  } elseif {[string match *clock_pad* $last]} {
    set group "free, clock_pad"
    set levels 0
  } elseif {[string match clkbuf* $last]} {
    set group "free, clkbuf"
    set levels 0
  } else {
    set group "free, other"
    set levels 0
  }
  set behind_split [expr {[lsearch -glob $names clock_split*] >= 0}]
  dict set registers $pin [dict create name $name time $time group $group pads [pad_count $path] \
    levels $levels split $behind_split path $path]
}
puts "clock_trace: $read top registers read, [dict size $registers] on core_clk"
if {![dict size $registers]} {
  puts "clock_trace: FAIL, no core_clk register found at the top"
  exit 2
}
if {[llength $missing]} {
  foreach name [lrange $missing 0 9] {
    puts "clock_trace: no clock arrival at $name"
  }
  puts "clock_trace: FAIL, [llength $missing] top registers have no clock arrival"
  exit 1
}

# Collect each group
set groups [dict create]
dict for {pin register} $registers {
  dict with register {
    dict lappend groups $group [list $time $pads $levels $split $name]
  }
}

# Name a group by its commonest register
proc stem {names} {
  set counts [dict create]
  foreach name $names {
    regsub -all {\[\d+\]} [lindex [split $name /] 0] {} base
    regsub {\$.*} $base {} base
    dict incr counts $base
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

# Write one line a group
set lines {}
dict for {group members} $groups {
  set times [lmap member $members {lindex $member 0}]
  set pads [lmap member $members {lindex $member 1}]
  set levels [lmap member $members {lindex $member 2}]
  set splits [tcl::mathop::+ 0 {*}[lmap member $members {lindex $member 3}]]
  if {[dict exists $gates $group]} {
    set clock [format %.1f [dict get $gates $group clock]]
    set delay [format %.1f [dict get $gates $group delay]]
    set tree [format %.1f [expr {[mean $times] - [dict get $gates $group gated]}]]
  } else {
    lassign {- - -} clock delay tree
  }
  set pad_range [tcl::mathfunc::min {*}$pads]
  if {[tcl::mathfunc::max {*}$pads] != $pad_range} {
    append pad_range -[tcl::mathfunc::max {*}$pads]
  }
  set level_range [tcl::mathfunc::min {*}$levels]
  if {[tcl::mathfunc::max {*}$levels] != $level_range} {
    append level_range -[tcl::mathfunc::max {*}$levels]
  }
  lappend lines [list [mean $times] [format "%-16s %5d %7s %6s %6s %7.1f %7.1f %7.1f %6.1f %5s %6s %5d  %s" $group \
    [llength $members] $clock $delay $tree [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [spread $times] $pad_range $level_range $splits [stem [lmap member $members {lindex $member 4}]]]]
}
set all [lmap {pin register} $registers {dict get $register time}]
set report $out_dir/clock_trace_$corner.rpt
set file [open $report w]
puts $file "$corner corner, top core_clk registers by clock gate, arrivals in ps (mean of early and late)"
puts $file ""
puts $file [format "%-16s %5s %7s %6s %6s %7s %7s %7s %6s %5s %6s %5s  %s" group regs CLK delay tree mean min max \
  spread pads levels split "commonest register"]
foreach line [lsort -real -index 0 $lines] {
  puts $file [lindex $line 1]
}
puts $file [format "%-16s %5d %7s %6s %6s %7.1f %7.1f %7.1f %6.1f" total [llength $all] "" "" "" [mean $all] \
  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [spread $all]]

# Split the spread between the extreme registers
# A gated register's arrival is its gate's CLK arrival, then the gate and the tree behind it up to the
# group's mean (the depth), then its own offset from that mean. A free register counts whole under (c).
proc parts {register} {
  set time [dict get $register time]
  set group [dict get $register group]
  if {![dict exists $::gates $group]} {
    return [list 0.0 0.0 $time 0.0]
  }
  set clock [dict get $::gates $group clock]
  set group_mean [dict get $::means $group]
  return [list $clock [expr {$group_mean - $clock}] 0.0 [expr {$time - $group_mean}]]
}

set means [dict map {group members} $groups {mean [lmap member $members {lindex $member 0}]}]
set ranked [lsort -real -index 1 [lmap {pin register} $registers {list $pin [dict get $register time]}]]
set earliest [dict get $registers [lindex $ranked 0 0]]
set latest [dict get $registers [lindex $ranked end 0]]
set pair [lmap late [parts $latest] early [parts $earliest] {expr {$late - $early}}]
set total [spread $all]
set labels {"(a) gate CLK arrival" "(b) depth behind the gate" "(c) free registers and pads" "(d) inside the group"}

# Split it again by group means
# Moving every register to its group's mean leaves the spread of the means, so the rest is (d). Of the
# means, the free groups add what lies outside the gated groups' range, and the earliest and the latest
# gated group split the remainder into their CLK arrivals and depths.
set gated_means [dict filter $means script {group time} {dict exists $gates $group}]
set first [lindex [lsort -real -stride 2 -index 1 $gated_means] 0]
set last [lindex [lsort -real -stride 2 -index 1 -decreasing $gated_means] 0]
set clock_step [expr {[dict get $gates $last clock] - [dict get $gates $first clock]}]
set by_means [list $clock_step [expr {[spread [dict values $gated_means]] - $clock_step}] \
  [expr {[spread [dict values $means]] - [spread [dict values $gated_means]]}] \
  [expr {$total - [spread [dict values $means]]}]]

puts $file ""
puts $file [format "spread %.1f ps, from %s (%s, %.1f ps) to %s (%s, %.1f ps)" $total [dict get $earliest name] \
  [dict get $earliest group] [dict get $earliest time] [dict get $latest name] [dict get $latest group] \
  [dict get $latest time]]
puts $file [format "%-30s %14s %14s" part "extreme pair" "group means"]
foreach label $labels share $pair level $by_means {
  puts $file [format "%-30s %11.1f ps %11.1f ps" $label $share $level]
}
puts $file [format "%-30s %11.1f ps %11.1f ps" sum [tcl::mathop::+ {*}$pair] [tcl::mathop::+ {*}$by_means]]
puts $file [format "group means %.1f to %.1f ps, earliest gated group %s, latest %s" \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $first $last]

# Compare the gates' parts
set clock_times [lmap {name gate} $gates {dict get $gate clock}]
set depths [lmap {name gate} $gates {expr {[dict get $means $name] - [dict get $gate clock]}}]
set delays [lmap {name gate} $gates {dict get $gate delay}]
set clock_mean [mean $clock_times]
set depth_mean [mean $depths]
set covariance 0.0
set clock_square 0.0
set depth_square 0.0
foreach clock $clock_times depth $depths {
  set covariance [expr {$covariance + ($clock - $clock_mean) * ($depth - $depth_mean)}]
  set clock_square [expr {$clock_square + ($clock - $clock_mean) ** 2}]
  set depth_square [expr {$depth_square + ($depth - $depth_mean) ** 2}]
}
puts $file [format "gate CLK arrivals %.1f to %.1f ps, gate delays %.1f to %.1f ps, depths %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$clock_times] [tcl::mathfunc::max {*}$clock_times] [tcl::mathfunc::min {*}$delays] \
  [tcl::mathfunc::max {*}$delays] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
puts $file [format "correlation of CLK arrival and depth over the gates: %.2f" \
  [expr {$covariance / sqrt($clock_square * $depth_square)}]]
set free_times [lmap {pin register} $registers {
  if {[dict exists $gates [dict get $register group]]} continue
  dict get $register time
}]
if {[llength $free_times]} {
  puts $file [format "free registers %d, %.1f to %.1f ps" [llength $free_times] [tcl::mathfunc::min {*}$free_times] \
    [tcl::mathfunc::max {*}$free_times]]
}

# Set the split leaves apart
set unsplit [lmap {pin register} $registers {
  if {[dict get $register split]} continue
  dict get $register time
}]
puts $file [format "registers behind a clock_split buffer %d, the other %d from %.1f to %.1f ps (spread %.1f ps)" \
  [expr {[llength $all] - [llength $unsplit]}] [llength $unsplit] [tcl::mathfunc::min {*}$unsplit] \
  [tcl::mathfunc::max {*}$unsplit] [spread $unsplit]]
close $file
puts [exec cat $report]

# Trace one register's clock path
# Each line gives a cell on the clock path with the arrival at its input and output pins, so the wire
# ahead of the cell and the cell's own delay can be read apart.
proc trace_register {file pin} {
  set register [dict get $::registers $pin]
  puts $file [format "%s, group %s, %.1f ps" [dict get $register name] [dict get $register group] \
    [dict get $register time]]
  puts $file [format "  %-34s %-20s %8s %8s %7s %7s" cell type input output wire cell]
  set source [lindex [dict get $register path] 0]
  set previous [expr {$source eq "" ? 0.0 : [arrival [sta::find_pin $source] core_clk]}]
  foreach cell [lrange [dict get $register path] 1 end] {
    set name [get_full_name $cell]
    set type [get_property $cell ref_name]
    if {[string match ICG* $type]} {
      set input [arrival [get_pins $name/CLK] core_clk]
    } else {
      set input [arrival [lindex [get_pins -of_objects $cell -filter "direction == input"] 0] core_clk]
    }
    set output [arrival [lindex [get_pins -of_objects $cell -filter "direction == output"] 0] core_clk]
    puts $file [format "  %-34s %-20s %8.1f %8.1f %7.1f %7.1f" $name $type $input $output \
      [expr {$input - $previous}] [expr {$output - $input}]]
    set previous $output
  }
  puts $file [format "  %-34s %-20s %8.1f %8s %7.1f" [dict get $register name] register [dict get $register time] \
    "" [expr {[dict get $register time] - $previous}]]
}

# Trace the extremes and the latest group
# The latest gated group is traced at its register nearest the group's mean.
set traced [list [lindex $ranked 0 0] [lindex $ranked end 0]]
set nearest ""
dict for {pin register} $registers {
  if {[dict get $register group] ne $last} {
    continue
  }
  set offset [expr {abs([dict get $register time] - [dict get $means $last])}]
  if {$nearest eq "" || $offset < $nearest_offset} {
    set nearest $pin
    set nearest_offset $offset
  }
}
lappend traced $nearest

set paths $out_dir/clock_trace_${corner}_paths.rpt
set file [open $paths w]
foreach pin $traced {
  trace_register $file $pin
  puts $file ""
}
close $file
puts [exec cat $paths]

# Report the clock paths as the timer does
foreach pin [list [lindex $ranked 0 0] [lindex $ranked end 0]] {
  foreach check {min max} {
    report_checks -path_delay $check -from $pin -format full_clock_expanded -digits 1 >> $paths
  }
}
puts "clock_trace: groups in $report, clock paths in $paths"
