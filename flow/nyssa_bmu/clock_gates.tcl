# Slice clock gates at the clock root

source [file join [file dirname [info script]] slice_gates.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the path of cells from a register whose name matches back to a pin, a few cells deep
proc path_from {iterm pattern depth} {
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "" || $depth == 0} {
    return {}
  }
  if {[[$driver getMaster] isSequential]} {
    return [expr {[string match $pattern [$driver getName]] ? [list $driver] : {}}]
  }
  foreach pin [$driver getITerms] {
    if {[$pin getIoType] eq "INPUT" && [$pin getNet] ne "NULL"} {
      set path [path_from $pin $pattern [expr {$depth - 1}]]
      if {[llength $path]} {
        return [linsert $path end $driver]
      }
    }
  }
  return {}
}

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

# Locate the clock root
set root_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set root_box [$root_pin getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2.0 / $dbu}]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2.0 / $dbu}]

# Move the gates, their enable and request registers next to the root
# Global placement puts these cells where wirelength alone wants them, so they are set down in a small
# block left of the clock pin afterwards and legalized by detailed placement. A placement region holding
# only these cells made global placement diverge (GPL-0304).
set column 0
set row 0
foreach inst $members {
  set x [expr {$root_x - 3.0 - 2.0 * $column}]
  set y [expr {$root_y - 4.0 + 1.08 * $row}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  incr row
  if {$row == 8} {
    set row 0
    incr column
  }
}
puts [format "clock_gates: %d cells moved next to the clock root at (%.2f, %.2f)" [llength $members] $root_x $root_y]
