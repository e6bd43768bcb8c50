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

# $(call mutant_copy,CASE_DIR,SCRIPT,FILE[,RTL_DIR]) copies the grade's RTL (or RTL_DIR) and applies the
# script to FILE; a script that changes nothing fails, since it no longer states its mutant
mutant_copy = rm -rf $(1) && mkdir -p $(1) && cp -r $(or $(4),$(MUTANT_RTL)) $(1)/rtl && \
	sed -f $(2) $(or $(4),$(MUTANT_RTL))/$(3) > $(1)/rtl/$(3) && \
	{ diff $(or $(4),$(MUTANT_RTL))/$(3) $(1)/rtl/$(3) > $(1)/change.diff; test $$? -eq 1; } \
	|| { echo "$(2) changes nothing in $(3)"; exit 1; }

# UNMUTATED UNITS
# The netlist is built for the proof alone: registers keep their names and polarity, memories are
# built from registers, and the rewrites that the checker cannot prove are left out.
# $(call mutant_netlist,OUT_DIR,TOP,FILES) writes OUT_DIR/netlist.v
mutant_netlist = $(GATESYN) --top $(2) $(MUTANT_LIB_OPTIONS) --threads $(MUTANT_THREADS) --same-polarity --provable \
	--registers keep --mem-max-bits 8192 --period 1000 --dont-use 'ICG*' --ignore-assertions \
	--stages $(1)/stages -o $(1)/netlist.v.new $(3) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }; \
	mv $(1)/netlist.v.new $(1)/netlist.v

$(MUTANT_PROOF_DIR)/units/%/netlist.v: $(BUILD)/g1000/rtl/.patched tools/mutants.mk
	rm -rf $(@D) && mkdir -p $(@D)
	$(call mutant_reference,$(@D),$*,$(MUTANT_RTL))
	$(call mutant_netlist,$(@D),$*,$(addprefix $(MUTANT_RTL)/,$(MUTANT_SOURCES_$*)))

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
	@mkdir -p $(MUTANT_PROOF_DIR); failed=""; begin=$$(date +%s); \
	for name in $(call mutant_names,$(if $(filter mutant-proofs,$@),$(MUTANT_CASES),$(MUTANT_FAULTS))); do \
	  $(MAKE) --no-print-directory mutant-proof-$$name > $(MUTANT_PROOF_DIR)/$$name.log 2>&1 \
	    && echo "$$name: as expected" || { echo "$$name: FAILED"; tail -5 $(MUTANT_PROOF_DIR)/$$name.log; failed="$$failed $$name"; }; \
	done; \
	echo "$@: $$(( $$(date +%s) - begin )) s"; \
	if [ -n "$$failed" ]; then echo "$@ failed:$$failed"; exit 1; fi

# PROOFS IN STEPS
# A survivor that only the whole slice could settle is split into steps at unit ports. The source step
# proves the mutated unit equal to the unmutated one with each changed output masked by the output
# that guards its use. Each consumer step proves that a reader's outputs do not depend on that input
# while its guard is low: a wrapper that feeds a free input in those cycles against one that feeds the
# input itself. Both kinds keep the anchor scheme, with the netlist built from the golden wrapper.
# The wrappers are scripts/mutant_steps_UNIT.sv, copied with the grade's RTL into steps/.
MUTANT_STEP_DIR = $(MUTANT_PROOF_DIR)/steps
MUTANT_STEP_RTL = $(MUTANT_STEP_DIR)/rtl

