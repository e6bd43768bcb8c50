# HAND-OFF VIEWS
# Each revision's views come from the routed databases that its sign-off judged, one folder each.
# base: the top of build/voq_top and the slice of build/voq_slice. eco1 and eco2: the frozen top copied
# under build/eco1/voq_top or build/eco2/voq_top, and the changed slice beside it.
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
HANDOFF_BASE := $(HANDOFF_DIR)/base
HANDOFF_ECO1 := $(HANDOFF_DIR)/eco1
HANDOFF_ECO2 := $(HANDOFF_DIR)/eco2
HANDOFF_G1000 := $(HANDOFF_DIR)/g1000
HANDOFF_CORNERS := slow fast typical
# The constraints that the views are written and checked with; the 1000 MHz grade's read the 900 MHz
# files beside them
HANDOFF_TOP_SDC = constraints/voq_top.sdc

.PHONY: handoff handoff-base handoff-eco1 handoff-eco2 handoff-g1000 check-handoff check-handoff-base \
	check-handoff-eco1 check-handoff-eco2 check-handoff-g1000 \
	check-handoff-faults check-handoff-outline-faults

handoff: handoff-base handoff-eco1 handoff-eco2 handoff-g1000

# $(call handoff_copies,TOP_FINAL,TOP_RESULTS,SLICE_FINAL,SLICE_RESULTS,SLICE_VIEWS,OUT_DIR) copies the
# merged GDS, both levels' netlists and parasitics, and the slice's own LEF and timing views as they
# stand
handoff_copies = mkdir -p $(6) && \
	cp $(1)/voq_top.v $(3)/voq_slice.v $(6)/ && cp $(2)/6_final.spef $(6)/voq_top.spef && \
	cp $(4)/6_final.spef $(6)/voq_slice.spef && cp $(5)/voq_slice.lef $(5)/voq_slice_*.lib $(5)/voq_slice_*.clock $(6)/ && \
	cp $(1)/voq_top.gds $(6)/

# $(call top_views,TOP_RESULTS,SLICE_VIEWS,OUT_DIR) writes the top's LEF abstract and its timing model at
# each corner, one session a corner
top_views = mkdir -p $(3)/logs && for corner in $(HANDOFF_CORNERS); do \
	VIEWS_CORNER=$$corner VIEWS_DB=$(1)/6_final.odb VIEWS_SPEF=$(1)/6_final.spef VIEWS_SLICE=$(2) \
	VIEWS_SDC=$(PROJECT_DIR)/$(HANDOFF_TOP_SDC) VIEWS_OUT=$(3) FLOW_HOME=$(FLOW_HOME) \
	$(pnr_script) flow/scripts/top_views.tcl > $(3)/logs/views_$$corner.log 2>&1 \
	|| { tail -20 $(3)/logs/views_$$corner.log; exit 1; }; \
	done

# HAND-OFF CONSTRAINTS
# One file per level, mode and corner, written from the project's constraints as sign-off reads them:
# the port budgets name the register clock pin nearest the mean clock arrival, which is another register
# at each corner. The files read no other file, no variable and nothing of this machine.
HANDOFF_SDC_MODES := func shift
HANDOFF_SDC_SCRIPTS := flow/scripts/handoff_sdc.tcl flow/scripts/corner_libraries.tcl

# $(call handoff_sdc,LEVEL,SDC,RESULTS_DIR,SLICE_VIEWS,OUT_DIR) writes one level's files, one session
# each. The level's earlier files are removed first, so the last one written stands for them all, and
# so are copies of the project's constraint files, which earlier hand-offs held.
handoff_sdc = mkdir -p $(5)/logs && rm -f $(5)/$(1).*.sdc $(5)/$(1).*.sdc.part $(5)/$(1).sdc $(5)/$(1)_g1000.sdc && \
	for mode in $(HANDOFF_SDC_MODES); do for corner in $(HANDOFF_CORNERS); do \
	env -u SIGNOFF_MODE -u SDC_NO_DRIVERS HANDOFF_SDC_LEVEL=$(1) HANDOFF_SDC_SOURCE=$(2) \
	HANDOFF_SDC_DB=$(3)/6_final.odb HANDOFF_SDC_SPEF=$(3)/6_final.spef HANDOFF_SDC_SLICE=$(4) \
	HANDOFF_SDC_MODE=$$mode HANDOFF_SDC_CORNER=$$corner HANDOFF_SDC_OUT=$(5)/$(1).$$mode.$$corner.sdc \
	FLOW_HOME=$(FLOW_HOME) $(pnr_script) flow/scripts/handoff_sdc.tcl > $(5)/logs/sdc_$(1)_$${mode}_$$corner.log 2>&1 \
	|| { tail -20 $(5)/logs/sdc_$(1)_$${mode}_$$corner.log; exit 1; }; \
	done; done

# BASE
$(HANDOFF_BASE)/voq_top.gds: $(TOP_FINAL)/voq_top.gds $(SLICE_FINAL)/voq_slice.gds $(SLICE_FINAL_VIEWS)/voq_slice.lef
	$(call handoff_copies,$(TOP_FINAL),$(TOP_RESULTS),$(SLICE_FINAL),$(SLICE_RESULTS),$(SLICE_FINAL_VIEWS),$(@D))

$(HANDOFF_BASE)/voq_top_typical.lib: $(TOP_FINAL)/voq_top.gds $(SLICE_FINAL_VIEWS)/voq_slice.lef \
		flow/scripts/top_views.tcl flow/scripts/corner_libraries.tcl constraints/voq_top.sdc
	$(call top_views,$(TOP_RESULTS),$(SLICE_FINAL_VIEWS),$(@D))

$(HANDOFF_BASE)/voq_slice.shift.typical.sdc: $(SLICE_FINAL)/voq_slice.gds $(HANDOFF_SDC_SCRIPTS) constraints/voq_slice.sdc
	$(call handoff_sdc,voq_slice,constraints/voq_slice.sdc,$(SLICE_RESULTS),,$(@D))

$(HANDOFF_BASE)/voq_top.shift.typical.sdc: $(TOP_FINAL)/voq_top.gds $(SLICE_FINAL_VIEWS)/voq_slice.lef \
		$(HANDOFF_SDC_SCRIPTS) constraints/voq_top.sdc
	$(call handoff_sdc,voq_top,constraints/voq_top.sdc,$(TOP_RESULTS),$(SLICE_FINAL_VIEWS),$(@D))

handoff-base: $(HANDOFF_BASE)/voq_top.gds $(HANDOFF_BASE)/voq_top_typical.lib $(HANDOFF_BASE)/voq_slice.shift.typical.sdc \
	$(HANDOFF_BASE)/voq_top.shift.typical.sdc

# ECO 1
$(HANDOFF_ECO1)/voq_top.gds: $(ECO1_TOP_FINAL)/voq_top.gds $(ECO1_FINAL)/voq_slice.gds $(ECO1_VIEWS)/voq_slice.lef
	$(call handoff_copies,$(ECO1_TOP_FINAL),$(ECO1_TOP_RESULTS),$(ECO1_FINAL),$(ECO1_RESULTS),$(ECO1_VIEWS),$(@D))

$(HANDOFF_ECO1)/voq_top_typical.lib: $(ECO1_TOP_FINAL)/voq_top.gds $(ECO1_VIEWS)/voq_slice.lef \
		flow/scripts/top_views.tcl flow/scripts/corner_libraries.tcl constraints/voq_top.sdc
	$(call top_views,$(ECO1_TOP_RESULTS),$(ECO1_VIEWS),$(@D))

$(HANDOFF_ECO1)/voq_slice.shift.typical.sdc: $(ECO1_FINAL)/voq_slice.gds $(HANDOFF_SDC_SCRIPTS) constraints/voq_slice.sdc
	$(call handoff_sdc,voq_slice,constraints/voq_slice.sdc,$(ECO1_RESULTS),,$(@D))

$(HANDOFF_ECO1)/voq_top.shift.typical.sdc: $(ECO1_TOP_FINAL)/voq_top.gds $(ECO1_VIEWS)/voq_slice.lef \
		$(HANDOFF_SDC_SCRIPTS) constraints/voq_top.sdc
	$(call handoff_sdc,voq_top,constraints/voq_top.sdc,$(ECO1_TOP_RESULTS),$(ECO1_VIEWS),$(@D))

handoff-eco1: $(HANDOFF_ECO1)/voq_top.gds $(HANDOFF_ECO1)/voq_top_typical.lib $(HANDOFF_ECO1)/voq_slice.shift.typical.sdc \
	$(HANDOFF_ECO1)/voq_top.shift.typical.sdc

# ECO 2
$(HANDOFF_ECO2)/voq_top.gds: $(ECO2_TOP_FINAL)/voq_top.gds $(ECO2_FINAL)/voq_slice.gds $(ECO2_VIEWS)/voq_slice.lef
	$(call handoff_copies,$(ECO2_TOP_FINAL),$(ECO2_TOP_RESULTS),$(ECO2_FINAL),$(ECO2_RESULTS),$(ECO2_VIEWS),$(@D))

$(HANDOFF_ECO2)/voq_top_typical.lib: $(ECO2_TOP_FINAL)/voq_top.gds $(ECO2_VIEWS)/voq_slice.lef \
		flow/scripts/top_views.tcl flow/scripts/corner_libraries.tcl constraints/voq_top.sdc
	$(call top_views,$(ECO2_TOP_RESULTS),$(ECO2_VIEWS),$(@D))

$(HANDOFF_ECO2)/voq_slice.shift.typical.sdc: $(ECO2_FINAL)/voq_slice.gds $(HANDOFF_SDC_SCRIPTS) constraints/voq_slice.sdc
	$(call handoff_sdc,voq_slice,constraints/voq_slice.sdc,$(ECO2_RESULTS),,$(@D))

$(HANDOFF_ECO2)/voq_top.shift.typical.sdc: $(ECO2_TOP_FINAL)/voq_top.gds $(ECO2_VIEWS)/voq_slice.lef \
		$(HANDOFF_SDC_SCRIPTS) constraints/voq_top.sdc
	$(call handoff_sdc,voq_top,constraints/voq_top.sdc,$(ECO2_TOP_RESULTS),$(ECO2_VIEWS),$(@D))

handoff-eco2: $(HANDOFF_ECO2)/voq_top.gds $(HANDOFF_ECO2)/voq_top_typical.lib $(HANDOFF_ECO2)/voq_slice.shift.typical.sdc \
	$(HANDOFF_ECO2)/voq_top.shift.typical.sdc

# THE 1000 MHZ GRADE
# Its own top and slice under build/g1000 (flow/g1000.mk), with its constraints and the 900 MHz files
# that they read. Its hand-off constraints are flattened as the 900 MHz ones are.
G1000_TOP_SDC := constraints/voq_top_g1000.sdc
G1000_SLICE_SDC := constraints/voq_slice_g1000.sdc
G1000_SDC_FILES = $(G1000_TOP_SDC) $(G1000_SLICE_SDC) constraints/voq_top.sdc constraints/voq_slice.sdc

handoff-g1000-views check-handoff-g1000: HANDOFF_TOP_SDC = $(G1000_TOP_SDC)

$(HANDOFF_G1000)/voq_top.gds: $(G1000_TOP_FINAL)/voq_top.gds $(G1000_SLICE_FINAL)/voq_slice.gds \
		$(G1000_SLICE_VIEWS)/voq_slice.lef
	$(call handoff_copies,$(G1000_TOP_FINAL),$(G1000_TOP_RESULTS),$(G1000_SLICE_FINAL),$(G1000_SLICE_RESULTS),$(G1000_SLICE_VIEWS),$(@D))

$(HANDOFF_G1000)/voq_top_typical.lib: $(G1000_TOP_FINAL)/voq_top.gds $(G1000_SLICE_VIEWS)/voq_slice.lef \
		flow/scripts/top_views.tcl flow/scripts/corner_libraries.tcl $(G1000_SDC_FILES)
	$(call top_views,$(G1000_TOP_RESULTS),$(G1000_SLICE_VIEWS),$(@D))

# The grade's layouts are made first, by their own make, and then the views from them
.PHONY: handoff-g1000-views
handoff-g1000: g1000-layout
	$(MAKE) --no-print-directory handoff-g1000-views

$(HANDOFF_G1000)/voq_slice.shift.typical.sdc: $(G1000_SLICE_FINAL)/voq_slice.gds $(HANDOFF_SDC_SCRIPTS) \
		$(G1000_SLICE_SDC) constraints/voq_slice.sdc
	$(call handoff_sdc,voq_slice,$(G1000_SLICE_SDC),$(G1000_SLICE_RESULTS),,$(@D))

