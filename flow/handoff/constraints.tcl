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
foreach library [concat [dict get $kit $corner] $::env(HANDOFF_MACRO_LIBS)] {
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

# write the constraints of this mode
write_sdc -no_timestamp $::env(HANDOFF_MODE_SDC)
puts "handoff: wrote $::env(HANDOFF_MODE_SDC) for mode $::env(SIGNOFF_MODE) at the $corner corner"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "handoff: port budgets of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
}
