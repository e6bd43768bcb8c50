include = ["signoff/voq_slice.limits.toml", "signoff/voq_slice_common.toml"]
design = "designs/voq_slice_eco2.json"

# The function part: the patched RTL and testbench copies that make eco2-rtl and eco2-tb write. The
# [frozen] table and the goals of the change in metal follow with the layout of ECO 2, and a whole run
# needs them.
[files]
synth = "build/eco2/voq_slice/synth/voq_slice.v"
def = "build/eco2/voq_slice/final/voq_slice.def"
gds = "build/eco2/voq_slice/final/voq_slice.gds"