$(HANDOFF_G1000)/voq_top.shift.typical.sdc: $(G1000_TOP_FINAL)/voq_top.gds $(G1000_SLICE_VIEWS)/voq_slice.lef \
		$(HANDOFF_SDC_SCRIPTS) $(G1000_TOP_SDC) constraints/voq_top.sdc
	$(call handoff_sdc,voq_top,$(G1000_TOP_SDC),$(G1000_TOP_RESULTS),$(G1000_SLICE_VIEWS),$(@D))

handoff-g1000-views: $(HANDOFF_G1000)/voq_top.gds $(HANDOFF_G1000)/voq_top_typical.lib \
	$(HANDOFF_G1000)/voq_slice.shift.typical.sdc $(HANDOFF_G1000)/voq_top.shift.typical.sdc

# CHECKS OF THE VIEWS
# Both LEF abstracts against their routed DEF, and their shapes outside the outline against the table
# of them in the integration notes. The top's timing model at each corner, in each sign-off
# mode and in the flow's mode that it is written from, against flat timing of the routed hierarchy.
# A model figure may differ from flat timing by at most the hold uncertainty of the constraints, 8 ps,
# either way: more on the optimistic side could hide a hold miss at the chip's receiving register, and
# more on the pessimistic side would have the chip close timing that is not there.
# In shift mode only the optimistic side is bounded. The models carry the functional arcs, which the
# flow's mode checks both ways, and shift mode's case analysis cuts some of them in flat timing (the
# readies that the held resets gate), so the model may only be slower there.
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
HANDOFF_TOLERANCE_PS := 8

# $(call check_pins,VIEWS_DIR,TOP_DEF,SLICE_DEF)
check_pins = tclsh scripts/check_lef_pins.tcl $(1)/voq_top.lef $(2) M7 M7 && \
	tclsh scripts/check_lef_pins.tcl $(1)/voq_slice.lef $(3) M5 M5

# $(call check_outline,VIEWS_DIR) checks both abstracts, and fails after both if either did
HANDOFF_NOTES := doc/integration.rst
check_outline = status=0; for view in voq_top voq_slice; do \
	tclsh scripts/check_lef_outline.tcl $(1)/$$view.lef $(HANDOFF_NOTES) || status=1; \
	done; exit $$status

# $(call port_figures,DESIGN,CORNER,MODE,OUT,MODEL_LIB,TOP_FINAL,TOP_RESULTS,SLICE_FINAL,SLICE_RESULTS) times
# the top's ports flat or through its model, which has the top's LEF beside it
port_figures = PORT_DESIGN=$(1) PORT_CORNER=$(2) PORT_MODE=$(3) PORT_OUT=$(4) PORT_SDC=$(PROJECT_DIR)/$(HANDOFF_TOP_SDC) \
	PORT_MODEL_LIB=$(5) PORT_MODEL_LEF=$$(dirname $(5))/voq_top.lef PORT_TOP_NETLIST=$(6)/voq_top.v \
	PORT_TOP_SPEF=$(7)/6_final.spef PORT_SLICE_NETLIST=$(8)/voq_slice.v PORT_SLICE_SPEF=$(9)/6_final.spef \
	FLOW_HOME=$(FLOW_HOME) $(pnr_script) scripts/port_timing.tcl > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }

# $(call check_models,REVISION,TOP_FINAL,TOP_RESULTS,SLICE_FINAL,SLICE_RESULTS); every case runs, and the
# target fails at the end if any did
check_models = mkdir -p $(HANDOFF_CHECKS)/$(1) && failed=""; \
	for corner in $(HANDOFF_CORNERS); do for mode in func shift flow; do \
	  figures=$(HANDOFF_CHECKS)/$(1)/$${corner}_$$mode; \
	  model=$(HANDOFF_DIR)/$(1)/voq_top_$$corner.lib; \
	  $(call port_figures,flat,$$corner,$$mode,$$figures.flat,$$model,$(2),$(3),$(4),$(5)); \
	  $(call port_figures,model,$$corner,$$mode,$$figures.model,$$model,$(2),$(3),$(4),$(5)); \
	  pessimism=$(HANDOFF_TOLERANCE_PS); [ $$mode = shift ] && pessimism=none; \
	  tclsh scripts/compare_port_timing.tcl $$figures.flat $$figures.model $(HANDOFF_TOLERANCE_PS) $$pessimism \
	    || failed="$$failed $${corner}_$$mode"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "check_models: failed:$$failed"; exit 1; fi

