# Hand-off constraints

# Read one corner, the slow one unless HANDOFF_CORNER names another
# The register nearest the mean clock arrival is chosen at the corner that is
# loaded, as sign-off chooses it in its session of each corner, so the fast
# corner can choose another register than the slow one.
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "slow"}]
set kit [dict create slow $::env(WC_NLDM_LIB_FILES) fast $::env(BC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES)]
if {![dict exists $kit $corner]} {
  error "handoff: unknown corner $corner, expected one of [dict keys $kit]"
}

# Read the clock gates as sign-off does
# With scan_en held at 1, the kit's clock gates pass no rising clock in this
# timer, so the registers behind them would drop out of the mean arrival that
# chooses the reference register. Read the same edited copy of the cell
# libraries that sign-off's session reads.
set copies [file join $::env(HANDOFF_LIBERTY_COPIES) $corner]
set cells [split [exec python3 scripts/clock_gate_liberty.py --out $copies {*}[dict get $kit $corner] 2>@ stderr] \n]
foreach library [concat $cells $::env(HANDOFF_MACRO_LIBS)] {
  read_liberty $library
}

# read the routed design and its parasitics
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the constraints as sign-off reads them
# The port budgets count from the register nearest the mean clock arrival,
# so the written file names that register as each delay's reference pin and
# needs none of the helpers that the source file reads.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Measure the registers of each clock
# The count and mean are those from which the reference registers were chosen.
set summary {}
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] != 1} {
    error "handoff: $name has no mean clock arrival at the $corner corner"
  }
  set mean [expr {[lindex [dict values $means] 0] * 1e9}]
  lappend summary [format "%s %d %.6f" $name [dict size $pins] $mean]
  puts [format "handoff: %s mean arrival %.6f ns over %d registers" $name $mean [dict size $pins]]
}
if {[info exists ::env(HANDOFF_CLOCKS)]} {
  set stream [open $::env(HANDOFF_CLOCKS) w]
  puts $stream [join $summary \n]
  close $stream
}

# write the constraints of this mode
write_sdc -no_timestamp $::env(HANDOFF_MODE_SDC)
puts "handoff: wrote $::env(HANDOFF_MODE_SDC) for mode $::env(SIGNOFF_MODE) at the $corner corner"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "handoff: port budgets of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
}

# Compare the reference registers with sign-off's
if {[info exists ::env(HANDOFF_SIGNOFF_SDC)]} {
  source scripts/reference_pins.tcl
  set lines [compare_reference_pins $::env(HANDOFF_MODE_SDC) $::env(HANDOFF_SIGNOFF_SDC)]
  foreach line [lrange $lines 1 end] {
    puts "handoff: $line"
  }
  if {![lindex $lines 0]} {
    error "handoff: the written constraints count the port budgets from other registers than $::env(HANDOFF_SIGNOFF_SDC)"
  }
}
