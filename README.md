# Benguela-VOQ

Benguela-VOQ is the virtual output queue aging manager of a fabric-access chip. It keeps the linked
chunk lists of 1024 queues for one ingress core, hands out queue heads on request, and returns the
chunks of queues that have aged out without fabric credit. It is built in ASAP7 at 900 MHz as eight
hardened slices (`voq_slice`, 128 queues and six SRAMs each) under a shared top (`voq_top`), in two
revisions: `base` and `eco1`, which lets a flush walk win a bank after losing four reads in a row.

![Routed top level with its eight slices](runs/voq_top_layout.png)

## Status

FIGURES_STATUS

## Targets and results

FIGURES_TABLE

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
