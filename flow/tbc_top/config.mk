# Minden-TBC top level, layout settings by stage

TOP_FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_ROOT_DIR    := $(abspath $(TOP_FLOW_DIR)/../..)
FLOW_COMMON_DIR := $(TOP_ROOT_DIR)/flow/common
export FLOW_COMMON_DIR TOP_FLOW_DIR

export DESIGN_NAME     = tbc_top
export DESIGN_NICKNAME = tbc_top
export PLATFORM        = asap7

# options of the router's own
include $(TOP_ROOT_DIR)/tools/layout.mk

# Fixed thread count, so that runs repeat
export NUM_CORES = 8

# netlist and bank views, given by mk/top.mk
export TOP_NETLIST
export BANK_LEF
export BANK_GDS
export BANK_LIB_SLOW
export BANK_LIB_FAST
export BANK_SCAN_DEF

# Libraries and corners. RVT comes first, so taps, ties and fill are RVT.
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(BANK_LIB_SLOW)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(BANK_LIB_FAST)
export ADDITIONAL_LIBS = $(BANK_LIB_SLOW)
export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_GDS  = $(BANK_GDS)
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl

# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The platform sets
# this list after the design's settings, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# synthesis, with the bank as a black box from its timing view
export VERILOG_FILES       = $(sort $(wildcard $(TOP_ROOT_DIR)/rtl/top/*.v)) $(sort $(wildcard $(TOP_ROOT_DIR)/rtl/lib/*.v))
export SDC_FILE            = $(TOP_ROOT_DIR)/constraints/tbc_top.sdc
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)

# floorplan, from the bank outline
TOP_DIE  := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl $(BANK_LEF) die)
TOP_CORE := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl $(BANK_LEF) core)
ifneq ($(words $(TOP_DIE) $(TOP_CORE)),8)
$(error no top outline from the bank LEF $(BANK_LEF))
endif
export DIE_AREA  = $(TOP_DIE)
export CORE_AREA = $(TOP_CORE)

# pins, placed with the floorplan so that scan stitching finds them
export FOOTPRINT_TCL       = $(TOP_FLOW_DIR)/pins.tcl
export TOP_SOUTH_PIN_LAYER = M5
export TOP_WEST_PIN_LAYER  = M4

# scan flop swap
# The TAP, whose flops tck clocks and trst_n clears, and the reset
# synchronizers stay unscanned.
export SCAN_FLOP_MAP      = DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
export SCAN_ENABLE_PORT   = scan_en
export SCAN_EXCLUDE       = ^(u_tap|u_core_reset_sync|u_link_reset_sync|u_fabric_reset_sync)\.
export POST_FLOORPLAN_TCL = $(FLOW_COMMON_DIR)/scan_swap.tcl

# macro placement
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl

# taps, and the port stage fenced into the south strip
export TAPCELL_TCL       = $(TOP_FLOW_DIR)/tapcell.tcl
export MACRO_ROWS_HALO_Y = 2.0
export TOP_STRIP_CELLS   = g_port*.u_req_port.* g_port*.u_rsp_out.* u_fill_link.l2_*
export POST_TAPCELL_TCL  = $(TOP_FLOW_DIR)/regions.tcl

# power grid
export PDN_TCL      = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_feeds.tcl
export TOP_BUMPS    = $(TOP_FLOW_DIR)/bumps.toml

# Scan chains, stitched after a first global placement. Chain k enters
# segment k mod 2 of bank k/2 at scan_in[k], and the top's share goes
# between the bank's scan output and scan_out[k]. The fabric_clk flops
# follow a lockup latch on the chains of the four middle banks, which lie
# nearest the fill link.
export SCAN_CHAINS       = 16
export SCAN_IN_PORT      = scan_in
export SCAN_OUT_PORT     = scan_out
export SCAN_CLOCK_PORT   = core_clk
export SCAN_DOMAINS      = core_clk fabric_clk
export SCAN_LATE_CHAINS  = 2 3 4 5 10 11 12 13
export SCAN_LOCKUP_CELL  = DLLx1_ASAP7_75t_R
export SCAN_ORDERED      = ^(.+)\.stage([12])
export SCAN_BLOCK_DEF    = $(BANK_SCAN_DEF)
export SCAN_DEF_FILE     = $(RESULTS_DIR)/3_1_scan.def
export SCAN_STRIP_WIDTH  = 10
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON_DIR)/scan_stitch.tcl

# Global placement. The ports are buffered after it, with the scan-enable
# tree. At a density of 0.60 the middle of the spine, where the crossbars
# meet the south pins, overflowed the horizontal layers in global routing.
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS      = 1
export PRE_GLOBAL_PLACE_TCL   = $(TOP_FLOW_DIR)/global_place_pre.tcl

# scan-enable tree on the timing-driven placement, and the strip's fence
# widened to what placement put beside it
export SCAN_ENABLE_BUFFER    = BUFx4f_ASAP7_75t_R
export SCAN_ENABLE_FANOUT    = 24
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place_post.tcl

# Repair after placement, and again after global routing. The slew margin
# keeps long channel wires clear of the Liberty limit once they are routed
# and extracted, which the estimates before routing understate.
export TNS_END_PERCENT = 100
export SLEW_MARGIN     = 15

# detailed placement, and the report of the placed top
export PRE_DETAIL_PLACE_TCL  = $(TOP_FLOW_DIR)/strip_side.tcl
export PLACE_REPORT          = 3_top_place.rpt
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON_DIR)/report_place.tcl

# Clock tree
# The core clock runs on a trunk of single buffers from the pin to the bank
# pins, and the tree builder grows the register trees from its two taps
# (clock_trunk.tcl). SLVT buffers, as in the bank. Skew is bounded because
# the tree builder otherwise spends it on timing.
export CLOCK_TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
export CTS_BUFFERS    = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                        BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_MAX_SKEW   = 30
export CTS_ARGS       = -sink_clustering_enable -repair_clock_nets $(PNR_CTS_ARGS) \
                        -buf_list {$(CTS_BUFFERS)} -root_buf BUFx24_ASAP7_75t_SL
export CTS_WIRE_LAYER = M5
export PRE_CTS_TCL    = $(TOP_FLOW_DIR)/cts_pre.tcl

# Repair once the tree stands, after the constraints are read again so that
# the port delays count from the tree's mean arrival
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE          := $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 10
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts.tcl

# The core register trees are delayed at their taps to the banks' mean
# register arrival, and fabric_clk at its root to the core tree's, in steps
# of one buffer of about 20 ps, until each is within half a step. The
# buffer drives what the trunk's own did, so a weaker one took 45 ps.
export CLOCK_DELAY_CELL = BUFx12f_ASAP7_75t_R
export CLOCK_DELAY_STEP = 20

# Stage reports
export STAGE_REPORT_HOLD_BUFFERS = hold*

# Global routing
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl

# Detailed routing, then the slew ECO on extracted parasitics
export DETAILED_ROUTE_END_ITERATION = 64
export POST_DETAIL_ROUTE_TCL        = $(TOP_FLOW_DIR)/route_eco.tcl

# Timing ECO after fill, on the router's and the sign-off's extraction at
# once (timing_eco.tcl). Margins are in ps, and the port-skew bar is the
# sign-off's 50 ps less a margin. The hold margin is 15 ps, because the
# sign-off's own reading of the scan inputs into the bank pins, taken after
# the ECO's routing, came out 7 ps under the ECO's estimate. The delay
# cells are listed with their delay at the fast corner into a light load,
# shortest first.
export BANK_LIB_TYP
export TYPICAL_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(BANK_LIB_TYP)
export ECO_HOLD_MARGIN     = 15
export ECO_SETUP_MARGIN    = 10
export ECO_PORT_SKEW_LIMIT = 45
export ECO_HOLD_ROUNDS     = 6
export ECO_SETUP_ARGS      = $(PNR_ECO_SETUP_ARGS)
export ECO_DELAY_STEPS     = HB1xp67_ASAP7_75t_R 12 HB2xp67_ASAP7_75t_R 18 \
                             HB3xp67_ASAP7_75t_R 25 HB4xp67_ASAP7_75t_R 32

# Cells for the south tap's buffer, from 6 to 17 ps slower than the trunk's
# own at the slow corner, in that order
export ECO_SOUTH_TAP_CELLS = BUFx24_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R \
                             BUFx24_ASAP7_75t_R

# Delay cells after the south tap, at most, where no tap cell is slow enough
export ECO_SOUTH_DELAY_CELLS = 3

# Stronger drivers for the long wires between the spine and the south
# strip, weakest first
export ECO_SLEW_DRIVER_CELLS = BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R \
                               BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL

# Finishing, and the GDS with the banks' own merged in
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
