# Benguela-VOQ

Benguela-VOQ is the virtual output queue aging manager of a fabric-access chip. It keeps the linked
chunk lists of 1024 queues for one ingress core, hands out queue heads on request, and returns the
chunks of queues that have aged out without fabric credit. It is built in ASAP7 at 900 MHz as eight
hardened slices (`voq_slice`, 128 queues and six SRAMs each) under a shared top (`voq_top`), in two
revisions: `base` and `eco1`, which lets a flush walk win a bank after losing four reads in a row.

![Routed top level with its eight slices](runs/voq_top_layout.png)

## Release 1.0

Release 1.0 is commit fcc9d46. `make signoff` from a clean clone of that commit, with an empty
`build/` and HOME, rebuilt both revisions from RTL to GDS and gave **SIGNOFF PASS** on all four
configurations under the release bars (`signoff run --release`), with every own check passing, in
84 minutes (run R2, [runs/release_1_0.rst](runs/release_1_0.rst)). `signoff/pending` is empty.

| Configuration | Revision | Verdict | Run |
|---|---|---|---|
| `voq_slice` | `base` | SIGNOFF PASS (release) | R2 |
| `voq_top` | `base` | SIGNOFF PASS (release) | R2 |
| `voq_slice_eco1` | `eco1` | SIGNOFF PASS (release) | R2 |
| `voq_top_eco1` | `eco1` | SIGNOFF PASS (release) | R2 |

Each revision is delivered as the views that `make handoff` writes to `build/handoff/base` and
`build/handoff/eco1` (`make signoff` builds them too):

- `voq_top.gds`, the top with its eight slices merged;
- `voq_top.lef`, the top's abstract, and `voq_slice.lef`;
- `voq_top_{slow,fast,typical}.lib` with `.clock` files of the insertion delay, and the slice's own;
- `voq_top.v` and `voq_slice.v`, the routed netlists, and their SPEF;
- `voq_top.sdc` and `voq_slice.sdc`, whose `SIGNOFF_MODE` selects the functional or the shift mode.

The two revisions share outline, pins, abstracts, constraints and the top's netlist. They differ in
the slice's netlist, parasitics and timing views, and so in the top's GDS and models. The port
trace comparison of the sustained workload against the prior RTL is `make trace-compare`.
[doc/integration.rst](doc/integration.rst) is the integration guide.

What rests on estimates, or is open:

- The SRAMs have a typical-only timing view, which every corner takes with a 10% derate, and no
  layout in the kit. Every path through them, and their power, is an estimate.
- The static drop is fed over the top's whole M7 straps, since the chip's bump map is not known.
- The ECO's frozen check names one cell of the present base build (`_16184_`), so a rebuilt base
  with other cell names needs that entry renewed.
- The credit sweep and link storm checks of the testbench depend on internal timing, and a fault in
  a bank entry's next pointer (a chunk that the queue does not hold) is specified but not simulated.
- In the routed top the two cell bus stages lie near the middle of the die, not in the west and east
  strips of the plan. Timing passes with them there.
- The routed top takes more than the slice's port budget on nine groups of slice ports. Flat timing
  covers those paths (every one keeps at least +61.1 ps), and the slice's own sign-off does not.

## Targets and results

