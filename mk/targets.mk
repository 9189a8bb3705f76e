# Targets that sign-off does not measure: SLVT share, hold-buffer area, bank
# utilization and aspect, and the channels between the banks at the top

TARGETS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

FLOW_HOME ?= /opt/orfs/flow
VIEW_EXE  ?= openroad

TARGETS_BUILD   ?= $(TARGETS_ROOT)/build/targets
TARGETS_SECONDS ?= 600
TARGETS_BANK    ?= $(TARGETS_ROOT)/build/tbc_bank/results/asap7/tbc_bank/base
TARGETS_TOP     ?= $(TARGETS_ROOT)/build/tbc_top/results/asap7/tbc_top/base

TARGETS_KIT_LEF  = $(FLOW_HOME)/platforms/asap7/lef
TARGETS_BANK_LEF = $(addprefix $(TARGETS_KIT_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram_32x46.lef)
TARGETS_TOP_LEF  = $(TARGETS_BANK_LEF) $(TARGETS_BANK)/tbc_bank.lef

.PHONY: check-targets check-targets-fault

# One run of the check: $(1) name, $(2) LEF files, $(3) DEF, $(4) targets.
# The log keeps everything, and the figures are shown.
define targets_run
mkdir -p $(TARGETS_BUILD); \
echo "check_targets $(1): $(4) on $(3)"; \
cd $(TARGETS_BUILD) && LEF_FILES="$(2)" DEF_FILE=$(3) TARGET_CHECKS="$(4)" LEVEL="$(1)" \
  timeout $(TARGETS_SECONDS) $(VIEW_EXE) -exit -no_splash $(TARGETS_ROOT)/scripts/check_targets.tcl > $(TARGETS_BUILD)/$(1).log 2>&1; \
status=$$?; \
if [ $$status -eq 124 ]; then echo "FAIL $(1): no result within $(TARGETS_SECONDS) s"; fi; \
grep -E '^(PASS|FAIL|INFO) |^$(1):|[0-9]+ passed|ERROR' $(TARGETS_BUILD)/$(1).log || tail -n 20 $(TARGETS_BUILD)/$(1).log; \
test $$status -eq 0
endef

# The bank at its final layout and at the floorplan of the scan-swapped
# netlist, and the top at its final layout. The outline target is judged at
# the floorplan, because the specification sets the outline from the
# scan-swapped netlist at 54%. Repair and hold buffers then add cells, so the
# final figure is printed beside it and not judged.
check-targets:
	@status=0; \
	( $(call targets_run,bank-final,$(TARGETS_BANK_LEF),$(TARGETS_BANK)/6_final.def,slvt hold) ) || status=1; \
	( TARGET_REPORT_ONLY=1 && export TARGET_REPORT_ONLY && \
	  $(call targets_run,bank-final-outline,$(TARGETS_BANK_LEF),$(TARGETS_BANK)/6_final.def,outline) ) || status=1; \
	( $(call targets_run,bank-floorplan,$(TARGETS_BANK_LEF),$(TARGETS_BANK)/2_floorplan.def,outline) ) || status=1; \
	( $(call targets_run,top-final,$(TARGETS_TOP_LEF),$(TARGETS_TOP)/6_final.def,slvt hold channels) ) || status=1; \
	if [ $$status = 0 ]; then echo "check-targets: every target met"; else echo "check-targets: FAILED"; fi; \
	exit $$status

# Every target must fail on a doctored copy of its input, and the check must
# fail on a DEF that is missing and on a top without banks:
#   outline    the bank floorplan with its die twice as wide
#   SLVT       the bank floorplan with every RVT cell turned into its SLVT twin
#   hold       the bank floorplan with every u_ instance renamed hold_u_, so
#              that logic cells carry the hold buffers' name
#   channels   the top with u_bank3 moved 5 um east and u_bank7 unmirrored,
#              which turns the spine above u_bank3 into a channel
TARGETS_FAULT = $(TARGETS_BUILD)/fault

# $(1) name, $(2) LEF files, $(3) DEF, $(4) targets, $(5) FAIL lines expected
define targets_expect_fail
! ( $(call targets_run,$(1),$(2),$(3),$(4)) ) && \
for line in $(5); do \
  grep -q "^FAIL $$line" $(TARGETS_BUILD)/$(1).log || { echo "check-targets-fault: no 'FAIL $$line' in $(1)"; exit 1; }; \
done
endef

check-targets-fault:
	@mkdir -p $(TARGETS_FAULT)
	@test -s $(TARGETS_BANK)/2_floorplan.def && test -s $(TARGETS_TOP)/6_final.def || \
	  { echo "check-targets-fault: the bank floorplan or the top's final DEF is missing"; exit 1; }

	awk '/^DIEAREA/ { $$7 = 2 * $$7 } { print }' $(TARGETS_BANK)/2_floorplan.def > $(TARGETS_FAULT)/wide.def
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(TARGETS_BANK)/2_floorplan.def > $(TARGETS_FAULT)/slvt.def
	sed -E 's/\bu_/hold_u_/g' $(TARGETS_BANK)/2_floorplan.def > $(TARGETS_FAULT)/hold.def
	dbu=$$(awk '/^UNITS DISTANCE MICRONS/ { print $$4; exit }' $(TARGETS_TOP)/6_final.def); \
	awk -v shift=$$((5 * dbu)) '$$1 == "-" && $$2 == "u_bank3" && $$6 == "(" { $$7 += shift } \
	  $$1 == "-" && $$2 == "u_bank7" && $$10 == "FS" { $$10 = "N" } { print }' \
	  $(TARGETS_TOP)/6_final.def > $(TARGETS_FAULT)/channels.def
	@for copy in wide slvt hold; do \
	  ! cmp -s $(TARGETS_BANK)/2_floorplan.def $(TARGETS_FAULT)/$$copy.def || { echo "check-targets-fault: $$copy.def is unchanged"; exit 1; }; \
	done
	@test $$(diff $(TARGETS_TOP)/6_final.def $(TARGETS_FAULT)/channels.def | grep -c '^>') -eq 2 || \
	  { echo "check-targets-fault: channels.def does not move u_bank3 and turn u_bank7"; exit 1; }

	@$(call targets_expect_fail,fault-outline,$(TARGETS_BANK_LEF),$(TARGETS_FAULT)/wide.def,outline,"utilization" "aspect")
	@$(call targets_expect_fail,fault-slvt,$(TARGETS_BANK_LEF),$(TARGETS_FAULT)/slvt.def,slvt,"SLVT share")
	@$(call targets_expect_fail,fault-hold,$(TARGETS_BANK_LEF),$(TARGETS_FAULT)/hold.def,hold,"hold buffer names" "hold buffer area")
	@$(call targets_expect_fail,fault-channels,$(TARGETS_TOP_LEF),$(TARGETS_FAULT)/channels.def,channels,"channels.*u_bank2-u_bank3.*u_bank3-u_bank7")
	@$(call targets_expect_fail,fault-missing,$(TARGETS_BANK_LEF),$(TARGETS_FAULT)/missing.def,outline,"inputs")
	@$(call targets_expect_fail,fault-no-banks,$(TARGETS_BANK_LEF),$(TARGETS_BANK)/2_floorplan.def,channels,"channels.*no instance of tbc_bank")
	@echo "check-targets-fault: every target failed on its doctored input"
