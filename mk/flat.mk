# Flat timing of the top with every bank netlist in place, in each mode at
# the slow and the fast corner

FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT_MK   := $(abspath $(lastword $(MAKEFILE_LIST)))
include $(FLAT_ROOT)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow

FLAT_BUILD   ?= $(FLAT_ROOT)/build/flat
FLAT_TOP     ?= $(FLAT_ROOT)/build/tbc_top/results/asap7/tbc_top/base
FLAT_BANK    ?= $(FLAT_ROOT)/build/tbc_bank/results/asap7/tbc_bank/base
FLAT_SDC_DIR ?= $(FLAT_ROOT)/constraints/tbc_top
FLAT_SCRIPT  := $(FLAT_ROOT)/scripts/flat_timing.tcl
FLAT_MODES   ?= func shift capture bist
FLAT_CORNERS ?= slow fast

# Latest core_clk register arrival at the slow corner, in ps. The plan puts
# every register of both levels within about 350 ps of the pin, so that
# the 450 ps output budget keeps its margin, and design review R11 derives
# 365 ps from that budget.
FLAT_ARRIVAL_LIMIT ?= 365
FLAT_PORT_SKEW_LIMIT ?= 50

# Two sessions at a time with two threads each, beside the layout runs
FLAT_JOBS    ?= 2
FLAT_THREADS ?= 2
FLAT_SECONDS ?= 900

FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode).$(corner)))
FLAT_REPORTS  = $(FLAT_BUILD)/reports
FLAT_FAULT    = $(FLAT_BUILD)/fault

.PHONY: flat-timing flat-timing-fault flat-libraries

# Cell libraries of each corner, as the layout flow lists them for the bank:
# the slow (WC) or fast (BC) views of every threshold voltage, and the SRAM
# views, which are typical only.
FLAT_PLATFORM = $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLAT_ROOT)/flow/tbc_bank/config.mk WORK_HOME=$(FLAT_BUILD)/platform

flat-libraries:
	@mkdir -p $(FLAT_BUILD)
	@$(FLAT_PLATFORM) print-WC_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: *//' | tr '\n' ' ' > $(FLAT_BUILD)/slow.libs
	@$(FLAT_PLATFORM) print-BC_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: *//' | tr '\n' ' ' > $(FLAT_BUILD)/fast.libs
	@for corner in slow fast; do \
	  test -n "$$(tr -d ' ' < $(FLAT_BUILD)/$$corner.libs)" || { echo "FAIL libraries: no $$corner list from the platform"; exit 1; }; \
	done

# One session: $(1) mode, $(2) corner, $(3) constraints, $(4) folder, and
# more variables of the script in $(5). It always ends, with its exit
# status in the folder.
define flat_session
mkdir -p $(4); \
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_REPORTS=$(4) FLAT_THREADS=$(FLAT_THREADS) \
  FLAT_ARRIVAL_LIMIT=$(FLAT_ARRIVAL_LIMIT) FLAT_PORT_SKEW_LIMIT=$(FLAT_PORT_SKEW_LIMIT) \
  FLAT_LIBS="$$(cat $(FLAT_BUILD)/$(2).libs)" \
  TOP_NETLIST=$(FLAT_TOP)/6_final.v TOP_SPEF=$(FLAT_TOP)/6_final.spef \
  BANK_NETLIST=$(FLAT_BANK)/6_final.v BANK_SPEF=$(FLAT_BANK)/6_final.spef $(5) \
  timeout $(FLAT_SECONDS) $(PNR_EXE) -exit -no_splash $(FLAT_SCRIPT) > $(4)/$(1)_$(2).log 2>&1; \
status=$$?; \
echo $$status > $(4)/$(1)_$(2).status; \
if [ $$status -eq 124 ]; then echo "FAIL $(1) $(2): no result within $(FLAT_SECONDS) s" | tee -a $(4)/$(1)_$(2).log; fi; \
grep -E '^(PASS|FAIL) ' $(4)/$(1)_$(2).log | sed 's/^/$(1) $(2): /' || tail -n 20 $(4)/$(1)_$(2).log
endef

flat-session-%:
	@$(call flat_session,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$(FLAT_SDC_DIR)/$(word 1,$(subst ., ,$*)).sdc,$(FLAT_REPORTS))

