# Benguela-VOQ

Benguela-VOQ is the virtual output queue aging manager of a fabric-access chip. It keeps the linked
chunk lists of 1024 queues for one ingress core, hands out queue heads on request, and returns the
chunks of queues that have aged out without fabric credit. It is built in ASAP7 at 900 MHz as eight
hardened slices (`voq_slice`, 128 queues and six SRAMs each) under a shared top (`voq_top`), in two
revisions: `base` and `eco1`, which lets a flush walk win a bank after losing four reads in a row.

![Routed top level with its eight slices](runs/voq_top_layout.png)

## Status

The design is **not signed off**. Both levels of the `base` revision are routed to GDS. The slice's
last full sign-off failed only its record, the top's fails static IR drop (3.82% against its 2.0%
share), and the `eco1` layout runs through fill but misses setup by 38 ps and is not signed off.
Every open item stands in `signoff/pending` with its figure. The layout figures below come from the
RTL of commit 67f8c68, routed and signed off at commit 2230118 (runs S5s, P6s, T6s in
`runs/runs.rst`). The later RTL fix of commit 120a934 (a scan decision racing a dequeue) and the
aligned M6 grid of commit 532bcb6 have not been through layout yet.

`PENDING_FLUSH_ENTRIES` is 32, the top of its accepted range, because at 16 the slice synthesized
to 45% of its cell estimate. Cell counts stay well under the estimates. No logic was added to
reach them.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk`, SS | 1111 ps | setup +63.2 ps (slice), +116.7 ps (top), +78.6 ps flat | P6s, T6s, F2 |
| Hold, FF | 8 ps uncertainty | +9.2 ps (slice), +6.9 ps (top), +4.7 ps flat | P6s, T6s, F2 |
| Dequeue latency | at most 6 cycles | 5 | bench `latency` |
| 32-chunk flush, dequeue every 8 | at most 45 cycles | 43 (41 to 45 over seeds 1 to 12) | bench `workload` |
| Slice cells | 22,000 | 12,467 | P6s |
| Top cells of its own | 12,000 | 7,173 (synthesis) | synth-top |
| All cells | 188,000 | 106,903 | T6s |
| SRAMs | 48 | 48 | T6s |
| Slice utilization | 53% | 53.85% placed, 59.8% routed | check-targets-slice, P6s |
| Outline | 2:1, channels at most 12 um | 392.688 x 196.29 um, channels 9.936 um | check-targets-top |
| SLVT share | at most 32% | 5.6% slice, 0.9% top (placed) | slvt-share |
| Static IR drop | 1.0% slice, 2.0% top | 0.33% slice, 3.82% top | P6s, T6s |
| DRC, router | no violation | 0 and 0 at both levels | P6s, T6s |
| Coverage | 90% lines and branches | 99.6% and 97.5% (slice) | P6s |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (slice) | bench run of commit 270e04b |
| Port trace against the prior RTL | identical | 13,287 cycles identical | trace-compare, commit 120a934 |

## Building

The design builds from this checkout and the installed tools. `build/` is a scratch folder.

| Command | Result |
|---|---|
| `make ci` | the test command: function checks of both levels, the slice through placement with its equivalence, the early constraint checks and the floorplan targets (`.ci/run` calls it) |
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
