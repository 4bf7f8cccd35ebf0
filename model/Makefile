BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
CFLAGS = -O2 -mcx16 -pthread
MODELS = protocol_short protocol_pairing window_pipeline
DEADLOCKS = protocol_both_stopped

.PHONY: murphi FORCE
.SECONDARY:

murphi: $(addprefix $(BUILD)/,$(addsuffix .result,$(MODELS)) $(addsuffix .deadlock,$(DEADLOCKS)))
	@cat $^

$(BUILD):
	mkdir -p $@

# protocol runs twice, each configuration with one of the two top-side features
$(BUILD)/protocol_short.m: murphi/protocol.m | $(BUILD)
	sed 's/^  PAIRING_CHANGES: true;/  PAIRING_CHANGES: false;/' $< > $@
	grep -q '^  PAIRING_CHANGES: false;' $@

$(BUILD)/protocol_pairing.m: murphi/protocol.m | $(BUILD)
	sed 's/^  SHORT_COMMANDS: true;/  SHORT_COMMANDS: false;/' $< > $@
	grep -q '^  SHORT_COMMANDS: false;' $@

# the earlier resume rule, which waits for both partners to stop
$(BUILD)/protocol_both_stopped.m: murphi/protocol.m | $(BUILD)
	sed -e 's/^  SHORT_COMMANDS: true;/  SHORT_COMMANDS: false;/' \
	  -e 's/^  RESUME_WHILE_AHEAD_RUNS: true;/  RESUME_WHILE_AHEAD_RUNS: false;/' $< > $@
	grep -q '^  SHORT_COMMANDS: false;' $@
	grep -q '^  RESUME_WHILE_AHEAD_RUNS: false;' $@

$(BUILD)/window_pipeline.m: murphi/window_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

$(BUILD)/%.result: $(BUILD)/%.bin FORCE
	timeout 300 $< > $(BUILD)/$*.log 2>&1 || { grep -v 'thread [0-9]*:' $(BUILD)/$*.log | tail -60; echo "$*: failed or timed out"; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	echo "$*: $$(grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//')" > $@

# a failing case passes only when rumur reports the deadlock
$(BUILD)/%.deadlock: $(BUILD)/%.bin FORCE
	timeout 300 $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q '^[[:space:]]*deadlock$$' $(BUILD)/$*.log; then \
	    grep -v 'thread [0-9]*:' $(BUILD)/$*.log | tail -20; echo "$*: exit status $$status, no deadlock found"; exit 1; fi
	echo "$*: deadlock found as expected, $$(grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//')" > $@

FORCE:
