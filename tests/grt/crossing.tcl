# Global route over a block macro

# Mode
set mode [expr {[info exists ::env(CROSSING_MODE)] ? $::env(CROSSING_MODE) : "m8_closed"}]
if {$mode ni {m7_top m8_closed}} {
  puts "crossing: FAIL, unknown mode $mode"
  exit 2
}
# CROSSING_BREAK=1 skips the M8 adjustment so that the check can be seen to fail.
set break_adjustment [expr {[info exists ::env(CROSSING_BREAK)] && $::env(CROSSING_BREAK) eq "1"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set test_dir [file dirname [file normalize [info script]]]
set_thread_count 2

# Libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $test_dir/../cases/grt_block.lef

# Die and core
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip top]
proc dbu {microns} { return [expr {int(round($microns * [$::block getDbUnitsPerMicron]))}] }
$block setDieArea [odb::new_Rect 0 0 [dbu 200] [dbu 140]]
$block setCoreArea [odb::new_Rect [dbu 1.08] [dbu 1.08] [dbu 198.92] [dbu 138.92]]

# Rows
set site [[$db findMaster BUFx4_ASAP7_75t_R] getSite]
set site_width [$site getWidth]
set site_height [$site getHeight]
set row_count [expr {([dbu 138.92] - [dbu 1.08]) / $site_height}]
set site_count [expr {([dbu 198.92] - [dbu 1.08]) / $site_width}]
for {set row 0} {$row < $row_count} {incr row} {
  set orient [expr {$row % 2 == 0 ? "R0" : "MX"}]
  odb::dbRow_create $block row_$row $site [dbu 1.08] [expr {[dbu 1.08] + $row * $site_height}] \
    $orient HORIZONTAL $site_count $site_width
}

# Tracks
source $platform/openRoad/make_tracks.tcl

# Block in the middle
proc snap_x {x} { return [expr {$x - ($x - [dbu 1.08]) % $::site_width}] }
proc snap_y {y} { return [expr {$y - ($y - [dbu 1.08]) % (2 * $::site_height)}] }
set macro_master [$db findMaster grt_block]
set macro [odb::dbInst_create $block $macro_master macro]
$macro setLocation [snap_x [expr {[dbu 100] - [$macro_master getWidth] / 2}]] \
  [snap_y [expr {[dbu 70] - [$macro_master getHeight] / 2}]]
$macro setPlacementStatus FIRM

# Buffers around the block
proc place_buffer {name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster BUFx4_ASAP7_75t_R] $name]
  $inst setLocation [snap_x [dbu $x]] [snap_y [dbu $y]]
  $inst setPlacementStatus PLACED
  return $inst
}
set bottom [place_buffer bottom 100 10]
set top [place_buffer top 100 130]
set left [place_buffer left 10 70]
set right [place_buffer right 190 70]

# Nets across the block
proc connect {name driver load} {
  set net [odb::dbNet_create $::block $name]
  [$driver findITerm Y] connect $net
  [$load findITerm A] connect $net
  return $net
}
set vertical [connect vertical $bottom $top]
set horizontal [connect horizontal $left $right]

# Routing layers
if {$mode eq "m7_top"} {
  set_routing_layers -clock M4-M7
  set_routing_layers -signal M2-M7
} else {
  set_routing_layers -clock M4-M8
  set_routing_layers -signal M2-M8
  # Same order as flow/nyssa_bmu/fastroute.tcl
  if {!$break_adjustment} {
    set_global_routing_layer_adjustment M8 1.0
  }
}

global_route -allow_congestion

# Guides over the block
set macro_box [$macro getBBox]
set m7_over_block 0
set m8_guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    if {$layer eq "M8"} { incr m8_guides }
    # A guide counts as over the block when its centre lies strictly inside the block.
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$layer eq "M7"
        && $center_x > [$macro_box xMin] && $center_x < [$macro_box xMax]
        && $center_y > [$macro_box yMin] && $center_y < [$macro_box yMax]} {
      incr m7_over_block
    }
  }
}

# Vertical net extent and length
# Each guide spans whole gcells, so one gcell is taken off its long side to measure from gcell centre to centre.
set grid_x [[$block getGCellGrid] getGridX]
set gcell_size [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set x_min {}
set x_max {}
set vertical_length 0
foreach guide [$vertical getGuides] {
  set box [$guide getBox]
  lappend x_min [$box xMin]
  lappend x_max [$box xMax]
  set long_side [expr {max([$box dx], [$box dy])}]
  set vertical_length [expr {$vertical_length + max(0, $long_side - $gcell_size)}]
}
set vertical_width [expr {[tcl::mathfunc::max {*}$x_max] - [tcl::mathfunc::min {*}$x_min]}]
puts [format "crossing: mode %s m7_guides_over_block %d m8_guides %d vertical_length_um %.2f" \
  $mode $m7_over_block $m8_guides [ord::dbu_to_microns $vertical_length]]

# Expectations
set max_gcells 3
set failures {}
if {$mode eq "m8_closed"} {
  if {$m7_over_block < 1} {
    lappend failures "no M7 guide over the block"
  }
  if {$m8_guides > 0} {
    lappend failures "$m8_guides guides on M8, which should have no capacity"
  }
  if {$vertical_width > $max_gcells * $gcell_size} {
    lappend failures [format "vertical net guides span %.2f um across, more than %d gcells" \
      [ord::dbu_to_microns $vertical_width] $max_gcells]
  }
} else {
  # The router is known to close M7 over the block when M7 is the top layer; when it stops doing so,
  # review the M8 setting in flow/nyssa_bmu/fastroute.tcl.
  if {$m7_over_block > 0} {
    lappend failures "$m7_over_block M7 guides over the block with M7 on top; the router now routes over blocks"
  }
}
foreach failure $failures {
  puts "crossing: FAIL, $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "crossing: PASS, mode $mode"
