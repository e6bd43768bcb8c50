include = "signoff/voq_slice.limits.toml"
design = "designs/voq_slice.json"

[files]
synth = "build/voq_slice/synth/voq_slice.v"
def = "build/voq_slice/final/voq_slice.def"
gds = "build/voq_slice/final/voq_slice.gds"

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
