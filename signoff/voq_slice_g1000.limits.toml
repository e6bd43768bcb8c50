# The 1000 MHz grade of the slice: the function of revision eco2, implemented anew from its RTL at a
# 1.0 ns clock. Every other limit is the 900 MHz slice's.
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
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The grade takes the chip's slice site unchanged: the 900 MHz slice's outline, 84.672 x 84.24 um
[[goal]]
figure = "die_area_um2"
max = 7133

# The 900 MHz slice's power envelope holds at 1000 MHz on the sustained workload, typical corner
[[goal]]
figure = "power_mw"
max = 22.0
