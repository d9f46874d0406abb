# Reference pins of two SDC files

source scripts/reference_pins.tcl
set lines [compare_reference_pins {*}$argv]
foreach line [lrange $lines 1 end] {
  puts "reference case: $line"
}
exit [expr {![lindex $lines 0]}]
