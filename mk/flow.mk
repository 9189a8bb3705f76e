# Layout flow of the bank partition (tbc_bank), from synthesis to the routed
# database, its GDS and the abstract views for the top
#
# Each stage keeps a key: a hash of the files it reads, of the tool's version
# and of the key of the stage before it. A stage whose key is unchanged is
# skipped, so a run restarts from the first stage whose inputs changed,
# whatever the file dates say. The redo- targets run one stage regardless.

TBC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(TBC_ROOT)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
VIEW_EXE  ?= openroad

BANK_BUILD     ?= $(TBC_ROOT)/build/tbc_bank
BANK_SYNTH_DIR ?= $(TBC_ROOT)/build/synth/tbc_bank
BANK_VERILOG   ?= $(sort $(wildcard $(TBC_ROOT)/rtl/bank/*.v)) $(sort $(wildcard $(TBC_ROOT)/rtl/lib/*.v))
BANK_SDC       ?= $(TBC_ROOT)/constraints/tbc_bank.sdc

BANK_FLOW   := $(TBC_ROOT)/flow/tbc_bank
FLOW_COMMON := $(TBC_ROOT)/flow/common
BANK_CONFIG := $(BANK_FLOW)/config.mk
BANK_KEYS    = $(BANK_BUILD)/keys
BANK_RESULTS = $(BANK_BUILD)/results/asap7/tbc_bank/base
BANK_REPORTS = $(BANK_BUILD)/reports/asap7/tbc_bank/base
BANK_NETLIST = $(BANK_SYNTH_DIR)/tbc_bank.v

# The layout flow, told to take the netlist as it stands. Its stages run one
# at a time even under make -j, because each reads the one before.
BANK_ORFS = $(MAKE) -j1 --no-print-directory -C $(BANK_BUILD) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BANK_CONFIG) WORK_HOME=$(BANK_BUILD) OPENROAD_EXE=$(PNR_EXE) \
  VERILOG_FILES="$(BANK_VERILOG)" SDC_FILE=$(BANK_SDC) SYNTH_NETLIST_FILES=$(BANK_NETLIST) \
  -o $(BANK_RESULTS)/1_2_yosys.v -o $(BANK_RESULTS)/1_2_yosys.sdc

# Settings that synthesis takes from the layout flow
BANK_SYNTH_SETTINGS = DESIGN_NAME VERILOG_FILES SDC_FILE LIB_FILES DONT_USE_CELLS \
  TECH_LEF SC_LEF ADDITIONAL_LEFS PLATFORM_DIR NUM_CORES \
  TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS

# Inputs of each stage, beside the stage before it
BANK_SYNTH_INPUTS = $(BANK_VERILOG) $(BANK_SDC) $(SYNTH_SCRIPT) $(TBC_ROOT)/tools/tools.mk $(BANK_CONFIG) \
  $(FLOW_HOME)/platforms/asap7/config.mk
BANK_FLOORPLAN_INPUTS = $(BANK_FLOW)/floorplan.mk $(BANK_FLOW)/outline.tcl $(BANK_FLOW)/pins.tcl \
  $(BANK_FLOW)/macros.tcl $(BANK_FLOW)/tapcell.tcl $(BANK_FLOW)/pdn.tcl $(FLOW_COMMON)/scan_swap.tcl \
  $(addprefix $(FLOW_HOME)/scripts/,floorplan.tcl macro_place.tcl tapcell.tcl pdn.tcl load.tcl util.tcl) \
  $(addprefix $(FLOW_HOME)/platforms/asap7/,openRoad/make_tracks.tcl setRC.tcl)
BANK_PLACE_INPUTS = $(BANK_FLOW)/place.mk $(FLOW_COMMON)/scan_stitch.tcl \
  $(FLOW_COMMON)/scan_def.tcl $(FLOW_COMMON)/scan_enable_loads.tcl $(FLOW_COMMON)/scan_enable_tree.tcl \
  $(FLOW_COMMON)/report_place.tcl \
  $(FLOW_COMMON)/layout_image.tcl \
  $(addprefix $(FLOW_HOME)/scripts/,global_place_skip_io.tcl io_placement.tcl global_place.tcl \
    resize.tcl detail_place.tcl)
BANK_CTS_INPUTS = $(BANK_FLOW)/cts.mk $(BANK_FLOW)/cts_pre.tcl $(BANK_FLOW)/cts.tcl $(TBC_ROOT)/tools/layout.mk \
  $(FLOW_COMMON)/report_stage.tcl $(FLOW_HOME)/scripts/cts.tcl
BANK_GRT_INPUTS = $(BANK_FLOW)/global_route.mk $(BANK_FLOW)/global_route.tcl \
  $(FLOW_COMMON)/report_stage.tcl $(FLOW_HOME)/scripts/global_route.tcl $(FLOW_HOME)/platforms/asap7/fastroute.tcl
BANK_ROUTE_INPUTS = $(BANK_FLOW)/route.mk $(addprefix $(FLOW_HOME)/scripts/,detail_route.tcl fillcell.tcl)
BANK_FINISH_INPUTS = $(BANK_FLOW)/finish.mk $(BANK_FLOW)/finish.tcl $(FLOW_COMMON)/report_stage.tcl \
  $(addprefix $(FLOW_HOME)/scripts/,density_fill.tcl final_report.tcl) $(FLOW_HOME)/util/def2stream.py
BANK_VIEWS_INPUTS = $(FLOW_COMMON)/timing_view.tcl

# $(1) stage, $(2) stage before it, $(3) input files, $(4) tool version,
# $(5) later stages, whose keys go when this stage runs. A missing input
# makes its own line in the hash, and the stage then fails.
define bank_stage
key=$$({ echo "$(4)"; $(if $(2),cat $(BANK_KEYS)/$(2).key;) cat $(3); } 2>&1 | sha256sum | cut -c1-16); \
if [ "$$key" = "$$(cat $(BANK_KEYS)/$(1).key 2>/dev/null)" ]; then \
  echo "$(1)-bank: inputs unchanged (key $$key), kept"; \
else \
  echo "$(1)-bank: running (key $$key)"; \
  rm -f $(foreach stage,$(1) $(5),$(BANK_KEYS)/$(stage).key); \
  $(MAKE) --no-print-directory -f $(TBC_ROOT)/mk/flow.mk redo-$(1)-bank \
    BANK_BUILD=$(BANK_BUILD) BANK_SYNTH_DIR=$(BANK_SYNTH_DIR) \
    BANK_VERILOG="$(BANK_VERILOG)" BANK_SDC=$(BANK_SDC) && \
  echo $$key > $(BANK_KEYS)/$(1).key; \
fi
endef

.PHONY: synth-bank floorplan-bank place-bank cts-bank grt-bank route-bank finish-bank views-bank
.PHONY: redo-synth-bank redo-floorplan-bank redo-place-bank redo-cts-bank redo-grt-bank redo-route-bank
.PHONY: redo-finish-bank redo-views-bank check-floorplan-bank check-floorplan-bank-fault bank-synth-settings

# Libraries and LEF files count by their content, as named in the settings
BANK_KIT_FILES = $$(sed -n 's/^\(LIB_FILES\|TECH_LEF\|SC_LEF\|ADDITIONAL_LEFS\): //p' $(BANK_SYNTH_DIR)/settings.txt)

synth-bank: bank-synth-settings
	@$(call bank_stage,synth,,$(BANK_SYNTH_INPUTS) $(BANK_KIT_FILES),$(SYNTH_VERSION),floorplan place cts grt route finish views)

floorplan-bank: synth-bank
	@$(call bank_stage,floorplan,synth,$(BANK_FLOORPLAN_INPUTS),$(PNR_VERSION),place cts grt route finish views)

place-bank: floorplan-bank
	@$(call bank_stage,place,floorplan,$(BANK_PLACE_INPUTS),$(PNR_VERSION),cts grt route finish views)

cts-bank: place-bank
	@$(call bank_stage,cts,place,$(BANK_CTS_INPUTS),$(PNR_VERSION),grt route finish views)

grt-bank: cts-bank
	@$(call bank_stage,grt,cts,$(BANK_GRT_INPUTS),$(PNR_VERSION),route finish views)

route-bank: grt-bank
	@$(call bank_stage,route,grt,$(BANK_ROUTE_INPUTS),$(PNR_VERSION),finish views)

finish-bank: route-bank
	@$(call bank_stage,finish,route,$(BANK_FINISH_INPUTS),$(PNR_VERSION),views)

views-bank: finish-bank
	@$(call bank_stage,views,finish,$(BANK_VIEWS_INPUTS),$(PNR_VERSION))

bank-synth-settings:
	@mkdir -p $(BANK_KEYS) $(BANK_SYNTH_DIR)
	@$(BANK_ORFS) $(addprefix print-,$(BANK_SYNTH_SETTINGS)) > $(BANK_SYNTH_DIR)/settings.txt

# Synthesis, then the flow's database of the netlist
redo-synth-bank: bank-synth-settings
	$(call synth_partition,$(BANK_SYNTH_DIR)/settings.txt,$(BANK_NETLIST),$(BANK_SYNTH_DIR)/synth.log) || \
	  { tail -n 20 $(BANK_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(BANK_SYNTH_DIR)/synth.log
	mkdir -p $(BANK_RESULTS)
	cp $(BANK_NETLIST) $(BANK_RESULTS)/1_2_yosys.v
	cp $(BANK_SDC) $(BANK_RESULTS)/1_2_yosys.sdc
	$(BANK_ORFS) do-1_synth

# Outline, pins, macros, taps, power grid and the scan flop swap
redo-floorplan-bank:
	$(BANK_ORFS) do-floorplan
	$(BANK_ORFS) 2_floorplan.odb.def
	mv $(BANK_RESULTS)/2_floorplan.odb.def $(BANK_RESULTS)/2_floorplan.def

# Scan stitching, timing-driven global and detailed placement, and a
# picture of the placed bank
redo-place-bank:
	$(BANK_ORFS) do-place
	$(BANK_ORFS) 3_place.odb.def
	mv $(BANK_RESULTS)/3_place.odb.def $(BANK_RESULTS)/3_place.def
	sed -n '1,/^setup TNS/p' $(BANK_REPORTS)/3_bank_place.rpt
	$(call bank_picture,3_place,place)

# Clock tree, with the SRAMs hung on the register tree, then setup and hold
# repair against the constraints read afresh
redo-cts-bank:
	$(BANK_ORFS) do-cts
	$(BANK_ORFS) 4_cts.odb.def
	mv $(BANK_RESULTS)/4_cts.odb.def $(BANK_RESULTS)/4_cts.def
	sed -n '1,/^insertion.*fast/p' $(BANK_REPORTS)/4_bank_cts.rpt

# Global routing with repair on its parasitics. An edge short of tracks
# stops it. The router writes a congestion report only for edges over its
# derated capacity.
redo-grt-bank:
	rm -f $(BANK_REPORTS)/congestion_post_recover_power.rpt
	$(BANK_ORFS) do-grt
	if [ -f $(BANK_REPORTS)/congestion_post_recover_power.rpt ]; then \
	  echo "edges over derated capacity: $$(grep -c '^violation type' $(BANK_REPORTS)/congestion_post_recover_power.rpt)"; \
	else \
	  echo "edges over derated capacity: none reported"; \
	fi
	sed -n '1,/^insertion.*fast/p' $(BANK_REPORTS)/5_bank_grt.rpt

# Detailed routing and fill cells. A route that leaves violations stops
# here.
redo-route-bank:
	$(BANK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	test -f $(BANK_REPORTS)/5_route_drc.rpt
	count=$$(grep -c '^violation type' $(BANK_REPORTS)/5_route_drc.rpt); \
	  echo "router violations: $$count"; test $$count -eq 0

# Final database, extraction and report, GDS and a picture of the routed bank
redo-finish-bank:
	$(BANK_ORFS) do-finish
	$(BANK_ORFS) do-gds
	sed -n '1,/^insertion.*fast/p' $(BANK_REPORTS)/6_bank_final.rpt
	$(call bank_picture,6_final,route)

# Timing views, one corner a session, and the LEF with the slow one
redo-views-bank:
	rm -f $(BANK_RESULTS)/tbc_bank_*.lib $(BANK_RESULTS)/tbc_bank.lef
	for corner in slow typ fast; do \
	  $(BANK_ORFS) run RUN_SCRIPT=$(FLOW_COMMON)/timing_view.tcl RUN_LOG_NAME_STEM=7_view_$$corner \
	    CORNERS=$$corner VIEW_SDC_FILE=$(BANK_SDC) TBC_TIMING_VIEW=1 VIEW_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) \
	    > /dev/null || exit 1; \
	  test -s $(BANK_RESULTS)/tbc_bank_$$corner.lib || exit 1; \
	done
	test -s $(BANK_RESULTS)/tbc_bank.lef

# Picture of a stage's DEF: $(1) DEF stem, $(2) picture name
define bank_picture
cd $(BANK_BUILD) && QT_QPA_PLATFORM=offscreen \
  LEF_FILES="$$(sed -n 's/^\(TECH_LEF\|SC_LEF\|ADDITIONAL_LEFS\): //p' $(BANK_SYNTH_DIR)/settings.txt)" \
  DEF_FILE=$(BANK_RESULTS)/$(1).def IMAGE_FILE=$(BANK_BUILD)/tbc_bank_$(2).png \
  $(VIEW_EXE) -exit -no_splash $(FLOW_COMMON)/layout_image.tcl > $(BANK_BUILD)/layout_image.log 2>&1
test -s $(BANK_BUILD)/tbc_bank_$(2).png
endef

# The placed bank and the flow's settings against the floorplan and scan
# targets
BANK_CHECK_SETTINGS = TECH_LEF SC_LEF ADDITIONAL_LEFS BANK_UTILIZATION BANK_ASPECT \
  BANK_MACRO_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y BANK_PIN_LAYER \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS SCAN_LOCKUP_CELL SCAN_CLOCK_PORT
BANK_CHECK_DEF ?= $(BANK_RESULTS)/3_place.def

check-floorplan-bank:
	@mkdir -p $(BANK_BUILD)
	@$(BANK_ORFS) $(addprefix print-,$(BANK_CHECK_SETTINGS)) > $(BANK_BUILD)/check_settings.txt
	cd $(BANK_BUILD) && \
	  LEF_FILES="$$(sed -n 's/^\(TECH_LEF\|SC_LEF\|ADDITIONAL_LEFS\): //p' $(BANK_BUILD)/check_settings.txt)" \
	  DEF_FILE=$(BANK_CHECK_DEF) SCAN_DEF_FILE=$(BANK_RESULTS)/3_1_scan.def \
	  SETTINGS_FILE=$(BANK_BUILD)/check_settings.txt LIMITS_FILE=$(TBC_ROOT)/signoff/tbc_bank.limits.toml \
	  $(VIEW_EXE) -exit -no_splash $(TBC_ROOT)/scripts/check_floorplan.tcl

# The check must fail on a copy of the placed bank whose u_idata macro is
# turned to face west.
check-floorplan-bank-fault:
	mkdir -p $(BANK_BUILD)/fault
	sed -E 's/^( +- u_idata\.u_ram fakeram7_64x256 \+ FIXED \( [0-9]+ [0-9]+ \)) FN ;/\1 N ;/' $(BANK_CHECK_DEF) \
	  > $(BANK_BUILD)/fault/macro_turned.def
	! cmp -s $(BANK_CHECK_DEF) $(BANK_BUILD)/fault/macro_turned.def
	! $(MAKE) --no-print-directory -f $(TBC_ROOT)/mk/flow.mk check-floorplan-bank \
	  BANK_CHECK_DEF=$(BANK_BUILD)/fault/macro_turned.def > $(BANK_BUILD)/fault/check_floorplan.log 2>&1
	grep -E '^FAIL macro u_idata:' $(BANK_BUILD)/fault/check_floorplan.log
