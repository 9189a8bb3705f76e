# Layout flow of the top level (tbc_top), from the netlist to the routed
# database and its GDS

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(TOP_ROOT)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
VIEW_EXE  ?= openroad

TOP_FLOW    := $(TOP_ROOT)/flow/tbc_top
TOP_BUILD   ?= $(TOP_ROOT)/build/tbc_top
TOP_RESULTS  = $(TOP_BUILD)/results/asap7/tbc_top/base
TOP_REPORTS  = $(TOP_BUILD)/reports/asap7/tbc_top/base
TOP_KEYS     = $(TOP_BUILD)/keys
TOP_SYNTH    = $(TOP_BUILD)/synth
TOP_ECO      = $(TOP_BUILD)/eco

# The timing ECO reads the sign-off command's own extraction.
SIGNOFF         ?= signoff
SIGNOFF_VERSION  = $(shell $(SIGNOFF) --version 2>/dev/null)

# netlist and bank views
TOP_NETLIST   ?= $(TOP_SYNTH)/tbc_top.v
BANK_VIEWS    ?= $(TOP_ROOT)/build/tbc_bank/results/asap7/tbc_bank/base
BANK_LEF      ?= $(BANK_VIEWS)/tbc_bank.lef
BANK_GDS      ?= $(BANK_VIEWS)/6_final.gds
BANK_LIB_SLOW ?= $(BANK_VIEWS)/tbc_bank_slow.lib
BANK_LIB_FAST ?= $(BANK_VIEWS)/tbc_bank_fast.lib
BANK_LIB_TYP  ?= $(BANK_VIEWS)/tbc_bank_typ.lib
BANK_SCAN_DEF ?= $(BANK_VIEWS)/3_1_scan.def

TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_BUILD) OPENROAD_EXE=$(PNR_EXE) \
  TOP_NETLIST=$(TOP_NETLIST) BANK_LEF=$(BANK_LEF) BANK_GDS=$(BANK_GDS) \
  BANK_LIB_SLOW=$(BANK_LIB_SLOW) BANK_LIB_FAST=$(BANK_LIB_FAST) BANK_LIB_TYP=$(BANK_LIB_TYP) \
  BANK_SCAN_DEF=$(BANK_SCAN_DEF)

TOP_SPACE := $(subst ,, )

# steps of the layout flow, the flow scripts of each and the step before it
TOP_STEPS = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp \
  4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_1_fill 6_final

TOP_SCRIPT.1_synth               = synth_odb
TOP_SCRIPT.2_1_floorplan         = floorplan
TOP_SCRIPT.2_2_floorplan_macro   = macro_place macro_place_util
TOP_SCRIPT.2_3_floorplan_tapcell = tapcell
TOP_SCRIPT.2_4_floorplan_pdn     = pdn
TOP_SCRIPT.3_1_place_gp_skip_io  = global_place_skip_io
TOP_SCRIPT.3_2_place_iop         = io_placement
TOP_SCRIPT.3_3_place_gp          = global_place
TOP_SCRIPT.3_4_place_resized     = resize
TOP_SCRIPT.3_5_place_dp          = detail_place
TOP_SCRIPT.4_1_cts               = cts
TOP_SCRIPT.5_1_grt               = global_route
TOP_SCRIPT.5_2_route             = detail_route
TOP_SCRIPT.5_3_fillcell          = fillcell
TOP_SCRIPT.6_1_fill              = density_fill
TOP_SCRIPT.6_final               = final_report

