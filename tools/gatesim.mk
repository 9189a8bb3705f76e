# Gate-level scan shift and BIST simulations of the final netlists

GATESIM_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
GATESIM_BUILD ?= $(GATESIM_ROOT)/build/gatesim

# final netlists and scan descriptions of both levels
GATESIM_BANK_RESULTS  ?= $(GATESIM_ROOT)/build/tbc_bank/results/asap7/tbc_bank/base
GATESIM_TOP_RESULTS   ?= $(GATESIM_ROOT)/build/tbc_top/results/asap7/tbc_top/base
GATESIM_BANK_NETLIST  ?= $(GATESIM_BANK_RESULTS)/6_final.v
GATESIM_BANK_SCAN_DEF ?= $(GATESIM_BANK_RESULTS)/3_1_scan.def
GATESIM_TOP_NETLIST   ?= $(GATESIM_TOP_RESULTS)/6_final.v
GATESIM_TOP_SCAN_DEF  ?= $(GATESIM_TOP_RESULTS)/3_1_scan.def

# Four states, from X, with the kit's cell models and their specify blocks
# off. The kit models only its RVT cells, so the LVT and SLVT ones are the
# same models renamed, written into the build folder. empty.v covers the
# tap, filler and decap cells, which have no ports. The kit's dff.v is left
# out, because it defines DFFHQN cells a second time.
GATESIM_EXE     ?= poppy
GATESIM_THREADS ?= 1
GATESIM_SEED    ?= 1
GATESIM_OPTIONS  = sim -nospecify --timescale 1ns/1ps --threads $(GATESIM_THREADS) \
                   --build-threads $(GATESIM_THREADS) --seed $(GATESIM_SEED)

FLOW_HOME          ?= /opt/orfs/flow
GATESIM_KIT_CELLS  ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATESIM_KIT_FILES   = asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                      asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                      asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v
GATESIM_KIT_MODELS  = $(addprefix $(GATESIM_KIT_CELLS)/,$(GATESIM_KIT_FILES))
GATESIM_CELLS       = $(GATESIM_BUILD)/cells
GATESIM_VT_MODELS   = $(foreach vt,L SL,$(patsubst $(GATESIM_KIT_CELLS)/%.v,$(GATESIM_CELLS)/%_$(vt).v,$(GATESIM_KIT_MODELS)))
GATESIM_CELL_MODELS = $(GATESIM_KIT_MODELS) $(GATESIM_VT_MODELS)

GATESIM_RAMS       = $(GATESIM_ROOT)/tb/models/fakeram7_64x256.v $(GATESIM_ROOT)/tb/models/fakeram_32x46.v
GATESIM_STUCK_RAMS = $(GATESIM_ROOT)/tb/gate/fakeram7_64x256_stuck.v $(GATESIM_ROOT)/tb/models/fakeram_32x46.v

GATESIM_SCAN_TB   = $(GATESIM_ROOT)/tb/gate/scan_tb.sv
GATESIM_BIST_TB   = $(GATESIM_ROOT)/tb/gate/bist_tb.sv
GATESIM_SCAN_LIST = tclsh $(GATESIM_ROOT)/scripts/scan_chains.tcl

.PHONY: scan-sim-bank scan-sim-top bist-sim-top scan-sim-fault bist-sim-fault gatesim-cells

gatesim-cells: $(GATESIM_VT_MODELS)

$(GATESIM_CELLS)/%_L.v: $(GATESIM_KIT_CELLS)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(GATESIM_CELLS)/%_SL.v: $(GATESIM_KIT_CELLS)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# $(1) files that must exist
gatesim_inputs = for file in $(1); do test -s $$file || { echo "missing input $$file"; exit 1; }; done

# $(1) folder, $(2) log, $(3) top module, $(4) sources and options. The
# run passes when the simulator exits 0 within GATESIM_SECONDS and its
# last line is PASS.
GATESIM_SECONDS ?= 1800

