# THE 1000 MHZ GRADE OF THE SLICE
# The 900 MHz slice's settings, with the grade's constraints and outline and the changes below, each
# with its reason (the grade's engineering notes)
include $(PROJECT_DIR)/flow/voq_slice/config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/voq_slice_g1000.sdc

# FLOORPLAN
# The chip's slice site: the 900 MHz slice's outline (um), pinned rather than sized from the netlist
export SLICE_OUTLINE = 84.672 84.24
# The grade's placement ceiling: cells and macros over the slice area
export SLICE_PLACED_CEILING = 0.58

# PLACEMENT
# The pending-flush list, a third of the cell area, is placed south of QA and west of bank 1, inside
# the macros' halos (um, x0 y0 x1 y1), by a region that guides global placement alone. Placed freely
# it lay across the west bank column, and its nets and those of the west port logic crowded the gap
# between banks 0 and 1 and the strip under bank 1, where global routing overflowed before repair
# on 500 tracks (G17).
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/slice_unit_region.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/slice_unit_region_release.tcl
export SLICE_REGION_UNIT = u_flush_list
export SLICE_REGION_BOX = 1.08 1.08 20.9 48.5

# CLOCK TREE
# Hold repair aims at 13 ps (15 ps at 900 MHz): at 15 ps the grade's routed slice held 795 hold
# buffers, 455 of them at scan inputs (run G10); at 12 ps G11 held 354 with 10.1 ps of hold at FF in
# sign-off, and G15, on the budgets of G11's top, 9.6 ps; at 13 ps G16 holds 352 with 10.9 ps
export HOLD_SLACK_MARGIN = 13
# ECO 1 and ECO 2 are synthesized with the rest of the grade, so no setup is held in hand for them
undefine SLICE_ECO_HEADROOM
unexport SLICE_ECO_HEADROOM
undefine SLICE_ECO2_HEADROOM
unexport SLICE_ECO2_HEADROOM