Figures come from the release run R2 on commit fcc9d46 (the sign-off reports of all four
configurations, flat timing and the own checks that `make signoff` runs), unless another run is
named. The `eco1` figures equal `base` where only one is given.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `clk`, SS, 0.63 V, 100 C | 900 MHz (1111.1 ps) | setup +43.8 ps slice (`eco1` +44.0), +120.9 ps top, +61.1 ps flat (`eco1` +38.1) | R2 |
| `ring_clk`, SS | 250 MHz, asynchronous | setup +1,911.3 ps at the ring node; the handshake bounded by one `clk` period, +891.9 ps | R2 |
| Hold, FF | no violation | +9.4 ps slice, +7.2 ps top, +7.4 ps flat, both revisions | R2 |
| Uncertainty | setup 30 ps, hold 8 ps | 30 and 8 ps on both clocks, in both modes | R2 (`sdc`) |
| Scan shift | 100 MHz, full scan | shift mode setup +8,932.7 ps slice, +7,911.3 ps top, hold as above; every chain shifts in simulation | R2, `scan-shift-*` |
| Modes | functional and shift | both timed at SS, TT and FF | R2 |
| Cell bus | 600 ps in and out | as specified, met | R2 (`sdc`, `slack`) |
| Chunk link | 400 ps in | as specified, met | R2 |
| Dequeue | 450 ps in and out | as specified, met; worst setup of the top at `deq_desc_ready`, +120.9 ps | R2 |
| Credits | 500 ps in | as specified, met | R2 |
| Chunk return | 550 ps out | as specified, met | R2 |
| Drop report | 400 ps out | as specified, met | R2 |
| Register ring | 1.6 ns | as specified on `ring_clk`, met | R2 |
| SLVT share | at most 32% of cells | 7.3% slice, 1.9% top | `slvt-share-*`, R2 |
| Outline | 2:1, two rows of four slices | 396.144 x 198.45 um (1.996:1), 78,614.8 um2 against 78,615 | `check-targets-top`, R2 (`goals`) |
| Slice outline | 53% utilization | 84.672 x 84.24 um, 52.57% placed | `check-targets-slice`, R2 (`goals`) |
| Channels | plain, at most 12 um | 9.936 um | `check-targets-top` |
| Pin edges | west, east and south groups | every group on its edge | `check-targets-*` |
| Layers | slices M1-M5, top M1-M7 | as specified | `check-targets-*`, R2 (`routing`) |
| Static drop, slice | 1.0% per rail | VDD 0.35%, VSS 0.48% | R2 |
| Static drop, top | 2.0% per rail | VDD 1.17%, VSS 1.05% | R2 |
| Dequeue latency | at most 6 cycles | 5 | R2 (bench `latency`) |
| 32-chunk flush, dequeue every 8 | at most 45 cycles | 43 | R2 (bench `workload`) |
| Slice cells | 22,000 (estimate) | 12,481 | R2 |
| Top cells of its own | 12,000 (estimate) | 7,167 | R2 |
| All cells | 188,000 (estimate) | 107,015 | R2 |
| SRAMs | 48 | 48 | R2 |
| DRC, LVS | no class of error beyond a stock block's | none at either level | R2 |
| Coverage | 90% of lines and branches | 99.6% and 98.3% slice, 99.3% and 98.1% top | R2 |
| Mutants | 85%, and 70% of the control group | 28 of 30 and 19 of 20 slice, 29 of 30 and 19 of 20 top | R2 |
| Port trace against the prior RTL | identical | identical over the sustained workload | `trace-compare` |
| ECO 1 cells added or moved | at most 400 a slice | 188 added, none moved | R2 |
| ECO 1 size | under 80 gates and 12 flops a slice | 12 flops, 47 net gates (81 with 34 repair buffers) | `eco1-size`, R2 (`goals`) |
| ECO 1 frozen | macros, clock tree, top | unchanged; new flops on existing leaves and chains | R2 (`frozen`), `eco1-scan-shift` |
| Hand-off models | port timing models of the top | within 8 ps of flat timing (shift mode: not more optimistic) | `check-handoff`, R2 |

`PENDING_FLUSH_ENTRIES` is 32, the top of its accepted range, because at 16 the slice synthesized
to 45% of its cell estimate. Cell counts stay well under the estimates. No logic was added to
reach them.

## Building

The design builds from this checkout and the installed tools. `build/` is a scratch folder. Before a release, the figures that moved are written to `runs/signoff.csv` by a sign-off run of our own with `--record`, since a release only compares with them.

| Command | Result |
|---|---|
| `make ci` | the test command: function checks, coverage and mutants of both levels, the slice through placement with its equivalence, the early constraint checks and the floorplan targets (`.ci/run` calls it; about 16 minutes) |
| `make bench` | the testbench runs in the simulator |
| `make model` | the two protocol models, outside CI |
| `make synth place` | synthesis and placement of both levels |
| `make signoff` | every level from RTL to GDS, `eco1` included, the hand-off views, then the sign-off command with the release bars and the project's own checks |
| `make handoff` | the hand-off views of both revisions in `build/handoff/base` and `build/handoff/eco1` |
| `make check-handoff` | the top's port models against flat timing and both abstracts against the routed layouts |

The project needs the `signoff` command of this machine, which is the design's sign-off; only its
verdict SIGNOFF PASS counts as signed off. Synthesis, place and route, the four-state simulation and
the equivalence check run on the tools named in [tools/README.rst](tools/README.rst). The flow is
OpenROAD-flow-scripts on the ASAP7 platform, with its own floorplan, power grid, scan, clock and
repair scripts in `flow/`. The testbench also runs in Verilator, and `make model` needs rumur.

## Documents

- [doc/specification.rst](doc/specification.rst): units, memories, pipelines and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, fields and the outcome of meeting requests
- [doc/physical.rst](doc/physical.rst): floorplan, power grid, clocking and port budgets
- [doc/integration.rst](doc/integration.rst): hand-off views, supply, clocks, ports, scan, start-up, time base and return credits
- [doc/verification.rst](doc/verification.rst): testbench runs and what they cover
- [doc/protocol_model.rst](doc/protocol_model.rst): the list protocol's model check
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/eco1.rst](doc/eco1.rst): the ECO and its verification
- [runs/runs.rst](runs/runs.rst): every run that decided something
- [runs/release_1_0.rst](runs/release_1_0.rst): the release run
