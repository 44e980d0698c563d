# ----------------------------------------------------------------------------
# model.mk - Murphi protocol models of zts, checked with rumur
# ----------------------------------------------------------------------------

MODEL_BUILD   := $(abspath $(BUILD))/model
MODEL_TIMEOUT := 300
MODEL_RUMUR   := rumur --threads 1 --pack-state off --quiet
MODEL_CC      := cc -O3 -mcx16

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each run is a copy of a model with one constant changed: the model file,
# the line as it stands, the line as the run has it, and for a run that must
# fail the message that it must fail with.
MODEL_PASS := messages_fills messages_writebacks messages_flush pipeline \
              pipeline_one_entry
MODEL_FAIL := messages_cleared_hold messages_ack_format messages_miss_fetch \
              messages_flush_fetch messages_flush_probe pipeline_replay \
              pipeline_insert_done pipeline_reuse

messages_fills_model      := messages
messages_fills_from       := CONFIGURATION  : 1;
messages_fills_to         := CONFIGURATION  : 1;

messages_writebacks_model := messages
messages_writebacks_from  := CONFIGURATION  : 1;
messages_writebacks_to    := CONFIGURATION  : 2;

# The flush runs with no probe made while it runs, as the design drops them;
# messages_flush_probe keeps probing and must fail.
messages_flush_model      := messages
messages_flush_from       := CONFIGURATION  : 1; FLUSH_HOLDS_PROBES : false;
messages_flush_to         := CONFIGURATION  : 3; FLUSH_HOLDS_PROBES : true;

pipeline_model            := pipeline
pipeline_from             := READ_REPLAY         : true;
pipeline_to               := READ_REPLAY         : true;

# With one entry, the only size at which an entry is taken at the edge that
# frees it
pipeline_one_entry_model  := pipeline
pipeline_one_entry_from   := ENTRIES        : 2;
pipeline_one_entry_to     := ENTRIES        : 1;

# Review case 1: a format-0 fill that skips the write-back holds
messages_cleared_hold_model  := messages
messages_cleared_hold_from   := HOLD_CLEARED_FILLS : true;
messages_cleared_hold_to     := HOLD_CLEARED_FILLS : false;
messages_cleared_hold_expect := write-back copies data that is not the victim

# Review case 1: a held fill that keeps the format read at allocation
messages_ack_format_model  := messages
messages_ack_format_from   := FORMAT_FROM_ACK    : true;
messages_ack_format_to     := FORMAT_FROM_ACK    : false;
messages_ack_format_expect := cleared fill of a tile that has data

# Review case 4: a miss that leaves its fetch to the probes
messages_miss_fetch_model  := messages
messages_miss_fetch_from   := MISS_STARTS_FETCH  : true;
messages_miss_fetch_to     := MISS_STARTS_FETCH  : false;
messages_miss_fetch_expect := deadlock

# Review case 3: a flush that ends with a fetch in flight
messages_flush_fetch_model  := messages
messages_flush_fetch_from   := FLUSH_WAITS_FETCH  : true;  CONFIGURATION  : 1; FLUSH_HOLDS_PROBES : false;
messages_flush_fetch_to     := FLUSH_WAITS_FETCH  : false; CONFIGURATION  : 3; FLUSH_HOLDS_PROBES : true;
messages_flush_fetch_expect := invariant "cached formats are current" failed

# Open: the flush of the design as built, whose probes go on while the
# metadata words are cleared
messages_flush_probe_model  := messages
messages_flush_probe_from   := CONFIGURATION  : 1;
messages_flush_probe_to     := CONFIGURATION  : 3;
messages_flush_probe_expect := invariant "cached formats are current" failed

# DR-02: no read replay after a tag write
pipeline_replay_model  := pipeline
pipeline_replay_from   := READ_REPLAY         : true;
pipeline_replay_to     := READ_REPLAY         : false;
pipeline_replay_expect := invariant "the compare stage holds the current word" failed