TOP_BEFORE.1_synth               = $(TOP_NETLIST)
TOP_BEFORE.2_1_floorplan         = $(TOP_RESULTS)/1_synth.odb
TOP_BEFORE.2_2_floorplan_macro   = $(TOP_RESULTS)/2_1_floorplan.odb
TOP_BEFORE.2_3_floorplan_tapcell = $(TOP_RESULTS)/2_2_floorplan_macro.odb
TOP_BEFORE.2_4_floorplan_pdn     = $(TOP_RESULTS)/2_3_floorplan_tapcell.odb
TOP_BEFORE.3_1_place_gp_skip_io  = $(TOP_RESULTS)/2_4_floorplan_pdn.odb
TOP_BEFORE.3_2_place_iop         = $(TOP_RESULTS)/3_1_place_gp_skip_io.odb
TOP_BEFORE.3_3_place_gp          = $(TOP_RESULTS)/3_2_place_iop.odb
TOP_BEFORE.3_4_place_resized     = $(TOP_RESULTS)/3_3_place_gp.odb
TOP_BEFORE.3_5_place_dp          = $(TOP_RESULTS)/3_4_place_resized.odb
TOP_BEFORE.4_1_cts               = $(TOP_RESULTS)/3_5_place_dp.odb
TOP_BEFORE.5_1_grt               = $(TOP_RESULTS)/4_1_cts.odb
TOP_BEFORE.5_2_route             = $(TOP_RESULTS)/5_1_grt.odb
TOP_BEFORE.5_3_fillcell          = $(TOP_RESULTS)/5_2_route.odb
TOP_BEFORE.6_1_fill              = $(TOP_RESULTS)/5_3_fillcell.odb
TOP_BEFORE.6_final               = $(TOP_RESULTS)/6_1_fill.odb

# files that the hooks source, beside those that the settings name
TOP_SOURCED.3_1_place_gp_skip_io = $(TOP_ROOT)/flow/common/scan_def.tcl
TOP_SOURCED.3_3_place_gp = $(TOP_FLOW)/strip_side.tcl $(TOP_ROOT)/flow/common/scan_enable_tree.tcl
TOP_REPORTING            = $(TOP_FLOW)/stage_report.tcl $(TOP_ROOT)/flow/common/report_stage.tcl
TOP_SOURCED.4_1_cts      = $(TOP_REPORTING) $(TOP_FLOW)/hold_cells.tcl $(TOP_FLOW)/clock_trunk.tcl \
  $(TOP_FLOW)/outline.tcl
TOP_SOURCED.5_1_grt      = $(TOP_REPORTING) $(TOP_FLOW)/hold_cells.tcl
TOP_SOURCED.6_1_fill     = $(TOP_FLOW)/timing_eco.tcl $(TOP_FLOW)/hold_cells.tcl \
  $(TOP_ROOT)/signoff/tbc_top.toml
TOP_SOURCED.6_final      = $(TOP_REPORTING)

# Constraints travel beside the databases.
TOP_SDC_OF.2_1_floorplan         = 1_synth.sdc
TOP_SDC_OF.2_2_floorplan_macro   = 1_synth.sdc
TOP_SDC_OF.2_3_floorplan_tapcell = 2_1_floorplan.sdc
TOP_SDC_OF.2_4_floorplan_pdn     = 2_1_floorplan.sdc
TOP_SDC_OF.3_1_place_gp_skip_io  = 2_floorplan.sdc
TOP_SDC_OF.3_2_place_iop         = 2_floorplan.sdc
TOP_SDC_OF.3_3_place_gp          = 2_floorplan.sdc
TOP_SDC_OF.3_4_place_resized     = 2_floorplan.sdc
TOP_SDC_OF.3_5_place_dp          = 2_floorplan.sdc
TOP_SDC_OF.4_1_cts               = 3_place.sdc
TOP_SDC_OF.5_1_grt               = 4_cts.sdc
TOP_SDC_OF.5_2_route             = 5_1_grt.sdc
TOP_SDC_OF.5_3_fillcell          = 5_1_grt.sdc
TOP_SDC_OF.6_1_fill              = 5_route.sdc
TOP_SDC_OF.6_final               = 6_1_fill.sdc

# settings that every step reads, and those of each step, as in config.mk
TOP_SETTINGS = PLATFORM PLATFORM_DIR NUM_CORES ASAP7_USE_VT CORNERS SLOW_LIB_FILES FAST_LIB_FILES \
  TECH_LEF SC_LEF ADDITIONAL_LEFS LAYER_PARASITICS_FILE DONT_USE_CELLS MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER FLOW_COMMON_DIR

TOP_SETTINGS.1_synth               = SYNTH_NETLIST_FILES SDC_FILE
TOP_SETTINGS.2_1_floorplan         = DIE_AREA CORE_AREA PLACE_SITE MAKE_TRACKS FASTROUTE_TCL \
  REMOVE_ABC_BUFFERS TIE_SEPARATION TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT \
  FOOTPRINT_TCL TOP_SOUTH_PIN_LAYER TOP_WEST_PIN_LAYER SCAN_FLOP_MAP SCAN_ENABLE_PORT SCAN_EXCLUDE \
  PRE_FLOORPLAN_TCL POST_FLOORPLAN_TCL IO_CONSTRAINTS
