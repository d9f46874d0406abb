# Slice clock gates at the clock split

source [file join [file dirname [info script]] slice_gates.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the gate that drives each partition clock, the register behind its enable, and the request register
# The request register is clocked on the late tree, so it goes beside the enable register and leaves the
# long wire on its own input, which has the whole period.
set members {}
foreach entry [slice_gates] {
  lassign $entry slice gate enable
  # The enable register resets to 1, so its input is the request register's output through the reset
  # logic and any buffers. The cells on that path move along, and the shared reset logic stays.
  set request [path_from [[lindex $enable 0] findITerm D] *request_held* 6]
  if {![llength $request]} {
    error "clock_gates: no request register in front of [[lindex $enable 0] getName]"
  }
  lappend members $gate {*}$enable {*}$request
  puts "clock_gates: [$slice getName] <- [$gate getName] <- [join [lmap cell [concat $enable $request] {$cell getName}] { <- }]"
}

# Locate the split of the clock
lassign [clock_split_point] split_x split_y

# Move the gates, their enable and request registers next to the split
# Global placement puts these cells where wirelength alone wants them, so they are set down in a small
# block left of the clock pin afterwards and legalized by detailed placement. A placement region holding
# only these cells made global placement diverge (GPL-0304).
set column 0
set row 0
foreach inst $members {
  set x [expr {$split_x - 3.0 - 2.0 * $column}]
  set y [expr {$split_y + 1.0 + 1.08 * $row}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  incr row
  if {$row == 8} {
    set row 0
    incr column
  }
}
puts [format "clock_gates: %d cells moved next to the clock split at (%.2f, %.2f)" [llength $members] $split_x $split_y]
