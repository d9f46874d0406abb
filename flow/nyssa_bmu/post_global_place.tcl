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

# Keep clock sinks off the report domain's end of the hub
# Global placement puts the core side of the report handover beside the report domain, where its few
# core_clk sinks made the tree builder's trees a level deeper. Free registers there move in to x = 95 um
# and clock gates to 75 um, as far in as the seventh pass placed them, and detailed placement legalizes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$iterm getIoType] ne "INPUT" || [$master isBlock] || ![$master isSequential]} {
    continue
  }
  lassign [$inst getLocation] x y
  set limit [expr {[string match ICG* [$master getName]] ? 75 : 95}]
  if {$x < ($limit - 5) * $dbu} {
    $inst setLocation [expr {$limit * $dbu}] $y
    incr moved
  }
}
puts "post_global_place: $moved core_clk sinks moved off the report domain's end"

# Set the slice gates down at the root before the chains are stitched, so that the chains follow their
# final places
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
