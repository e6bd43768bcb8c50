Release 2.2
===========

Release 2.2 repairs two defects of the slice's chunk lists, which every revision and the grade
share, makes the hand-off constraints stand alone, and corrects the interface notes. Every layout
was built anew from the repaired RTL, and all eight configurations were signed off again. This
record holds those runs.

The two list defects (run B1)
-----------------------------

The locked testbench's ``directed_a`` ends with three new groups of cases: credits at S - 6 to S - 4
beside links into empty queues of the slice, walk starts under table load with a dequeue at S + 1
or S + 2 and a link one edge later, and forty loads of TIME 0x1000 to 0x1FFF ahead of the count.
On the RTL of commit 0f5fb47 it failed at seed 1:

.. code-block:: text

   BENCH ERROR cycle 13757: flush of queue 165 seen at cycle 13757: queue read at S = 13749 flushed,
     though credited at S - 4 beside 1 link into empty queues from S - 5
   BENCH ERROR cycle 17864: queue 2 read at S = 17565: dequeue at edge 17567 got FLUSHING, yet the
     chunk linked at edge 17568 was returned by the flush (flush of 4, snapshot 3)

The first is a credit lost when its pending bit drains at the scanner's read. A link into an empty
queue holds the QB write port at the edge at which the credit would be written, so the credit
tracker keeps a pending bit, and the bits drain lowest queue first on free write cycles; a load of
TIME sets all 128. A bit that drained at the read edge S or at S + 1 wrote a row that the read had
passed, and the scanner looked the bit up in its judgement stage, by then clear. The scanner now
looks up ``scan_queue`` in its read cycle and carries the bit through its two stages (two flops).

The second is a link taken into a flush after a dequeue of the queue got FLUSHING. FLUSHING follows
the walker's ``active``, raised at its selection, while the walker took its snapshot count at its
own QA read, which dequeues and links come before in the port order. The walker's ``owns`` now
includes its START state, so links of the queue wait from the selection until that read.

After the repair (commit 98626a5) ``make bench`` passes all eleven runs, ``directed_a`` passes at
seeds 1 to 5, and ``make eco1-bench`` and ``make eco2-bench`` pass with the ECO bench patches as they
stand. ``make mutant-steps`` (16 steps) and ``mutant-steps-faults`` give every step as expected.

Port traces against the frozen RTL (run TC1)
--------------------------------------------

``make trace-compare`` (67f8c68) and ``make g1000-trace-compare`` (4baba00's ``eco2``) now apply
the two repairs, as the patches in ``tests/cases/trace_compare``, to the frozen RTL before its run.
Both patches apply with no fuzz to both commits, and 4baba00's ``eco2`` RTL with them equals the
checkout's ``eco2`` RTL.

=========================================  ==========================  ==========================
Compare                                    Without the patches         With both
=========================================  ==========================  ==========================
``trace-compare``, sustained workload      13,287 cycles identical     13,287 cycles identical
``g1000-trace-compare``, sustained         15,215 cycles identical     15,215 cycles identical
``trace-compare``, ``directed_a``          first difference at 7,876   47,235 cycles identical
``g1000-trace-compare``, ``directed_a``    first difference at 7,876   46,318 cycles identical
=========================================  ==========================  ==========================

So the sustained workload at seed 1 meets neither case. On ``directed_a``, with the walker's repair
alone the first difference moves to cycle 13,756 and with the scanner's alone it stays at 7,876
(``make trace-compare-repairs TRACE_RUN=directed_a``); every difference therefore comes from one of
the two repairs. At seeds 2 and 3 the 900 MHz compare also differs, through the older scanner
repair of commit 120a934, which 67f8c68 predates; with that commit's change added to the two
patches the traces agree. The compares run at seed 1.

Hand-off constraints (run HS1)
------------------------------

``make handoff`` writes twelve constraint files a revision (level, mode and corner), each read
from our constraints as the sign-off reads them and written flat with every port budget's reference
pin. ``make check-handoff-sdc`` on base, eco1, eco2 and g1000 compared 48 cases, each file read alone
against our constraints, on 496 figures a slice case and 3,051 to 3,054 a top case: the largest
difference was 0.000 ps. One reference register for all corners had put the base slice up to 16.6
ps off the sign-off's reading at SS, and the SS file read at FF moves port slacks by up to 13.9 ps
in the slice and 9.3 ps in the top, so each corner has its file. The fault case removes the
reference pins from base's slice file (all 496 figures miss, by up to 218.3 ps) and adds a
``source`` of the helper (refused).

The grade's top on the repaired slice (runs G24 to G27)
-------------------------------------------------------

==========  ===================================================  =========================================
Run         Top flow                                             ``scan_en`` setup in the flow's mode, SS
==========  ===================================================  =========================================
G24         G23's                                                model 28.5 ps short of flat (482.5 ps)
G25         tree cells kept from every repair after placement    45.5 ps short (447.2 ps)
G26         tree cells and nets kept                             12.8 ps short; flow hold -10.6 ps
G27         G23's, with the ring node's scan enables on a        within 8 ps; the check passes
            branch of their own after the routed repair
==========  ===================================================  =========================================

The path in G24 ran from ``scan_en`` through the input buffer and eight buffers, 89 um north and back,
to ``u_ring_node.header[22]``, a ``ring_clk`` scan flop, under the crossing's max delay of one
``clk`` period with ``-ignore_clock_latency``, which the top's Liberty model cannot hold. G27's stage
found 70 such scan enables, drove them through one ``BUFx6f`` at their centroid from the input
buffer's net and removed two tree buffers left without loads. The grade's slice is built once (G27
names both levels).

Record run R11r
---------------

``signoff run signoff/NAME.toml --record`` on the layouts of commits 5a97689 (the flow) and
98626a5 (the RTL), built with ``PNR_THREADS=12``. The first ``voq_slice_eco1`` run failed its goals
(2,740 registers against 2,738, 14 flops against 12) because the eco1 goals counted from the base's
2,726 registers; they count from 2,728 since, and the runs of ``voq_slice_eco1`` and
``voq_top_eco1`` (whose ``levels`` check had then failed) were repeated.

.. code-block:: text

   SIGNOFF PASS voq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS voq_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_top_eco1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS voq_slice_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_top_eco2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS voq_slice_g1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_top_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ===============  ===============  ===============  ===============
Figure                      ``voq_slice``    ``voq_top``      slice ``g1000``  top ``g1000``
==========================  ===============  ===============  ===============  ===============
Setup at SS                 +64.8 ps         +125.0 ps        +67.4 ps         +103.2 ps
Hold at FF                  +7.5 ps          +6.6 ps          +12.0 ps         +14.1 ps
Power                       16.07 mW         143.09 mW        16.55 mW         148.37 mW
Static drop                 0.203%           0.460%           0.186%           0.515%
Cells at synthesis          12,381           7,178            13,049           7,551
Coverage, lines / branches  99.6 / 98.3%     99.4 / 98.1%     99.6 / 98.8%     99.4 / 98.3%
Mutants, all / control      93.3 / 95%       96.7 / 95%       90 / 95%         96.7 / 95%
Release 2.1 setup / hold    +50.3 / +14.0    +178.5 / +3.6    +74.3 / +10.9    +122.0 / +10.9
==========================  ===============  ===============  ===============  ===============

The 900 MHz columns are ``base``. ``eco1`` reads +64.5 / +7.9 ps in the slice and ``eco2`` +64.5 /
+7.8 ps, both tops as ``base``'s, 143.24 mW. Release 2.1's 900 MHz figures are R5r's (``eco2``).

The slices' draws left the survivors of release 2.1. Each top's draw left the bank arbiter's
survivor in slice 3 and a new control-group survivor in slice 6, ``!judge_pending`` held at 0 in
the scanner's ``old_starve``, which the bench checks in one other slice only (verification notes,
Mutants).