# Each entry is the step, its unit, the golden wrapper, the candidate wrapper, the held input (or -),
# and for a source step the script of tests/cases/ (without .sed) and the file of the copy that it
# edits (or - and -). A fault edits a step so that it must end as not equivalent. The first two put
# each walker survivor into a wrapper without masks, so that the masks are seen to carry the proof.
MUTANT_STEPS = \
	walk_queue_walker:voq_walker:walker_queue_masked:walker_queue_masked:-:mutants/walk_queue:slice/voq_walker.sv \
	walk_queue_linker:voq_linker:linker_walk_queue_plain:linker_walk_queue_free:-:-:- \
	walk_queue_dequeue:voq_dequeue:dequeue_walk_queue_plain:dequeue_walk_queue_free:scan_en:-:- \
	walk_queue_queue_state:voq_queue_state:queue_state_walk_queue_plain:queue_state_walk_queue_free:-:-:- \
	walk_queue_walker_occupied:voq_walker:walker_occupied_plain:walker_occupied_free:-:-:- \
	walk_queue_table_ports:voq_table_ports:table_ports_walk_queue_plain:table_ports_walk_queue_free:scan_en:-:- \
	walk_queue_drop_path:voq_drop_path:drop_path_flush_queue_plain:drop_path_flush_queue_free:scan_en:-:- \
	walk_read_valid_walker:voq_walker:walker_chunk_masked:walker_chunk_masked:-:mutants/walk_read_valid:slice/voq_walker.sv \
	walk_read_valid_banks:voq_bank_arbiter:chunk_banks_walk_chunk_plain:chunk_banks_walk_chunk_free:scan_en:-:- \
	walk_read_valid_return_fifo:voq_fifo:return_fifo_push_data_plain:return_fifo_push_data_free:scan_en:-:- \
	bank_read_dequeue:voq_dequeue:dequeue_bank_entry_plain:dequeue_bank_entry_free:scan_en:-:- \
	bank_read_table_ports:voq_table_ports:table_ports_deq_head_plain:table_ports_deq_head_free:-:-:- \
	bank_read_walker:voq_walker:walker_bank_entry_plain:walker_bank_entry_free:-:-:- \
	fifo_push_dequeue:voq_dequeue:dequeue_desc_data_masked:dequeue_desc_data_masked:scan_en:mutants/fifo_push:slice/voq_fifo.sv \
	fifo_push_desc_merge:voq_desc_merge:desc_merge_slice_data_plain:desc_merge_slice_data_free:scan_en:-:-
# The source step of bank_read gave no answer here (exit 2 after about 250 s of 300, again with the
# unset registers coupled, and after 1,257 s of an 1,800 s budget): it needs a relation in which bank
# 3's read data differs until the next read that a reader takes. It stays defined to show this, and
# an open-tool step (scripts/mutant_steps.mk) stands in.
MUTANT_STEPS_UNDECIDED = \
	bank_read_banks:voq_bank_arbiter:chunk_banks_entry_masked:chunk_banks_entry_masked:scan_en:mutants/bank_read:slice/voq_bank_arbiter.sv
MUTANT_STEP_FAULTS = \
	walk_queue_unmasked:voq_walker:walker_occupied_plain:walker_occupied_plain:-:mutants/walk_queue:slice/voq_walker.sv \
	walk_read_valid_unmasked:voq_walker:walker_occupied_plain:walker_occupied_plain:-:mutants/walk_read_valid:slice/voq_walker.sv \
	walker_queue_active:voq_walker:walker_queue_masked:walker_queue_masked:-:mutant_steps/walker_queue_active:slice/voq_walker.sv \
	linker_queue_owned:voq_linker:linker_walk_queue_plain:linker_walk_queue_free:-:mutant_steps/linker_queue_owned:steps/mutant_steps_voq_linker.sv \
	table_ports_walk_read:voq_table_ports:table_ports_walk_queue_plain:table_ports_walk_queue_free:scan_en:mutant_steps/table_ports_walk_read:steps/mutant_steps_voq_table_ports.sv \
	fifo_push_unmasked:voq_dequeue:dequeue_walk_queue_plain:dequeue_walk_queue_plain:scan_en:mutants/fifo_push:slice/voq_fifo.sv \
	desc_merge_valid_data:voq_desc_merge:desc_merge_slice_data_plain:desc_merge_slice_data_free:scan_en:mutant_steps/desc_merge_valid_data:steps/mutant_steps_voq_desc_merge.sv
mutant_step_field = $(subst -,,$(word $(1),$(subst :, ,$(2))))

# Sources of each unit in the copy, before its wrappers
MUTANT_STEP_SOURCES_voq_walker = slice/voq_walker.sv
MUTANT_STEP_SOURCES_voq_linker = slice/voq_linker.sv
MUTANT_STEP_SOURCES_voq_dequeue = common/voq_clock_gate.sv slice/voq_fifo.sv slice/voq_dequeue.sv
MUTANT_STEP_SOURCES_voq_queue_state = slice/voq_queue_state.sv
MUTANT_STEP_SOURCES_voq_table_ports = models/fakeregfile_128x64.sv common/voq_clock_gate.sv common/voq_sram_2p.sv \
	slice/voq_table_ports.sv
MUTANT_STEP_SOURCES_voq_drop_path = common/voq_clock_gate.sv slice/voq_fifo.sv slice/voq_drop_path.sv
MUTANT_STEP_SOURCES_voq_fifo = common/voq_clock_gate.sv slice/voq_fifo.sv
MUTANT_STEP_SOURCES_voq_bank_arbiter = models/fakeregfile_128x64.sv common/voq_clock_gate.sv common/voq_sram_2p.sv \
	slice/voq_bank_arbiter.sv
MUTANT_STEP_SOURCES_voq_desc_merge = common/voq_clock_gate.sv top/voq_desc_merge.sv
# The descriptor merge's output and skid data have no reset, and its port shows the output data from
# the first cycle, so the merge's steps compare the two sides for a power-up of those registers chosen
# after the reset; the pass line names the option.
MUTANT_STEP_UNSET_voq_desc_merge = chosen_after_reset
mutant_step_sources = $(addprefix $(2)/,$(MUTANT_STEP_SOURCES_$(1)) steps/mutant_steps_$(1).sv)

$(MUTANT_STEP_RTL)/.copied: $(BUILD)/g1000/rtl/.patched $(wildcard scripts/mutant_steps_*.sv) tools/mutants.mk
	rm -rf $(@D) && mkdir -p $(MUTANT_STEP_DIR)
	cp -r $(MUTANT_RTL) $(@D)
	mkdir -p $(@D)/steps && cp scripts/mutant_steps_*.sv $(@D)/steps/
	touch $@

# $(call mutant_step_reference,OUT_DIR,TOP,UNIT,RTL_DIR) writes the wrapper's reference
mutant_step_reference = $(GATESYN) ref --top $(2) $(MUTANT_LIB_OPTIONS) --ignore-assertions \
	--findings $(1)/reference.found -o $(1)/reference.v $(call mutant_step_sources,$(3),$(4)) \
	> $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }

# $(call mutant_step_job,JOB_DIR,REFERENCE_TOP,GOLDEN,HELD,REFERENCE)
mutant_step_job = tclsh tools/mutant_job.tcl $(1) $(2),$(3) $(5) $(MUTANT_STEP_DIR)/units/$(3) "$(4)" \
	$(MUTANT_RESET_CYCLES) $(MUTANT_THREADS) $(MUTANT_WALL_S) $(EQUIVALENCE_LIBS)

# $(call mutant_step_unit,UNIT:GOLDEN:HELD) defines the netlist of the golden wrapper and its anchor
define mutant_step_unit
$(MUTANT_STEP_DIR)/units/$(call mutant_step_field,2,$(1))/netlist.v: $(MUTANT_STEP_RTL)/.copied
	rm -rf $$(@D) && mkdir -p $$(@D)
	$$(call mutant_step_reference,$$(@D),$(call mutant_step_field,2,$(1)),$(call mutant_step_field,1,$(1)),$(MUTANT_STEP_RTL))
	$$(call mutant_netlist,$$(@D),$(call mutant_step_field,2,$(1)),$$(call mutant_step_sources,$(call mutant_step_field,1,$(1)),$(MUTANT_STEP_RTL)))

$(MUTANT_STEP_DIR)/units/$(call mutant_step_field,2,$(1))/anchor/passed: \
		$(MUTANT_STEP_DIR)/units/$(call mutant_step_field,2,$(1))/netlist.v tools/mutant_job.tcl
	rm -f $$@
	$$(call mutant_step_job,$$(@D),$(call mutant_step_field,2,$(1)),$(call mutant_step_field,2,$(1)),$(call mutant_step_field,3,$(1)),$(MUTANT_STEP_DIR)/units/$(call mutant_step_field,2,$(1))/reference.v)
	$$(call equivalence,$$(@D))
	touch $$@
endef

mutant_step_units = $(sort $(foreach step,$(MUTANT_STEPS) $(MUTANT_STEPS_UNDECIDED) $(MUTANT_STEP_FAULTS),$(word 2,$(subst :, ,$(step))):$(word 3,$(subst :, ,$(step))):$(word 5,$(subst :, ,$(step)))))
$(foreach unit,$(mutant_step_units),$(eval $(call mutant_step_unit,$(unit))))

