# Protocol models

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

RUMUR ?= rumur
CC := cc
CFLAGS := -std=c11 -O2 -mcx16
BUILD := ../build/model
TIME_LIMIT := 300

# Two threads for the proofs; one for the variants, so that their
# counterexamples come out the same on every run.
CHECK_FLAGS := --threads 2 --deadlock-detection stuck
VARIANT_FLAGS := --threads 1 --deadlock-detection stuck

.PHONY: all messages pipeline pipeline-race merge-race block-race gap-race share-race check-tools

all: messages pipeline pipeline-race merge-race block-race gap-race share-race

check-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "model: C compiler $(CC) not found"; exit 1; }

$(BUILD):
	mkdir -p $@

# Sources and variants

$(BUILD)/tpoh_messages.m: tpoh_messages.m | $(BUILD)
	cp $< $@

$(BUILD)/tpoh_pipeline.m: tpoh_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/tpoh_pipeline_no_forward.m: tpoh_pipeline.m | $(BUILD)
	sed 's/^  FORWARD_PORT_B : true;/  FORWARD_PORT_B : false;/' $< > $@
	grep -q '^  FORWARD_PORT_B : false;' $@

$(BUILD)/tpoh_pipeline_no_wait.m: tpoh_pipeline.m | $(BUILD)
	sed 's/^  DRAIN_WAITS_FOR_MERGE : true;/  DRAIN_WAITS_FOR_MERGE : false;/' $< > $@
	grep -q '^  DRAIN_WAITS_FOR_MERGE : false;' $@

$(BUILD)/tpoh_pipeline_block_r1.m: tpoh_pipeline.m | $(BUILD)
	sed 's/^  BLOCK_STAGE : 0;/  BLOCK_STAGE : 1;/' $< > $@
	grep -q '^  BLOCK_STAGE : 1;' $@

$(BUILD)/tpoh_pipeline_gap5.m: tpoh_pipeline.m | $(BUILD)
	sed 's/^  MIN_GAP : 6;/  MIN_GAP : 5;/' $< > $@
	grep -q '^  MIN_GAP : 5;' $@

$(BUILD)/tpoh_pipeline_no_share.m: tpoh_pipeline.m | $(BUILD)
	sed 's/^  SHARE_WRITE_BACK : true;/  SHARE_WRITE_BACK : false;/' $< > $@
	grep -q '^  SHARE_WRITE_BACK : false;' $@

# Verifiers

$(BUILD)/tpoh_messages.c $(BUILD)/tpoh_pipeline.c: $(BUILD)/%.c: $(BUILD)/%.m | check-tools
	@echo "model: generating the verifier of $*"
	$(RUMUR) $(CHECK_FLAGS) --output $@ $<

$(BUILD)/tpoh_pipeline_%.c: $(BUILD)/tpoh_pipeline_%.m | check-tools
	@echo "model: generating the verifier of variant $*"
	$(RUMUR) $(VARIANT_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	@echo "model: compiling $*"
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Proofs: any violation, crash or time-out fails

messages pipeline: %: $(BUILD)/tpoh_%.bin check-tools
	@echo "model: checking tpoh_$@ (limit $(TIME_LIMIT) s, log in $(BUILD)/tpoh_$@.log)"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/tpoh_$@.log 2>&1; status=$$?; \
	echo "model: tpoh_$@ took $$(( $$(date +%s) - start )) s"; \
	sed -n '/^Status/,$$p' $(BUILD)/tpoh_$@.log | grep -v '^$$'; \
	if [ $$status -ne 0 ]; then echo "model: tpoh_$@ FAILED (exit $$status)"; exit 1; fi; \
	grep -q 'No error found' $(BUILD)/tpoh_$@.log || { echo "model: tpoh_$@ gave no verdict"; exit 1; }; \
	echo "model: tpoh_$@ passed"

# Variants: each must fail with its own violation

pipeline-race: VARIANT := no_forward
pipeline-race: EXPECT := read misses an update accepted into the queue before it
merge-race: VARIANT := no_wait
merge-race: EXPECT := newest value wins
block-race: VARIANT := block_r1
block-race: EXPECT := port A samples the word that port B writes on the same edge
gap-race: VARIANT := gap5
gap-race: EXPECT := port A samples the word that port B writes on the same edge
share-race: VARIANT := no_share
share-race: EXPECT := waits past a port B word it could use

pipeline-race: $(BUILD)/tpoh_pipeline_no_forward.bin check-tools
merge-race: $(BUILD)/tpoh_pipeline_no_wait.bin check-tools
block-race: $(BUILD)/tpoh_pipeline_block_r1.bin check-tools
gap-race: $(BUILD)/tpoh_pipeline_gap5.bin check-tools
share-race: $(BUILD)/tpoh_pipeline_no_share.bin check-tools

pipeline-race merge-race block-race gap-race share-race:
	@echo "model: variant $(VARIANT) must show: $(EXPECT)"
	@log=$(BUILD)/tpoh_pipeline_$(VARIANT).log; \
	timeout $(TIME_LIMIT) $< > $$log 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then echo "model: variant $(VARIANT) exit $$status, expected a violation"; exit 1; fi; \
	grep -qF '$(EXPECT)' $$log || { echo "model: variant $(VARIANT) failed for another reason, see $$log"; exit 1; }; \
	echo "model: variant $(VARIANT) shows the race as expected, trace in $$log"