Own checks on R11r's build
--------------------------

Every own check of ``make signoff`` passed on the main build before the release run, after three
changes that they called for: ``runs/layout_checksums_900.txt`` and ``runs/gds_checksums_900.txt``
written from this build (both checks failed on R5r's sums, 12 files, as they must after an RTL
change), the grade top's stage above (``check-handoff-g1000`` had failed), and the eco1 goals. Among
them:

- flat timing: 900 MHz +106.3 ps setup and +6.2 ps hold (``eco1`` and ``eco2`` +102.1 / +6.2), the
  grade +65.8 / +12.6 ps in the functional mode;
- port budgets: every group keeps 40 ps or more, at least 46.8 ps at 900 MHz (``scan_en``,
  ``scan_in``; ``eco1`` 47.2, ``eco2`` 46.7) and 63.6 ps in the grade (``credit_valid``);
- hold buffers in the routed slice: 601 (900 MHz) and 373 (grade);
- walk loop: +309.3 ps at 900 MHz and +148.1 ps in the grade, both on the read enable;
- ECO 1: 170 cells added, 12 flops, net 64 cells; ECO 2: 11 of 137 spares, 48 nets rewired,
  +300.2 um of wire; ``eco1-equiv-layout`` and ``eco2-equiv-layout`` pass;
- ``check-same-site``, ``g1000-mutant-traces``, ``mutant-steps``, ``mutant-proofs-faults``,
  ``credit-walk-status`` at both grades, and every fault case.

Global routing before repair overflowed on 76 tracks in the 900 MHz slice and 578 in its top (46
and 155 in release 1.2), and on 54 and 153 in the grade. ``runs/voq_top_congestion.png`` (``make
congestion-map-top``) shows 357 of the 900 MHz top's 394 congested gcells between the slice rows.

Continuous integration (runs CI12 and CI13)
-------------------------------------------

``.ci/run`` on fresh clones with an empty HOME and only ``PATH`` in the environment, beside the
release run R11 on the same machine: on 3c79647 (R11's commit) it exited 0 in 20 minutes 10 seconds
(CI12), and on 6b26fe0, which adds ``make starve-record`` and its faults to CI, in 18 minutes 37
seconds (CI13).

Release-bar run of 3c79647 (run R11)
------------------------------------

Run R11 is ``make signoff`` (the release bars) with ``PNR_THREADS=12 SYNTH_THREADS=12`` from a fresh
clone of 3c79647, with an empty ``build/`` and HOME and only ``PATH`` in the environment. It rebuilt
the three 900 MHz revisions and the grade from RTL to GDS, ran the sign-off command on all eight
configurations and every own check, and exited 0 in 143 minutes (16:35 to 18:59 UTC, beside CI12
and CI13 on the same machine).

.. code-block:: text

   SIGNOFF PASS voq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS voq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS voq_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS voq_top_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS voq_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS voq_top_eco2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS voq_slice_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS voq_top_g1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   port budgets: 20 groups, 0 over budget, 0 within it by less than 40 ps, 0 under the early budget
   walk_queue: every trace unchanged            (g1000-mutant-traces, all five)

Each record check passed against R11r's rows. Right after the builds, the twelve 900 MHz DEFs and
netlists matched ``runs/layout_checksums_900.txt`` and the grade's four equalled those of the main
build that R11r signed off; ``make path-excerpts`` wrote a ``runs/worst_paths.rst`` equal to the
committed one. The FAIL lines in its log are those of the fault cases, each of which must fail.
``make starve-record`` came after 3c79647 and was not part of this run.
