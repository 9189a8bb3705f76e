# Murphi models of the fill link and the bank pipeline

BUILD ?= ../../build/murphi
RUMUR ?= rumur
CC = cc
CFLAGS = -O2 -mcx16
LDLIBS = -lpthread

CHECKS = fill_link fill_link_repeat bank_pipeline bank_pipeline_stall
COUNTEREXAMPLES = fill_link_clear_on_allocation fill_link_miss_port_kept \
	fill_link_count_every_last_beat fill_link_clear_without_beat_0 \
	bank_pipeline_unclaimed_slots bank_pipeline_no_forward \
	bank_pipeline_early_free bank_pipeline_blocked_replay

# each run is a copy of one model with some constants changed
MODEL_fill_link = fill_link
MODEL_fill_link_repeat = fill_link
EDIT_fill_link_repeat = -e 's/^  REPEATS : 0;/  REPEATS : 1;/' -e 's/^  FABRIC_RESETS : 1;/  FABRIC_RESETS : 0;/' \
	-e 's/^  INVALIDATES : 2;/  INVALIDATES : 1;/'
MODEL_bank_pipeline = bank_pipeline
MODEL_bank_pipeline_stall = bank_pipeline
EDIT_bank_pipeline_stall = -e 's/^  POOL : 3;/  POOL : 2;/' -e 's/^  POOL_CAP : 2;/  POOL_CAP : 1;/' \
	-e 's/PORT_0_CAN_STALL : false/PORT_0_CAN_STALL : true/'

MODEL_fill_link_clear_on_allocation = fill_link
EDIT_fill_link_clear_on_allocation = -e 's/CLEAR_BUFFER_ON_ALLOCATION : false/CLEAR_BUFFER_ON_ALLOCATION : true/'
MODEL_fill_link_miss_port_kept = fill_link
EDIT_fill_link_miss_port_kept = -e 's/LINK_DOWN_RESETS_MISS_PORT : true/LINK_DOWN_RESETS_MISS_PORT : false/'
MODEL_fill_link_count_every_last_beat = fill_link
EDIT_fill_link_count_every_last_beat = $(EDIT_fill_link_repeat) \
	-e 's/COUNT_EVERY_LAST_BEAT : false/COUNT_EVERY_LAST_BEAT : true/'
MODEL_fill_link_clear_without_beat_0 = fill_link
EDIT_fill_link_clear_without_beat_0 = $(EDIT_fill_link_repeat) \
	-e 's/CLEAR_ONLY_IF_SET_AT_BEAT_0 : true/CLEAR_ONLY_IF_SET_AT_BEAT_0 : false/'
MODEL_bank_pipeline_unclaimed_slots = bank_pipeline
EDIT_bank_pipeline_unclaimed_slots = -e 's/READY_COUNTS_CLAIMS : true/READY_COUNTS_CLAIMS : false/'
MODEL_bank_pipeline_no_forward = bank_pipeline
EDIT_bank_pipeline_no_forward = -e 's/FORWARD_MERGED_WORD : true/FORWARD_MERGED_WORD : false/'
MODEL_bank_pipeline_early_free = bank_pipeline
EDIT_bank_pipeline_early_free = -e 's/FREE_AFTER_COMPARE : true/FREE_AFTER_COMPARE : false/'
MODEL_bank_pipeline_blocked_replay = bank_pipeline
EDIT_bank_pipeline_blocked_replay = $(EDIT_bank_pipeline_stall) \
	-e 's/REPLAY_PASSES_BLOCKED_PORT : true/REPLAY_PASSES_BLOCKED_PORT : false/'

# the fill link has no clock, so a state without a successor is a deadlock;
# the pipeline always has a next cycle and checks progress itself
RUMURFLAGS_fill_link = --deadlock-detection stuck
RUMURFLAGS_bank_pipeline = --deadlock-detection off

.PHONY: all counterexamples clean
.SECONDEXPANSION:
.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%.bin

all: $(addprefix $(BUILD)/,$(addsuffix .pass,$(CHECKS)))

counterexamples: $(addprefix $(BUILD)/,$(addsuffix .fail,$(COUNTEREXAMPLES)))

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: $$(MODEL_$$*).m | $(BUILD)
	sed -e '' $(EDIT_$*) $< > $@
	if [ -n "$(strip $(EDIT_$*))" ] && cmp -s $< $@; then echo '$*: no constant changed'; rm -f $@; exit 1; fi

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS_$(MODEL_$*)) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# a check passes only when the verifier exits 0 and says so
$(BUILD)/%.pass: $(BUILD)/%.bin FORCE
	rm -f $@
	/usr/bin/time -f '$* took %e s' $< > $(BUILD)/$*.log 2>&1 || { grep -A3 'error trace for' $(BUILD)/$*.log; tail -n 5 $(BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -n 1
	tail -n 1 $(BUILD)/$*.log
	touch $@

# a counterexample run must end in an error trace
$(BUILD)/%.fail: $(BUILD)/%.bin FORCE
	rm -f $@
	if $< > $(BUILD)/$*.log 2>&1; then echo '$*: no counterexample found'; exit 1; fi
	grep -m 1 -A2 -e 'error trace for' -e 'violated' $(BUILD)/$*.log | grep -m 1 -e 'failed' -e 'violated'
	touch $@

FORCE:

clean:
	rm -rf $(BUILD)
