# PROTOCOL MODELS
# Each run must end with the checker's own "No error found" and exit code 0.
# An error, a deadlock, a time-out or a missing tool fails the target.

MODEL_BUILD := $(or $(BUILD),build)/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CC := cc -O2 -mcx16 -pthread
MODEL_RUNS := fbc_messages_errors fbc_messages_copy fbc_front_pipe fbc_front_pipe_withdraw

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD):
	mkdir -p $@

# Message model, one run with two slices and fill errors and one with one slice and
# configuration copies. Pipeline model, one run with two slices and one with one slice,
# withdrawn requests and fill errors. Only the runs with one slice go into ring debt.
$(MODEL_BUILD)/fbc_messages_errors.m: model/fbc_messages.m | $(MODEL_BUILD)
	sed -e 's/^  CFG_COPIES: true;/  CFG_COPIES: false;/' $< > $@
	grep -q '^  CFG_COPIES: false;' $@
	grep -q '^  FILL_ERRORS: true;' $@
	grep -q '^  SLICES: 2;' $@

$(MODEL_BUILD)/fbc_messages_copy.m: model/fbc_messages.m | $(MODEL_BUILD)
	sed -e 's/^  FILL_ERRORS: true;/  FILL_ERRORS: false;/' -e 's/^  SLICES: 2;/  SLICES: 1;/' $< > $@
	grep -q '^  FILL_ERRORS: false;' $@
	grep -q '^  CFG_COPIES: true;' $@
	grep -q '^  SLICES: 1;' $@

$(MODEL_BUILD)/fbc_front_pipe.m: model/fbc_front_pipe.m | $(MODEL_BUILD)
	sed -e 's/^  WITHDRAW: true;/  WITHDRAW: false;/' -e 's/^  FILL_ERRORS: true;/  FILL_ERRORS: false;/' $< > $@
	grep -q '^  SLICES: 2;' $@
	grep -q '^  WITHDRAW: false;' $@
	grep -q '^  FILL_ERRORS: false;' $@

$(MODEL_BUILD)/fbc_front_pipe_withdraw.m: model/fbc_front_pipe.m | $(MODEL_BUILD)
	sed -e 's/^  SLICES: 2;/  SLICES: 1;/' $< > $@
	grep -q '^  SLICES: 1;' $@
	grep -q '^  WITHDRAW: true;' $@
	grep -q '^  FILL_ERRORS: true;' $@

# the message model has no clock, so only a state without any enabled rule is a deadlock
$(MODEL_BUILD)/fbc_messages_errors.c $(MODEL_BUILD)/fbc_messages_copy.c: MODEL_DEADLOCK := stuck
$(MODEL_BUILD)/fbc_front_pipe.c $(MODEL_BUILD)/fbc_front_pipe_withdraw.c: MODEL_DEADLOCK := stuttering

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection $(MODEL_DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $<

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	rm -f $@
	start=$$(date +%s); \
	status=0; \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	echo "wall time $$(( $$(date +%s) - start )) s" > $(MODEL_BUILD)/$*.time; \
	[ $$status -eq 0 ] \
	  || { tail -n 40 $(MODEL_BUILD)/$*.log; echo "model $*: failed after $$(cat $(MODEL_BUILD)/$*.time), see $(MODEL_BUILD)/$*.log"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log \
	  || { echo "model $*: no result in $(MODEL_BUILD)/$*.log"; exit 1; }
	# a model that the checker read as empty explores no state
	grep -qE '[1-9][0-9]* states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log \
	  || { echo "model $*: no state explored in $(MODEL_BUILD)/$*.log"; exit 1; }
	grep -E '[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log | tail -n 1 | tr -d '\t' > $@.tmp
	cat $(MODEL_BUILD)/$*.time >> $@.tmp
	mv $@.tmp $@
	echo "model $*: $$(tr '\n' ' ' < $@)"
