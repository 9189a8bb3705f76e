# Minden-TBC: benches, layout flow, equivalence, sign-off and hand-off views

ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD    := $(ROOT)/build
CI_BUILD := $(BUILD)/ci

.DEFAULT_GOAL := ci

include $(ROOT)/tools/equiv.mk
include $(ROOT)/tools/xcheck.mk
include $(ROOT)/tools/gatesim.mk
include $(ROOT)/mk/targets.mk
include $(ROOT)/mk/flat.mk

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
VIEW_EXE     ?= openroad

# Each level's layout flow runs in a make of its own, so that a fault in one
# stops only the steps that need it.
BANK_MAKE = $(MAKE) --no-print-directory -f $(ROOT)/mk/flow.mk
TOP_MAKE  = $(MAKE) --no-print-directory -f $(ROOT)/mk/top.mk

BANK_RESULTS_OF = $(1)/results/asap7/tbc_bank/base
TOP_RESULTS_OF  = $(1)/results/asap7/tbc_top/base

.PHONY: model bench bench-bank bench-top ci ci-place ci-flow ci-equiv ci-early early-bank early-top
.PHONY: check-flow-bank check-faults signoff signoff-build-bank signoff-build-top signoff-bank signoff-top
.PHONY: signoff-floorplan-bank views pictures clean

# Murphi models, outside CI
model:
	$(MAKE) -C $(ROOT)/model/murphi

# Benches
# Coverage is checked from RTL freeze on. The mutants take most of the time
# and spread over the cores that they get.
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
BENCH_JOBS   ?= 6

# The top's bench runs longest in CI, where the layout steps take eight
# cores, so it gets the seven that are left.
BENCH_JOBS_top ?= 7

bench: bench-bank bench-top

bench-bank bench-top: bench-%:
	cd $(ROOT) && $(SIGNOFF) run signoff/tbc_$*.toml --only $(BENCH_CHECKS) -j $(or $(BENCH_JOBS_$*),$(BENCH_JOBS)) --out $(CI_BUILD)/bench/tbc_$*

# Bank flow of CI, through placement, in a build folder of its own
CI_BANK_BUILD   = $(CI_BUILD)/tbc_bank
CI_BANK_SYNTH   = $(CI_BUILD)/synth/tbc_bank
CI_BANK_RESULTS = $(call BANK_RESULTS_OF,$(CI_BANK_BUILD))
CI_BANK         = BANK_BUILD=$(CI_BANK_BUILD) BANK_SYNTH_DIR=$(CI_BANK_SYNTH)

# The steps after the flow are given CI_PLACED=1 by make ci, so that they
# do not run the flow's make at the same time.
CI_PLACE = $(if $(CI_PLACED),,ci-place)

ci-place:
	$(BANK_MAKE) place-bank $(CI_BANK)

ci-flow: ci-place
	@status=0; \
	$(MAKE) --no-print-directory check-flow-bank || status=1; \
	$(BANK_MAKE) check-floorplan-bank $(CI_BANK) || status=1; \
	exit $$status

# Constraints, endpoints, macros and supplies of the placed bank
FLOW_CHECK_BUILD ?= $(CI_BANK_BUILD)
FLOW_CHECK_SYNTH ?= $(CI_BANK_SYNTH)
FLOW_CHECK_SDC   ?= $(ROOT)/constraints/tbc_bank.sdc

check-flow-bank:
	@echo "check-flow-bank: $(call BANK_RESULTS_OF,$(FLOW_CHECK_BUILD))/3_place.def with $(FLOW_CHECK_SDC)"
	@cd $(FLOW_CHECK_BUILD) && \
	  LEF_FILES="$$(sed -n 's/^\(TECH_LEF\|SC_LEF\|ADDITIONAL_LEFS\): //p' $(FLOW_CHECK_SYNTH)/settings.txt)" \
	  LIB_FILES="$$(sed -n 's/^LIB_FILES: //p' $(FLOW_CHECK_SYNTH)/settings.txt)" \
	  DEF_FILE=$(call BANK_RESULTS_OF,$(FLOW_CHECK_BUILD))/3_place.def SDC_FILE=$(FLOW_CHECK_SDC) \
	  LOG_DIR=$(FLOW_CHECK_BUILD)/logs/asap7/tbc_bank/base \
	  $(VIEW_EXE) -exit -no_splash $(ROOT)/scripts/check_flow.tcl > $(FLOW_CHECK_BUILD)/check_flow.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|[0-9]+ passed)|rror' $(FLOW_CHECK_BUILD)/check_flow.log; exit $$status

