# Benguela-VOQ

Benguela-VOQ is the virtual output queue aging manager of a fabric-access chip. It keeps the linked
chunk lists of 1024 queues for one ingress core, hands out queue heads on request, and returns the
chunks of queues that have aged out without fabric credit. It is built in ASAP7 at 900 MHz as eight
hardened slices (`voq_slice`, 128 queues and six SRAMs each) under a shared top (`voq_top`), in three
revisions: `base`; `eco1`, which lets a flush walk win a bank after losing four reads in a row; and
`eco2`, which adds a flush hold bit to the slice's CTRL register as a change in metal only.

![Routed top level with its eight slices](runs/voq_top_layout.png)

## Release 2.2

Release 2.2 repairs two defects of the slice's chunk lists, which every revision and the grade
share, so all eight configurations were built anew from RTL to GDS and signed off again. It also
makes the hand-off constraint files stand alone, corrects seven statements of the interface and
integration notes, and carries the grade's flow of run G23 with one repair stage more.
Release 2.2 is commit 3c79647. `make signoff` from a clean clone of that commit, with an empty
`build/` and HOME, rebuilt the three 900 MHz revisions and the grade from RTL to GDS and gave
**SIGNOFF PASS** on all eight configurations under the release bars, with every own check passing,
in 143 minutes (run R11, [runs/release_2_2.rst](runs/release_2_2.rst)). Each configuration's record
check passed against `runs/signoff.csv` as the record run R11r wrote it, all twelve 900 MHz DEFs and
netlists equal R11r's (`make check-layout-checksums`), and the grade's final DEFs and netlists equal
R11r's byte for byte. The figures below are R11r's. The later commits add run records and the own
check `make starve-record` with its faults, which CI runs too (6b26fe0); they change no RTL,
constraint, flow setting or layout.

What changed, and why:

- A credit could be lost (data lost by a wrong flush). When a link into an empty queue, a dequeue or
  a walk end held the QB write port, the credit waited as a pending bit, and those bits drain lowest
  queue first; so do the bits that a load of TIME sets for all 128 queues. A bit that drained at the
  scanner's read edge or the next one wrote a row that the read had already passed, and the
  judgement looked the bit up two edges later, when it had cleared. The queue was then judged on its
  old credit time. The scanner now takes the bit in its QB read cycle and carries it to the
  judgement (`rtl/slice/voq_scanner.sv`, `voq_slice.sv`).
- A link made after a dequeue that got FLUSHING could be taken into the flush. Dequeues get FLUSHING
  from the walker's selection, but the walker took its snapshot count at its own QA read, which
  dequeues and links come before under load. Links of the queue now wait from the selection until
  that read (`rtl/slice/voq_walker.sv`).
- The locked testbench's `directed_a` now ends with both cases and with forty time base loads; it
  failed with 119 errors before the repair and passes after it, with the ECO bench patches applied
  as they stand. The base slice has two flops more, so the `eco1` and `eco2` goals count from 2,728
  registers. `make trace-compare` and `make g1000-trace-compare` apply the two repairs to their
  frozen RTL (`tests/cases/trace_compare`): the sustained workload gives the same port trace with
  and without them, and on `directed_a`, which meets both cases, the frozen RTL agrees in every cycle
  only with both (run TC1, [doc/verification.rst](doc/verification.rst)).
- `make handoff` writes the constraints as one file per level, mode and corner
  (`voq_top.func.slow.sdc` and so on), each port budget against the named register nearest the
  mean clock arrival at that corner, with no `source`, no environment variable and no file of this
  machine. `make check-handoff-sdc` reads each file alone and finds it timing every port and path
  group as the project's constraints do, to 0.001 ps, and `make check-handoff-sdc-faults` sees it
  fail ([doc/integration.rst](doc/integration.rst), Constraints).
- The grade's top, rebuilt on the repaired slice with G23's flow (G24), failed the hand-off model
  check in the flow's mode: `scan_en`'s worst path ran into the ring node's scan flops under a
  max-delay exception that a timing model cannot hold, and the model read it 28.5 ps short. After
  its routed repair the top now drives those 70 scan enables from the port's input buffer through
  a branch of their own (G27, [doc/g1000.rst](doc/g1000.rst), G24 to G27).
- The grade's flow of G23, adopted after release 2.1, places the slice's pending-flush list by a
  region for global placement alone (the slice's overflow before repair fell from 500 tracks in
  release 2.1 to 54), and repairs the top's setup under the port budget guard and then its hold
  once more on its extracted routes ([runs/slice_unit_region.rst](runs/slice_unit_region.rst)).
  The proofs in steps of the grade's surviving mutants and the GDS sums of the 900 MHz part came in
  the same time ([runs/after_release_2_1.rst](runs/after_release_2_1.rst)).
- The interface notes now give the dequeue's hold-ups completely, the exact edges at which
  `link_ready` and `deq_req_ready` rise after `rst_n`, what a TIME load and a cleared aging enable
  do to the record and the waiting entries, the ring response's hop count, the outcome of a ring
  access caught by `rst_n`, and that the cell bus delays by two cycles in the functional mode only.

| Configuration | Revision or grade | Verdict | Run |
|---|---|---|---|
| `voq_slice`, `voq_top` | `base` | SIGNOFF PASS (release) | R11 |
| `voq_slice_eco1`, `voq_top_eco1` | `eco1` | SIGNOFF PASS (release) | R11 |
| `voq_slice_eco2`, `voq_top_eco2` | `eco2` | SIGNOFF PASS (release) | R11 |
| `voq_slice_g1000`, `voq_top_g1000` | `g1000` | SIGNOFF PASS (release) | R11 |