check-handoff: check-handoff-base check-handoff-eco1 check-handoff-eco2 check-handoff-g1000 check-handoff-sdc

check-handoff-base: handoff-base
	$(call check_pins,$(HANDOFF_BASE),$(TOP_FINAL)/voq_top.def,$(SLICE_FINAL)/voq_slice.def)
	$(call check_outline,$(HANDOFF_BASE))
	$(call check_models,base,$(TOP_FINAL),$(TOP_RESULTS),$(SLICE_FINAL),$(SLICE_RESULTS))

check-handoff-eco1: handoff-eco1
	$(call check_pins,$(HANDOFF_ECO1),$(ECO1_TOP_FINAL)/voq_top.def,$(ECO1_FINAL)/voq_slice.def)
	$(call check_outline,$(HANDOFF_ECO1))
	$(call check_models,eco1,$(ECO1_TOP_FINAL),$(ECO1_TOP_RESULTS),$(ECO1_FINAL),$(ECO1_RESULTS))

check-handoff-eco2: handoff-eco2
	$(call check_pins,$(HANDOFF_ECO2),$(ECO2_TOP_FINAL)/voq_top.def,$(ECO2_FINAL)/voq_slice.def)
	$(call check_outline,$(HANDOFF_ECO2))
	$(call check_models,eco2,$(ECO2_TOP_FINAL),$(ECO2_TOP_RESULTS),$(ECO2_FINAL),$(ECO2_RESULTS))

check-handoff-g1000: handoff-g1000
	$(call check_pins,$(HANDOFF_G1000),$(G1000_TOP_FINAL)/voq_top.def,$(G1000_SLICE_FINAL)/voq_slice.def)
	$(call check_outline,$(HANDOFF_G1000))
	$(call check_models,g1000,$(G1000_TOP_FINAL),$(G1000_TOP_RESULTS),$(G1000_SLICE_FINAL),$(G1000_SLICE_RESULTS))

# CHECK OF THE HAND-OFF CONSTRAINTS
# Each hand-off file is read alone in a fresh session, with no sign-off mode in the environment, no
# built tree marked and no line that sources a file or reads the environment or /opt. The project's
# constraints are read as sign-off reads them in another session, on the routed database and its
# parasitics, and the hand-off file on the netlist and parasitics of its own folder, which are copies of
# them. The worst setup and hold slack from every input, to every output and of every path group must be
# the same in both, to 0.001 ps.
HANDOFF_SDC_TOLERANCE_PS := 0

# $(call sdc_timing,READING,SDC,LEVEL,MODE,CORNER,RESULTS_DIR,SLICE_VIEWS,FIGURES,HANDOFF_FOLDER) reads
# the constraints one way and writes the figures; it fails without ending the shell
sdc_timing = env -u SIGNOFF_MODE -u SDC_NO_DRIVERS SDC_TIMING_READ=$(1) SDC_TIMING_SDC=$(2) SDC_TIMING_LEVEL=$(3) \
	SDC_TIMING_MODE=$(4) SDC_TIMING_CORNER=$(5) SDC_TIMING_DB=$(6)/6_final.odb SDC_TIMING_SPEF=$(6)/6_final.spef \
	SDC_TIMING_SLICE=$(7) SDC_TIMING_OUT=$(8) SDC_TIMING_VIEWS=$(9) FLOW_HOME=$(FLOW_HOME) \
	$(pnr_script) scripts/handoff_sdc_timing.tcl > $(8).log 2>&1 || { tail -5 $(8).log; false; }

