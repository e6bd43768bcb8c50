# PROTOCOL MODELS (outside CI)

MODEL_BUILD := $(BUILD)/model
MODEL_NAMES := voq_messages voq_pipeline
MODEL_BINARIES := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
MODEL_THREADS ?= 8
MODEL_TIME_LIMIT ?= 300

$(MODEL_BINARIES): $(MODEL_BUILD)/%: model/%.m model/model.mk
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --scalarset-schedules off --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# A verifier that reports an error, misses a cover, or runs past the limit fails the target.
.PHONY: model
model: $(MODEL_BINARIES)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $$log); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "$$name: pass, $${states} states, $${seconds} s"; \
	  else \
	    echo "$$name: FAIL (exit $$code), $${states:-unknown} states, $${seconds} s, see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
