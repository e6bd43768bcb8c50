include = "signoff/voq_slice.limits.toml"
design = "designs/voq_slice_eco1.json"

[files]
synth = "build/eco1/voq_slice/synth/voq_slice.v"
def = "build/eco1/voq_slice/final/voq_slice.def"
gds = "build/eco1/voq_slice/final/voq_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/voq_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_slice.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after placement"

[frozen]
start = "build/voq_slice/final/voq_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_bank_arbiter/*"]
reason = "the change is confined to the bank arbiter, whose old gates are replaced and whose twelve new loss-count flops join existing clock leaves"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400

# The frozen slice's 2,205 flops and the twelve loss counts
[[goal]]
figure = "registers"
max = 2217