# Equivalence of the placed bank's netlist with its RTL
CI_EQUIV = EQUIV_SYNTH_DIR=$(CI_BANK_SYNTH) EQUIV_RESULTS=$(CI_BANK_RESULTS) EQUIV_BUILD=$(BUILD)/equiv/tbc_bank

ci-equiv: $(CI_PLACE)
	$(MAKE) --no-print-directory equiv-bank $(CI_EQUIV)

# Early sign-off of each level: the placed bank, and the top's synthesized
# netlist. The top reads the bank's views from CI_BANK_VIEWS, which make ci
# builds with the bank's views-bank.
CI_BANK_VIEWS ?= $(CI_BANK_RESULTS)
CI_TOP_BUILD   = $(CI_BUILD)/tbc_top

ci-early: early-bank early-top

early-bank: $(CI_PLACE)
	cd $(ROOT) && $(SIGNOFF) run signoff/tbc_bank.toml --early $(CI_BANK_RESULTS)/3_place.def \
	  -j $(SIGNOFF_JOBS) --out $(CI_BUILD)/early/tbc_bank

early-top:
	$(TOP_MAKE) synth-top TOP_BUILD=$(CI_TOP_BUILD) BANK_VIEWS=$(CI_BANK_VIEWS)
	cd $(ROOT) && $(SIGNOFF) run signoff/tbc_top.toml --early $(CI_TOP_BUILD)/synth/tbc_top.v \
	  -D bank_views=$(CI_BANK_VIEWS) -j $(SIGNOFF_JOBS) --out $(CI_BUILD)/early/tbc_top

# Each check must fail once on a bad input: the flow check on a copy of the
# bank's SDC with scan_en misspelt, and the equivalence check on a netlist
# with one gate changed.
check-faults: $(CI_PLACE)
	mkdir -p $(CI_BUILD)/faults
	sed 's/\<scan_en\>/scan_enable/g' $(ROOT)/constraints/tbc_bank.sdc > $(CI_BUILD)/faults/tbc_bank_misspelt.sdc
	! $(MAKE) --no-print-directory check-flow-bank FLOW_CHECK_SDC=$(CI_BUILD)/faults/tbc_bank_misspelt.sdc \
	  > $(CI_BUILD)/faults/check_flow.log 2>&1
	grep -E '^FAIL constraints match: .*scan_enable' $(CI_BUILD)/faults/check_flow.log
	test -s $(BUILD)/equiv/tbc_bank/net/tbc_bank.v || $(MAKE) --no-print-directory equiv-bank $(CI_EQUIV)
	$(MAKE) --no-print-directory equiv-fault-bank $(CI_EQUIV)

# Steps of a run, each with its log, result and time. A step always
# finishes, so that the steps after it still run, and its result goes into
# its own file. A step without a result counts as failed.
STEPS_OF = $(CI_BUILD)/$(1)-steps

# $(1) run, $(2) step, $(3) command, $(4) steps before it
define run_step
.PHONY: $(1)-step-$(2)
$(1)-step-$(2): $(addprefix $(1)-step-,$(4))
	@mkdir -p $(call STEPS_OF,$(1))
	@echo "$(2): started at $$$$(date +%H:%M:%S)"
	@start=$$$$(date +%s); \
	if ( $(3) ) < /dev/null > $(call STEPS_OF,$(1))/$(2).log 2>&1; then result=passed; else result=failed; fi; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	echo "$$$$result $$$$seconds" > $(call STEPS_OF,$(1))/$(2).result; \
	echo "$(2): $$$$result after $$$$seconds s, log $(call STEPS_OF,$(1))/$(2).log"; \
	if [ $$$$result = failed ]; then \
	  { grep -E '$(STEP_PROBLEMS)' $(call STEPS_OF,$(1))/$(2).log || tail -n 10 $(call STEPS_OF,$(1))/$(2).log; } | \
	  tail -n 30 | sed 's/^/  $(2)| /'; fi
endef

# Lines of a failed step's log that are shown
STEP_PROBLEMS = FAIL|ERROR|[Ee]rror|fail |\*\*\*