# Every session, then the summary. The target fails if a session failed,
# timed out or left no result.
flat-timing: flat-libraries
	@rm -rf $(FLAT_REPORTS)
	@$(MAKE) --no-print-directory -f $(FLAT_MK) -j $(FLAT_JOBS) $(FLAT_SESSIONS:%=flat-session-%)
	@{ \
	  echo "Flat timing of tbc_top with every tbc_bank netlist and SPEF in place"; \
	  echo "Netlists: $(FLAT_TOP)/6_final.v, $(FLAT_BANK)/6_final.v"; \
	  echo "Propagated clocks, 5% OCV on cells and nets and 10% on the SRAMs. Times in ps."; \
	  echo; \
	  printf '%-8s %-5s %10s %11s %9s %10s %14s  %s\n' mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" unconstrained result; \
	  for session in $(FLAT_SESSIONS); do \
	    name=$$(echo $$session | tr . _); \
	    cat $(FLAT_REPORTS)/$$name.row 2>/dev/null || \
	      printf '%-8s %-5s %s\n' $${session%.*} $${session#*.} "no result (see $(FLAT_REPORTS)/$$name.log)"; \
	  done; \
	  echo; \
	  echo "Worst paths (slack, start -> end, capturing clock)"; \
	  for session in $(FLAT_SESSIONS); do cat $(FLAT_REPORTS)/$$(echo $$session | tr . _).paths 2>/dev/null; done; \
	  echo; \
	  echo "Clock arrival at the rising-edge core_clk registers, without derate (count, min, mean, max)"; \
	  for session in $(FLAT_SESSIONS); do cat $(FLAT_REPORTS)/$$(echo $$session | tr . _).arrival 2>/dev/null; done; \
	  echo; \
	  echo "Failed checks"; \
	  for session in $(FLAT_SESSIONS); do \
	    name=$$(echo $$session | tr . _); \
	    grep -h '^FAIL' $(FLAT_REPORTS)/$$name.checks 2>/dev/null | sed "s/^/$${session%.*} $${session#*.}: /"; \
	  done; \
	  echo; \
	  echo "SRAM views are typical only, so paths through the SRAMs are estimates."; \
	} > $(FLAT_BUILD)/summary.txt
	@cat $(FLAT_BUILD)/summary.txt
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  name=$$(echo $$session | tr . _); \
	  test "$$(cat $(FLAT_REPORTS)/$$name.status 2>/dev/null)" = 0 && test -s $(FLAT_REPORTS)/$$name.row || failed=$$((failed + 1)); \
	done; \
	echo "flat-timing: $$failed of $(words $(FLAT_SESSIONS)) sessions failed"; \
	test $$failed -eq 0

# The script must fail on a bad input: a copy of the func constraints with
# core_clk at 500 ps and scan_en misspelt, the bank's SPEF given for the
# top, a SPEF that is not there, and limits of 300 ps on the clock arrival
# and 10 ps on the port registers' skew, which the layout misses. This
# target passes only when each of them fails, for its own reason.
flat-timing-fault: flat-libraries
	@rm -rf $(FLAT_FAULT)
	@mkdir -p $(FLAT_FAULT)
	@sed -e 's/-period 1000 \[get_ports core_clk\]/-period 500 [get_ports core_clk]/' \
	  -e 's/\<scan_en\>/scan_enable/g' $(FLAT_SDC_DIR)/func.sdc > $(FLAT_FAULT)/func_doctored.sdc
	@grep -q -- '-period 500 \[get_ports core_clk\]' $(FLAT_FAULT)/func_doctored.sdc
	@grep -q 'scan_enable' $(FLAT_FAULT)/func_doctored.sdc
	@$(call flat_session,func,slow,$(FLAT_FAULT)/func_doctored.sdc,$(FLAT_FAULT)/doctored)
	@$(call flat_session,func,slow,$(FLAT_SDC_DIR)/func.sdc,$(FLAT_FAULT)/swapped,TOP_SPEF=$(FLAT_BANK)/6_final.spef)
	@$(call flat_session,func,slow,$(FLAT_SDC_DIR)/func.sdc,$(FLAT_FAULT)/missing,TOP_SPEF=$(FLAT_FAULT)/missing.spef)
	@$(call flat_session,func,slow,$(FLAT_SDC_DIR)/func.sdc,$(FLAT_FAULT)/late,FLAT_ARRIVAL_LIMIT=300 FLAT_PORT_SKEW_LIMIT=10)
	@test "$$(cat $(FLAT_FAULT)/doctored/func_slow.status)" = 1
	@grep -q '^FAIL setup: ' $(FLAT_FAULT)/doctored/func_slow.log
	@grep -q '^FAIL constraints match: .*scan_enable' $(FLAT_FAULT)/doctored/func_slow.log
	@test "$$(cat $(FLAT_FAULT)/swapped/func_slow.status)" = 1
	@grep -q '^FAIL parasitics: ' $(FLAT_FAULT)/swapped/func_slow.log
	@test "$$(cat $(FLAT_FAULT)/missing/func_slow.status)" = 1
	@grep -q '^FAIL inputs: .*missing.spef' $(FLAT_FAULT)/missing/func_slow.log
	@test "$$(cat $(FLAT_FAULT)/late/func_slow.status)" = 1
	@grep -q '^FAIL clock arrival: ' $(FLAT_FAULT)/late/func_slow.log
	@grep -q '^FAIL port skew: ' $(FLAT_FAULT)/late/func_slow.log
	@echo "flat-timing-fault: the script failed on each bad input, as it must"