# DR-01: a record moved into the window without the done channel
pipeline_insert_done_model  := pipeline
pipeline_insert_done_from   := INSERT_APPLIES_DONE : true;
pipeline_insert_done_to     := INSERT_APPLIES_DONE : false;
pipeline_insert_done_expect := invariant "a pending lane waits on its own fill" failed

# DR-01: a new fill's result that takes the done channel in the cycle
# after its entry was taken at the edge that freed it
pipeline_reuse_model  := pipeline
pipeline_reuse_from   := ENTRIES        : 2; REUSE_IGNORES_DONE  : true;
pipeline_reuse_to     := ENTRIES        : 1; REUSE_IGNORES_DONE  : false;
pipeline_reuse_expect := token before the fill of its tile is complete

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: model model-runs

# One run at a time, single-threaded, whatever -j the caller gave.
model:
	@$(MAKE) --no-print-directory -j1 model-runs
	@cat $(MODEL_PASS:%=$(MODEL_BUILD)/%.result) $(MODEL_FAIL:%=$(MODEL_BUILD)/%.result)

model-runs: $(MODEL_BUILD)/rumur.version
	@$(MAKE) --no-print-directory -j1 $(MODEL_PASS:%=$(MODEL_BUILD)/%.pass) $(MODEL_FAIL:%=$(MODEL_BUILD)/%.fail)

$(MODEL_BUILD)/rumur.version:
	@mkdir -p $(MODEL_BUILD)
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	rumur --version > $@

# Copy of the model with its constants set, one line for each pair. The copy
# is refused when a line to change is not found.
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.run

$(MODEL_BUILD)/%.m: model/messages.m model/pipeline.m mk/model.mk $(MODEL_BUILD)/rumur.version
	@cp model/$($*_model).m $@.edit
	@from='$($*_from)'; to='$($*_to)'; \
	while [ -n "$$from" ]; do \
	    old=$${from%%;*}\;; new=$${to%%;*}\;; \
	    old=$${old# }; new=$${new# }; \
	    grep -qF "  $$old" $@.edit || { echo "$@: no line '$$old' in model/$($*_model).m"; exit 1; }; \
	    sed -i "s/^  $$old\$$/  $$new/" $@.edit; \
	    grep -qF "  $$new" $@.edit || { echo "$@: '$$new' not set"; exit 1; }; \
	    from=$${from#*;}; to=$${to#*;}; \
	    from=$${from# }; to=$${to# }; \
	done
	@mv $@.edit $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%.run: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# A run passes when the verifier ends within the time limit and reports no
# error. Its states and seconds are kept in its result line.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.run
	@rm -f $@ $(MODEL_BUILD)/$*.result
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_BUILD)/$*.log | awk '{print $$1}'); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log || [ -z "$$states" ]; then \
	    printf '%-26s FAIL  status %s after %s s, see %s\n' $* $$status $$seconds $(MODEL_BUILD)/$*.log | tee $(MODEL_BUILD)/$*.result; \
	    exit 1; fi; \
	printf '%-26s pass  %10s states %5s s\n' $* $$states $$seconds > $(MODEL_BUILD)/$*.result; \
	touch $@

# A run of a settlement taken out must find its counterexample, and only
# that one, within the time limit.
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.run
	@rm -f $@ $(MODEL_BUILD)/$*.result
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -qF '$($*_expect)' $(MODEL_BUILD)/$*.log; then \
	    printf '%-26s FAIL  counterexample not found (status %s), see %s\n' $* $$status $(MODEL_BUILD)/$*.log | tee $(MODEL_BUILD)/$*.result; \
	    exit 1; fi; \
	steps=$$(grep -cE '^(Rule|Startstate) ' $(MODEL_BUILD)/$*.log); \
	printf '%-26s found %s (%s steps, %s s)\n' $* '$($*_expect)' $$steps $$seconds > $(MODEL_BUILD)/$*.result; \
	touch $@
