# PROTOCOL MODELS
# Each run must end with the checker's own "No error found" and exit code 0.
# An error, a deadlock, a time-out or a missing tool fails the target.

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CC := cc -O2 -mcx16 -pthread
MODEL_RUNS := fbc_messages_errors fbc_messages_copy fbc_front_pipe

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD):
	mkdir -p $@

# message model, one run with fill errors and one with configuration copies
$(MODEL_BUILD)/fbc_messages_errors.m: model/fbc_messages.m | $(MODEL_BUILD)
	sed -e 's/^  CFG_COPIES: true;/  CFG_COPIES: false;/' $< > $@
	grep -q '^  CFG_COPIES: false;' $@
	grep -q '^  FILL_ERRORS: true;' $@

$(MODEL_BUILD)/fbc_messages_copy.m: model/fbc_messages.m | $(MODEL_BUILD)
	sed -e 's/^  FILL_ERRORS: true;/  FILL_ERRORS: false;/' $< > $@
	grep -q '^  FILL_ERRORS: false;' $@
	grep -q '^  CFG_COPIES: true;' $@

$(MODEL_BUILD)/fbc_front_pipe.m: model/fbc_front_pipe.m | $(MODEL_BUILD)
	cp $< $@

# the message model has no clock, so only a state without any enabled rule is a deadlock
$(MODEL_BUILD)/fbc_messages_errors.c $(MODEL_BUILD)/fbc_messages_copy.c: MODEL_DEADLOCK := stuck
$(MODEL_BUILD)/fbc_front_pipe.c: MODEL_DEADLOCK := stuttering

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection $(MODEL_DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $<

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	rm -f $@
	start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -n 40 $(MODEL_BUILD)/$*.log; echo "model $*: failed, see $(MODEL_BUILD)/$*.log"; exit 1; }; \
	echo "wall time $$(( $$(date +%s) - start )) s" > $(MODEL_BUILD)/$*.time
	grep -q 'No error found' $(MODEL_BUILD)/$*.log \
	  || { echo "model $*: no result in $(MODEL_BUILD)/$*.log"; exit 1; }
	grep -E '[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log | tail -n 1 | tr -d '\t' > $@.tmp
	cat $(MODEL_BUILD)/$*.time >> $@.tmp
	mv $@.tmp $@
	echo "model $*: $$(tr '\n' ' ' < $@)"
