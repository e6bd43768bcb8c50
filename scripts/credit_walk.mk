# CREDIT TO A WALKED QUEUE
# scripts/credit_walk_status.sv runs one slice of SLICE_RTL through a walk stalled by held returns,
# sends credits to the walked queue and to a waiting one, and reads STATUS. credit-walk-status-faults
# applies each sed script of tests/cases/credit_walk to a copy of the pending-flush list and must see
# the check fail.
CREDIT_WALK_DIR := $(CHECKS_DIR)/credit_walk
CREDIT_WALK_CASES := tests/cases/credit_walk
CREDIT_WALK_ICG ?= $(TB_DIR)/voq_icg_model.sv
CREDIT_WALK_LIST = $(filter %/voq_flush_list.sv,$(SLICE_RTL))

# $(call credit_walk,FOLDER,SLICE_FILES)
credit_walk = mkdir -p $(1) && \
	verilator --binary --timing -O2 -j 4 $(TB_WARNINGS) -Iscripts --top-module credit_walk_status --Mdir $(1)/obj \
	  $(CREDIT_WALK_ICG) $(TB_SRAM_MODEL) $(2) scripts/credit_walk_status.sv > $(1)/build.log 2>&1 \
	  || { grep -A4 '%Error' $(1)/build.log | head -40; exit 1; }; \
	$(1)/obj/Vcredit_walk_status > $(1)/run.log 2>&1; \
	grep '^CREDIT WALK STATUS' $(1)/run.log || { tail -5 $(1)/run.log; echo "credit-walk-status: no verdict"; exit 1; }

.PHONY: credit-walk-status credit-walk-status-faults g1000-credit-walk-status
credit-walk-status: $(CREDIT_WALK_ICG) $(SLICE_RTL) scripts/credit_walk_status.sv scripts/slice_check.svh
	@[ -n "$(CREDIT_WALK_LIST)" ] || { echo "credit-walk-status: no pending-flush list in SLICE_RTL"; exit 1; }
	rm -rf $(CREDIT_WALK_DIR)/rtl
	$(call credit_walk,$(CREDIT_WALK_DIR)/rtl,$(SLICE_RTL))
	grep -q '^CREDIT WALK STATUS PASS' $(CREDIT_WALK_DIR)/rtl/run.log

# A fault found only by the timeout does not count, since any hang would give that.
credit-walk-status-faults: $(CREDIT_WALK_ICG) $(SLICE_RTL) scripts/credit_walk_status.sv scripts/slice_check.svh
	@[ -n "$(CREDIT_WALK_LIST)" ] || { echo "credit-walk-status-faults: no pending-flush list in SLICE_RTL"; exit 1; }
	@for case in $(CREDIT_WALK_CASES)/*.sed; do \
	  name=$$(basename $$case .sed); folder=$(CREDIT_WALK_DIR)/fault_$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  sed -f $$case $(CREDIT_WALK_LIST) > $$folder/voq_flush_list.sv; \
	  if cmp -s $$folder/voq_flush_list.sv $(CREDIT_WALK_LIST); then echo "$$name: the case changes nothing"; exit 1; fi; \
	  ( $(call credit_walk,$$folder,$(filter-out $(CREDIT_WALK_LIST),$(SLICE_RTL)) $$folder/voq_flush_list.sv) ) \
	    > $$folder/verdict.txt 2>&1; \
	  if grep '^CREDIT WALK STATUS FAIL' $$folder/run.log && ! grep -q '^CREDIT WALK STATUS FAIL: timeout' $$folder/run.log; \
	  then echo "$$name: fails as it should"; \
	  else echo "$$name: the check did not fail on the fault"; cat $$folder/verdict.txt; exit 1; fi; \
	done

# The grade's build holds no clock gate model, so the run takes the 900 MHz part's.
g1000-credit-walk-status: $(TB_DIR)/voq_icg_model.sv
	$(MAKE) --no-print-directory g1000-rtl
	$(G1000_MAKE) credit-walk-status CREDIT_WALK_ICG=$(abspath $(TB_DIR))/voq_icg_model.sv
