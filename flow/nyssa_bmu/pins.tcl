# Top pin placement

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]

# List the ports that match each pattern, bus bits in index order
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        set name [$bterm getName]
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend bits [list $index $name]
      }
    }
    if {![llength $bits]} {
      error "pins: no port matches $pattern"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend found [lindex $bit 1]
    }
  }
  return $found
}

# Place a row of ports on a vertical edge (x fixed) or a horizontal edge (y fixed)
# The pin reaches 0.5 um into the die, so its centre sits 0.25 um inside the edge on the side given by
# inward (+1 or -1). The pins are left FIRM rather than PLACED, because the flow's own pin placer runs
# again at the placement stage and moves every pin that is only PLACED.
proc place_port_row {ports layer axis fixed inward start step} {
  set depth 0.5
  set centre [expr {$fixed + $inward * $depth / 2}]
  set position $start
  foreach port $ports {
    if {$axis eq "x"} {
      set location [list $centre $position]
      set size [list $depth 0.024]
    } else {
      set location [list $position $centre]
      set size [list 0.024 $depth]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
  puts [format "pins: %3d on %s at %s = %.3f from %.3f to %.3f" [llength $ports] $layer $axis $fixed $start \
    [expr {$position - $step}]]
}

# Pin tracks
# M4 tracks lie at 0.012 + 0.048 k in y and M5 tracks at 0.012 + 0.048 k in x.
set track 0.048
set pin_step [expr {6 * $track}]
set corner_y [expr {0.012 + $track * ceil(($notch_y - 0.012) / $track)}]
set corner_x [expr {0.012 + $track * ceil(($notch_x - 0.012) / $track)}]

# Clock and reset at the notch corner
place_port_row [ports_matching core_clk] M4 x $notch_x -1 [expr {$corner_y + 20 * $track}] $pin_step
place_port_row [ports_matching core_rst_n] M5 y $notch_y -1 [expr {$corner_x + 20 * $track}] $pin_step

# Stream on both notch edges
# The sideband and the upper half of the data enter on the vertical edge into the hub, and the lower half
# on the horizontal edge into the spine.
set stream_data [ports_matching s_axis_tdata*]
set hub_stream [concat [ports_matching {s_axis_tvalid s_axis_tlast s_axis_tuser*}] [lrange $stream_data 128 255]]
set spine_stream [lrange $stream_data 0 127]
place_port_row $hub_stream M4 x $notch_x -1 [expr {$corner_y + 40 * $track}] $pin_step
place_port_row $spine_stream M5 y $notch_y -1 [expr {$corner_x + 40 * $track}] $pin_step

# Report port and test pins on the left edge at the hub
set report_ports [ports_matching {report_clk report_rst_n m_axis_tready m_axis_tvalid m_axis_tlast m_axis_tdata*}]
set test_ports [concat [ports_matching {scan_en test_mode}] {scan_in[4] scan_in[5]} [ports_matching scan_out*]]
set report_top [expr {0.012 + $track * floor(($arm_row_y - 2.0 - 0.012) / $track)}]
set report_step [expr {-10 * $track}]
place_port_row $report_ports M4 x 0 1 $report_top $report_step
set test_top [expr {$report_top + [llength $report_ports] * $report_step + 4 * $report_step}]
place_port_row $test_ports M4 x 0 1 $test_top $report_step

# Chain inputs of the slices on the left edge of the row channel
# The slice chains start at slice 0, whose pins face the row channel. From the hub, the wire to them
# missed the scan ports' function-mode budget by 59 ps.
set channel_middle [expr {$lower_row_y + $slice_height + ($upper_row_y - $lower_row_y - $slice_height) / 2}]
set chain_top [expr {0.012 + $track * floor(($channel_middle + 2.0 - 0.012) / $track)}]
place_port_row {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} M4 x 0 1 $chain_top $report_step

# Check that every port is placed
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    puts "pins: [$bterm getName] is not placed"
    incr unplaced
  }
}
if {$unplaced} {
  error "pins: $unplaced ports are not placed"
}
