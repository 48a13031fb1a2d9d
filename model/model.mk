# Protocol models of the connection table, run outside CI

MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model
model: $(MODEL_BUILD)/qrr_messages.pass $(MODEL_BUILD)/qrr_bank_pipeline.pass

# The message model ends in a state with a self-loop, the cycle model idles by stuttering.
$(MODEL_BUILD)/qrr_messages.c: MODEL_DEADLOCK := stuck
$(MODEL_BUILD)/qrr_bank_pipeline.c: MODEL_DEADLOCK := stuttering

.SECONDARY: $(MODEL_BUILD)/qrr_messages.c $(MODEL_BUILD)/qrr_bank_pipeline.c $(MODEL_BUILD)/qrr_messages.verifier $(MODEL_BUILD)/qrr_bank_pipeline.verifier

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --deadlock-detection $(MODEL_DEADLOCK) --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep "states, " $(MODEL_BUILD)/$*.log | tail -n 1
	touch $@
