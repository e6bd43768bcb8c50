# The grade's slice settings with a placement ceiling under the placed slice's share
include $(PROJECT_DIR)/flow/voq_slice_g1000/config.mk
export SLICE_PLACED_CEILING = 0.50
