# What every configuration of the slice shares, of either grade
# The testbench's model of the register file, which can store one write with a fault that the
# bench arms for its bank parity cases
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/voq_sram_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after placement"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
