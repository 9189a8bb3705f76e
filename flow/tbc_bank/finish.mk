# Finishing stage

export POST_FINAL_REPORT_TCL = $(BANK_FLOW_DIR)/finish.tcl
