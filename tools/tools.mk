# TOOLS
GATESYN ?= /usr/local/bin/gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= /usr/local/bin/eqcheck
SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

# SYNTHESIS
# $(call synthesize,DESIGN,OUT_DIR,SDC,RTL,BLACKBOXES,KEPT_MODULES,ASYNC_FLOPS,MACRO_LIBS,MACRO_LEFS)
SYNTH_SLVT_PRICE ?= 0.04
# The build goal of synthesis; empty leaves the tool's default. The 1000 MHz grade builds for speed:
# its routed slice kept 40.1 ps on its worst path in the flow's timing at the slow corner, against
# 20.0 ps with the default goal, and its global routes overflowed on 41 tracks against 106 (the
# grade's engineering notes, runs G4 and G4b).
SYNTH_GOAL ?=
G1000_SYNTH_GOAL = speed
synthesize = mkdir -p $(2) && \
	SYNTH_DESIGN=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_RTL="$(4)" SYNTH_BLACKBOXES="$(5)" \
	SYNTH_KEEP="$(6)" SYNTH_ASYNC_FLOPS=$(7) SYNTH_MACRO_LIBS="$(8)" SYNTH_MACRO_LEFS="$(9)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SLVT_PRICE=$(SYNTH_SLVT_PRICE) SYNTH_GOAL=$(SYNTH_GOAL) FLOW_HOME=$(FLOW_HOME) \
	nice $(GATESYN) --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	|| { tail -30 $(2)/synth.log; exit 1; }

# PLACE AND ROUTE
# The stock flow runs on the place-and-route tool through OPENROAD_EXE; SYNTH_NETLIST_FILES makes
# its synthesis step a copy of the netlist above. The hook before global routing holds a setting of
# the tool's own.
ORFS_TOOLS = OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_THREADS) \
	PRE_GLOBAL_ROUTE_TCL=$(PROJECT_DIR)/tools/pre_global_route.tcl
pnr_script = nice $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit

# EQUIVALENCE
# $(call equivalence,JOB_DIR) runs the job that tools/eqcheck_job.tcl wrote there
equivalence = cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; tail -5 eqcheck.log; exit $$status

# EQUIVALENCE OF THE SLICE
# The synthesized slice against its RTL, with scan_en held low
EQUIVALENCE_LIBS = $(foreach vt,L SL,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
	SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib))

.PHONY: equiv-slice equiv-place-slice
equiv-slice: synth-slice
	tclsh tools/eqcheck_job.tcl $(SLICE_DIR)/eqcheck voq_slice $(SLICE_DIR)/synth $(SLICE_DIR)/synth/stages \
		$(SLICE_NETLIST) "" $(EQUIVALENCE_LIBS) $(SRAM_LIB)
	$(call equivalence,$(shell realpath -m $(SLICE_DIR)/eqcheck))

# $(call scan_reference,OUT_DIR,RTL) writes the slice's reference without its scan outputs
scan_reference = mkdir -p $(1) && \
	$(GATESYN) ref --top voq_slice $(addprefix --lib ,$(EQUIVALENCE_LIBS) $(SRAM_LIB)) --ignore-assertions \
	--remove-port scan_out --findings $(1)/reference.found -o $(1)/reference.v $(2) > $(1)/reference.log 2>&1 \
	|| { tail -20 $(1)/reference.log; exit 1; }

# EQUIVALENCE OF THE PLACED SLICE
# The placed, scan-stitched slice against its RTL, with scan_en held low. The chains now drive the scan
# outputs, which the RTL ties low, so they are taken off the reference and off a copy of the netlist.
equiv-place-slice: place-slice
	$(call scan_reference,$(SLICE_DIR)/eqcheck_place/reference,$(SLICE_RTL))
	tclsh tools/eqcheck_job.tcl $(SLICE_DIR)/eqcheck_place voq_slice $(SLICE_DIR)/eqcheck_place/reference \
		$(SLICE_DIR)/synth/stages $(SLICE_RESULTS)/3_place.v scan_out $(EQUIVALENCE_LIBS) $(SRAM_LIB)
	$(call equivalence,$(shell realpath -m $(SLICE_DIR)/eqcheck_place))

# FOUR-STATE SIMULATION
# $(call four_state_sim,FILE_LIST,TOP,SEED,PLUSARGS,LOG); exits non-zero on $error or a failed assertion
POPPY ?= /usr/local/bin/poppy
four_state_sim = $(POPPY) sim -f $(1) --top $(2) --seed $(3) $(4) > $(5) 2>&1

# NETLIST SIMULATION
# $(call netlist_sim,FILE_LIST,TOP,LOG) runs a placed or routed netlist on the kit's cell models with
# their timing paths and checks off; exits non-zero on $error
netlist_sim = $(POPPY) sim -nospecify -f $(1) --top $(2) > $(3) 2>&1

# EQUIVALENCE JOB
# $(call equivalence_job,JOB_DIR,ARGUMENTS) writes the job file that $(call equivalence,JOB_DIR) runs
equivalence_job = tclsh tools/eqcheck_job.tcl $(1) $(2)

# MUTANT PROOFS
include tools/mutants.mk