# $(call check_sdc,REVISION,SLICE_SDC,SLICE_RESULTS,TOP_SDC,TOP_RESULTS,SLICE_VIEWS); every level, mode and
# corner runs, and the target fails at the end if any did
check_sdc = mkdir -p $(HANDOFF_CHECKS)/$(1)/sdc && failed=""; \
	for level in voq_slice voq_top; do \
	  if [ $$level = voq_slice ]; then sdc=$(2); results=$(3); else sdc=$(4); results=$(5); fi; \
	  for mode in $(HANDOFF_SDC_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    figures=$(HANDOFF_CHECKS)/$(1)/sdc/$${level}_$${mode}_$$corner; \
	    if $(call sdc_timing,project,$$sdc,$$level,$$mode,$$corner,$$results,$(6),$$figures.project) && \
	      $(call sdc_timing,handoff,$(HANDOFF_DIR)/$(1)/$$level.$$mode.$$corner.sdc,$$level,$$mode,$$corner,,,$$figures.handoff,$(HANDOFF_DIR)/$(1)) && \
	      tclsh scripts/compare_handoff_sdc.tcl $$figures.project $$figures.handoff $(HANDOFF_SDC_TOLERANCE_PS); \
	    then :; else failed="$$failed $${level}_$${mode}_$$corner"; fi; \
	  done; done; \
	done; \
	if [ -n "$$failed" ]; then echo "check_sdc: $(1) failed:$$failed"; exit 1; fi

.PHONY: check-handoff-sdc check-handoff-sdc-base check-handoff-sdc-eco1 check-handoff-sdc-eco2 \
	check-handoff-sdc-g1000 check-handoff-sdc-faults

check-handoff-sdc: check-handoff-sdc-base check-handoff-sdc-eco1 check-handoff-sdc-eco2 check-handoff-sdc-g1000

check-handoff-sdc-base: handoff-base
	$(call check_sdc,base,constraints/voq_slice.sdc,$(SLICE_RESULTS),constraints/voq_top.sdc,$(TOP_RESULTS),$(SLICE_FINAL_VIEWS))

check-handoff-sdc-eco1: handoff-eco1
	$(call check_sdc,eco1,constraints/voq_slice.sdc,$(ECO1_RESULTS),constraints/voq_top.sdc,$(ECO1_TOP_RESULTS),$(ECO1_VIEWS))

check-handoff-sdc-eco2: handoff-eco2
	$(call check_sdc,eco2,constraints/voq_slice.sdc,$(ECO2_RESULTS),constraints/voq_top.sdc,$(ECO2_TOP_RESULTS),$(ECO2_VIEWS))

check-handoff-sdc-g1000: handoff-g1000
	$(call check_sdc,g1000,$(G1000_SLICE_SDC),$(G1000_SLICE_RESULTS),$(G1000_TOP_SDC),$(G1000_TOP_RESULTS),$(G1000_SLICE_VIEWS))

# The check on two copies of base's slice file in functional mode at the slow corner, each of which
# must fail: one with the reference pins taken off, whose budgets then count from the clock port and
# move by the insertion delay, and one that sources the sign-off installation's helper first
SDC_FAULTS := $(HANDOFF_CHECKS)/faults/sdc
# $(call sdc_fault,READING,SDC,FIGURES) times base's slice in functional mode at the slow corner
sdc_fault = $(call sdc_timing,$(1),$(2),voq_slice,func,slow,$(SLICE_RESULTS),,$(SDC_FAULTS)/$(3),$(HANDOFF_BASE))

check-handoff-sdc-faults: $(HANDOFF_BASE)/voq_slice.shift.typical.sdc
	mkdir -p $(SDC_FAULTS)
	sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' $(HANDOFF_BASE)/voq_slice.func.slow.sdc > $(SDC_FAULTS)/no_reference.sdc
	sed '1a source /opt/signoff/sdc.tcl' $(HANDOFF_BASE)/voq_slice.func.slow.sdc > $(SDC_FAULTS)/helper.sdc
	$(call sdc_fault,project,constraints/voq_slice.sdc,project)
	$(call sdc_fault,handoff,$(SDC_FAULTS)/no_reference.sdc,no_reference)
	! tclsh scripts/compare_handoff_sdc.tcl $(SDC_FAULTS)/project $(SDC_FAULTS)/no_reference $(HANDOFF_SDC_TOLERANCE_PS) \
		> $(SDC_FAULTS)/no_reference.compare
	cat $(SDC_FAULTS)/no_reference.compare
	grep -q '^MISS voq_slice func slow port ' $(SDC_FAULTS)/no_reference.compare
	! { $(call sdc_fault,handoff,$(SDC_FAULTS)/helper.sdc,helper); }
	grep 'does not stand alone, lines 2: source /opt/signoff/sdc.tcl' $(SDC_FAULTS)/helper.log

# FAULTS THE CHECKS MUST FIND
# The pin check on small abstracts with one pin moved and one strap left out, which must fail, and on
# their correct form, which must pass. The model check on a copy of the base model at the slow corner
# whose setup arc at link_valid is 12 ps longer, which must fail at that port alone.
HANDOFF_PIN_CASES := tests/cases/handoff_pins
HANDOFF_FAULTS := $(HANDOFF_CHECKS)/faults

check-handoff-faults: handoff-base check-handoff-outline-faults
	tclsh scripts/check_lef_pins.tcl $(HANDOFF_PIN_CASES)/block.lef $(HANDOFF_PIN_CASES)/block.def M7 M7
	for fault in moved_pin missing_strap; do \
	  ! tclsh scripts/check_lef_pins.tcl $(HANDOFF_PIN_CASES)/$$fault.lef $(HANDOFF_PIN_CASES)/block.def M7 M7 \
	    || { echo "check-handoff-faults: $$fault.lef passed"; exit 1; }; \
	done
	mkdir -p $(HANDOFF_FAULTS)
	cp $(HANDOFF_BASE)/voq_top.lef $(HANDOFF_FAULTS)/
	tclsh tests/cases/handoff_model/lengthen_arc.tcl $(HANDOFF_BASE)/voq_top_slow.lib $(HANDOFF_FAULTS)/voq_top_slow.lib \
		link_valid setup_rising 12
	$(call port_figures,flat,slow,func,$(HANDOFF_FAULTS)/slow_func.flat,-,$(TOP_FINAL),$(TOP_RESULTS),$(SLICE_FINAL),$(SLICE_RESULTS))
	$(call port_figures,model,slow,func,$(HANDOFF_FAULTS)/slow_func.model,$(HANDOFF_FAULTS)/voq_top_slow.lib,$(TOP_FINAL))
	! tclsh scripts/compare_port_timing.tcl $(HANDOFF_FAULTS)/slow_func.flat $(HANDOFF_FAULTS)/slow_func.model \
		$(HANDOFF_TOLERANCE_PS) > $(HANDOFF_FAULTS)/compare.log
	cat $(HANDOFF_FAULTS)/compare.log
	grep -q '^MISS slow func link_valid setup' $(HANDOFF_FAULTS)/compare.log
	[ `grep -c '^MISS' $(HANDOFF_FAULTS)/compare.log` -eq 1 ]

# The outline check on a small abstract whose overhang its own notes list, which must pass, and on
# copies with an M7 strap running past the outline and an obstruction past its listed extent, each of
# which must fail on that shape
HANDOFF_OUTLINE_CASES := tests/cases/handoff_outline

check-handoff-outline-faults:
	mkdir -p $(HANDOFF_FAULTS)
	tclsh scripts/check_lef_outline.tcl $(HANDOFF_OUTLINE_CASES)/block.lef $(HANDOFF_OUTLINE_CASES)/notes.rst
	! tclsh scripts/check_lef_outline.tcl $(HANDOFF_OUTLINE_CASES)/strap_outside.lef $(HANDOFF_OUTLINE_CASES)/notes.rst \
		> $(HANDOFF_FAULTS)/strap_outside.log
	cat $(HANDOFF_FAULTS)/strap_outside.log
	grep -q '^MISS pin VDD on M7 at 15.528 -0.009 16.072 10.009 ' $(HANDOFF_FAULTS)/strap_outside.log
	! tclsh scripts/check_lef_outline.tcl $(HANDOFF_OUTLINE_CASES)/obstruction_beyond.lef $(HANDOFF_OUTLINE_CASES)/notes.rst \
		> $(HANDOFF_FAULTS)/obstruction_beyond.log
	cat $(HANDOFF_FAULTS)/obstruction_beyond.log
	grep -q '^MISS obstruction on M1 at 0.0 -0.023 20.0 10.0 ' $(HANDOFF_FAULTS)/obstruction_beyond.log
