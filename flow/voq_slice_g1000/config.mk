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

# CLOCK TREE
# ECO 1 and ECO 2 are synthesized with the rest of the grade, so no setup is held in hand for them
undefine SLICE_ECO_HEADROOM
unexport SLICE_ECO_HEADROOM
undefine SLICE_ECO2_HEADROOM
unexport SLICE_ECO2_HEADROOM
