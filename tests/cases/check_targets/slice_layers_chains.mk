# Slice settings with one routing layer too many and three scan chains
export SLICE_UTILIZATION = 0.53
export SLICE_PIN_LAYER = M5
export SLICE_WALK_CHANNEL = 24
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export SCAN_CLOCK_CHAINS = clk 3
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
