# STARVE RECORD OF AN EMPTY QUEUE
# scripts/starve_record.sv runs one slice of SLICE_RTL while the count passes a starve of 0x8000 and
# wraps with its queues empty and uncredited, links aged chunks, and requires the uncredited queues
# to be flushed and the queues credited after the wrap to stay. starve-record-faults applies each sed
# script of tests/cases/starve_record to a copy of the age scanner and must see the check fail.
STARVE_RECORD_DIR := $(CHECKS_DIR)/starve_record
STARVE_RECORD_CASES := tests/cases/starve_record
STARVE_RECORD_ICG ?= $(TB_DIR)/voq_icg_model.sv
STARVE_RECORD_SCANNER = $(filter %/voq_scanner.sv,$(SLICE_RTL))

# $(call starve_record,FOLDER,SLICE_FILES)
starve_record = mkdir -p $(1) && \
	verilator --binary --timing -O2 -j 4 $(TB_WARNINGS) -Iscripts --top-module starve_record --Mdir $(1)/obj \
	  $(STARVE_RECORD_ICG) $(TB_SRAM_MODEL) $(2) scripts/starve_record.sv > $(1)/build.log 2>&1 \
	  || { grep -A4 '%Error' $(1)/build.log | head -40; exit 1; }; \
	$(1)/obj/Vstarve_record > $(1)/run.log 2>&1; \
	grep '^STARVE RECORD' $(1)/run.log || { tail -5 $(1)/run.log; echo "starve-record: no verdict"; exit 1; }

.PHONY: starve-record starve-record-faults
starve-record: $(STARVE_RECORD_ICG) $(SLICE_RTL) scripts/starve_record.sv scripts/slice_check.svh
	@[ -n "$(STARVE_RECORD_SCANNER)" ] || { echo "starve-record: no age scanner in SLICE_RTL"; exit 1; }
	rm -rf $(STARVE_RECORD_DIR)/rtl
	$(call starve_record,$(STARVE_RECORD_DIR)/rtl,$(SLICE_RTL))
	grep -q '^STARVE RECORD PASS' $(STARVE_RECORD_DIR)/rtl/run.log

# A fault found only by the timeout does not count, since any hang would give that.
starve-record-faults: $(STARVE_RECORD_ICG) $(SLICE_RTL) scripts/starve_record.sv scripts/slice_check.svh
	@[ -n "$(STARVE_RECORD_SCANNER)" ] || { echo "starve-record-faults: no age scanner in SLICE_RTL"; exit 1; }
	@for case in $(STARVE_RECORD_CASES)/*.sed; do \
	  name=$$(basename $$case .sed); folder=$(STARVE_RECORD_DIR)/fault_$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  sed -f $$case $(STARVE_RECORD_SCANNER) > $$folder/voq_scanner.sv; \
	  if cmp -s $$folder/voq_scanner.sv $(STARVE_RECORD_SCANNER); then echo "$$name: the case changes nothing"; exit 1; fi; \
	  ( $(call starve_record,$$folder,$(filter-out $(STARVE_RECORD_SCANNER),$(SLICE_RTL)) $$folder/voq_scanner.sv) ) \
	    > $$folder/verdict.txt 2>&1; \
	  if grep '^STARVE RECORD FAIL' $$folder/run.log && ! grep -q '^STARVE RECORD FAIL: timeout' $$folder/run.log; \
	  then echo "$$name: fails as it should"; \
	  else echo "$$name: the check did not fail on the fault"; cat $$folder/verdict.txt; exit 1; fi; \
	done

# The grade's build holds no clock gate model, so its runs take the 900 MHz part's, which the
# g1000-% rule's make finds in the environment. These targets are not phony, since make looks up no
# pattern rule for a phony target.
g1000-starve-record g1000-starve-record-faults: export STARVE_RECORD_ICG = $(abspath $(TB_DIR))/voq_icg_model.sv
g1000-starve-record g1000-starve-record-faults: $(TB_DIR)/voq_icg_model.sv
