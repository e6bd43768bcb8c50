# The grade's slice settings with a pinned outline one step of 8 sites narrower than the slice
include $(PROJECT_DIR)/flow/voq_slice_g1000/config.mk
export SLICE_OUTLINE = 84.24 84.24
