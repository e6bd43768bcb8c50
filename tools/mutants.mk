# MUTANT PROOFS
# Each surviving mutant of the sign-off's mutant check on the 1000 MHz grade's RTL is proved equal to
# the unmutated RTL at the ports of the smallest unit at which it holds. eqcheck takes Yosys's word
# cells on its golden side only, so both RTL versions are proved against one netlist of the unmutated
# unit: the unmutated RTL first (the anchor), then the mutated RTL. Both proofs start from the same
# reset with free registers, so together they relate the two RTL versions. Only exit 0 passes.
MUTANT_PROOF_DIR = $(abspath $(BUILD))/checks/mutant_proofs
MUTANT_RTL = $(abspath $(BUILD))/g1000/rtl
MUTANT_THREADS ?= 4
MUTANT_WALL_S ?= 300
MUTANT_RESET_CYCLES ?= 3

# CASES
# Each entry is a script of tests/cases/mutants/ (or tests/cases/mutant_proofs/ for a fault case), the
# file of the grade's RTL that it edits, and the unit whose ports are compared. A fault case changes
# the ports, so its proof must end as not equivalent. The slice's fault is on the register ring, since
# the slice's other ports stay closed for the 128 cycles of the table sweep, and a walker fault ran out
# of budget without a trace.
MUTANT_CASES = scan_pace:slice/voq_scanner.sv:voq_scanner fifo_push:slice/voq_fifo.sv:voq_dequeue \
	walk_queue:slice/voq_walker.sv:voq_slice bank_read:slice/voq_bank_arbiter.sv:voq_slice \
	walk_read_valid:slice/voq_walker.sv:voq_slice
MUTANT_FAULTS = scan_pace_bit0:slice/voq_scanner.sv:voq_scanner fifo_word3:slice/voq_fifo.sv:voq_dequeue \
	flush_hold_bit:slice/voq_slice_regs.sv:voq_slice
mutant_field = $(word $(1),$(subst :, ,$(2)))

# UNITS
# Sources in the grade's RTL. The slice takes the SRAM's RTL model, so that its reads and read data are
# logic rather than a box compared at its pins. The model loads its read data only while the read is
# enabled, as the macro does.
MUTANT_SOURCES_voq_scanner = slice/voq_scanner.sv
MUTANT_SOURCES_voq_dequeue = common/voq_clock_gate.sv slice/voq_fifo.sv slice/voq_dequeue.sv
MUTANT_SOURCES_voq_slice = models/fakeregfile_128x64.sv $(patsubst rtl/%,%,$(SLICE_RTL))
# scan_en is held at 0, since the mutants are judged in function mode. The slice's scan inputs have no
# load before the chains are stitched, and the checker refuses a constant on them.
MUTANT_HELD_voq_scanner =
MUTANT_HELD_voq_dequeue = scan_en
MUTANT_HELD_voq_slice = scan_en

MUTANT_LIB_OPTIONS = $(addprefix --lib ,$(EQUIVALENCE_LIBS))

# $(call mutant_reference,OUT_DIR,UNIT,RTL_DIR) writes the unit's reference from the RTL in RTL_DIR
mutant_reference = $(GATESYN) ref --top $(2) $(MUTANT_LIB_OPTIONS) --ignore-assertions \
	--findings $(1)/reference.found -o $(1)/reference.v $(addprefix $(3)/,$(MUTANT_SOURCES_$(2))) \
	> $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }

# $(call mutant_job,JOB_DIR,UNIT,REFERENCE) writes the job of REFERENCE against the unit's netlist
mutant_job = tclsh tools/mutant_job.tcl $(1) $(2) $(3) $(MUTANT_PROOF_DIR)/units/$(2) "$(MUTANT_HELD_$(2))" \
	$(MUTANT_RESET_CYCLES) $(MUTANT_THREADS) $(MUTANT_WALL_S) $(EQUIVALENCE_LIBS)

# $(call mutant_copy,CASE_DIR,SCRIPT,FILE) copies the grade's RTL and applies the script to FILE; a
# script that changes nothing fails, since it no longer states its mutant
mutant_copy = rm -rf $(1) && mkdir -p $(1) && cp -r $(MUTANT_RTL) $(1)/rtl && \
	sed -f $(2) $(MUTANT_RTL)/$(3) > $(1)/rtl/$(3) && \
	{ diff $(MUTANT_RTL)/$(3) $(1)/rtl/$(3) > $(1)/change.diff; test $$? -eq 1; } \
	|| { echo "$(2) changes nothing in $(3)"; exit 1; }

