# After global placement

# Free the pin registers and feeds that capture_feed.tcl held for global placement
set released 0
if {[info exists ::capture_feed_cells]} {
  foreach inst $::capture_feed_cells {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "post_global_place: $released pin registers and feeds freed for legalization"

# Set the slice gates down at the root before the chains are stitched, so that the chains follow their
# final places
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
