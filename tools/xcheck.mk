# Four-state simulation of each level after reset, with poppy, on the RTL
# and on the final netlists

XCHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

FLOW_HOME   ?= /opt/orfs/flow
SIM_EXE     ?= poppy
SIM_VERSION  = $(shell $(SIM_EXE) --version 2>/dev/null)
SIM_THREADS ?= 2

XCHECK_BUILD   ?= $(XCHECK_ROOT)/build/xcheck
XCHECK_SEED    ?= 1
XCHECK_SECONDS ?= 900

XCHECK_BANK_NETLIST ?= $(XCHECK_ROOT)/build/tbc_bank/results/asap7/tbc_bank/base/6_final.v
XCHECK_TOP_NETLIST  ?= $(XCHECK_ROOT)/build/tbc_top/results/asap7/tbc_top/base/6_final.v

XCHECK_MODELS   = $(sort $(wildcard $(XCHECK_ROOT)/tb/models/*.v))
XCHECK_LIB_RTL  = $(sort $(wildcard $(XCHECK_ROOT)/rtl/lib/*.v))
XCHECK_BANK_RTL = $(sort $(wildcard $(XCHECK_ROOT)/rtl/bank/*.v))
XCHECK_TOP_RTL  = $(sort $(wildcard $(XCHECK_ROOT)/rtl/top/*.v))

# Kit cell models. The kit has models of its regular-Vt cells only, so the
# LVT and SLVT cells of the netlists get copies with the cell names
# renamed. The copies leave out the primitives, which the regular-Vt files
# already define.
XCHECK_KIT_CELLS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
XCHECK_VT_CELLS  = $(foreach vt,L SL,$(patsubst %.v,$(XCHECK_BUILD)/cells/%_$(vt).v,$(notdir $(XCHECK_KIT_CELLS))))

XCHECK_BANK_BENCH = $(XCHECK_ROOT)/tb/xcheck/tbc_bank_xcheck.sv
XCHECK_TOP_BENCH  = $(XCHECK_ROOT)/tb/xcheck/tbc_top_xcheck.sv

.PHONY: xcheck-bank xcheck-top xcheck-fault xcheck-cells
.PHONY: xcheck-bank-rtl xcheck-bank-netlist xcheck-top-rtl xcheck-top-netlist

# One simulation: $(1) run, $(2) bench module, $(3) sources, $(4) options.
# It passes only if poppy exits with 0 and the bench printed its PASS line.
define xcheck_run
mkdir -p $(XCHECK_BUILD)/$(1); \
test -n "$(XCHECK_KIT_CELLS)" || { echo "FAIL xcheck $(1): no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }; \
for file in $(3); do test -s $$file || { echo "FAIL xcheck $(1): $$file is missing"; exit 1; }; done; \
{ for file in $(3); do echo $$file; done; \
  for file in $(XCHECK_KIT_CELLS) $(if $(filter -nospecify,$(4)),$(XCHECK_VT_CELLS)); do echo "-v $$file"; done; \
} > $(XCHECK_BUILD)/$(1)/files.f; \
cd $(XCHECK_BUILD)/$(1) && \
  timeout $(XCHECK_SECONDS) $(SIM_EXE) sim -f files.f --top $(2) --seed $(XCHECK_SEED) \
    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4) > sim.log 2>&1; \
status=$$?; \
echo "$(1): $(SIM_VERSION), exit $$status, log $(XCHECK_BUILD)/$(1)/sim.log"; \
if [ $$status -eq 124 ]; then echo "FAIL xcheck $(1): no result within $(XCHECK_SECONDS) s"; fi; \
{ grep -E '^(PASS|FAIL) |^(unknown|tbc_)|^  |[Ee]rror|ERROR' $(XCHECK_BUILD)/$(1)/sim.log || \
  tail -n 20 $(XCHECK_BUILD)/$(1)/sim.log; } | head -n 40; \
test $$status -eq 0 && grep -q '^PASS xcheck' $(XCHECK_BUILD)/$(1)/sim.log
endef

xcheck-cells:
	@test -n "$(XCHECK_KIT_CELLS)" || { echo "FAIL xcheck: no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	@mkdir -p $(XCHECK_BUILD)/cells
	@for vt in L SL; do \
	  for file in $(XCHECK_KIT_CELLS); do \
	    copy=$(XCHECK_BUILD)/cells/$$(basename $$file .v)_$$vt.v; \
	    awk '/^[ \t]*primitive[ \t]/ { skip = 1 } !skip { print } /^[ \t]*endprimitive/ { skip = 0 }' $$file | \
	      sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $$copy.new; \
	    test $$(grep -c '^module' $$copy.new) -eq $$(grep -c '^module' $$file) || { echo "FAIL xcheck: $$copy is incomplete"; exit 1; }; \
	    mv $$copy.new $$copy; \
	  done; \
	done

# Each level passes only if both its RTL and its netlist pass.
xcheck-bank xcheck-top: xcheck-%:
	@status=0; \
	$(MAKE) --no-print-directory -f $(XCHECK_ROOT)/tools/xcheck.mk xcheck-$*-rtl || status=1; \
	$(MAKE) --no-print-directory -f $(XCHECK_ROOT)/tools/xcheck.mk xcheck-$*-netlist || status=1; \
	exit $$status

xcheck-bank-rtl:
	@$(call xcheck_run,bank-rtl,tbc_bank_xcheck,$(XCHECK_BANK_BENCH) $(XCHECK_LIB_RTL) $(XCHECK_BANK_RTL) $(XCHECK_MODELS))

xcheck-bank-netlist: xcheck-cells
	@$(call xcheck_run,bank-netlist,tbc_bank_xcheck,$(XCHECK_BANK_BENCH) $(XCHECK_BANK_NETLIST) $(XCHECK_MODELS),-nospecify)

xcheck-top-rtl:
	@$(call xcheck_run,top-rtl,tbc_top_xcheck,$(XCHECK_TOP_BENCH) $(XCHECK_LIB_RTL) $(XCHECK_BANK_RTL) $(XCHECK_TOP_RTL) $(XCHECK_MODELS))

xcheck-top-netlist: xcheck-cells
	@$(call xcheck_run,top-netlist,tbc_top_xcheck,$(XCHECK_TOP_BENCH) $(XCHECK_TOP_NETLIST) $(XCHECK_BANK_NETLIST) $(XCHECK_MODELS),-nospecify)

# The check must fail on a design that leaves a control register without
# its reset: the bank's bist_done flag, and the top's count of uncredited
# fill beats, which drives l2_fill_credit. Each patched copy must differ
# from its source by exactly the one line removed, and its run must fail
# on the output named.
XCHECK_FAULT = $(XCHECK_BUILD)/fault

xcheck-fault:
	@mkdir -p $(XCHECK_FAULT)
	@sed '0,/^ *done <= 1.b0;$$/{//d}' $(XCHECK_ROOT)/rtl/bank/tbc_bank_bist.v > $(XCHECK_FAULT)/tbc_bank_bist.v
	@diff $(XCHECK_ROOT)/rtl/bank/tbc_bank_bist.v $(XCHECK_FAULT)/tbc_bank_bist.v | grep -c '^[<>]' | grep -qx 1 || \
	  { echo "FAIL xcheck-fault: the bank's patch did not remove exactly one line"; exit 1; }
	@! ( $(call xcheck_run,fault-bank,tbc_bank_xcheck,$(XCHECK_BANK_BENCH) $(XCHECK_LIB_RTL) \
	  $(filter-out %/tbc_bank_bist.v,$(XCHECK_BANK_RTL)) $(XCHECK_FAULT)/tbc_bank_bist.v $(XCHECK_MODELS)) )
	@grep -q '^FAIL xcheck tbc_bank: bist_done unknown' $(XCHECK_BUILD)/fault-bank/sim.log || \
	  { echo "FAIL xcheck-fault: bist_done without its reset was not found unknown"; exit 1; }

	@sed '0,/^ *uncredited <= 4.d0;$$/{//d}' $(XCHECK_ROOT)/rtl/top/tbc_fill_link.v > $(XCHECK_FAULT)/tbc_fill_link.v
	@diff $(XCHECK_ROOT)/rtl/top/tbc_fill_link.v $(XCHECK_FAULT)/tbc_fill_link.v | grep -c '^[<>]' | grep -qx 1 || \
	  { echo "FAIL xcheck-fault: the top's patch did not remove exactly one line"; exit 1; }
	@! ( $(call xcheck_run,fault-top,tbc_top_xcheck,$(XCHECK_TOP_BENCH) $(XCHECK_LIB_RTL) $(XCHECK_BANK_RTL) \
	  $(filter-out %/tbc_fill_link.v,$(XCHECK_TOP_RTL)) $(XCHECK_FAULT)/tbc_fill_link.v $(XCHECK_MODELS)) )
	@grep -q '^FAIL xcheck tbc_top: l2_fill_credit unknown' $(XCHECK_BUILD)/fault-top/sim.log || \
	  { echo "FAIL xcheck-fault: l2_fill_credit behind an unreset count was not found unknown"; exit 1; }
	@echo "PASS xcheck-fault: both patched designs failed on the output expected"
