# The 1000 MHz grade of the top: the function of revision eco2, implemented anew from its RTL at a
# 1.0 ns clock. The chip's neighbours run on the same clock, so each port budget on clk keeps the
# share of the period that the specification gives it at 900 MHz (x 0.9, to 5 ps). The register
# ring's clock and budgets, the scan shift clock, uncertainty, outline and power envelope are the
# 900 MHz top's.
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["cell_in*", "cell_out*"]
modes = ["func"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.540]

[[timing.port]]
name = ["link_valid", "link_data*"]
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["deq_*"]
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]

[[timing.port]]
name = ["credit_valid", "credit_data*"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["ret_valid*", "ret_chunk*"]
modes = ["func"]
output_ns = [0.0, 0.495]

[[timing.port]]
name = ["drop_valid", "drop_data*"]
modes = ["func"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 1.600]
output_ns = [0.0, 1.600]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_max_flush_cycles"
max = 45

[[goal]]
figure = "bench_max_dequeue_latency"
max = 6

# The grade takes the chip's site unchanged: 396.144 x 198.45 um, two rows of four slices, 2:1
[[goal]]
figure = "die_area_um2"
max = 78615

# The 900 MHz top's power envelope holds at 1000 MHz on the sustained workload, the eight slices
# counted
[[goal]]
figure = "power_mw"
max = 190.0
