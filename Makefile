# Benguela-VOQ build

BUILD ?= build
export BUILD

.PHONY: all test model synth place signoff clean

all: synth

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include tb/tb.mk
-include scripts/checks.mk

clean:
	rm -rf $(BUILD)/*
