# Benguela-VOQ

Benguela-VOQ is the virtual output queue aging manager of a fabric-access chip. It keeps the linked
chunk lists of 1024 queues for one ingress core, hands out queue heads on request, and returns the
chunks of queues that have aged out without fabric credit. It is built in ASAP7 at 900 MHz as eight
hardened slices (`voq_slice`, 128 queues and six SRAMs each) under a shared top (`voq_top`), in two
revisions: `base` and `eco1`, which lets a flush walk win a bank after losing four reads in a row.

![Routed top level with its eight slices](runs/voq_top_layout.png)

## Status

Both revisions give **SIGNOFF PASS** at every level: `voq_slice` and `voq_top` for `base` (runs S7s
and T9s in [runs/runs.rst](runs/runs.rst)), `voq_slice_eco1` and `voq_top_eco1` for `eco1` (runs
EC2s and T9e). The project's own checks pass on both revisions, and `signoff/pending` is empty.
`make signoff` was run once from a clean clone of commit eed0f8c and gave the same four verdicts,
with every own check passing, in 60 minutes (run R1).
The layouts were built from the RTL of commit 120a934 with the scripts of commit 8a89cae, and the
ECO stage with those of commit bb7d6ec. The sign-off runs behind the figures below were made on the
testbench of commit 7fa4ba5, between that commit and commit afd9909.

`PENDING_FLUSH_ENTRIES` is 32, the top of its accepted range, because at 16 the slice synthesized
to 45% of its cell estimate. Cell counts stay well under the estimates. No logic was added to
reach them.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk`, SS | 1111 ps | setup +43.8 ps (slice), +120.9 ps (top), +61.1 ps flat | S7s, T9s, F4 |
| Hold, FF | 8 ps uncertainty | +9.4 ps (slice), +7.2 ps (top), +7.4 ps flat | S7s, T9s, F4 |
| Dequeue latency | at most 6 cycles | 5 | bench `latency` |
| 32-chunk flush, dequeue every 8 | at most 45 cycles | 43 (41 to 45 over seeds 1 to 12) | bench `workload` |
| Slice cells | 22,000 | 12,481 | S7s |
| Top cells of its own | 12,000 | 7,167 | T9s |
| All cells | 188,000 | 107,015 | T9s |
| SRAMs | 48 | 48 | T9s |
| Slice utilization | 53% | 52.57% placed, 58.7% routed | check-targets-slice, S7s |
| Outline | 2:1, channels at most 12 um | 396.144 x 198.45 um, channels 9.936 um; slice 84.672 x 84.24 um | check-targets-top |
| SLVT share | at most 32% | 7.3% slice, 1.9% top (placed) | slvt-share |
| Static IR drop | 1.0% slice, 2.0% top | 0.48% slice, 1.17% top | S7s, T9s |
| DRC, router | no violation | 0 and 0 at both levels | S7s, T9s |
| Coverage | 90% lines and branches | 99.6% and 97.9% (slice), 99.3% and 97.8% (top) | S7s, T9s |
| Mutants | 85% caught, 70% of the control group | 28 of 30 and 19 of 20 (slice), 29 of 30 and 19 of 20 (top) | S7s, T9s |
| Port trace against the prior RTL | identical | 13,287 cycles identical | trace-compare |
| ECO 1 cells added or moved | at most 400 a slice | 188 added, none moved | EC2s |

## Building

The design builds from this checkout and the installed tools. `build/` is a scratch folder.

| Command | Result |
|---|---|
| `make ci` | the test command: function checks, coverage and mutants of both levels, the slice through placement with its equivalence, the early constraint checks and the floorplan targets (`.ci/run` calls it; about 16 minutes) |
| `make bench` | the testbench runs in the simulator |
| `make model` | the two protocol models, outside CI |
| `make synth place` | synthesis and placement of both levels |
| `make signoff` | every level from RTL to GDS, `eco1` included, then the sign-off command and the project's own checks |

The project needs the `signoff` command of this machine, which is the design's sign-off; only its
verdict SIGNOFF PASS counts as signed off. Synthesis, place and route, the four-state simulation and
the equivalence check run on the tools named in [tools/README.rst](tools/README.rst). The flow is
OpenROAD-flow-scripts on the ASAP7 platform, with its own floorplan, power grid, scan, clock and
repair scripts in `flow/`. The testbench also runs in Verilator, and `make model` needs rumur.

## Documents

- [doc/specification.rst](doc/specification.rst): units, memories, pipelines and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, fields and the outcome of meeting requests
- [doc/physical.rst](doc/physical.rst): floorplan, power grid, clocking and port budgets
- [doc/integration.rst](doc/integration.rst): start-up, time base and return credits
- [doc/verification.rst](doc/verification.rst): testbench runs and what they cover
- [doc/protocol_model.rst](doc/protocol_model.rst): the list protocol's model check
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/eco1.rst](doc/eco1.rst): the ECO and its verification
- [runs/runs.rst](runs/runs.rst): every run that decided something