# $(call mutant_step,STEP_ENTRY,EXPECTED_EXIT) defines the target mutant-step-NAME. A source step
# proves its wrapper on a mutated copy; a consumer step proves the candidate wrapper on the copy itself.
define mutant_step
.PHONY: mutant-step-$(call mutant_step_field,1,$(1))
mutant-step-$(call mutant_step_field,1,$(1)): $(MUTANT_STEP_DIR)/units/$(call mutant_step_field,3,$(1))/anchor/passed
	$(if $(call mutant_step_field,6,$(1)),$$(call mutant_copy,$(MUTANT_STEP_DIR)/$(call mutant_step_field,1,$(1)),tests/cases/$(call mutant_step_field,6,$(1)).sed,$(call mutant_step_field,7,$(1)),$(MUTANT_STEP_RTL)),rm -rf $(MUTANT_STEP_DIR)/$(call mutant_step_field,1,$(1)) && mkdir -p $(MUTANT_STEP_DIR)/$(call mutant_step_field,1,$(1)))
	$$(call mutant_step_reference,$(MUTANT_STEP_DIR)/$(call mutant_step_field,1,$(1)),$(call mutant_step_field,4,$(1)),$(call mutant_step_field,2,$(1)),$(if $(call mutant_step_field,6,$(1)),$(MUTANT_STEP_DIR)/$(call mutant_step_field,1,$(1))/rtl,$(MUTANT_STEP_RTL)))
	$$(call mutant_step_job,$(MUTANT_STEP_DIR)/$(call mutant_step_field,1,$(1)),$(call mutant_step_field,4,$(1)),$(call mutant_step_field,3,$(1)),$(call mutant_step_field,5,$(1)),$(MUTANT_STEP_DIR)/$(call mutant_step_field,1,$(1))/reference.v)
	$(if $(MUTANT_STEP_UNSET_$(call mutant_step_field,2,$(1))),echo "unset_registers: $(MUTANT_STEP_UNSET_$(call mutant_step_field,2,$(1)))" \
		>> $(MUTANT_STEP_DIR)/$(call mutant_step_field,1,$(1))/job.yaml)
	cd $(MUTANT_STEP_DIR)/$(call mutant_step_field,1,$(1)) && $$(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	status=$$$$?; grep -v 'search is at work' eqcheck.log | tail -4; \
	test $$$$status -eq $(2) || { echo "$(call mutant_step_field,1,$(1)): the proof ended with exit $$$$status, expected $(2)"; exit 1; }
endef

$(foreach step,$(MUTANT_STEPS) $(MUTANT_STEPS_UNDECIDED),$(eval $(call mutant_step,$(step),0)))
$(foreach step,$(MUTANT_STEP_FAULTS),$(eval $(call mutant_step,$(step),1)))

# Every step runs, and the target fails at the end if any step did, naming them. Under make -n each
# step's commands are listed and no verdict is given.
mutant_dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))

.PHONY: mutant-steps mutant-steps-faults
mutant-steps mutant-steps-faults: g1000-rtl
	@mkdir -p $(MUTANT_STEP_DIR); failed=""; begin=$$(date +%s); \
	for name in $(call mutant_names,$(if $(filter mutant-steps,$@),$(MUTANT_STEPS) $(MUTANT_OPEN_STEPS),$(MUTANT_STEP_FAULTS) $(MUTANT_OPEN_FAULTS))); do \
	  $(if $(mutant_dry_run),$(MAKE) --no-print-directory mutant-step-$$name; echo "$$name: not run"; continue;) \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory mutant-step-$$name > $(MUTANT_STEP_DIR)/$$name.log 2>&1 \
	    && echo "$$name: as expected ($$(( $$(date +%s) - start )) s)" \
	    || { echo "$$name: FAILED"; tail -5 $(MUTANT_STEP_DIR)/$$name.log; failed="$$failed $$name"; }; \
	done; \
	echo "$@: $$(( $$(date +%s) - begin )) s"; \
	if [ -n "$$failed" ]; then echo "$@ failed:$$failed"; exit 1; fi
