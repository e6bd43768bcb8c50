# OPEN-TOOL STEP
# The equivalence checker gave no answer on the source step of bank_read (tools/mutants.mk), so
# SymbiYosys proves it on a miter of the unmutated and the mutated arbiter
# (scripts/mutant_steps_bank_read_miter.sv). The banks there are an abstraction of the SRAM model:
# each keeps its read data register, loaded at an edge where its read clock runs and its read is
# enabled, and both sides share the rows. Each entry is the step and its script of tests/cases/. It
# passes on exit 0 (PASS), and a fault must end as 2 (FAIL, with a trace); any other end fails.
SBY ?= sby
MUTANT_OPEN_STEPS = bank_read_banks_open:mutants/bank_read
MUTANT_OPEN_FAULTS = bank_read_deq_address:mutant_steps/bank_read_deq_address

# $(call mutant_open_step,STEP:SCRIPT,EXPECTED_EXIT) defines the target mutant-step-STEP
define mutant_open_step
.PHONY: mutant-step-$(call mutant_field,1,$(1))
mutant-step-$(call mutant_field,1,$(1)): $(MUTANT_STEP_RTL)/.copied
	rm -rf $(MUTANT_STEP_DIR)/$(call mutant_field,1,$(1)) && mkdir -p $(MUTANT_STEP_DIR)/$(call mutant_field,1,$(1))
	cp $(MUTANT_STEP_RTL)/slice/voq_bank_arbiter.sv $(MUTANT_STEP_DIR)/$(call mutant_field,1,$(1))/golden_arbiter.sv
	sed -f tests/cases/$(call mutant_field,2,$(1)).sed $(MUTANT_STEP_RTL)/slice/voq_bank_arbiter.sv \
		> $(MUTANT_STEP_DIR)/$(call mutant_field,1,$(1))/mutated_arbiter.sv
	cd $(MUTANT_STEP_DIR)/$(call mutant_field,1,$(1)) && { diff golden_arbiter.sv mutated_arbiter.sv > change.diff; test $$$$? -eq 1; } \
		|| { echo "tests/cases/$(call mutant_field,2,$(1)).sed changes nothing"; exit 1; }
	cp scripts/mutant_steps_bank_read.sby scripts/mutant_steps_bank_read_miter.sv $(MUTANT_STEP_DIR)/$(call mutant_field,1,$(1))/
	cd $(MUTANT_STEP_DIR)/$(call mutant_field,1,$(1)) && timeout $(MUTANT_WALL_S) $$(SBY) -f mutant_steps_bank_read.sby > sby.log 2>&1; \
	status=$$$$?; grep -E 'summary: engine|failed assertion|DONE' sby.log | tail -4; \
	test $$$$status -eq $(2) || { echo "$(call mutant_field,1,$(1)): the proof ended with exit $$$$status, expected $(2)"; exit 1; }
endef

$(foreach step,$(MUTANT_OPEN_STEPS),$(eval $(call mutant_open_step,$(step),0)))
$(foreach step,$(MUTANT_OPEN_FAULTS),$(eval $(call mutant_open_step,$(step),2)))
