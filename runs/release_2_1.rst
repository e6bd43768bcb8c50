Release 2.1: the grade's budgets from its own top
=================================================

This file holds the runs of release 2.1: the grade's runs G14 to G19, the record run R8r of the
grade's two configurations on G17's layouts, the grade's own checks on G17, the checks of the 900
MHz layouts after the shared changes, and the release run R8. Release 2.1 changes the grade alone:
its slice port budgets, its top's repair (the port budget guard) and its slice's hold repair margin
(the grade's engineering notes, Port budgets). The 900 MHz part's RTL, constraints and layouts stand
as released in 1.2.

Release run R8
--------------

Run R8 is ``make signoff`` (the release bars) with ``PNR_THREADS=12 SYNTH_THREADS=12`` from a fresh
clone of commit 0758f1c with the locked files present, with an empty ``build/`` and HOME. It
rebuilt the three 900 MHz revisions and the grade from RTL to GDS, ran the sign-off command on all
eight configurations and every own check, and exited 0 in 153 minutes (17:38 to 20:11 UTC, beside
the own checks of G17 and the CI run CI9 on the same machine). Release 2.1 is commit 0758f1c.

.. code-block:: text

   SIGNOFF PASS voq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS voq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS voq_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS voq_top_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS voq_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS voq_top_eco2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS voq_slice_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS voq_top_g1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each configuration's ``record`` check passed against ``runs/signoff.csv``. ``make
check-layout-checksums`` passed (the six 900 MHz layouts equal R5r's), and the grade's final DEFs
and netlists equal R8r's byte for byte. ``make path-excerpts`` wrote ``runs/worst_paths.rst``, which
the commit after the release takes from R8's clone: only the grade's rows and excerpts differ from
release 2.0's file.

Record run R8r
--------------

Run R8r is ``signoff run signoff/voq_slice_g1000.toml -j 8 --record`` and then the same for
``voq_top_g1000``, on the working build of G17 (commit 6df3b1e with the flow's files; its own
build, with ``PNR_THREADS=8``). Both wrote their figures to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS voq_slice_g1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_flush_cycles=43 bench_dequeue_latency=5 synth_cells=13015 die_area_um2=7132.8
            core_area_um2=6772.6 cell_area_um2=2261.4 wire_length_um=1.1507e+05 power_mw=16.515 period_ns=1
            setup_slack_ns=0.074347 hold_slack_ns=0.010858 timed_endpoints=12110 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS voq_top_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_flush_cycles=43 bench_dequeue_latency=5 synth_cells=7551 die_area_um2=78615
            core_area_um2=78615 cell_area_um2=2402.2 wire_length_um=5.4925e+05 power_mw=147.44 period_ns=1
            setup_slack_ns=0.12204 hold_slack_ns=0.010906 timed_endpoints=12739 exceptions=13
            excepted_endpoints=1064 max_delays_ns=15

Worst paths of the record (``func`` mode): the slice's setup from ``link_valid`` to the request
buffer's link clock gate (+74.3 ps at SS) and hold from ``time_now[10]`` to ``now[10]`` (+10.9 ps
at FF); the top's setup from ``deq_req_valid`` to the dequeue steer's ready register (+122.0 ps)
and hold from ``cell_in[122]`` to the west cell bus stage (+10.9 ps). Static drop 0.278% in the
slice and 0.565% in the top; coverage 99.6% of lines and 98.8% of branches in the slice, 99.4% and
98.3% in the top; mutants 90% and 95% of the control group in the slice, 96.7% and 95% in the top,
with the same survivors as R7r (the RTL is release 2.0's): in the slice the walker's queue bit 3,
the scanner's pace bit 2, the flush list's ``start && oldest[i]`` and, in the control group, the
descriptor FIFO's push; in the top the bank arbiter's ``walk_bank[1]`` and, in the control group,
the walker's ``read_valid`` at reset.

Runs G14 to G17: the budgets and the guard
------------------------------------------

Each run rebuilt both levels of the grade in a scratch build and was judged by the own checks and,
from G15 on, by ``signoff run ... --only timing`` (G16's top also ``electrical``). The 900 MHz part
was rebuilt with each, and its layouts passed ``make check-layout-checksums``.

G14 set every slice budget by the rule from G11's routed top (``make g1000-check-port-budgets`` on
R7r's build: top side plus 60 ps, rounded up to 10 ps). The top rebuilt on that slice:

.. code-block:: text

   THIN ``reg_ack``: top side 553.8 ps at u_slice_4/reg_ack slow keeps 36.2 ps of budget 590 ps, less than 40 ps
   THIN ``reg_rdata``: top side 464.7 ps at u_slice_4/reg_rdata[11] slow keeps 15.3 ps of budget 480 ps, less than 40 ps
   THIN ``init_done``: top side 463.7 ps at u_slice_3/init_done slow keeps 26.3 ps of budget 490 ps, less than 40 ps
   THIN ``scan_out``: top side 652.3 ps at u_slice_7/scan_out[1] slow keeps 37.7 ps of budget 690 ps, less than 40 ps
   THIN ``credit_valid``, ``credit_queue``: top side 189.3 ps at u_slice_5/credit_queue[6] slow keeps 30.7 ps of budget 220 ps, less than 40 ps
   THIN ``ret_valid``, ``ret_chunk``: top side 314.2 ps at u_slice_1/ret_valid slow keeps 15.8 ps of budget 330 ps, less than 40 ps
   THIN ``ret_ready``: top side 154.4 ps at u_slice_4/ret_ready slow keeps 25.6 ps of budget 180 ps, less than 40 ps
   port budgets: 20 groups, 0 over budget, 7 within it by less than 40 ps, 1 under the early budget

The path to ``u_slice_4/ret_ready``, at SS with the top's view of the slice, on G11's top and on
G14's:

.. code-block:: text

   G11  u_return_merge.gen_buffer[4].u_buffer.ready/QN 438.5  _08909_/Y (INVx2) 464.1  u_slice_4/ret_ready 464.5
   G14  u_return_merge.gen_buffer[4].u_buffer.ready/QN 442.4  _08909_/Y (INVx1) 466.2
        rebuffer4444/Y (BUFx2) 491.2  rebuffer4445/Y (BUFx2) 513.8  u_slice_4/ret_ready 514.1

G15 added the port budget guard (``flow/scripts/top_port_guard.tcl``, 50 ps). Its log, in the top's
stages after the tree and at global routing:

.. code-block:: text

   top_port_guard: 1912 slice pins guarded, 72 without a clock arc ({u_slice_0/desc_data[19]} ...), insertion 196.8 ps, margin 50 ps

The 72 pins are nine data bits of each slice, three each of ``desc_data``, ``ret_chunk`` and
``drop_data``, to which the slice's view gives no arc from its clock: bits that the slice ties or
feeds from ``slice_id``. Every group then kept 72.8 ps or more (``ret_ready``, top side
107.2 ps of 180), flat timing read +92.2 ps at SS and +10.4 ps at FF in the functional mode, and the
sign-off's timing read the slice +68.6 / +9.6 ps (hold from ``time_now[6]`` to ``now[6]``) and the
top +143.0 / +8.8 ps (hold from ``credit_data[7]`` through ``rebuffer4288`` to
``u_credit_fanout.port_valid[7]``). The top's repair after the tree removed 761 buffers.

G16 raised the slice's hold repair to 13 ps: slice +74.3 / +10.9 ps with 352 hold buffers, top
+121.8 / +10.5 ps, and the top's electrical check failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 97 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

In G16's netlist ``rst_n`` drives an inverter and two reset synchronizer flops directly; G11's drove
a buffer. G17 keeps the buffers between the top's ports and its logic from the guarded repair:

.. code-block:: text

   top_port_guard: 1358 port buffers kept from the repair
   top_port_guard: 222 port buffers kept from the repair

and passed the top's timing and electrical checks at +122.0 / +10.9 ps. Its slice is G16's.

Global routing before repair, from each run's log (tracks over the adjusted capacity, every edge
with free tracks): G14 slice 502, top 200; G15 502 and 169; G16 500 and 117; G17 500 and 131.

Runs G18 and G19: blockages over the bank gaps
----------------------------------------------

G18 placed G17's slice with a soft placement blockage over each gap between two SRAMs of one
column (x 21.978 to 30.338 and 54.324 to 62.684 um, y 38.496 to 49.536 um), created after the power
grid; G19 over the west column's gap alone. The slice's overflow before repair rose to 1,137 tracks
in G18 and was 376 in G19, against 500 in G17; the top's was 147 in both. On G19's map the west gap
and the strip under bank 1 are clear and the east column's gap holds the congestion (265 of its 376
tracks between macros, tightest at 53.6, 44.5 um). Neither was timed or kept; the script was not
committed.

Own checks on G17
-----------------

Run in the working build after R8r (its layouts rebuilt with ``PNR_THREADS=3`` equal R8r's DEFs by
the SHA-256 sums in the sign-off's reports), one target after another; every one exited 0:

.. code-block:: text

   g1000-check-targets-slice  pass utilization 53.65% (cells 2141.7 um2, macros 1685.4 um2) at most 58%;
                              check_targets: voq_slice meets every target
   g1000-check-targets-top    check_targets: voq_top meets every target
   g1000-slvt-share-*         9.25% (1352 of 14618 cells) slice, 0.46% (74 of 16109 cells) top; limit 32%
   g1000-scan-shift-*         SCAN SHIFT PASS at both levels (4 chains in the slice, 36 in the top)
   g1000-hold-buffers-slice   logged in all 382, in the layout 352; pass
   g1000-spare-cells          137 spares with their ties, 0 used; pass
   g1000-spare-cells-top      151 spares with their ties, 0 used; pass
   g1000-sram-clock-energy    six SRAMs 1.971 mW (internal 1.193), their 12 clock gates 0.017 mW;
                              the top's own cells 15.321 mW of 147.443
   g1000-check-port-budgets   20 groups, 0 over budget, 0 within it by less than 40 ps, 0 under the early budget
   g1000-flat-timing          func slow: setup_wns_ps 78.0, hold_wns_ps 28.2; func fast: hold_wns_ps 10.4
                              shift slow: setup_wns_ps 7861.5; shift fast: hold_wns_ps 10.4; TNS 0 in all
   walk-loop (g1000)          address 228.4 ps, enable 178.1 ps, gate 346.6 ps; every path keeps at least 30 ps
   check-same-site            PASS: 1529 signal pins, 2 supply pins, slice outline 84.672 by 84.24 um, 8 slices
   check-same-site-faults     fails on each of its three altered copies
   g1000-credit-walk-status   CREDIT WALK STATUS PASS: STATUS 0x0003 after credits to walked queue 9 and waiting queue 5
   g1000-congestion-map       slice: between macros 79 gcells, 127 tracks; over a macro 3, 3; elsewhere 151, 370
                              top: between macros 104 gcells, 121 tracks; over a macro 2, 2; elsewhere 7, 8

The slice's figure before repair by layer: M2 248 tracks, M4 246, M3 3, M5 3.

The hand-off views of G17 (``make handoff``, then ``make check-handoff-g1000``), with the
model-against-flat check at every port, in each corner and mode:

.. code-block:: text

   check_lef_outline: voq_top, 396.144 x 198.45 um, 4991 shapes, 13 outside the outline, 5 rows listed for it
   compare_port_timing: slow func PASS within 8 ps
   compare_port_timing: slow shift PASS, optimistic within 8 ps, pessimistic within none
   compare_port_timing: slow flow PASS within 8 ps
   compare_port_timing: fast func PASS within 8 ps
   compare_port_timing: fast shift PASS, optimistic within 8 ps, pessimistic within none
   compare_port_timing: fast flow PASS within 8 ps
   compare_port_timing: typical func PASS within 8 ps
   compare_port_timing: typical shift PASS, optimistic within 8 ps, pessimistic within none
   compare_port_timing: typical flow PASS within 8 ps

CI9: continuous integration on ea6f44e
--------------------------------------

Run CI9 is ``.ci/run`` on a fresh clone of ea6f44e (release 2.1's flow and notes) with an empty HOME
and the locked files present. It exited 0 in 1,034 s (17 minutes 14 seconds); its early checks of
the grade's placed slice and synthesized top:

.. code-block:: text

   SIGNOFF PARTIAL voq_slice_g1000 (not signed off): 5 passed; not run: design, bench, coverage, mutants, ...
   SIGNOFF PARTIAL voq_top_g1000 (not signed off): 4 passed; not applicable: placement; not run: design, ...

The 900 MHz layouts
-------------------

Release 2.1 changes three files that the 900 MHz part reads: ``flow/scripts/post_cts.tcl`` and
``tools/pre_global_route.tcl`` source the guard only where a level's settings name it, and
``flow/flow.mk`` makes the top's stages depend on the guard's script. After each change the six 900
MHz configurations were rebuilt, and ``make check-layout-checksums`` passed: their final DEFs and
netlists equal R5r's.
