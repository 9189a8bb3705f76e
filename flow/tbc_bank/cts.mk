# Clock tree stage

# Tree
# SLVT buffers: at 0.63 V an RVT tree took about 300 ps, against the bank's
# insertion budget of 200 ps. The skew bound keeps port registers within
# 30 ps of the mean arrival, as the sign-off asks.
export CTS_BUFFERS    = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                        BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_MAX_SKEW   = 30
export CTS_ARGS       = -sink_clustering_enable -repair_clock_nets $(PNR_CTS_ARGS) \
                        -buf_list {$(CTS_BUFFERS)} -root_buf BUFx24_ASAP7_75t_SL
export CTS_WIRE_LAYER = M5
export PRE_CTS_TCL    = $(BANK_FLOW_DIR)/cts_pre.tcl

# SRAM clock drivers
export SRAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_SL

# Repair once the tree stands, after the constraints are read again so that
# the port delays count from the tree's mean arrival
export SKIP_CTS_REPAIR_TIMING = 1
export BANK_SDC_FILE          = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 10
export POST_CTS_TCL           = $(BANK_FLOW_DIR)/cts.tcl

# Stage reports
export STAGE_REPORT_HOLD_BUFFERS = hold*