# $(1) run, $(2) its steps
define run_summary
@passed=0; failed=0; \
for step in $(2); do \
  if [ -f $(call STEPS_OF,$(1))/$$step.result ]; then read result seconds < $(call STEPS_OF,$(1))/$$step.result; \
  else result=failed; seconds=-; fi; \
  printf '%-20s %-7s %6s s\n' $$step $$result $$seconds; \
  if [ $$result = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
done; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

SUBMAKE = $(MAKE) --no-print-directory

# CI: the benches run beside the layout steps, CI_PARALLEL steps at a time.
# Each bench takes its BENCH_JOBS cores, and the layout steps up to eight.
CI_PARALLEL ?= 3
CI_STEPS = flow bench-bank bench-top equiv early-bank bank-views early-top

# The layout steps run one after the other, because every call of the
# bank's flow rewrites the settings file that the equivalence job reads. The
# top's synthesis needs the bank's LEF and timing views, so the bank is
# finished after its checks, and the top's early run comes last.
$(eval $(call run_step,ci,flow,$(SUBMAKE) ci-flow))
$(eval $(call run_step,ci,bench-bank,$(SUBMAKE) bench-bank))
$(eval $(call run_step,ci,bench-top,$(SUBMAKE) bench-top))
$(eval $(call run_step,ci,equiv,$(SUBMAKE) ci-equiv CI_PLACED=1,flow))
$(eval $(call run_step,ci,early-bank,$(SUBMAKE) early-bank CI_PLACED=1,equiv))
$(eval $(call run_step,ci,bank-views,$(BANK_MAKE) views-bank $(CI_BANK),early-bank))
$(eval $(call run_step,ci,early-top,$(SUBMAKE) early-top,bank-views))

ci:
	@rm -rf $(call STEPS_OF,ci)
	@$(SUBMAKE) -j $(CI_PARALLEL) $(addprefix ci-step-,$(CI_STEPS)) || true
	$(call run_summary,ci,$(CI_STEPS))

# Sign-off: every level from its sources to GDS, the sign-off command on
# each level in turn, and the project's own checks. It goes on past a
# failure, so that one run lists all that is left to do.
TOP_FINISH ?= finish-top gds-top

# The project's own sign-off checks, each a make target that fails when its
# check fails, beside a run on a bad input that must fail
OWN_CHECKS = four-state targets scan-chains gate-sims flat-timing

signoff-check-four-state: ; $(SUBMAKE) -k xcheck-bank xcheck-top xcheck-fault
signoff-check-targets: ; $(SUBMAKE) -k check-targets check-targets-fault
signoff-check-scan-chains: ; $(TOP_MAKE) -k check-scan-top check-scan-top-fault
signoff-check-flat-timing: ; $(SUBMAKE) -k flat-timing flat-timing-fault
signoff-check-gate-sims: ; $(SUBMAKE) -k scan-sim-bank scan-sim-top bist-sim-top scan-sim-fault bist-sim-fault

signoff-build-bank:
	$(BANK_MAKE) views-bank

signoff-build-top:
	$(TOP_MAKE) $(TOP_FINISH)

# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
SIGNOFF_ARGS ?=

signoff-bank signoff-top: signoff-%:
	cd $(ROOT) && $(SIGNOFF) run signoff/tbc_$*.toml $(SIGNOFF_ARGS)

signoff-floorplan-bank:
	$(BANK_MAKE) -k check-floorplan-bank check-floorplan-bank-fault BANK_CHECK_DEF=$(call BANK_RESULTS_OF,$(BUILD)/tbc_bank)/6_final.def

SIGNOFF_STEPS = build-bank build-top bank top floorplan-bank $(OWN_CHECKS)

$(eval $(call run_step,signoff,build-bank,$(SUBMAKE) signoff-build-bank))
$(eval $(call run_step,signoff,build-top,$(SUBMAKE) signoff-build-top,build-bank))
$(eval $(call run_step,signoff,bank,$(SUBMAKE) signoff-bank,build-top))
$(eval $(call run_step,signoff,top,$(SUBMAKE) signoff-top,bank))
$(eval $(call run_step,signoff,floorplan-bank,$(SUBMAKE) signoff-floorplan-bank,top))
$(foreach check,$(OWN_CHECKS),$(eval $(call run_step,signoff,$(check),$(SUBMAKE) signoff-check-$(check),top)))

signoff:
	@rm -rf $(call STEPS_OF,signoff)
	@$(SUBMAKE) -j 1 $(addprefix signoff-step-,$(SIGNOFF_STEPS)) || true
	$(call run_summary,signoff,$(SIGNOFF_STEPS))

# Hand-off views, copied from the flow's results of both levels
HANDOFF      = $(BUILD)/handoff
BANK_RESULTS = $(call BANK_RESULTS_OF,$(BUILD)/tbc_bank)
TOP_RESULTS  = $(call TOP_RESULTS_OF,$(BUILD)/tbc_top)

# result:hand-off name
HANDOFF_FILES = \
  $(BANK_RESULTS)/6_final.gds:tbc_bank/tbc_bank.gds \
  $(BANK_RESULTS)/tbc_bank.lef:tbc_bank/tbc_bank.lef \
  $(BANK_RESULTS)/tbc_bank_slow.lib:tbc_bank/tbc_bank_slow.lib \
  $(BANK_RESULTS)/tbc_bank_typ.lib:tbc_bank/tbc_bank_typ.lib \
  $(BANK_RESULTS)/tbc_bank_fast.lib:tbc_bank/tbc_bank_fast.lib \
  $(BANK_RESULTS)/6_final.v:tbc_bank/tbc_bank.v \
  $(BANK_RESULTS)/6_final.spef:tbc_bank/tbc_bank.spef \
  $(BANK_RESULTS)/6_final.sdc:tbc_bank/tbc_bank.sdc \
  $(BANK_RESULTS)/3_1_scan.def:tbc_bank/tbc_bank_scan.def \
  $(TOP_RESULTS)/6_final.gds:tbc_top/tbc_top.gds \
  $(TOP_RESULTS)/6_final.v:tbc_top/tbc_top.v \
  $(TOP_RESULTS)/6_final.spef:tbc_top/tbc_top.spef \
  $(TOP_RESULTS)/6_final.sdc:tbc_top/tbc_top.sdc \
  $(TOP_RESULTS)/3_1_scan.def:tbc_top/tbc_top_scan.def \
  $(foreach level,tbc_bank tbc_top,$(foreach mode,func shift capture bist, \
    $(ROOT)/constraints/$(level)/$(mode).sdc:$(level)/sdc/$(mode).sdc))

views:
	@missing=0; \
	for pair in $(HANDOFF_FILES); do \
	  test -s $${pair%%:*} || { echo "views: missing $${pair%%:*}"; missing=1; }; \
	done; \
	if [ $$missing = 1 ]; then echo "views: the flow has not made these yet (make signoff builds both levels)"; exit 1; fi
	rm -rf $(HANDOFF)
	@for pair in $(HANDOFF_FILES); do \
	  mkdir -p $$(dirname $(HANDOFF)/$${pair#*:}) && cp $${pair%%:*} $(HANDOFF)/$${pair#*:} || exit 1; \
	done
	@cd $(HANDOFF) && find . -type f | sort

# Pictures of both routed levels for the README (doc/images), drawn from
# the final DEFs at 0.25 um a pixel for the bank and 0.8 um for the top
pictures:
	mkdir -p $(ROOT)/doc/images
	cd $(BUILD) && QT_QPA_PLATFORM=offscreen \
	  LEF_FILES="$$(sed -n 's/^\(TECH_LEF\|SC_LEF\|ADDITIONAL_LEFS\): //p' $(BUILD)/synth/tbc_bank/settings.txt)" \
	  DEF_FILE=$(BUILD)/tbc_bank/results/asap7/tbc_bank/base/6_final.def \
	  IMAGE_FILE=$(ROOT)/doc/images/tbc_bank.png IMAGE_RESOLUTION=0.25 \
	  $(VIEW_EXE) -exit -no_splash $(ROOT)/scripts/doc_picture.tcl > $(BUILD)/doc_picture_bank.log 2>&1
	cd $(BUILD) && QT_QPA_PLATFORM=offscreen \
	  LEF_FILES="$$(for name in TECH_LEF SC_LEF ADDITIONAL_LEFS; do sed -n "s/^$$name: //p" $(BUILD)/tbc_top/keys/settings.txt; done)" \
	  DEF_FILE=$(BUILD)/tbc_top/results/asap7/tbc_top/base/6_final.def \
	  IMAGE_FILE=$(ROOT)/doc/images/tbc_top.png IMAGE_RESOLUTION=0.8 \
	  $(VIEW_EXE) -exit -no_splash $(ROOT)/scripts/doc_picture.tcl > $(BUILD)/doc_picture_top.log 2>&1
	test -s $(ROOT)/doc/images/tbc_bank.png && test -s $(ROOT)/doc/images/tbc_top.png

# Everything that make builds, but not the build folder itself, which may
# be a link
clean:
	rm -rf $(CI_BUILD) $(BUILD)/equiv $(BUILD)/handoff \
	  $(BUILD)/synth $(BUILD)/tbc_bank $(BUILD)/tbc_top $(BUILD)/signoff $(BUILD)/xcheck $(BUILD)/targets $(BUILD)/gatesim $(BUILD)/flat
	$(MAKE) -C $(ROOT)/model/murphi clean