TOP_SETTINGS.2_2_floorplan_macro   = MACRO_PLACEMENT_TCL MACRO_PLACE_HALO PRE_MACRO_PLACE_TCL POST_MACRO_PLACE_TCL
TOP_SETTINGS.2_3_floorplan_tapcell = TAPCELL_TCL TAP_CELL_NAME MACRO_ROWS_HALO_Y TOP_STRIP_CELLS \
  PRE_TAPCELL_TCL POST_TAPCELL_TCL
TOP_SETTINGS.2_4_floorplan_pdn     = PDN_TCL PRE_PDN_TCL POST_PDN_TCL TOP_BUMPS
TOP_SETTINGS.3_1_place_gp_skip_io  = PLACE_DENSITY CELL_PAD_IN_SITES_GLOBAL_PLACEMENT GLOBAL_PLACEMENT_ARGS \
  SCAN_CHAINS SCAN_IN_PORT SCAN_OUT_PORT SCAN_CLOCK_PORT SCAN_DOMAINS SCAN_LATE_CHAINS SCAN_LOCKUP_CELL \
  SCAN_ORDERED SCAN_EXCLUDE SCAN_BLOCK_DEF SCAN_DEF_FILE SCAN_STRIP_WIDTH \
  PRE_GLOBAL_PLACE_SKIP_IO_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL
TOP_SETTINGS.3_2_place_iop         = PRE_IO_PLACEMENT_TCL POST_IO_PLACEMENT_TCL PLACE_PINS_ARGS
TOP_SETTINGS.3_3_place_gp          = PLACE_DENSITY CELL_PAD_IN_SITES_GLOBAL_PLACEMENT GLOBAL_PLACEMENT_ARGS \
  GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN DONT_BUFFER_PORTS BUFFER_PORTS_ARGS \
  MIN_PLACE_STEP_COEF MAX_PLACE_STEP_COEF SCAN_ENABLE_BUFFER SCAN_ENABLE_FANOUT \
  PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL
TOP_SETTINGS.3_4_place_resized     = TNS_END_PERCENT EARLY_SIZING_CAP_RATIO SLEW_MARGIN CAP_MARGIN \
  PRE_RESIZE_TCL POST_RESIZE_TCL
TOP_SETTINGS.3_5_place_dp          = CELL_PAD_IN_SITES_DETAIL_PLACEMENT DETAIL_PLACEMENT_ARGS ENABLE_DPO \
  DPO_MAX_DISPLACEMENT PLACE_REPORT PRE_DETAIL_PLACE_TCL POST_DETAIL_PLACE_TCL
TOP_SETTINGS.4_1_cts               = CTS_ARGS CTS_WIRE_LAYER PRE_CTS_TCL POST_CTS_TCL SKIP_CTS_REPAIR_TIMING \
  TOP_SDC_FILE HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN TNS_END_PERCENT CELL_PAD_IN_SITES_DETAIL_PLACEMENT \
  STAGE_REPORT_HOLD_BUFFERS BANK_LIB_SLOW BANK_LIB_FAST CLOCK_DELAY_CELL CLOCK_DELAY_STEP \
  CLOCK_TRUNK_BUFFER
TOP_SETTINGS.5_1_grt               = GLOBAL_ROUTE_ARGS FASTROUTE_TCL PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL \
  SLEW_MARGIN CAP_MARGIN HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN SKIP_INCREMENTAL_REPAIR STAGE_REPORT_HOLD_BUFFERS
TOP_SETTINGS.5_2_route             = DETAILED_ROUTE_ARGS DETAILED_ROUTE_END_ITERATION PRE_DETAIL_ROUTE_TCL \
  POST_DETAIL_ROUTE_TCL SLEW_MARGIN RCX_RULES
TOP_SETTINGS.5_3_fillcell          = FILL_CELLS
TOP_SETTINGS.6_1_fill              = USE_FILL FILL_CONFIG TOP_SDC_FILE TYPICAL_LIB_FILES RCX_RULES \
  CLOCK_DELAY_CELL FILL_CELLS DETAILED_ROUTE_END_ITERATION ECO_HOLD_MARGIN ECO_SETUP_MARGIN \
  ECO_PORT_SKEW_LIMIT ECO_HOLD_ROUNDS ECO_DELAY_STEPS ECO_SETUP_ARGS ECO_SOUTH_TAP_CELLS ECO_SOUTH_DELAY_CELLS \
  ECO_SLEW_DRIVER_CELLS
