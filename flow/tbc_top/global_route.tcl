# After global routing

# The last incremental route after repair gets only a few passes and left
# a few gcell edges over their adjusted capacity. One more round around the
# congestion clears them before detailed routing.
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

set ::stage_report 5_top_grt
source $::env(TOP_FLOW_DIR)/stage_report.tcl
