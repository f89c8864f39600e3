# rumur comes from the Debian package of the same name

MODEL_BUILD := build/model
MODEL_NAMES := lag_messages lag_tx_pipeline
MODEL_THREADS := 2
MODEL_SECONDS := 300

.PHONY: model
model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).log)

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off --colour off --output $@ $<

# -mcx16 gives the checker its double-width compare-and-swap on x86-64
$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# a failed or timed-out run keeps its output in the .part file
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.checker
	timeout $(MODEL_SECONDS) $< > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	mv $@.part $@
	grep -A 3 "^State Space Explored" $@
