# After the final extraction

# Each corner reads the parasitics on its own, as the sign-off does.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::stage_report 6_top_final
source $::env(TOP_FLOW_DIR)/stage_report.tcl
