# Global route report

source flow/common/report.tcl

# Repair hold again with a wider margin
# After detailed routing, one scan hop that global routing left at the flow's 10 ps margin read -1.1 ps
# at the fast corner in sign-off, so hold is taken to 20 ps here and the guides are written again.
global_route -start_incremental
repair_timing -hold -hold_margin 20 -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

report_stage $::env(REPORTS_DIR)/5_1_grt_summary.rpt 5
report_corners $::env(REPORTS_DIR)/5_1_grt_summary.rpt
report_clock_tree $::env(REPORTS_DIR)/5_1_grt_clock.rpt core_clk
