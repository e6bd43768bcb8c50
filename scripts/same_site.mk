# SAME SITE
# The 1000 MHz grade must take release 1.2's site in the chip unchanged: the top abstract's outline and
# pins, the slice's outline, and the die area and slice places of the routed top. Release 1.2 is the
# hand-off of ECO 2 with the frozen top's routed DEF.
SAME_SITE_REF_DIR ?= $(FLOW_BUILD)/handoff/eco2
SAME_SITE_DIR ?= $(FLOW_BUILD)/handoff/g1000
SAME_SITE_REF_DEF ?= $(FLOW_BUILD)/voq_top/final/voq_top.def
SAME_SITE_DEF ?= $(FLOW_BUILD)/g1000/voq_top/final/voq_top.def
SAME_SITE_OUT := $(CHECKS_DIR)/same_site

# $(call same_site,TOP_LEF,SLICE_LEF,DEF,LOG) against the reference views
same_site = tclsh scripts/check_same_site.tcl $(SAME_SITE_REF_DIR)/voq_top.lef $(1) $(SAME_SITE_REF_DIR)/voq_slice.lef $(2) \
	$(SAME_SITE_REF_DEF) $(3) > $(4) 2>&1

.PHONY: check-same-site check-same-site-faults
check-same-site:
	mkdir -p $(SAME_SITE_OUT)
	$(call same_site,$(SAME_SITE_DIR)/voq_top.lef,$(SAME_SITE_DIR)/voq_slice.lef,$(SAME_SITE_DEF),$(SAME_SITE_OUT)/check.log); \
	status=$$?; cat $(SAME_SITE_OUT)/check.log; exit $$status

# The reference views pass against themselves. Copies with the lowest west pin on M4 moved south by
# one pin pitch (0.288 um), with u_slice_5 moved east by one placement site, and with the top abstract
# cut short before its supply pins must each fail with their own line.
SAME_SITE_CASES := tests/cases/same_site
SAME_SITE_FAULTS := $(SAME_SITE_OUT)/faults

check-same-site-faults:
	rm -rf $(SAME_SITE_FAULTS) && mkdir -p $(SAME_SITE_FAULTS)
	$(call same_site,$(SAME_SITE_REF_DIR)/voq_top.lef,$(SAME_SITE_REF_DIR)/voq_slice.lef,$(SAME_SITE_REF_DEF),\
		$(SAME_SITE_FAULTS)/reference.log) || { cat $(SAME_SITE_FAULTS)/reference.log; exit 1; }
	grep -Fx 'check_same_site: PASS' $(SAME_SITE_FAULTS)/reference.log
	tclsh $(SAME_SITE_CASES)/edit.tcl pin link_valid -0.288 $(SAME_SITE_REF_DIR)/voq_top.lef $(SAME_SITE_FAULTS)/pin.lef
	! $(call same_site,$(SAME_SITE_FAULTS)/pin.lef,$(SAME_SITE_REF_DIR)/voq_slice.lef,$(SAME_SITE_REF_DEF),\
		$(SAME_SITE_FAULTS)/pin.log)
	grep -Fx 'MISS top signal pins: link_valid moved from M4 (0 43.344 0.084 43.368) to M4 (0 43.056 0.084 43.08)' \
		$(SAME_SITE_FAULTS)/pin.log
	grep -Fx 'check_same_site: FAIL (1 difference)' $(SAME_SITE_FAULTS)/pin.log
	tclsh $(SAME_SITE_CASES)/edit.tcl place u_slice_5 54 0 $(SAME_SITE_REF_DEF) $(SAME_SITE_FAULTS)/place.def
	! $(call same_site,$(SAME_SITE_REF_DIR)/voq_top.lef,$(SAME_SITE_REF_DIR)/voq_slice.lef,$(SAME_SITE_FAULTS)/place.def,\
		$(SAME_SITE_FAULTS)/place.log)
	grep -Fx 'MISS slice places: u_slice_5 moved from FIXED (108.432 0) FS to FIXED (108.486 0) FS' $(SAME_SITE_FAULTS)/place.log
	grep -Fx 'check_same_site: FAIL (1 difference)' $(SAME_SITE_FAULTS)/place.log
	tclsh $(SAME_SITE_CASES)/edit.tcl cut VDD $(SAME_SITE_REF_DIR)/voq_top.lef $(SAME_SITE_FAULTS)/cut.lef
	! $(call same_site,$(SAME_SITE_FAULTS)/cut.lef,$(SAME_SITE_REF_DIR)/voq_slice.lef,$(SAME_SITE_REF_DEF),\
		$(SAME_SITE_FAULTS)/cut.log)
	grep -Fx 'check_same_site: FAIL (cannot read $(SAME_SITE_FAULTS)/cut.lef: it ends inside MACRO voq_top)' \
		$(SAME_SITE_FAULTS)/cut.log
