# MODEL CHECKING

model_default_goal := $(.DEFAULT_GOAL)

MODEL_BUILD := build/model
MODEL_NAMES := dfu_messages dfu_pipeline
MODEL_RUMUR := rumur --deadlock-detection stuttering

# Each of these runs switches one rule off and must fail with the message given below.
MODEL_COUNTEREXAMPLES := \
  dfu_messages-RETRY_WHEN_FULL \
  dfu_messages-KEEP_FOR_RETRIED \
  dfu_messages-HOLD_UNTIL_RELEASE \
  dfu_messages-PARTITION_DRAIN \
  dfu_messages-TAG_BARRIER_IN_PARTITIONS \
  dfu_messages-BANK_DRAIN_BEFORE_CLEAR \
  dfu_messages-BIST_DRAIN \
  dfu_messages-BIST_RELEASE_AFTER_CLEAR \
  dfu_messages-BIST_HOLD_START \
  dfu_pipeline-CANCEL_LATER_WRITE \
  dfu_pipeline-SNOOP_TRACKER_COPIES \
  dfu_pipeline-SNOOP_PIPE_COPIES \
  dfu_pipeline-CLEAR_VICTIM_VALID \
  dfu_pipeline-REFILL_FAILING_WAY \
  dfu_pipeline-HOLD_ENTRY_TO_RESPONSE

model_stale := request accepted after an acknowledgement gets old values
$(MODEL_BUILD)/dfu_messages-RETRY_WHEN_FULL.cex: MODEL_EXPECT = missing tag lookup finds the miss queue full
$(MODEL_BUILD)/dfu_messages-KEEP_FOR_RETRIED.cex: MODEL_EXPECT = retried lookup passed by more entries than the bound
$(MODEL_BUILD)/dfu_messages-HOLD_UNTIL_RELEASE.cex: MODEL_EXPECT = $(model_stale)
$(MODEL_BUILD)/dfu_messages-PARTITION_DRAIN.cex: MODEL_EXPECT = $(model_stale)
$(MODEL_BUILD)/dfu_messages-TAG_BARRIER_IN_PARTITIONS.cex: MODEL_EXPECT = $(model_stale)
$(MODEL_BUILD)/dfu_messages-BANK_DRAIN_BEFORE_CLEAR.cex: MODEL_EXPECT = $(model_stale)
$(MODEL_BUILD)/dfu_messages-BIST_DRAIN.cex: MODEL_EXPECT = descriptor fill while the engines hold the macros
$(MODEL_BUILD)/dfu_messages-BIST_RELEASE_AFTER_CLEAR.cex: MODEL_EXPECT = port open while the engines hold the macros
$(MODEL_BUILD)/dfu_messages-BIST_HOLD_START.cex: MODEL_EXPECT = engines started while still running
$(MODEL_BUILD)/dfu_pipeline-CANCEL_LATER_WRITE.cex: MODEL_EXPECT = hit returns a rejected descriptor
$(MODEL_BUILD)/dfu_pipeline-SNOOP_TRACKER_COPIES.cex: MODEL_EXPECT = tag write restores a stale way
$(MODEL_BUILD)/dfu_pipeline-SNOOP_PIPE_COPIES.cex: MODEL_EXPECT = tag write restores a stale way
$(MODEL_BUILD)/dfu_pipeline-CLEAR_VICTIM_VALID.cex: MODEL_EXPECT = hit returns a rejected descriptor
$(MODEL_BUILD)/dfu_pipeline-REFILL_FAILING_WAY.cex: MODEL_EXPECT = line valid in both ways
$(MODEL_BUILD)/dfu_pipeline-HOLD_ENTRY_TO_RESPONSE.cex: MODEL_EXPECT = line valid in both ways

model_name = $(firstword $(subst -, ,$*))
model_rule = $(lastword $(subst -, ,$*))

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass) $(MODEL_COUNTEREXAMPLES:%=$(MODEL_BUILD)/%.cex)

# full runs on four threads
$(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass): $(MODEL_BUILD)/%.pass: model/%.m model/model.mk
	@command -v rumur > /dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --threads 4 --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout 300 $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	@echo "$*: `grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1`"
	touch $@

# One thread keeps the search order, and so the first counterexample, the same from run to run.
$(MODEL_COUNTEREXAMPLES:%=$(MODEL_BUILD)/%.cex): $(MODEL_BUILD)/%.cex: $(MODEL_NAMES:%=model/%.m) model/model.mk
	@command -v rumur > /dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }
	test -n "$(MODEL_EXPECT)"
	mkdir -p $(MODEL_BUILD)
	sed "s/^  $(model_rule): true;/  $(model_rule): false;/" model/$(model_name).m > $(MODEL_BUILD)/$*.m
	grep -q "^  $(model_rule): false;" $(MODEL_BUILD)/$*.m
	$(MODEL_RUMUR) --threads 1 --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	! timeout 300 $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1
	grep -qF "$(MODEL_EXPECT)" $(MODEL_BUILD)/$*.log
	@echo "$(model_name) without $(model_rule): $(MODEL_EXPECT)"
	touch $@

.DEFAULT_GOAL := $(model_default_goal)
