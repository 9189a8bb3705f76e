# Equivalence of the placed bank against its RTL, with gatesyn's reference
# and stages and eqcheck's proof

EQUIV_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(EQUIV_ROOT)/tools/tools.mk

EQCHECK_EXE     ?= eqcheck
EQCHECK_VERSION  = $(shell $(EQCHECK_EXE) --version 2>/dev/null)

# The flow's synthesis folder and results of the bank, and the database
# whose netlist is proved
EQUIV_SYNTH_DIR ?= $(EQUIV_ROOT)/build/synth/tbc_bank
EQUIV_RESULTS   ?= $(EQUIV_ROOT)/build/tbc_bank/results/asap7/tbc_bank/base
EQUIV_DB        ?= $(EQUIV_RESULTS)/3_place.odb
EQUIV_BUILD     ?= $(EQUIV_ROOT)/build/equiv/tbc_bank

EQUIV_TOP       = tbc_bank
EQUIV_CLOCKS    = core_clk
EQUIV_THREADS  ?= 8
EQUIV_BUDGET_S ?= 600

# Scan is held off, and the chain outputs, which the RTL ties low, are taken
# off both sides.
EQUIV_CONSTANTS     = scan_en: 0
EQUIV_REMOVED_PORTS = scan_out

EQUIV_SETTINGS = $(EQUIV_SYNTH_DIR)/settings.txt
equiv_setting  = $$(sed -n 's/^$(1): //p' $(EQUIV_SETTINGS))
equiv_quoted   = $$(for word in $(1); do printf "'%s', " $$word; done | sed 's/, $$//')

.PHONY: equiv-bank equiv-fault-bank

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
equiv-bank:
	@test -s $(EQUIV_SETTINGS) || { echo "equiv-bank: no synthesis settings $(EQUIV_SETTINGS); run place-bank first"; exit 1; }
	@test -s $(EQUIV_DB) || { echo "equiv-bank: no placed database $(EQUIV_DB); run place-bank first"; exit 1; }
	rm -rf $(EQUIV_BUILD)
	mkdir -p $(EQUIV_BUILD)/synth $(EQUIV_BUILD)/ref $(EQUIV_BUILD)/net

	@echo "equiv-bank: synthesis again, keeping its stages"
	cd $$(realpath $(EQUIV_BUILD)) && \
	  $(SYNTH_EXE) $(EQUIV_ROOT)/tools/equiv/stages.tcl $(EQUIV_SETTINGS) synth/$(EQUIV_TOP).v stages > synth/synth.log 2>&1 || \
	  { tail -n 20 synth/synth.log; exit 1; }
	@cmp -s $(EQUIV_BUILD)/synth/$(EQUIV_TOP).v $(EQUIV_SYNTH_DIR)/$(EQUIV_TOP).v || \
	  { echo "equiv-bank: the stages come from a netlist other than the flow's $(EQUIV_SYNTH_DIR)/$(EQUIV_TOP).v"; exit 1; }

	@echo "equiv-bank: reference of the RTL"
	cd $$(realpath $(EQUIV_BUILD)) && \
	  $(SYNTH_EXE) ref --top $(EQUIV_TOP) $$(for lib in $(call equiv_setting,LIB_FILES); do echo --lib $$lib; done) \
	    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings ref/findings.txt -o ref/ref.v \
	    $(call equiv_setting,VERILOG_FILES) > ref/ref.log 2>&1 || { tail -n 20 ref/ref.log; exit 1; }

	@echo "equiv-bank: netlist of $(EQUIV_DB)"
	cd $$(realpath $(EQUIV_BUILD)) && \
	  EQUIV_DB=$(EQUIV_DB) EQUIV_NETLIST=net/$(EQUIV_TOP)_full.v EQUIV_CHECKED_NETLIST=net/$(EQUIV_TOP).v \
	  EQUIV_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" \
	  $(PNR_EXE) -exit -no_splash $(EQUIV_ROOT)/tools/equiv/netlist.tcl > net/netlist.log 2>&1 || \
	  { tail -n 20 net/netlist.log; exit 1; }

	$(call equiv_job,net/$(EQUIV_TOP).v,job.yaml,report.json,eqcheck.log)
	$(call equiv_run,job.yaml,eqcheck.out,0)

# Reads that can pass the end of an array leave x in the reference, and
# the netlist may put any value there. The findings name them, and
# golden_x: dont_care then lets the netlist choose.
define equiv_job
@cd $$(realpath $(EQUIV_BUILD)) && { \
  echo "input_paths:"; \
  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
  echo "  - ['$(1)', 'ref/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(EQUIV_TOP)'"; \
  echo "verilog_design2_top: '$(EQUIV_TOP)'"; \
  echo "liberty_files: [$(call equiv_quoted,$(call equiv_setting,LIB_FILES))]"; \
  echo "mode: replace"; \
  if grep -qE '^(x|undriven|full_case|parallel_case) ' ref/findings.txt; then \
    echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
  echo "coarse_cells: true"; \
  echo "clock: [$(call equiv_quoted,$(EQUIV_CLOCKS))]"; \
  $(if $(word 2,$(EQUIV_CLOCKS)),echo "control_rule: off";) \
  echo "constants: {$(EQUIV_CONSTANTS)}"; \
  echo "hints: ['stages']"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
  echo "report_json: '$(3)'"; \
  echo "log_file: '$(4)'"; \
} > $(2)
endef

# $(1) job, $(2) output, $(3) the exit code that passes. Only 0 is a proof:
# 2 is no answer, which may hide a real difference.
define equiv_run
@echo "$@: $(EQCHECK_VERSION), job $(EQUIV_BUILD)/$(1)"
@cd $$(realpath $(EQUIV_BUILD)) && { $(EQCHECK_EXE) --config $(1) > $(2) 2>&1; status=$$?; \
  grep -E 'Verdict:|diagnosis:' $(2) | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | head -n 12; \
  echo "$@: exit $$status"; test $$status -eq $(3); }
endef

# The check must fail on a netlist with one gate changed: the first
# two-input AND of the checked netlist becomes an OR.
equiv-fault-bank:
	@test -s $(EQUIV_BUILD)/net/$(EQUIV_TOP).v || { echo "equiv-fault-bank: run equiv-bank first"; exit 1; }
	mkdir -p $(EQUIV_BUILD)/fault
	sed '0,/^ *AND2x2_ASAP7_75t_R /s//OR2x2_ASAP7_75t_R /' $(EQUIV_BUILD)/net/$(EQUIV_TOP).v > $(EQUIV_BUILD)/fault/$(EQUIV_TOP).v
	@! cmp -s $(EQUIV_BUILD)/net/$(EQUIV_TOP).v $(EQUIV_BUILD)/fault/$(EQUIV_TOP).v
	$(call equiv_job,fault/$(EQUIV_TOP).v,fault_job.yaml,fault_report.json,fault_eqcheck.log)
	$(call equiv_run,fault_job.yaml,fault_eqcheck.out,1)