define gatesim_run
cd $(1) && start=$$(date +%s) && $(GATESIM_EXE) --version > $(2) && \
	  { timeout $(GATESIM_SECONDS) $(GATESIM_EXE) $(GATESIM_OPTIONS) --top $(3) $(4) >> $(2) 2>&1; status=$$?; } && \
	  echo "$(1)/$(2): simulator exit $$status after $$(( $$(date +%s) - start )) s" && \
	  { test $$status -ne 124 || echo "FAIL no result within $(GATESIM_SECONDS) s"; } && \
	  grep -vE '^ +[0-9]+ cycles shifted$$' $(2) | tail -n 30 && \
	  test $$status -eq 0 && test "$$(tail -n 1 $(2))" = PASS
endef

# $(1) folder, $(2) scan DEF and netlist pairs, top level first
define gatesim_chains
	@$(call gatesim_inputs,$(2))
	rm -rf $(1)
	mkdir -p $(1)
	$(GATESIM_SCAN_LIST) $(1)/scan_chains.svh $(2) > $(1)/scan_chains.txt || { cat $(1)/scan_chains.txt; exit 1; }
	cat $(1)/scan_chains.txt
endef

# scan shift, one chain of the bank per segment
scan-sim-bank: $(GATESIM_VT_MODELS)
	$(call gatesim_chains,$(GATESIM_BUILD)/scan-bank,$(GATESIM_BANK_SCAN_DEF) $(GATESIM_BANK_NETLIST))
	$(call gatesim_run,$(GATESIM_BUILD)/scan-bank,scan.log,scan_tb,-I . $(GATESIM_SCAN_TB) \
	  $(GATESIM_BANK_NETLIST) $(GATESIM_RAMS) $(GATESIM_CELL_MODELS))

# scan shift through the top and all eight banks
scan-sim-top: $(GATESIM_VT_MODELS)
	$(call gatesim_chains,$(GATESIM_BUILD)/scan-top,$(GATESIM_TOP_SCAN_DEF) $(GATESIM_TOP_NETLIST) \
	  $(GATESIM_BANK_SCAN_DEF) $(GATESIM_BANK_NETLIST))
	$(call gatesim_run,$(GATESIM_BUILD)/scan-top,scan.log,scan_tb,+define+SCAN_TOP -I . $(GATESIM_SCAN_TB) \
	  $(GATESIM_TOP_NETLIST) $(GATESIM_BANK_NETLIST) $(GATESIM_RAMS) $(GATESIM_CELL_MODELS))

# March C- through the TAP on the top with all 64 macros
bist-sim-top: $(GATESIM_VT_MODELS)
	@$(call gatesim_inputs,$(GATESIM_TOP_NETLIST) $(GATESIM_BANK_NETLIST))
	rm -rf $(GATESIM_BUILD)/bist-top
	mkdir -p $(GATESIM_BUILD)/bist-top
	$(call gatesim_run,$(GATESIM_BUILD)/bist-top,bist.log,bist_tb,$(GATESIM_BIST_TB) \
	  $(GATESIM_TOP_NETLIST) $(GATESIM_BANK_NETLIST) $(GATESIM_RAMS) $(GATESIM_CELL_MODELS))

# Bad inputs of the scan simulation, each of which must fail in exactly
# one chain: the bank with its first chain expected one flop longer, and a
# copy of the top netlist whose tenth flop in the scan DEF has its scan
# input cut.
GATESIM_SCAN_FAULT = $(GATESIM_BUILD)/scan-fault
GATESIM_CUT_INDEX  = 10

