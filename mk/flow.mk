# Layout flow of the bank partition (tbc_bank), through placement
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

# The layout flow, told to take the netlist as it stands
BANK_ORFS = $(MAKE) --no-print-directory -C $(BANK_BUILD) -f $(FLOW_HOME)/Makefile \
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

.PHONY: synth-bank floorplan-bank place-bank check-floorplan-bank
.PHONY: redo-synth-bank redo-floorplan-bank redo-place-bank bank-synth-settings

# Libraries and LEF files count by their content, as named in the settings
BANK_KIT_FILES = $$(sed -n 's/^\(LIB_FILES\|TECH_LEF\|SC_LEF\|ADDITIONAL_LEFS\): //p' $(BANK_SYNTH_DIR)/settings.txt)

synth-bank: bank-synth-settings
	@$(call bank_stage,synth,,$(BANK_SYNTH_INPUTS) $(BANK_KIT_FILES),$(SYNTH_VERSION),floorplan place)

floorplan-bank: synth-bank
	@$(call bank_stage,floorplan,synth,$(BANK_FLOORPLAN_INPUTS),$(PNR_VERSION),place)

place-bank: floorplan-bank
	@$(call bank_stage,place,floorplan,$(BANK_PLACE_INPUTS),$(PNR_VERSION))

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
	cd $(BANK_BUILD) && QT_QPA_PLATFORM=offscreen \
	  LEF_FILES="$$(sed -n 's/^\(TECH_LEF\|SC_LEF\|ADDITIONAL_LEFS\): //p' $(BANK_SYNTH_DIR)/settings.txt)" \
	  DEF_FILE=$(BANK_RESULTS)/3_place.def IMAGE_FILE=$(BANK_BUILD)/tbc_bank_place.png \
	  $(VIEW_EXE) -exit -no_splash $(FLOW_COMMON)/layout_image.tcl > $(BANK_BUILD)/layout_image.log 2>&1
	test -s $(BANK_BUILD)/tbc_bank_place.png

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
