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
-include scripts/same_site.mk
-include scripts/credit_walk.mk
-include scripts/starve_record.mk
-include scripts/mutant_steps.mk
-include eco/eco.mk
-include eco/eco2.mk
-include eco/eco2_layout.mk
include flow/g1000.mk
include flow/handoff.mk

clean:
	rm -rf $(BUILD)/*

# CONTINUOUS INTEGRATION
# Function checks, coverage and mutants at both levels, the slice through global placement with its
# equivalence and floorplan targets, the own checks' fault cases, the directed checks of a credit to a
# walked queue and of the starve record of an empty queue, and the early constraint checks of both
# levels; then the 1000 MHz grade's lock, design and bench checks at both levels, and its early
# constraint checks on its placed slice and its synthesized top.
SIGNOFF_CI := $(BUILD)/signoff-ci
SIGNOFF_JOBS ?= 8

ci:
	signoff lock
	signoff run signoff/voq_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_CI)/voq_slice
	signoff run signoff/voq_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_CI)/voq_top
	$(MAKE) place-slice equiv-place-slice check-targets-slice synth-top
	$(MAKE) hold-buffers-faults sram-clock-energy-faults check-port-budgets-faults check-handoff-outline-faults spare-cells-faults \
	  check-targets-faults credit-walk-status credit-walk-status-faults starve-record starve-record-faults
	signoff run signoff/voq_slice.toml --early $(SLICE_RESULTS)/3_place.def --out $(SIGNOFF_CI)/voq_slice.early
	signoff run signoff/voq_top.toml --early $(TOP_NETLIST) --out $(SIGNOFF_CI)/voq_top.early
	$(MAKE) g1000-rtl g1000-tb g1000-place-slice g1000-synth-top
	signoff run signoff/voq_slice_g1000.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_CI)/voq_slice_g1000
	signoff run signoff/voq_top_g1000.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_CI)/voq_top_g1000
	signoff run signoff/voq_slice_g1000.toml --early $(G1000_DIR)/voq_slice/results/asap7/voq_slice/base/3_place.def \
	  --out $(SIGNOFF_CI)/voq_slice_g1000.early
	signoff run signoff/voq_top_g1000.toml --early $(G1000_DIR)/voq_top/synth/voq_top.v --out $(SIGNOFF_CI)/voq_top_g1000.early

synth: synth-slice synth-top
place: place-slice place-top

# SIGN-OFF
# Every level from RTL to GDS, both ECOs and the 1000 MHz grade included, then the sign-off command on
# each configuration and the project's own checks. Each step runs even when an earlier one fails, and the target fails
# at the end if any did.
SIGNOFF_CONFIGS := voq_slice voq_top voq_slice_eco1 voq_top_eco1 voq_slice_eco2 voq_top_eco2 voq_slice_g1000 \
	voq_top_g1000
OWN_CHECKS := check-targets-slice check-targets-top slvt-share-slice slvt-share-top scan-shift-slice \
	scan-shift-top trace-compare flat-timing bench-four-state eco1-equiv-layout eco1-flat-timing \
	eco1-scan-shift eco1-bench-four-state eco1-size check-handoff check-handoff-sdc-faults exceptions-top hold-buffers-slice \
	check-port-budgets eco1-check-port-budgets walk-loop clock-arrivals-slice sram-clock-energy \
	sram-clock-energy-eco1 spare-cells spare-cells-top eco2-equiv-layout eco2-flat-timing \
	eco2-scan-shift eco2-bench-four-state eco2-trace-compare eco2-check-port-budgets eco2-route-changes \
	eco2-layout-faults drop-merge-compare drop-merge-compare-faults check-layout-checksums \
	check-layout-checksums-faults check-gds-checksums check-gds-checksums-faults check-targets-faults \
	credit-walk-status credit-walk-status-faults starve-record starve-record-faults mutant-proofs-faults \
	mutant-steps mutant-steps-faults \
	g1000-mutant-traces \
	g1000-credit-walk-status g1000-starve-record $(G1000_CHECKS) path-excerpts
# path-excerpts reads the sign-off reports and the flat timing of every revision and of the grade as
# they stand, so it comes after all of them

# A release applies the release bars and compares its figures with runs/signoff.csv, which a run of
# our own writes beforehand (--record); SIGNOFF_FLAGS= runs the plain sign-off.
SIGNOFF_FLAGS ?= --release

signoff:
	$(MAKE) final-slice views-slice final-top eco1-rtl eco1-tb eco1-layout eco1-views eco1-top eco2-rtl eco2-tb \
	  eco2-layout eco2-views eco2-top g1000-rtl g1000-tb g1000-layout handoff
	@failed=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$config \
	    || failed="$$failed $$config"; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