TOP_TOOLS.6_1_fill                 = signoff
TOP_SETTINGS.6_final               = PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL STAGE_REPORT_HOLD_BUFFERS

TOP_ALL_SETTINGS = $(sort $(TOP_SETTINGS) $(foreach step,$(TOP_STEPS),$(TOP_SETTINGS.$(step))))

# settings that synthesis takes from the layout flow
TOP_SYNTH_SETTINGS = DESIGN_NAME VERILOG_FILES SDC_FILE LIB_FILES DONT_USE_CELLS \
  TECH_LEF SC_LEF ADDITIONAL_LEFS PLATFORM_DIR NUM_CORES \
  TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top finish-top gds-top bumps-top top-force

synth-top: $(TOP_NETLIST)

floorplan-top: $(TOP_RESULTS)/2_4_floorplan_pdn.odb

place-top: $(TOP_RESULTS)/3_5_place_dp.odb $(TOP_BUILD)/tbc_top_place.png
	sed -n '1,/^setup TNS/p' $(TOP_REPORTS)/3_top_place.rpt

cts-top: $(TOP_RESULTS)/4_1_cts.odb
	sed -n '1,/^insertion.*fast/p' $(TOP_REPORTS)/4_top_cts.rpt

grt-top: $(TOP_RESULTS)/5_1_grt.odb
	grep -E 'GRT-0096|GRT-0101|overflow' $(TOP_BUILD)/logs/asap7/tbc_top/base/5_1_grt.log | tail -n 4
	sed -n '1,/^insertion.*fast/p' $(TOP_REPORTS)/5_top_grt.rpt

route-top: $(TOP_RESULTS)/5_3_fillcell.odb
	echo "router violations: $$(grep -c '^violation type' $(TOP_REPORTS)/5_route_drc.rpt || true)"

finish-top: $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/tbc_top_route.png
	sed -n '1,/^insertion.*fast/p' $(TOP_REPORTS)/6_top_final.rpt

gds-top: $(TOP_RESULTS)/6_final.gds

top-force:

# Every step keeps its database and runs again only when the content of its
# inputs has changed: the database and constraints of the step before it,
# its settings as the layout flow sees them, and every file that those
# settings name. Each step's key file holds a hash of all that and is
# rewritten only when the hash changes, so make restarts from the first step
# whose inputs changed, whatever the file dates say.
top_update = cmp -s $(1).new $(1) && rm $(1).new || { mv $(1).new $(1); echo "$(notdir $(1)): changed"; }

# Lines of "NAME: value" as the layout flow sees the settings, for synthesis
$(TOP_SYNTH)/settings.txt: top-force
	@mkdir -p $(TOP_SYNTH)
	@$(TOP_ORFS) $(addprefix print-,$(TOP_SYNTH_SETTINGS)) > $@.new
	@$(call top_update,$@)