scan-sim-fault: $(GATESIM_VT_MODELS)
	$(call gatesim_chains,$(GATESIM_SCAN_FAULT)/length,$(GATESIM_BANK_SCAN_DEF) $(GATESIM_BANK_NETLIST))
	sed -i "s/CHAIN_FLOPS \[CHAINS\] = '{[0-9]*/&+1/" $(GATESIM_SCAN_FAULT)/length/scan_chains.svh
	grep -q "CHAIN_FLOPS \[CHAINS\] = '{[0-9]*+1," $(GATESIM_SCAN_FAULT)/length/scan_chains.svh
	! ( $(call gatesim_run,$(GATESIM_SCAN_FAULT)/length,scan.log,scan_tb,-I . $(GATESIM_SCAN_TB) \
	  $(GATESIM_BANK_NETLIST) $(GATESIM_RAMS) $(GATESIM_CELL_MODELS)) )
	test "$$(grep -cE '^ +[0-9]+ .* FAIL$$' $(GATESIM_SCAN_FAULT)/length/scan.log)" = 1
	grep -qE '^ +0 .* FAIL$$' $(GATESIM_SCAN_FAULT)/length/scan.log
	test "$$(tail -n 1 $(GATESIM_SCAN_FAULT)/length/scan.log)" = FAIL

	$(call gatesim_chains,$(GATESIM_SCAN_FAULT)/cut,$(GATESIM_TOP_SCAN_DEF) $(GATESIM_TOP_NETLIST) \
	  $(GATESIM_BANK_SCAN_DEF) $(GATESIM_BANK_NETLIST))
	victim=$$(awk '/^ *\+ FLOATING/ { listed = 1; next } listed && /^ *\+/ { exit } \
	    listed && ++count == $(GATESIM_CUT_INDEX) { gsub(/\\/, "", $$1); print $$1; exit }' $(GATESIM_TOP_SCAN_DEF)); \
	  test -n "$$victim" && echo "scan input of $$victim cut" && \
	  awk -v name="$$victim" '$$2 == name || $$2 == "\\" name { inside = 1 } \
	    inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI()"); inside = 0 } { print }' \
	    $(GATESIM_TOP_NETLIST) > $(GATESIM_SCAN_FAULT)/cut/tbc_top_cut.v
	test "$$(diff $(GATESIM_TOP_NETLIST) $(GATESIM_SCAN_FAULT)/cut/tbc_top_cut.v | grep -c '^>')" = 1
	! ( $(call gatesim_run,$(GATESIM_SCAN_FAULT)/cut,scan.log,scan_tb,+define+SCAN_TOP -I . $(GATESIM_SCAN_TB) \
	  tbc_top_cut.v $(GATESIM_BANK_NETLIST) $(GATESIM_RAMS) $(GATESIM_CELL_MODELS)) )
	test "$$(grep -cE '^ +[0-9]+ .* FAIL$$' $(GATESIM_SCAN_FAULT)/cut/scan.log)" = 1
	test "$$(tail -n 1 $(GATESIM_SCAN_FAULT)/cut/scan.log)" = FAIL
	@echo "scan-sim-fault: both bad inputs failed as expected"

# Bad input of the BIST simulation: bank 5's vdata2 macro with read data
# bit 17 stuck at 0, which must set exactly that macro's fail bit
GATESIM_BIST_FAULT = $(GATESIM_BUILD)/bist-fault
GATESIM_STUCK      = +define+STUCK_RAM='"bist_tb.dut.u_bank5.u_vdata2.u_ram"' +define+STUCK_BIT=17

bist-sim-fault: $(GATESIM_VT_MODELS)
	@$(call gatesim_inputs,$(GATESIM_TOP_NETLIST) $(GATESIM_BANK_NETLIST))
	rm -rf $(GATESIM_BIST_FAULT)
	mkdir -p $(GATESIM_BIST_FAULT)
	! ( $(call gatesim_run,$(GATESIM_BIST_FAULT),bist.log,bist_tb,$(GATESIM_STUCK) $(GATESIM_BIST_TB) \
	  $(GATESIM_TOP_NETLIST) $(GATESIM_BANK_NETLIST) $(GATESIM_STUCK_RAMS) $(GATESIM_CELL_MODELS)) )
	test "$$(grep -c 'stuck at 0$$' $(GATESIM_BIST_FAULT)/bist.log)" = 1
	grep -qx 'failing macros: bank5.vdata2=1' $(GATESIM_BIST_FAULT)/bist.log
	grep -q 'done 1 running 0$$' $(GATESIM_BIST_FAULT)/bist.log
	test "$$(tail -n 1 $(GATESIM_BIST_FAULT)/bist.log)" = FAIL
	@echo "bist-sim-fault: the stuck bit failed bank 5's vdata2 as expected"
