# PORT BUDGETS ON THE TREE
# Port delays count from the registers' mean clock arrival, which exists only once the tree is built,
# so the constraints are read again before timing repair. The flow has dropped SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
