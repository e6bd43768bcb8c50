# Benguela-VOQ build

BUILD ?= build
export BUILD

.PHONY: all ci synth place signoff clean

all: synth

include tools/tools.mk
include flow/flow.mk
-include model/model.mk
-include tb/tb.mk
-include scripts/checks.mk
-include eco/eco.mk

clean:
	rm -rf $(BUILD)/*

# CONTINUOUS INTEGRATION
# Function checks at both levels, the slice through global placement with its equivalence, and the
# early constraint checks of both levels.
SIGNOFF_CI := $(BUILD)/signoff-ci
SIGNOFF_JOBS ?= 8

ci:
	signoff lock
	signoff run signoff/voq_slice.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_CI)/voq_slice
	signoff run signoff/voq_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_CI)/voq_top
	$(MAKE) place-slice eqcheck-place-slice synth-top
	signoff run signoff/voq_slice.toml --early $(SLICE_RESULTS)/3_place.def --out $(SIGNOFF_CI)/voq_slice.early
	signoff run signoff/voq_top.toml --early $(TOP_NETLIST) --out $(SIGNOFF_CI)/voq_top.early

synth: synth-slice synth-top
place: place-slice place-top