# The same for the layout steps. A setting that names files is followed by
# a line "NAME# HASH..." of their contents.
$(TOP_KEYS)/settings.txt: top-force
	@mkdir -p $(TOP_KEYS)
	@$(TOP_ORFS) $(addprefix print-,$(TOP_ALL_SETTINGS)) | while IFS= read -r line; do \
	  echo "$$line"; \
	  hashes=; \
	  for word in $${line#*:}; do \
	    if [ -f "$$word" ]; then hashes="$$hashes $$(sha256sum < "$$word" | cut -c1-64)"; fi; \
	  done; \
	  if [ -n "$$hashes" ]; then echo "$${line%%:*}#$$hashes"; fi; \
	done > $@.new
	@echo "tool: $(PNR_VERSION)" >> $@.new
	@echo "signoff: $(SIGNOFF_VERSION)" >> $@.new
	@$(call top_update,$@)

# synthesis key: its settings, the files that they name, script and version
$(TOP_KEYS)/synth.key: $(TOP_SYNTH)/settings.txt top-force
	@mkdir -p $(TOP_KEYS)
	@{ echo "$(SYNTH_VERSION)"; cat $<; \
	  sha256sum $(SYNTH_SCRIPT) $$(sed -n 's/^\(VERILOG_FILES\|SDC_FILE\|LIB_FILES\|TECH_LEF\|SC_LEF\|ADDITIONAL_LEFS\): //p' $<); \
	} | sha256sum > $@.new
	@$(call top_update,$@)

$(TOP_SYNTH)/tbc_top.v: $(TOP_KEYS)/synth.key
	$(call synth_partition,$(TOP_SYNTH)/settings.txt,$@,$(TOP_SYNTH)/synth.log) || \
	  { tail -n 20 $(TOP_SYNTH)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(TOP_SYNTH)/synth.log

# A layout step's key: its name, its flow scripts and ours, the database
# and constraints before it, and its settings with their files' hashes.
define top_key
$(TOP_KEYS)/$(1).key: $(TOP_KEYS)/settings.txt $(TOP_BEFORE.$(1)) top-force
	@{ echo $(1); \
	  sha256sum $(foreach script,$(TOP_SCRIPT.$(1)) load util,$(FLOW_HOME)/scripts/$(script).tcl) \
	    $(TOP_FLOW)/outline.tcl $(TOP_SOURCED.$(1)) $(TOP_BEFORE.$(1)) $(addprefix $(TOP_RESULTS)/,$(TOP_SDC_OF.$(1))); \
	  grep -E '^($(subst $(TOP_SPACE),|,$(strip tool $(TOP_TOOLS.$(1)) $(TOP_SETTINGS) $(TOP_SETTINGS.$(1)))))[:#]' $(TOP_KEYS)/settings.txt; \
	} | sha256sum > $$@.new
	@$$(call top_update,$$@)
endef
$(foreach step,$(TOP_STEPS),$(eval $(call top_key,$(step))))

# The flow takes the netlist as it stands, from its results folder.
$(TOP_RESULTS)/1_synth.odb: $(TOP_KEYS)/1_synth.key
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $$(sed -n 's/^SDC_FILE: \([^ ]*\).*/\1/p' $(TOP_KEYS)/settings.txt) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth

define top_step
$(TOP_RESULTS)/$(1).odb: $(TOP_KEYS)/$(1).key
	$$(TOP_ORFS) do-$(1) $(2)
endef
$(eval $(call top_step,2_1_floorplan))
$(eval $(call top_step,2_2_floorplan_macro))
$(eval $(call top_step,2_3_floorplan_tapcell))
$(eval $(call top_step,2_4_floorplan_pdn,do-2_floorplan do-2_floorplan.sdc))
$(eval $(call top_step,3_1_place_gp_skip_io))
$(eval $(call top_step,3_2_place_iop))
$(eval $(call top_step,3_3_place_gp))
$(eval $(call top_step,3_4_place_resized))
$(eval $(call top_step,3_5_place_dp,do-3_place do-3_place.sdc))
$(eval $(call top_step,4_1_cts,do-4_cts))
$(eval $(call top_step,5_1_grt))
$(eval $(call top_step,5_2_route))
$(eval $(call top_step,5_3_fillcell,do-5_route do-5_route.sdc))

# Density fill, then the timing ECO on the routed top against both the
# router's and the sign-off's extraction (timing_eco.tcl). The database
# before the ECO stays as 6_1_fill_routed.odb, beside the DEF from which the
# sign-off command extracts its parasitics.
$(TOP_RESULTS)/6_1_fill.odb: $(TOP_KEYS)/6_1_fill.key
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc
	mv $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill_routed.odb
	$(TOP_ORFS) 6_1_fill_routed.odb.def
	mv $(TOP_RESULTS)/6_1_fill_routed.odb.def $(TOP_RESULTS)/6_1_fill_routed.def
	mkdir -p $(TOP_ECO)
	cd $(TOP_ROOT) && $(SIGNOFF) run signoff/tbc_top.toml --only parasitics -j 6 \
	  -D top_build=$(TOP_BUILD) -D top_layout=6_1_fill_routed -D bank_views=$(BANK_VIEWS) \
	  --out $(TOP_ECO)/signoff > $(TOP_ECO)/signoff.log 2>&1 || { tail -n 20 $(TOP_ECO)/signoff.log; exit 1; }
	grep -q '^PASS  parasitics' $(TOP_ECO)/signoff.log || { cat $(TOP_ECO)/signoff.log; exit 1; }
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/timing_eco.tcl RUN_LOG_NAME_STEM=6_1_eco \
	  ECO_INPUT=6_1_fill_routed ECO_OUTPUT=6_1_fill ECO_SIGNOFF_SPEF_DIR=$(TOP_ECO)/signoff/parasitics
	test -s $(TOP_RESULTS)/6_1_fill.odb

# The final report writes the final database, DEF, netlist and parasitics.
$(TOP_RESULTS)/6_final.odb: $(TOP_KEYS)/6_final.key
	$(TOP_ORFS) do-6_final.sdc do-6_report

# The banks' GDS is merged in, so the GDS waits for the bank's own.
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(BANK_GDS)
	test -s "$(BANK_GDS)" || { echo "no bank GDS: set BANK_GDS"; exit 1; }
	$(TOP_ORFS) do-gds

# DEF and picture of the placed top
$(TOP_RESULTS)/3_place.def: $(TOP_RESULTS)/3_5_place_dp.odb
	$(TOP_ORFS) 3_place.odb.def
	mv $(TOP_RESULTS)/3_place.odb.def $@

$(TOP_BUILD)/tbc_top_place.png: $(TOP_RESULTS)/3_place.def
	$(call top_picture,$<,$@)

$(TOP_BUILD)/tbc_top_route.png: $(TOP_RESULTS)/6_final.odb
	$(call top_picture,$(TOP_RESULTS)/6_final.def,$@)

# Picture of a DEF: $(1) DEF, $(2) picture
define top_picture
cd $(TOP_BUILD) && QT_QPA_PLATFORM=offscreen \
  LEF_FILES="$$(for name in TECH_LEF SC_LEF ADDITIONAL_LEFS; do sed -n "s/^$$name: //p" $(TOP_KEYS)/settings.txt; done)" \
  DEF_FILE=$(1) IMAGE_FILE=$(2) $(VIEW_EXE) -exit -no_splash $(TOP_ROOT)/flow/common/layout_image.tcl \
  > $(TOP_BUILD)/layout_image.log 2>&1
test -s $(2)
endef

# The bump map is generated, and committed with its generator.
bumps-top:
	python3 $(TOP_FLOW)/bumps.py $$(tclsh $(TOP_FLOW)/outline.tcl $(BANK_LEF) die) > $(TOP_FLOW)/bumps.toml

# Scan chains of the top against the test targets: count, balance, lockup
# latches, ordered synchronizer pairs. The fault target runs the check on a
# copy of the DEF whose first fabric_clk lockup latch is a high-transparent
# latch, and passes only when that chain fails.
TOP_SCAN_CHECK_DEF ?= $(TOP_RESULTS)/6_final.def
TOP_LEF_FILES = $$(for name in TECH_LEF SC_LEF ADDITIONAL_LEFS; do sed -n "s/^$$name: //p" $(TOP_KEYS)/settings.txt; done)

.PHONY: check-scan-top check-scan-top-fault

check-scan-top:
	@cd $(TOP_BUILD) && LEF_FILES="$(TOP_LEF_FILES)" DEF_FILE=$(TOP_SCAN_CHECK_DEF) BANK_SCAN_DEF=$(BANK_SCAN_DEF) \
	  $(VIEW_EXE) -exit -no_splash $(TOP_ROOT)/scripts/check_scan_top.tcl > $(TOP_BUILD)/check_scan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|[0-9]+ passed)' $(TOP_BUILD)/check_scan.log; \
	  grep -q ' passed, 0 failed' $(TOP_BUILD)/check_scan.log && exit $$status || exit 1

check-scan-top-fault:
	mkdir -p $(TOP_BUILD)/fault
	sed -E 's/(scan_lockup_2_fabric_clk) DLLx[0-9]+_ASAP7_75t_R/\1 DHLx1_ASAP7_75t_R/' $(TOP_SCAN_CHECK_DEF) > $(TOP_BUILD)/fault/scan_lockup.def
	grep -q 'scan_lockup_2_fabric_clk DHLx1' $(TOP_BUILD)/fault/scan_lockup.def
	! $(MAKE) --no-print-directory -f $(TOP_ROOT)/mk/top.mk check-scan-top TOP_SCAN_CHECK_DEF=$(TOP_BUILD)/fault/scan_lockup.def \
	  > $(TOP_BUILD)/fault/check_scan.log 2>&1
	grep -E '^FAIL chain 2:' $(TOP_BUILD)/fault/check_scan.log
