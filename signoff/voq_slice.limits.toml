kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 84.672 x 84.24 um from 53% slice utilization
[[goal]]
figure = "die_area_um2"
max = 7133

# Power on the sustained workload at the typical corner: at most half of the 44.2 mW of the first
# signed-off slice, whose six SRAMs took 29 mW of clock energy while their ports were enabled in
# fewer than one cycle in six
[[goal]]
figure = "power_mw"
max = 22.0
