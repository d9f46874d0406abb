# Global route report

source flow/common/report.tcl
source [file join [file dirname [info script]] stage_report.tcl]

report_stage $::env(REPORTS_DIR)/5_1_grt_summary.rpt 5
report_corner_slack $::env(REPORTS_DIR)/5_1_grt_summary.rpt
report_clock_tree $::env(REPORTS_DIR)/5_1_grt_clock.rpt core_clk
report_clock_balance $::env(REPORTS_DIR)/5_1_grt_clock.rpt

# Report the detour of the nets that cross the middle row
# A net crosses when it has pins both below the middle row of partitions and above it. Its detour is the
# global route's length over the half-perimeter of its pins, which is the Manhattan length of a two-pin net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_boxes [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "band_slice" ? [$inst getBBox] : [continue]}
}]
set bottoms [lsort -unique -integer [lmap box $slice_boxes {$box yMin}]]
set middle_bottom [lindex $bottoms 1]
set middle_top [tcl::mathfunc::max {*}[lmap box $slice_boxes {expr {[$box yMin] == $middle_bottom ? [$box yMax] : [continue]}}]]
set crossing [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $ys] < 2 || [tcl::mathfunc::min {*}$ys] >= $middle_bottom || [tcl::mathfunc::max {*}$ys] <= $middle_top} {
    continue
  }
  set half_perimeter [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  dict set crossing [$net getName] $half_perimeter
}
set lengths_file $::env(REPORTS_DIR)/5_1_grt_crossing_lengths.txt
report_wire_length -net [dict keys $crossing] -global_route -file $lengths_file
set routed_total 0.0
set manhattan_total 0.0
set ratios {}
set file [open $lengths_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^grt:?\s+(\S+)\s+([0-9.eE+-]+)} $line -> name length] && [dict exists $crossing $name]} {
    set manhattan [dict get $crossing $name]
    set routed_total [expr {$routed_total + $length}]
    set manhattan_total [expr {$manhattan_total + $manhattan}]
    lappend ratios [list [expr {$length / max($manhattan, 1.0)}] $name $length $manhattan]
  }
}
close $file
set out [open $::env(REPORTS_DIR)/5_1_grt_crossing.rpt w]
puts $out [format "nets crossing the middle row: %d, with a global route: %d" [dict size $crossing] [llength $ratios]]
if {[llength $ratios]} {
  puts $out [format "routed over Manhattan length, all together: %.3f" [expr {$routed_total / $manhattan_total}]]
  puts $out "worst nets: ratio, routed um, Manhattan um"
  foreach entry [lrange [lsort -real -decreasing -index 0 $ratios] 0 9] {
    lassign $entry ratio name length manhattan
    puts $out [format "  %6.2f %8.1f %8.1f %s" $ratio $length $manhattan $name]
  }
}

# Count the cells beside the middle row
# Buffers in the column channels beside the middle row mean that some nets still cross there rather than
# straight over the partitions.
set beside [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getMaster] eq "NULL" || [string match TAP* $master] || [string match FILL* $master] || [string match DECAP* $master]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y > $middle_bottom && $y < $middle_top && ![[$inst getMaster] isBlock]} {
    regexp {^([A-Za-z]+)} $master -> kind
    dict incr beside $kind
  }
}
puts $out "cells beside the middle row, by kind: [lsort -stride 2 -index 0 $beside]"
close $out
puts [exec cat $::env(REPORTS_DIR)/5_1_grt_crossing.rpt]

# Keep signals off M8
# M8 is the router's closed top layer (fastroute.tcl) and carries the bump mesh, so a guide there is an
# error. The stored top layer goes back to M7 for detailed routing.
set m8_guides 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "M8"} {
      incr m8_guides
    }
  }
}
if {$m8_guides > 0} {
  error "route_report: $m8_guides global routing guides on M8"
}
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "route_report: no guide on M8, top routing layer $::env(MAX_ROUTING_LAYER) again"
