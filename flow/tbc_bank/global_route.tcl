# After global routing

set ::stage_report 5_bank_grt
source $::env(FLOW_COMMON_DIR)/report_stage.tcl
