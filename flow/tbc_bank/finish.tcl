# After the final extraction

# Each corner reads the parasitics on its own. Read once for all corners,
# hold at the fast corner came out a few ps away from the sign-off's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::stage_report 6_bank_final
source $::env(FLOW_COMMON_DIR)/report_stage.tcl