| Target (release 2.2) | Specification or aim | 900 MHz, `base` (R11r) | `g1000` (R11r) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, and `eco1` and `eco2` | PASS |
| `clk` | 900 MHz; 1000 MHz for the grade | 1111.1 ps | 1000.0 ps |
| Setup at SS | no violation | slice +64.8 ps (`eco1`, `eco2` +64.5), top +125.0 ps, flat +106.3 ps (`eco1`, `eco2` +102.1) | slice +67.4 ps, top +103.2 ps, flat +65.8 ps |
| Hold at FF | at least 10 ps at both levels for the grade (slice only at 900 MHz) | slice +7.5 ps (`eco1` +7.9, `eco2` +7.8), top +6.6 ps, flat +6.2 ps | slice +12.0 ps, top +14.1 ps, flat +12.6 ps |
| Walk loop | one cycle; 30 ps for the grade | +309.3 ps (read enable) | +148.1 ps (read enable) |
| Port trace | identical | against 67f8c68 with the two repairs, and `eco2` against `eco1`: identical | against `eco2` of 4baba00 with the two repairs: identical |
| Slice port budgets | each group keeps 40 ps | at least 46.8 ps (`scan_en`, `scan_in`) | at least 63.6 ps (`credit_valid`) |
| Power, sustained workload | at most 22.0 mW a slice, 190.0 mW top | 16.07 and 143.09 mW (`eco2` 16.08 and 143.24) | 16.55 and 148.37 mW |
| Static drop | 1.0% slice, 2.0% top | 0.203% and 0.460% | 0.186% and 0.515% |
| Hold buffers, routed slice | at most 700 | 601 | 373 |
| Routing overflow before repair | under 150 tracks, or the cause on a map in runs/ | slice 76, top 578 (map) | slice 54, top 153 (map) |
| Slice placed | 53% (900 MHz), at most 58% (grade) | 52.62% | 53.50% |
| SLVT share | at most 32% of cells | 4.80% slice, 0.79% top | 10.47% slice, 0.12% top |
| Cells at synthesis | 188,000 in all (estimate) | 12,381 a slice, 7,178 top, 106,226 in all | 13,049 a slice, 7,551 top, 111,943 in all |
| SRAMs | 48 | 48 | 48 |
| Coverage | 90% of lines and branches | 99.6% and 98.3% slice, 99.4% and 98.1% top | 99.6% and 98.8% slice, 99.4% and 98.3% top |
| Mutants | 85%, control group 70% | 93.3% and 95% slice, 96.7% and 95% top | 90% and 95% slice, 96.7% and 95% top |
| TICK for 1 us | (integration) | 900, the reset value | 1000, written at start-up |

Scan (every chain shifts at both levels), spare cells (137 a slice, 151 top), the same site
(`make check-same-site`) and the hand-off model check pass in R11r's build as in release 2.1.
`runs/worst_paths.rst` is `make path-excerpts` on R11r's reports.

What is open in release 2.2:

- The 900 MHz slice keeps +7.5 ps of hold at FF in its sign-off (`eco1` +7.9, `eco2` +7.8), under
  the 10 ps that its repair aims at (+14.0 ps on release 1.2's layouts). The top keeps +6.6 ps
  (+3.6 ps before). Both are positive, and the flow of the 900 MHz part is unchanged.
- Routing overflow before repair is 153 tracks in the grade's top, 3 over the 150 aimed at
  (`routing-overflow` in `signoff/pending`), and 578 in the 900 MHz top (155 in release 1.2). Both
  maps (`runs/voq_top_g1000_congestion.png`, `runs/voq_top_congestion.png`) show the congestion
  between the slice rows, along the slices' pin groups; every overflowing edge has free tracks, and
  both tops route with no violation.
- The 900 MHz top has no port budget guard (`port-budget-spread`); rebuilt, its least group keeps
  46.8 ps.
- After an `rst_n` shorter than two `ring_clk` periods, a ring write made before the reset can be
  performed again after it. A simulation sweep of reset widths and phases found it, and the
  interface notes state it (Reset).
- The protocol models do not hold links from a walk's selection to its snapshot read; the bench
  checks that rule (protocol model notes, What the models leave out).
- The tops' draws (all four configurations) now leave a survivor in the control group at the new
  logic: `!judge_pending` held at 0 in the scanner's `old_starve` of slice 6, which drops that
  slice's record of a starve of 0x8000 or more. The locked bench checks the record in another slice
  only. The own check `make starve-record`, added after R11's commit (6b26fe0), checks it in slice 6
  and fails on the survivor (`make starve-record-faults`); it has not run in a release run. The
  tops' other survivor is the bank arbiter's listed since release 1.2, and the grade slice's four
  are release 2.1's, whose settlement rests on the assumptions listed in the verification notes.
- The grade counts ages 11.1% faster at the reset value of TICK; an integrator writes TICK = 1000 at
  start-up (integration notes).

## Release 2.1

Release 2.1 rebuilds the 1000 MHz grade `g1000` so that its slice port budgets come, by release
1.2's rule, from one routed top of the grade, and carries those budgets into the top's repair. The
RTL, the 900 MHz part and every view's ports and pins stand as in release 2.0. Release 2.1 is
commit 0758f1c. `make signoff` from a clean clone of that commit, with an empty `build/` and HOME,
rebuilt the three 900 MHz revisions and the grade from RTL to GDS and gave **SIGNOFF PASS** on all
eight configurations under the release bars, with every own check passing, in 153 minutes (run R8,
[runs/release_2_1.rst](runs/release_2_1.rst)). Each configuration's record check passed against
`runs/signoff.csv`, which the record runs R5r (900 MHz) and R8r (the grade) wrote; the six 900 MHz
layouts equal R5r's byte for byte and the grade's equal R8r's. The commits up to e47cee4 change documents and
run records only: `runs/worst_paths.rst` is R8's output of `make path-excerpts`, and the engineering
notes cite the run records by title. The later ones add own checks and run records (previous
section).
The figures below are those of the record run R8r on the grade's layouts of run G17 (commit
6df3b1e with the flow's files, recorded by 0758f1c) and R5r's for the 900 MHz part, unless another
run is named ([doc/g1000.rst](doc/g1000.rst), [runs/release_2_1.rst](runs/release_2_1.rst)).

What changed, and why:

- The grade's slice budgets are each the top side of its group on G11's routed top (release 2.0)
  plus 60 ps, rounded up to 10 ps; release 2.0 took the most of three tops. Rebuilt on such a slice,
  the top left 7 groups under 40 ps (G14): its repair, which judges a path by its full slack alone,
  had rebuffered or slowed its side of slice pins whose paths have time in the slice, as at
  `u_slice_4/ret_ready`, where two buffers appeared.
- The port budget guard (`flow/scripts/top_port_guard.tcl`, on in the grade's top settings)
  annotates, for the top's repair only, each slice pin's setup arc at the slow corner with the time
  that its budget leaves the slice plus 50 ps, so that the repair keeps the top's side 50 ps inside
  the budget; it also keeps the top's port buffers from that repair. Every group then keeps 80.8 ps
  or more (G17). Sign-off and flat timing read the slice's real views.
- The slice's hold repair aims at 13 ps (12 ps gave 9.6 ps of hold at FF on the new budgets, G15).
- CI, unchanged in content, passed on a fresh clone of ea6f44e with an empty HOME in 17 minutes 14
  seconds (run CI9).

| Configuration | Revision or grade | Verdict | Run |
|---|---|---|---|
| `voq_slice`, `voq_top` | `base` | SIGNOFF PASS (release) | R8 |
| `voq_slice_eco1`, `voq_top_eco1` | `eco1` | SIGNOFF PASS (release) | R8 |
| `voq_slice_eco2`, `voq_top_eco2` | `eco2` | SIGNOFF PASS (release) | R8 |
| `voq_slice_g1000`, `voq_top_g1000` | `g1000` | SIGNOFF PASS (release) | R8 |

| Target (release 2.1) | Specification or aim | 900 MHz, `eco2` (R5r) | `g1000` (R8r) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS (R5, R8) | PASS (R8r, R8) |
| `clk` | 900 MHz; 1000 MHz for the grade | 1111.1 ps | 1000.0 ps |
| Setup at SS | no violation | slice +50.3 ps, top +178.5 ps, flat +41.1 ps | slice +74.3 ps, top +122.0 ps, flat +78.0 ps |
| Hold at FF | at least 10 ps at both levels for the grade (slice only at 900 MHz) | slice +14.0 ps, top +3.6 ps, flat +4.3 ps | slice +10.9 ps, top +10.9 ps, flat +10.4 ps |
| Walk loop | one cycle; 30 ps for the grade | +91.7 ps (read address), +147.3 ps (read enable) | +178.1 ps (read enable), +228.4 ps (address), +346.6 ps (clock gate) |
| Port trace | identical | against `eco1` with bit 1 at 0: 13,287 cycles | against `eco2` of 4baba00, both at 1.0 ns: 15,215 cycles identical (RTL as release 2.0) |
| Slice port budgets | from the grade's routed top by the rule; each group keeps 40 ps | at least 82.7 ps (`time_now`) | from G11's top; at least 80.8 ps (`ret_valid`) |
| Power, sustained workload | at most 22.0 mW a slice, 190.0 mW top | 16.15 and 143.64 mW | 16.52 and 147.44 mW |
| SRAM clock energy | given | six SRAMs 1.011 mW internal, 1.789 mW in all; 12 clock gates 0.015 mW (`base`, `eco1`; R7) | six SRAMs 1.193 mW internal, 1.971 mW in all; 12 clock gates 0.017 mW |
| Static drop | 1.0% slice, 2.0% top | 0.22% and 0.60% | 0.278% and 0.565% |
| Hold buffers, routed slice | at most 700 | 555 | 352 |
| Routing overflow before repair | under 150 tracks, or the cause on a map in runs/ | slice 46, top 155 | slice 500: over, the cause on the slice's map; top 131 |
| Slice placed | 53% (900 MHz), at most 58% (grade) | 52.51% (R7o) | 53.65% (pinned outline) |
| Same site | outline, pins and slice places as release 1.2 | (release 1.2) | `make check-same-site` PASS |
| SLVT share | at most 32% of cells | 7.37% slice, 0.55% top (R7o) | 9.25% slice, 0.46% top |
| Cells at synthesis | 188,000 in all (estimate) | 12,341 a slice, 7,178 top, 105,906 in all | 13,015 a slice, 7,551 top, 111,671 in all |
| SRAMs | 48 | 48 | 48 |
| Scan | full scan, every chain shifts | as release 1.2 | the same chains; every chain shifts at both levels |
| Spare cells | release 1.2's rule | 137 a slice, 151 top | 137 a slice, 151 top |
| Coverage | 90% of lines and branches | 99.6% and 98.8% slice, 99.4% and 98.3% top | 99.6% and 98.8% slice, 99.4% and 98.3% top |
| Mutants | 85%, control group 70% | 93.3% and 95% slice, 96.7% and 100% top | 90% and 95% slice, 96.7% and 95% top |
| TICK for 1 us | (integration) | 900, the reset value | 1000, written at start-up |

What is open in release 2.1:

- Routing overflow before repair is 500 tracks in the grade's slice, over the 150 aimed at (169 in
  release 2.0's). The slice's map (`runs/voq_slice_g1000_congestion_g17.png`) shows the cause: the gap
  between banks 0 and 1 of the west inner column and the 4.9 um strip under bank 1, the ways for M2
  and M4 wires between the slice's west half and the walk channel past SRAMs that block M1 to M4.
  Four runs with placement blockages over the gaps (G12, G13, G18, G19) moved the congestion
  between the gaps or missed another aim; widening a gap would take the strip that is itself
  congested. Every overflowing edge has free tracks, and the slice routes with no violation.
- The 900 MHz top has no port budget guard, and its top sides moved by up to 160.5 ps between
  rebuilds (`port-budget-spread` in `signoff/pending`); its layouts stand as released.
- The 900 MHz top keeps +3.6 ps of hold at FF in its sign-off (release 1.2's layout, unchanged).
- Mutants survive in the grade's draws (four in the slice, two in the top, as in release 2.0); the
  bench is locked. One, in the flush list, can change STATUS at the slice's ports, and the own
  check `make credit-walk-status` catches it ([doc/verification.rst](doc/verification.rst), Mutants).
- The grade counts ages 11.1% faster at the reset value of TICK; an integrator writes TICK = 1000 at
  start-up (integration notes).
- `runs/layout_checksums_900.txt` covers the 900 MHz part's final DEFs and netlists, not its GDS
  files, which carry the time they were written.

## Release 2.0

Release 2.1 (above) supersedes the grade's layouts of release 2.0; this section keeps release 2.0
as it was declared.

Release 2.0 adds a 1000 MHz grade of the block, `g1000`: the function of `eco2` (ECO 1's walk
priority and ECO 2's flush hold) implemented anew from its RTL at a 1.0 ns clock, for the same site
in the chip ([doc/g1000.rst](doc/g1000.rst)). The 900 MHz part's RTL, flow and layouts stand as
released in 1.2. Release 2.0 is commit 09416c2. `make signoff` from a clean clone of that commit,
with an empty `build/` and HOME, rebuilt the three 900 MHz revisions and the grade from RTL to GDS
and gave **SIGNOFF PASS** on all eight configurations under the release bars (`signoff run
--release`), with every own check passing, in 123 minutes (run R7b,
[runs/release_2_0.rst](runs/release_2_0.rst)). The run before it, R7 on 7785bd0, passed all eight
configurations too, but ran `path-excerpts` before two flat timing runs that it reads; commit
0dabf70 moved it to the end of the own checks, and 09416c2 adds R7's records. Each configuration's record check passed: its figures
lie within 2% of those in `runs/signoff.csv`, which the record runs R5r (900 MHz, unchanged by R6r)
and R7r (the grade) wrote. The six 900 MHz layouts equal R5r's byte for byte (`make
check-layout-checksums`). The figures below are R7r's for the grade and R5r's for the 900 MHz part,
unless another run is named. The commits after it up to 329280c change documents and run records, and add own checks
(the fault cases of the target check, `make check-targets-faults`, and the directed check `make
credit-walk-status` with its fault case), which run in CI and in `make signoff`. They change no
RTL, constraint, flow setting or layout: run R7o rebuilt the grade from them with layouts equal to
R7r's, and the 900 MHz layouts passed `make check-layout-checksums`. `signoff/pending` holds one row
of our own, `port-budget-spread`, as in release 1.2.

| Configuration | Revision or grade | Verdict | Run |
|---|---|---|---|
| `voq_slice` | `base` | SIGNOFF PASS (release) | R7b |
| `voq_top` | `base` | SIGNOFF PASS (release) | R7b |
| `voq_slice_eco1` | `eco1` | SIGNOFF PASS (release) | R7b |
| `voq_top_eco1` | `eco1` | SIGNOFF PASS (release) | R7b |
| `voq_slice_eco2` | `eco2` | SIGNOFF PASS (release) | R7b |
| `voq_top_eco2` | `eco2` | SIGNOFF PASS (release) | R7b |
| `voq_slice_g1000` | `g1000` | SIGNOFF PASS (release) | R7b |
| `voq_top_g1000` | `g1000` | SIGNOFF PASS (release) | R7b |

| Target (release 2.0) | Specification or aim | 900 MHz, `eco2` (R5r) | `g1000` (R7r) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS (R5, R7b) | PASS (R7r, R7b) |
| `clk` | 900 MHz; 1000 MHz for the grade | 1111.1 ps | 1000.0 ps |
| Setup at SS | no violation | slice +50.3 ps, top +178.5 ps, flat +41.1 ps | slice +7.7 ps, top +114.0 ps, flat +13.0 ps |
| Hold at FF | at least 10 ps at both levels for the grade (slice only at 900 MHz) | slice +14.0 ps, top +3.6 ps, flat +4.3 ps | slice +10.1 ps, top +11.7 ps, flat +11.5 ps |
| Walk loop | one cycle; 30 ps for the grade | +91.7 ps (read address), +147.3 ps (read enable) | +167.8 ps (read enable), +179.8 ps (address), +255.4 ps (clock gate) |
| Port trace | identical | against `eco1` with bit 1 at 0: 13,287 cycles | against `eco2` of 4baba00, both at 1.0 ns: 15,215 cycles identical |
| Slice port budgets | each group keeps 40 ps on its hierarchy | at least 82.7 ps (`time_now`) | at least 47.2 ps (`desc_valid`), budgets of its own |
| Power, sustained workload | at most 22.0 mW a slice, 190.0 mW top | 16.15 and 143.64 mW | 16.50 and 148.10 mW |
| SRAM clock energy | given | six SRAMs 1.011 mW internal, 1.789 mW in all; 12 clock gates 0.015 mW (`base`, `eco1`; R7) | six SRAMs 1.193 mW internal, 1.972 mW in all; 12 clock gates 0.017 mW |
| Static drop | 1.0% slice, 2.0% top | 0.22% and 0.60% | 0.135% and 0.595% |
| Hold buffers, routed slice | at most 700 | 555 | 354 |
| Routing overflow before repair | under 150 tracks, or the cause on a map in runs/ | slice 46, top 155 | slice 169, top 407: over; causes on the maps, and two later tries (below) |
| Slice placed | 53% (900 MHz), at most 58% (grade) | 52.51% (R7o) | 54.01% (pinned outline) |
| Same site | outline, pins and slice places as release 1.2 | (release 1.2) | `make check-same-site` PASS |
| SLVT share | at most 32% of cells | 7.37% slice, 0.55% top (R7o) | 12.61% slice, 0.43% top (R7o) |
| Cells at synthesis | 188,000 in all (estimate) | 12,341 a slice, 7,178 top, 105,906 in all | 13,081 a slice, 7,551 top, 112,199 in all |
| SRAMs | 48 | 48 | 48 |
| Scan | full scan, every chain shifts | as release 1.2 | the same chains; every chain shifts at both levels |
| Spare cells | release 1.2's rule | 137 a slice, 151 top | 137 a slice, 151 top (R7o) |
| Coverage | 90% of lines and branches | 99.6% and 98.8% slice, 99.4% and 98.3% top | 99.6% and 98.8% slice, 99.4% and 98.3% top |
| Mutants | 85%, control group 70% | 93.3% and 95% slice, 96.7% and 100% top | 90% and 95% slice, 96.7% and 95% top |
| TICK for 1 us | (integration) | 900, the reset value | 1000, written at start-up |

What release 2.0 closes:

- The grade signs off at both levels with the release bars, and flat timing of its hierarchy has no
  negative slack at SS or FF in either mode. The walk loop with ECO 1's priority in it keeps 167.8
  ps (review finding J1). The grade's slice port budgets are a file of its own, set from its routed
  tops (J2). The grade's RTL change is a patch to a copy (`grade/g1000.patch`, J4); its outline is
  pinned by a flow variable and held by a ceiling of its own (J5). Rebuilding an older release is
  described below (J3). Each finding has its row in [doc/design_review.rst](doc/design_review.rst).
- The hand-off views of the grade are written by `make handoff` into `build/handoff/g1000`, with
  the model-against-flat check; [doc/integration.rst](doc/integration.rst) gives what differs
  between the grades (clock, port budgets, timing views, power, TICK).
- `make path-excerpts` covers `base`, `eco1`, `eco2` and `g1000` at both levels and flat
  ([runs/worst_paths.rst](runs/worst_paths.rst)).
- CI adds the grade's lock, design and bench checks at both levels and its early checks, and passed
  in 17 minutes 23 seconds on a fresh clone of 21e9b9c with an empty HOME, and with the
  own checks added after the release in 18 minutes 3 seconds on aef7fb1 (run CI8, run records).

What is open in release 2.0:

- Routing overflow before repair is 169 tracks in the grade's slice and 407 in its top, over the 150
  aimed at. The maps `runs/voq_slice_g1000_congestion.png` and `runs/voq_top_g1000_congestion.png`
  show the causes: in the slice, the gap between banks 0 and 1 of the west inner column and its east
  mouth, the only way for an M2 or M4 wire between the slice's west half and the walk channel; in
  the top, spine columns over the slices' pin groups, where the merge and fan-out trees turn into
  pins at 0.192 um. Every edge of the top has free tracks, and both levels route with no violation.
  Runs G12 and G13, after the release, kept cells out of the slice's bank gaps with a placement
  blockage: the slice then overflowed on 49 and 138 tracks and the top on 103 and 386, the top's
  figure following where the global router ended its rounds. G12 left one port budget group 20.1 ps
  and G13 left the slice 9.7 ps of hold, so neither was taken, and G11's layouts stand
  ([doc/g1000.rst](doc/g1000.rst), Hold, hold buffers and routing).
- The top side of a slice port group moves by up to 127 ps between rebuilds of the grade's top, as
  at 900 MHz (`port-budget-spread` in `signoff/pending`); the grade's budgets take the most of three
  tops, which G11's top keeps by 47.2 ps at least, and G12's top moved one group by 45.9 ps.
- The 900 MHz top keeps +3.6 ps of hold at FF in its sign-off (release 1.2's layout, unchanged).
- Mutants survive in the grade's draws (four in the slice, two in the top), listed in
  [runs/release_2_0.rst](runs/release_2_0.rst); the bench is locked, so they got no sharper checks.
  One of them, in the flush list, can change STATUS at the slice's ports. The own check `make
  credit-walk-status`, added after the release, catches it and passes on the base RTL and the grade's
  ([doc/verification.rst](doc/verification.rst), Mutants).
- The grade counts ages 11.1% faster at the reset value of TICK; an integrator writes TICK = 1000 at
  start-up (integration notes).

Rebuilding an older release: its lock check needs the files that the lock gained since, which none
of its configurations reads. After `git checkout 4baba00`, take
`signoff/voq_slice_g1000.limits.toml` and `signoff/voq_top_g1000.limits.toml` from a later commit
(`git checkout a581790 -- FILES`); for 007cde8 also `eco/eco2_tb.patch`. Release 1.0's own limits
differ from the present ones, so its lock check fails on them whatever is added
([runs/release_2_0.rst](runs/release_2_0.rst)).

## Release 1.2

Release 1.2 designs spare cells into the base of both levels and takes ECO 2 as a change of the
slice in metal only, on `eco1`'s routed slice, whose cells and places stand as released. Release 1.2
is commit 4baba00. `make signoff` from a clean clone of that commit, with an empty `build/` and
HOME, rebuilt the three revisions from RTL to GDS and gave **SIGNOFF PASS** on all six
configurations (`voq_slice`, `voq_top` and their `eco1` and `eco2` forms) under the release bars
(`signoff run --release`), with every own check passing, in 101 minutes (run R5,
[runs/release_1_2.rst](runs/release_1_2.rst)). Its figures lie within 2% of those that the record
run R5r wrote to `runs/signoff.csv` from commit 4d7410c, whose design files 4baba00 holds unchanged;
its layouts equal R5r's byte for byte, and the figures below are R5r's. Later
commits change documents and run records only; `git checkout 4baba00 && make signoff` rebuilds it,
once the two grade limit files are added for its lock check (Rebuilding an older release, under
Release 2.0).
`signoff/pending` holds one row of our own: the 30 ps aim for the top side's movement between
rebuilds of the top, which three attempts missed (below).

| Configuration | Revision | Verdict | Run |
|---|---|---|---|
| `voq_slice` | `base` | SIGNOFF PASS (release) | R5 |
| `voq_top` | `base` | SIGNOFF PASS (release) | R5 |
| `voq_slice_eco1` | `eco1` | SIGNOFF PASS (release) | R5 |
| `voq_top_eco1` | `eco1` | SIGNOFF PASS (release) | R5 |
| `voq_slice_eco2` | `eco2` | SIGNOFF PASS (release) | R5 |
| `voq_top_eco2` | `eco2` | SIGNOFF PASS (release) | R5 |

- Spare cells: 137 cells in six islands of the slice (12 scan flops, 83 gates of ECO 1's kinds in
  two drive strengths, 18 buffers, 24 ties, 15.7 um2) and 151 in eight islands of the top, placed by
  the flow after global placement and ahead of the scan stitching and the clock tree, none in the
  RTL. `make spare-cells` lists them by island and kind, and which are used (runs SP1 to SP3).
- Base: synthesis keeps the register block and the pending-flush list as modules, as it keeps the
  bank arbiter. Hold repair aims at 15 ps, setup repair at 30 ps, and the banks stand 11 um apart,
  which took the slice's routing overflow before repair from 627 to 19 tracks (HM9; 46 in R5r). The
  top holds the registers on each slice's port paths by the pins they serve and the cell bus stages
  in their strips, which took its overflow from 923 to 140 tracks (TP6; 155 in R5r, see below).
- The top's drop merge finds the next slice by a prefix OR and gives the slices' ready pins a grant
  register of their own, and four slice port budgets were raised by their rule, after `drop_valid`
  kept only 34.5 ps of its budget in R4r ([runs/port_budgets.rst](runs/port_budgets.rst), PB9 to
  PB12). `make drop-merge-compare` finds the new merge equal to the old at every output.
- ECO 2: CTRL bit 1 holds the slice's flushes ([doc/eco2.rst](doc/eco2.rst)). `eco/eco2.patch` and
  `eco/eco2_tb.patch` change the RTL and the locked bench on `eco1`'s, and `make eco2-layout` builds
  the change from 11 spare cells of `eco1`'s routed slice and reroutes 28 nets on M2 to M5.
- ECO 1's stage had read two arbiter inputs with the wrong polarity on the new base, which the
  equivalence checks caught. It now checks each input's polarity (EC18).

| Target (release 1.2) | Specification or aim | R5r |
|---|---|---|
| Sign-off of every configuration | SIGNOFF PASS | PASS on all six, with `--record` (R5r) and with the release bars (R5) |
| Slice hold at FF | at least 10 ps in sign-off | +13.8 ps (`base`), +14.0 ps (`eco1`, `eco2`) |
| Setup at SS | 900 MHz | slice +51.6 ps (`eco1` +50.0, `eco2` +50.3), top +178.5 ps, flat +68.8 ps (`eco1` and `eco2` +41.1) |
| Hold at FF, top and flat | no violation | top +3.6 ps, flat +4.3 ps, all three revisions |
| Power | at most 22.0 mW a slice, 190.0 mW top | 16.13 and 143.46 mW (`eco1` 16.15 and 143.63, `eco2` 16.15 and 143.64) |
| Static drop | 1.0% slice, 2.0% top, per rail | 0.22% and 0.60% |
| Hold buffers, routed slice | at most 700 | 555 |
| Walk loop | one cycle | +255.5 ps at SS (read enable) |
| Port trace | identical | `base` against release 1.1's RTL, and `eco2` with bit 1 at 0 against `eco1`: 13,287 cycles identical |
| Port budget margin | at least 40 ps on every group | at least 82.7 ps (`time_now`), all three revisions |
| Top side between rebuilds | moves at most 30 ps | up to 160.5 ps on the groups through the merges (TP6, pending) |
| Routing overflow before repair | under 150 tracks | slice 46, top 155 (over; all edges with free tracks, routed with no violation) |
| ECO 1 | at most 400 cells, under 80 gates, 12 flops | 197 added, none moved; 51 net gates, 12 flops |
| ECO 2 | metal only, no flop added | no cell added, moved or removed; 11 spares used; +281.6 um of wire on M2 to M5 |
| ECO 2 paths | at least the flow-to-sign-off gap (4.4 ps setup, 1.8 ps hold) | +89.0 ps setup, +16.1 ps hold |
| Mutants | 85%, control group 70% | 93.3% and 95% slice, 96.7% and 100% top, every revision |
| Margins against release 1.1 | none falls by more than 10 ps, or the notes say why | five fell: flat `base` setup at SS by 31.5 ps (the slice's credit search) and four shift mode setups at the top by 10.6 to 25.7 ps (the ring input), see Margins of release 1.2 in [doc/physical.rst](doc/physical.rst) |

What is open in release 1.2:

- The top side of a slice port group moved by up to 160.5 ps between rebuilds of the top (TP6)
  where the aim is 30 ps. The groups whose registers the placement rule holds moved by 13 to 46 ps;
  the merges and steering are left to placement, since holding them in the spine overflowed (TP3,
  TP4, TP7). The budgets keep at least 82.7 ps on the released hierarchy. It stays in
  `signoff/pending`.
- The top's routing overflow before repair is 155 tracks in R5r, over the 150 aimed at (140 in TP6,
  69 in R4r). Its tightest spot lies among the drop merge's cells in the spine's centre. Every
  overflowing edge has free tracks, and the top routed with no violation.
- The top's hold at FF keeps +3.6 ps in its sign-off and +4.3 ps in flat timing (+6.6 and +7.2 ps in
  release 1.1), on the west cell bus stage's input and scan paths.
- Four mutants survive in the slice's and top's draws (listed in [doc/eco2.rst](doc/eco2.rst) and
  [doc/verification.rst](doc/verification.rst)); the bench is locked, so they got no sharper checks.
- The exact edge at which a write of the flush hold takes effect is not checked at the ports.

## Release 1.1

Release 1.1 gates each SRAM port's clock, which takes the slice from 44.2 to 16.0 mW on the
sustained workload, clocks the SRAMs ahead of the registers and walks the scan chains by clock
arrival, which takes the slice's hold buffers from 1,403 to 241, and sets the slice's port budgets
from the routed top. Both revisions were rebuilt, `eco1` by its scripted stage on the new base.
Release 1.1 is commit 007cde8. `make signoff` from a clean clone of that commit, with an empty
`build/` and HOME, rebuilt both revisions from RTL to GDS and gave **SIGNOFF PASS** on all four
configurations under the release bars (`signoff run --release`), with every own check passing, in
75 minutes (run R3, [runs/release_1_1.rst](runs/release_1_1.rst)). Its figures lie within 2% of those
that run R3r recorded on the same code, and its layouts equal R3r's byte for byte. `signoff/pending`
is empty. Later commits change documents, a comment in the slice's constraints and two make targets
(`eco1-layout-fault` and `register-places`); `make signoff` with the release bars from a clean clone
of de78e70 gave the same four verdicts and layouts (run R3b). A rebuild of 007cde8 now needs the
two grade limit files and `eco/eco2_tb.patch` added for its lock check (Rebuilding an older release,
under Release 2.0).

| Configuration | Revision | Verdict | Run |
|---|---|---|---|
| `voq_slice` | `base` | SIGNOFF PASS (release) | R3 |
| `voq_top` | `base` | SIGNOFF PASS (release) | R3 |
| `voq_slice_eco1` | `eco1` | SIGNOFF PASS (release) | R3 |
| `voq_top_eco1` | `eco1` | SIGNOFF PASS (release) | R3 |

Each revision is delivered as the views that `make handoff` writes to `build/handoff/base` and
`build/handoff/eco1` (`make signoff` builds them too):

- `voq_top.gds`, the top with its eight slices merged;
- `voq_top.lef`, the top's abstract, and `voq_slice.lef`;
- `voq_top_{slow,fast,typical}.lib` with `.clock` files of the insertion delay, and the slice's own;
- `voq_top.v` and `voq_slice.v`, the routed netlists, and their SPEF;
- `voq_top.sdc` and `voq_slice.sdc`, whose `SIGNOFF_MODE` selects the functional or the shift mode.

The two revisions share outline, pins, abstracts, constraints and the top's netlist. They differ in
the slice's netlist, parasitics and timing views, and so in the top's GDS and models. The port
trace comparison of the sustained workload against the prior RTL is `make trace-compare`
(`PRIOR_RTL=fcc9d46` compares with release 1.0's RTL).
[doc/integration.rst](doc/integration.rst) is the integration guide.

Release 1.0 is commit fcc9d46 (run R2, [runs/release_1_0.rst](runs/release_1_0.rst)), and
`git checkout fcc9d46 && make signoff` rebuilt it as R2 did, against the limits locked then. Against
the present locked limits its lock check fails, whatever files are added, since its own slice and top
limits differ from them (Rebuilding an older release, under Release 2.0), and its sign-off would
fail their power goal of 22.0 mW a slice, since release 1.0 draws 44.2 mW; we have not run it so.

What rests on estimates, or is open:

- The SRAMs have a typical-only timing view, which every corner takes with a 10% derate, and no
  layout in the kit. Every path through them, and their power, is an estimate.
- The static drop is fed over the top's whole M7 straps, since the chip's bump map is not known.
- A same-row read and write of a queue table at one edge comes on two gated clocks, 0.6 ps apart at
  most. The design relies on the old data, as the macro's model returns, and no view bounds the
  order of the two edges (design review G4).
- ECO 1 needs 200 ps of setup in hand on the walker's paths to the banks' read pins in the base
  flow, since its stage cannot resize the old path behind the walk's request. Its stage closed at
  +19.2 ps, flat `eco1` timing at +19.2 ps.
- The slice's hold margin at FF is +5.1 ps in its own sign-off, under the 10 ps that its repair aims
  at (+9.4 ps in R2). Flat timing of the hierarchy reads +7.2 ps.
- Three mutants of the slice's new draw survive (a walker queue bit, the scanner's pace counter and,
  in the control group, a FIFO push). The bench is locked in this release, so they got no sharper
  checks.
- The credit sweep and link storm checks of the testbench depend on internal timing, and a fault in
  a bank entry's next pointer (a chunk that the queue does not hold) is specified but not simulated.
- In the routed top the two cell bus stages lie near the middle of the die, not in the west and east
  strips of the plan. Timing passes with them there.
- Each slice port budget was set to a routed top's side plus 60 ps and raised only where a later top
  exceeded it, while rebuilds of the top moved some groups by over 100 ps. On the released hierarchy
  `ret_ready` keeps 23.1 ps and `ret_valid` and `ret_chunk` 40.1 ps of margin, so a rebuild of the
  top can exceed them (see Port budgets in the physical design notes).
- Global routing overflow before repair grew to 627 tracks in the slice and 779 in the top (27 and
  111 in release 1.0), all on edges with free tracks. In the slice it follows the raised port
  budgets (45 tracks with release 1.0's, run GR1), and in the top the descriptor merge's region
  ([runs/routing_overflow.rst](runs/routing_overflow.rst)). Both levels routed with no violation.

## Targets and results of release 1.1

This table is release 1.1's. Release 1.2's figures for its own targets are in its table above, and
all of R5r's in [runs/release_1_2.rst](runs/release_1_2.rst), `runs/signoff.csv` and
[runs/worst_paths.rst](runs/worst_paths.rst). Figures come from run R3r on the code of commit
007cde8 (the sign-off reports of all four configurations, flat timing and the own checks that `make
signoff` runs), unless another run is named. The `eco1` figures equal `base` where only one is
given.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `clk`, SS, 0.63 V, 100 C | 900 MHz (1111.1 ps) | setup +53.7 ps slice (`eco1` +53.4), +155.8 ps top, +100.3 ps flat (`eco1` +19.2) | R3r |
| `ring_clk`, SS | 250 MHz, asynchronous | setup +1,917.2 ps at the ring node | R3r |
| Hold, FF | no violation | +5.1 ps slice, +6.6 ps top, +7.2 ps flat, both revisions | R3r |
| Uncertainty | setup 30 ps, hold 8 ps | 30 and 8 ps on both clocks, in both modes | R3r (`sdc`) |
| Scan shift | 100 MHz, full scan | shift mode setup +8,942.6 ps slice, +7,917.2 ps top, hold as above; every chain shifts in simulation | R3r, `scan-shift-*` |
| Modes | functional and shift | both timed at SS, TT and FF | R3r |
| Cell bus | 600 ps in and out | as specified, met | R3r (`sdc`, `slack`) |
| Chunk link | 400 ps in | as specified, met | R3r |
| Dequeue | 450 ps in and out | as specified, met | R3r |
| Credits | 500 ps in | as specified, met | R3r |
| Chunk return | 550 ps out | as specified, met | R3r |
| Drop report | 400 ps out | as specified, met | R3r |
| Register ring | 1.6 ns | as specified on `ring_clk`, met | R3r |
| Power, sustained workload | at most 22.0 mW a slice, 190.0 mW top | 16.02 mW slice (`eco1` 16.04), 139.69 mW top (`eco1` 139.84); 44.21 and 364.93 mW in R2 | R3r (`power`, `goals`) |
| SRAM clock energy | (gated, this release) | the six SRAMs' internal power 1.01 mW, 29.04 mW in R2 | `sram-clock-energy`, R3r |
| Hold buffers, routed slice | at most 700 (this release) | 241, 1,403 in R2 | `hold-buffers-slice` |
| SRAM clocks | no longer late (this release) | 20.2 to 54.8 ps ahead of the registers' mean at SS, 10.6 to 29.1 ps at FF | `clock-arrivals-slice` |
| Walk loop | one cycle | +290.3 ps at SS (read enable), +221.2 ps in R2 | `walk-loop` |
| Slice port budgets | from the routed top, with a margin | every group within its budget, both revisions | `check-port-budgets` (PB8) |
| SLVT share | at most 32% of cells | 8.1% slice, 0.3% top | `slvt-share-*`, R3r |
| Outline | 2:1, two rows of four slices | 396.144 x 198.45 um (1.996:1), 78,614.8 um2 against 78,615 | `check-targets-top`, R3r (`goals`) |
| Slice outline | 53% utilization | 84.672 x 84.24 um, 52.59% placed | `check-targets-slice`, R3r (`goals`) |
| Channels | plain, at most 12 um | 9.936 um | `check-targets-top` |
| Pin edges | west, east and south groups | every group on its edge | `check-targets-*` |
| Layers | slices M1-M5, top M1-M7 | as specified | `check-targets-*`, R3r (`routing`) |
| Abstracts | inside their outline | only the listed rail shapes outside it | `check-handoff` |
| Static drop, slice | 1.0% per rail | 0.18% on the worse rail | R3r |
| Static drop, top | 2.0% per rail | 0.42% on the worse rail | R3r |
| Dequeue latency | at most 6 cycles | 5 | R3r (bench `latency`) |
| 32-chunk flush, dequeue every 8 | at most 45 cycles | 43 | R3r (bench `workload`) |
| Slice cells | 22,000 (estimate) | 12,534 | R3r |
| Top cells of its own | 12,000 (estimate) | 7,167 | R3r |
| All cells | 188,000 (estimate) | 107,439 | R3r |
| SRAMs | 48 | 48 | R3r |
| DRC, LVS | no class of error beyond a stock block's | none at either level | R3r |
| Coverage | 90% of lines and branches | 99.6% and 98.3% slice, 99.3% and 98.1% top | R3r |
| Mutants | 85%, and 70% of the control group | 28 of 30 and 19 of 20 slice, 29 of 30 and 19 of 20 top | R3r |
| Port trace against the prior RTL | identical | identical over the sustained workload, against fcc9d46 and against the first RTL | `trace-compare` |
| ECO 1 cells added or moved | at most 400 a slice | 159 added, none moved | R3r |
| ECO 1 size | under 80 gates and 12 flops a slice | 12 flops, 48 net gates (58 with 10 repair buffers) | `eco1-size`, R3r (`goals`) |
| ECO 1 frozen | macros, clock tree, top | unchanged; new flops on existing leaves and chains | R3r (`frozen`), `eco1-scan-shift` |
| Hand-off models | port timing models of the top | within 8 ps of flat timing (shift mode: not more optimistic) | `check-handoff`, R3r |

`PENDING_FLUSH_ENTRIES` is 32, the top of its accepted range, because at 16 the slice synthesized
to 45% of its cell estimate. Cell counts stay well under the estimates. No logic was added to
reach them.

## Building

The design builds from this checkout and the installed tools. `build/` is a scratch folder. Before a release, the figures that moved are written to `runs/signoff.csv` by a sign-off run of our own with `--record`, since a release only compares with them.

| Command | Result |
|---|---|
| `make ci` | the test command: function checks, coverage and mutants of both levels, the slice through placement with its equivalence, the early constraint checks, the floorplan targets and the own checks' fault cases, then the 1000 MHz grade's lock, design and bench checks at both levels and its early checks on its placed slice and synthesized top (`.ci/run` calls it; 18 minutes 37 seconds on a fresh clone of 6b26fe0 with an empty HOME, run CI13, and 20 minutes 10 seconds on 3c79647, run CI12, both beside the release run R11; 16 minutes 47 seconds on a fresh clone of f1f8134, run CI11; 18 minutes 46 seconds on a fresh clone of 72a1605 with an empty HOME, run CI10; 17 minutes 14 seconds on ea6f44e, run CI9, beside the release run R8) |
| `make bench` | the testbench runs in the simulator |
| `make model` | the two protocol models, outside CI |
| `make synth place` | synthesis and placement of both levels |
| `make signoff` | every level from RTL to GDS, `eco1`, `eco2` and the grade `g1000` included, the hand-off views, then the sign-off command on all eight configurations with the release bars and the project's own checks |
| `make handoff` | the hand-off views of each revision and of the grade in `build/handoff/base`, `build/handoff/eco1`, `build/handoff/eco2` and `build/handoff/g1000`, with constraint files for each level, mode and corner that stand alone |
| `make g1000-layout`, `make g1000-NAME` | the 1000 MHz grade from RTL to GDS in `build/g1000`, and any level target of the flow or check on the grade (`g1000-place-slice`, `g1000-flat-timing`, `g1000-check-port-budgets` and the rest) |
| `make g1000-trace-compare` | the grade's port trace against `eco2`'s RTL of release 1.2 (4baba00) with release 2.2's two list repairs, over the sustained workload, both at 1.0 ns |
| `make trace-compare-repairs` | the prior RTL with neither, each and both of release 2.2's list repairs against the checkout (`TRACE_RUN=directed_a` meets both cases) |
| `make check-same-site`, `make check-same-site-faults` | the grade's top abstract, slice outline and slice places against release 1.2's, and the three altered copies that must fail it |
| `make check-layout-checksums` | the six 900 MHz layouts against R11r's checksums in `runs/layout_checksums_900.txt` |
| `make check-gds-checksums`, `make check-gds-checksums-faults` | the six 900 MHz GDS files against `runs/gds_checksums_900.txt`, with the streams' dates zeroed, and the two altered copies that must pass and fail |
| `make mutant-proofs`, `make mutant-proofs-faults`, `make g1000-mutant-traces` | equivalence proofs of the grade's surviving mutants (fails: one of five proved), the three mutants that must fail the proof, and the bench's port traces with each survivor |
| `make credit-walk-status`, `make starve-record`, and their `-faults` | directed slice checks of STATUS during a walk and of the starve record of an empty queue, and the faults that must fail them (`g1000-` for the grade) |
| `make mutant-steps`, `make mutant-steps-faults` | the surviving mutants proved in steps at unit ports, and the eight broken steps that must fail |
| `make g1000-congestion-map`, `make g1000-pictures`, `make congestion-map-top` | the grade's congestion maps and layout pictures, and the 900 MHz top's congestion map, in `runs/` |
| `make eco2-bench`, `make eco2-trace-compare` | ECO 2's testbench on the patched RTL, and its port trace against `eco1` over the sustained workload |
| `make eco2-layout`, `make eco2-route-changes`, `make eco2-layout-faults` | ECO 2 built from spare cells in metal, its wiring against `eco1`'s, and the stage's two stops |
| `make spare-cells`, `make spare-cells-top` | each revision's spare cells by island and kind, which are used, and the layout's flops |
| `make check-handoff` | the top's port models against flat timing, both abstracts against the routed layouts and their listed overhangs, and each hand-off constraint file read alone against the project's constraints (`make check-handoff-sdc`; `make check-handoff-sdc-faults` sees it fail) |
| `make drop-merge-compare`, `make drop-merge-compare-faults` | the top's drop merge against that of the prior RTL on random inputs, and the two altered copies that must fail it |
| `make port-budgets`, `make check-port-budgets` | the top's side of every slice port on the routed hierarchy, and the check against the slice's budgets |
| `make hold-buffers-slice`, `make walk-loop`, `make clock-arrivals-slice`, `make sram-clock-energy`, `make register-places` | the routed slice's hold buffers, walk loop slack, SRAM clock arrivals, SRAM power and registers' places |

The project needs the `signoff` command of this machine, which is the design's sign-off; only its
verdict SIGNOFF PASS counts as signed off. Synthesis, place and route, the four-state simulation and
the equivalence check run on the tools named in [tools/README.rst](tools/README.rst), and one step of
the mutant proofs runs in SymbiYosys. The flow is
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
- [doc/eco1.rst](doc/eco1.rst) and [doc/eco2.rst](doc/eco2.rst): the ECOs and their verification
- [doc/g1000.rst](doc/g1000.rst): the 1000 MHz grade's engineering notes
- [runs/runs.rst](runs/runs.rst): every run that decided something
- [runs/release_2_2.rst](runs/release_2_2.rst): the runs of release 2.2
- [runs/release_2_1.rst](runs/release_2_1.rst) and [runs/release_2_0.rst](runs/release_2_0.rst): the runs of releases 2.1 and 2.0
- [runs/release_1_1.rst](runs/release_1_1.rst) and [runs/release_1_0.rst](runs/release_1_0.rst): the release runs
- [runs/sram_clock_gating.rst](runs/sram_clock_gating.rst) and [runs/port_budgets.rst](runs/port_budgets.rst): how release 1.1 was closed
- [runs/spare_cells.rst](runs/spare_cells.rst), [runs/slice_hold_margin.rst](runs/slice_hold_margin.rst), [runs/slice_congestion.rst](runs/slice_congestion.rst), [runs/top_placement.rst](runs/top_placement.rst) and [runs/eco2_layout.rst](runs/eco2_layout.rst): the work of release 1.2
