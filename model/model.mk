# PROTOCOL MODELS

MODEL_NAMES ?= link_messages link_pipeline
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODEL_CC ?= gcc

.PHONY: model model-rumur
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

model-rumur:
	@command -v rumur >/dev/null 2>&1 || apt-get install -y rumur
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed" >&2; exit 1; }

$(MODEL_BUILD)/%.c: model/%.m | model-rumur
	mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --value-type int16_t --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# The log is kept only when the run ends within the limit and reports no error,
# so a failed model runs again on the next call.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@status=0; timeout $(MODEL_SECONDS) $< > $@.part 2>&1 || status=$$?; \
	tail -n 4 $@.part; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* ran past $(MODEL_SECONDS) s" >&2; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q "No error found" $@.part; then \
	  grep -E 'Assertion failed|Invariant|error|Startstate|^Rule ' $@.part | head -n 60; \
	  echo "model: $* failed, full trace in $@.part" >&2; exit 1; \
	fi; \
	mv $@.part $@
