# Placement stage

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan segments, stitched after a first global placement
export SCAN_CHAINS      = 2
export SCAN_IN_PORT     = scan_in
export SCAN_OUT_PORT    = scan_out
export SCAN_ENABLE_PORT = scan_en
export SCAN_CLOCK_PORT  = core_clk
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_OUT_BUFFER  = BUFx4f_ASAP7_75t_R
export SCAN_DEF_FILE    = $(RESULTS_DIR)/3_1_scan.def
export SCAN_STRIP_WIDTH = 10
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON_DIR)/scan_stitch.tcl

# Scan-enable tree, built on the timing-driven placement
export SCAN_ENABLE_BUFFER    = BUFx4f_ASAP7_75t_R
export SCAN_ENABLE_FANOUT    = 24
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_COMMON_DIR)/scan_enable_loads.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON_DIR)/scan_enable_tree.tcl

# Report of the placed bank
export PLACE_REPORT         = 3_bank_place.rpt
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON_DIR)/report_place.tcl
