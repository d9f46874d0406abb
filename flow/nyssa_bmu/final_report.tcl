# Final report

source flow/common/report.tcl
source [file join [file dirname [info script]] stage_report.tcl]

# Annotate each corner on its own
# The stock report reads the SPEF once, which leaves the fast corner's hold a few ps off sign-off's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Choose the port budgets' reference register again
# The stored SDC keeps the register chosen at the clock tree stage, whose clock no longer sits at the mean
# on the routed layout, so the level's SDC is read again on the routed and extracted design.
set ::clock_tree_built 1
array unset ::clock_arrival::chosen
read_sdc $::env(NYSSA_BMU_SDC)
set_propagated_clock [all_clocks]

report_stage $::env(REPORTS_DIR)/6_final_summary.rpt 5
report_corner_slack $::env(REPORTS_DIR)/6_final_summary.rpt
report_clock_tree $::env(REPORTS_DIR)/6_final_clock.rpt core_clk
report_clock_balance $::env(REPORTS_DIR)/6_final_clock.rpt

# Name the reference registers
set summary [open $::env(REPORTS_DIR)/6_final_summary.rpt a]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  puts $summary "port budgets of $clock count from $label"
}
close $summary
