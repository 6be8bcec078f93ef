# Protocol models

BUILD ?= ../build/model
RUMUR ?= rumur
THREADS ?= 2
TIME_LIMIT ?= 300
RUMUR_FLAGS = --threads $(THREADS) --pack-state off --colour off

# Each run is a model file with some constants overridden
SOURCE_messages = vlsu_messages.m
SET_messages =
SOURCE_pipeline = vlsu_pipeline.m
SET_pipeline =
SOURCE_pipeline_slots3 = vlsu_pipeline.m
SET_pipeline_slots3 = LOAD_SLOTS=3

# Operation counters wrapping at 3 bits, with the dispatch stop at a span of 3
SOURCE_pipeline_wrap = vlsu_pipeline.m
SET_pipeline_wrap = COUNTER_MODULUS=8

# A third store slot lets a finished store wait with its drain condition true behind a full output queue while
# loads pass it, which is the case the kept condition is for. With two slots every buffered beat fits in the queue.
SOURCE_pipeline_wrap_store_slots3 = vlsu_pipeline.m
SET_pipeline_wrap_store_slots3 = COUNTER_MODULUS=8 STORE_SLOTS=3

MODELS = messages pipeline pipeline_slots3 pipeline_wrap pipeline_wrap_store_slots3

# Seeded faults and the report that shows each was found
FAULTS = \
  messages_fault1 messages_fault2 messages_fault3 messages_fault4 messages_fault5 messages_fault6 \
  pipeline_fault1 pipeline_fault2 pipeline_fault3 pipeline_fault4 pipeline_fault5 pipeline_fault6 \
  pipeline_fault7 pipeline_wrap_fault8 pipeline_wrap_fault9

SET_messages_fault1 = FAULT=1
SET_messages_fault2 = FAULT=2
SET_messages_fault3 = FAULT=3
SET_messages_fault4 = FAULT=4
SET_messages_fault5 = FAULT=5
SET_messages_fault6 = FAULT=6
SET_pipeline_fault1 = FAULT=1
SET_pipeline_fault2 = FAULT=2
SET_pipeline_fault3 = FAULT=3
SET_pipeline_fault4 = FAULT=4
SET_pipeline_fault5 = FAULT=5
SET_pipeline_fault6 = FAULT=6 LOAD_SLOTS=3
SET_pipeline_fault7 = FAULT=7
SET_pipeline_wrap_fault8 = FAULT=8 COUNTER_MODULUS=8
# One register keeps this run inside the time limit. Each of its traces is also one of pipeline_wrap_store_slots3.
SET_pipeline_wrap_fault9 = FAULT=9 COUNTER_MODULUS=8 STORE_SLOTS=3 REGS=1
FOUND_messages_fault1 = does not await it|id still outstanding
FOUND_messages_fault2 = store reads a register other than
FOUND_messages_fault3 = newest older
FOUND_messages_fault4 = no deadlock
FOUND_messages_fault5 = no deadlock
FOUND_messages_fault6 = load reads a line other than
FOUND_pipeline_fault1 = deadlock
FOUND_pipeline_fault2 = deadlock
FOUND_pipeline_fault3 = store reads a register other than
FOUND_pipeline_fault4 = deadlock
FOUND_pipeline_fault5 = newest older|one line accepted in one cycle
FOUND_pipeline_fault6 = read in the cycle it is written
FOUND_pipeline_fault7 = load reads a line other than
FOUND_pipeline_wrap_fault8 = load reads a line other than
FOUND_pipeline_wrap_fault9 = deadlock

source = $(or $(SOURCE_$(1)),$(if $(findstring messages_fault,$(1)),vlsu_messages.m,vlsu_pipeline.m))

.PHONY: all faults rumur clean $(MODELS:%=run-%) $(FAULTS:%=run-%)
.SECONDARY:
.DELETE_ON_ERROR:
.SECONDEXPANSION:

all: $(MODELS:%=run-%)

faults: $(FAULTS:%=run-%)

# Install the checker where it is missing
rumur:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "rumur not found, installing it"; apt-get update && apt-get install -y rumur; }
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "rumur is still missing"; exit 1; }

# Write the model with its constants set
$(BUILD)/%.m: $$(call source,$$*)
	@mkdir -p $(BUILD)
	cp $< $@.tmp
	@for setting in $(SET_$*); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  grep -q "^  $$name: .*;" $@.tmp || { echo "constant $$name not found in $<"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $@.tmp; \
	  echo "$*: $$name = $$value"; \
	done
	mv $@.tmp $@

$(BUILD)/%.c: $(BUILD)/%.m | rumur
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run a model: it passes with no error found within the time limit
$(MODELS:%=run-%): run-%: $(BUILD)/%.verifier
	@echo "model $*: checking with $(THREADS) threads, limit $(TIME_LIMIT) s"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E "states, .* rules fired" $(BUILD)/$*.log | sed "s/^[[:space:]]*/model $*: /"; \
	grep -E "cover .* hit" $(BUILD)/$*.log | sed "s/^[[:space:]]*/model $*: /"; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, time limit reached"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -E -A3 "error trace for|not hit" $(BUILD)/$*.log; \
	  echo "model $*: FAIL, see $(BUILD)/$*.log"; exit 1; fi; \
	echo "model $*: PASS"

# Run a seeded fault: it passes when the expected counterexample is reported
$(FAULTS:%=run-%): run-%: $(BUILD)/%.verifier
	@echo "fault $*: checking"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "fault $*: FAIL, time limit reached"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -A2 "error trace for" $(BUILD)/$*.log | grep -q -E "$(FOUND_$*)"; then \
	  echo "fault $*: FAIL, no counterexample for \"$(FOUND_$*)\", see $(BUILD)/$*.log"; exit 1; fi; \
	grep -A2 "error trace for" $(BUILD)/$*.log | tail -1 | sed "s/^[[:space:]]*/fault $*: found: /"; \
	echo "fault $*: PASS"

clean:
	rm -rf $(BUILD)