# UNMUTATED UNITS
# The netlist is built for the proof alone: registers keep their names and polarity, memories are
# built from registers, and the rewrites that the checker cannot prove are left out.
$(MUTANT_PROOF_DIR)/units/%/netlist.v: $(BUILD)/g1000/rtl/.patched tools/mutants.mk
	rm -rf $(@D) && mkdir -p $(@D)
	$(call mutant_reference,$(@D),$*,$(MUTANT_RTL))
	$(GATESYN) --top $* $(MUTANT_LIB_OPTIONS) --threads $(MUTANT_THREADS) --same-polarity --provable \
		--registers keep --mem-max-bits 8192 --period 1000 --dont-use 'ICG*' --ignore-assertions \
		--stages $(@D)/stages -o $(@D)/netlist.v.new $(addprefix $(MUTANT_RTL)/,$(MUTANT_SOURCES_$*)) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	mv $(@D)/netlist.v.new $@

# The anchor: the unmutated RTL against the netlist
$(MUTANT_PROOF_DIR)/units/%/anchor/passed: $(MUTANT_PROOF_DIR)/units/%/netlist.v tools/mutant_job.tcl
	rm -f $@
	$(call mutant_job,$(@D),$*,$(MUTANT_PROOF_DIR)/units/$*/reference.v)
	$(call equivalence,$(@D))
	touch $@

.PRECIOUS: $(MUTANT_PROOF_DIR)/units/%/netlist.v $(MUTANT_PROOF_DIR)/units/%/anchor/passed

# CASE PROOFS
# $(call mutant_case,CASE:FILE:UNIT,SCRIPT_DIR,EXPECTED_EXIT) defines the target mutant-proof-CASE
define mutant_case
.PHONY: mutant-proof-$(call mutant_field,1,$(1))
mutant-proof-$(call mutant_field,1,$(1)): g1000-rtl $(MUTANT_PROOF_DIR)/units/$(call mutant_field,3,$(1))/anchor/passed
	$$(call mutant_copy,$(MUTANT_PROOF_DIR)/$(call mutant_field,1,$(1)),$(2)/$(call mutant_field,1,$(1)).sed,$(call mutant_field,2,$(1)))
	$$(call mutant_reference,$(MUTANT_PROOF_DIR)/$(call mutant_field,1,$(1)),$(call mutant_field,3,$(1)),$(MUTANT_PROOF_DIR)/$(call mutant_field,1,$(1))/rtl)
	$$(call mutant_job,$(MUTANT_PROOF_DIR)/$(call mutant_field,1,$(1)),$(call mutant_field,3,$(1)),$(MUTANT_PROOF_DIR)/$(call mutant_field,1,$(1))/reference.v)
	cd $(MUTANT_PROOF_DIR)/$(call mutant_field,1,$(1)) && $$(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	status=$$$$?; grep -v 'search is at work' eqcheck.log | tail -4; \
	test $$$$status -eq $(3) || { echo "$(call mutant_field,1,$(1)): the proof ended with exit $$$$status, expected $(3)"; exit 1; }
endef

$(foreach case,$(MUTANT_CASES),$(eval $(call mutant_case,$(case),tests/cases/mutants,0)))
$(foreach case,$(MUTANT_FAULTS),$(eval $(call mutant_case,$(case),tests/cases/mutant_proofs,1)))

# SUMMARY
# Every case runs, and the target fails at the end if any case did, naming them
mutant_names = $(foreach case,$(1),$(call mutant_field,1,$(case)))

.PHONY: mutant-proofs mutant-proofs-faults
mutant-proofs mutant-proofs-faults: g1000-rtl
	@mkdir -p $(MUTANT_PROOF_DIR); failed=""; \
	for name in $(call mutant_names,$(if $(filter mutant-proofs,$@),$(MUTANT_CASES),$(MUTANT_FAULTS))); do \
	  $(MAKE) --no-print-directory mutant-proof-$$name > $(MUTANT_PROOF_DIR)/$$name.log 2>&1 \
	    && echo "$$name: as expected" || { echo "$$name: FAILED"; tail -5 $(MUTANT_PROOF_DIR)/$$name.log; failed="$$failed $$name"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "$@ failed:$$failed"; exit 1; fi
