Own checks after release 2.1
============================

Release 2.1 (commit 0758f1c, run R8) left two items open that own checks can answer without a new
layout: the 900 MHz GDS files, which ``runs/layout_checksums_900.txt`` did not cover, and the
mutants that survive the sign-off's draws on the grade. This record holds the runs of those checks
and of the proofs in steps that settled the mutants.
No RTL, constraint, flow setting or layout changed; the grade's run G20 of the same time is in its
own record ("Grade slice: the pending-flush list in a region").

GDS sums of the 900 MHz part (run GS1)
--------------------------------------

A GDS stream carries the time at which it was written in its BGNLIB and BGNSTR records, so two
builds of one layout never give equal SHA-256 sums. ``scripts/gds_checksum.py`` hashes every
record with those dates zeroed. On the builds of the release runs R7b (release 2.0) and R8 (release
2.1), and on the working build, the six 900 MHz GDS files gave the same six sums, while the plain
sums of the slice's GDS differed between R8's build and the working build. ``make gds-checksums``
wrote them to ``runs/gds_checksums_900.txt``, and ``make check-gds-checksums`` compares them.

.. code-block:: text

   voq_slice/final/voq_slice.gds: OK
   voq_top/final/voq_top.gds: OK
   eco1/voq_slice/final/voq_slice.gds: OK
   eco1/voq_top/final/voq_top.gds: OK
   eco2/voq_slice/final/voq_slice.gds: OK
   eco2/voq_top/final/voq_top.gds: OK

``make check-gds-checksums-faults`` writes two copies of the slice's GDS
(``tests/cases/gds_checksums/edit_gds.py``): one with all 178 date records set to 1 January 2000,
which must pass, and one with the first coordinate moved by one database unit, which must fail. Both
did. The sums were taken from builds, not from R5r's, whose GDS files were not kept; R5r's DEFs and
netlists are the ones that ``runs/layout_checksums_900.txt`` holds.

Survivors of the mutant check: proofs (run MP1)
-----------------------------------------------

The grade's draws in R8r left five survivors that the sign-off's analysis did not settle (the
verification notes, Mutants). ``make mutant-proofs`` on the working build, with each case's proof
at 4 threads and a wall budget of 300 s, took 15 minutes and failed, as it must while any case is
not proved:

.. code-block:: text

   scan_pace: as expected
   fifo_push: the proof ended with exit 1, expected 0
   walk_queue: the proof ended with exit 2, expected 0
   bank_read: the proof ended with exit 2, expected 0
   walk_read_valid: the proof ended with exit 2, expected 0
   mutant-proofs failed: fifo_push walk_queue bank_read walk_read_valid

=====================  ===============  ==================================================================
Case                   Unit             Verdict
=====================  ===============  ==================================================================
``scan_pace``          ``voq_scanner``  equivalent from reset, the certificate checked (about 2 s)
``fifo_push``          ``voq_dequeue``  not equivalent, a difference reported at ``desc_data[11]``
``walk_queue``         ``voq_slice``    no answer in 300 s: no relation found between the registers
``bank_read``          ``voq_slice``    no answer in 300 s, as above
``walk_read_valid``    ``voq_slice``    no answer in 300 s, as above
=====================  ===============  ==================================================================

Each unit's proof of the unmutated RTL against the unit's netlist, which every case needs first,
passed. The slice's netlist for the proof holds 80,394 cells, 26,991 of them registers, since the
SRAMs are built from their model's registers. Earlier runs of the same jobs in a scratch build, at
600 s and for ``bank_read`` also with unset registers chosen after the reset, gave no answer either,
and a miter of two slices in SymbiYosys had not finished its induction after 45 minutes; none of
those is a result. After MP1, ``walk_read_valid`` ran again with a budget of 1,800 s at 6 threads
(``MUTANT_WALL_S=1800 MUTANT_THREADS=6``) and gave no answer either, its search for a relation
between the registers ending after 1,306 s. A scratch try of ``walk_queue`` and ``walk_read_valid``
with the SRAMs as boxes, their read address gated by their read enable in both designs (the macro
ignores it while not reading), paired every register but the mutated one and found no run in which
the designs part, but gave no answer either (exit 2 after about 250 s each). That harness is not in
the repository. The waveform that the checker wrote for ``fifo_push`` does not show the
difference that it reports, but a bounded check of the dequeue unit in SymbiYosys did: with four
descriptors held and none pushed, word 4 loads the push data, and after the FIFO drains
``desc_data`` differs while ``desc_valid`` is low, 14 cycles after reset.

``make mutant-proofs-faults`` passed in 2 minutes 10 seconds: ``pace[0]`` inverted
(``voq_scanner``), word 3 of the descriptor FIFO loading without a push (``voq_dequeue``) and the
flush hold bit written from bit 0 (``voq_slice``) each ended as not equivalent.

Survivors of the mutant check: port traces (run MT1)
----------------------------------------------------

``make g1000-mutant-traces`` runs the grade's twelve bench runs (the plusargs of
``designs/voq_top_g1000.json``, seed 1, 1.0 ns) on the grade's RTL and on a copy with each of the
five survivors, and compares every top port in every cycle. It passed in 19 minutes 38 seconds:

.. code-block:: text

   scan_pace: every trace unchanged
   fifo_push: every trace unchanged
   walk_queue: every trace unchanged
   bank_read: every trace unchanged
   walk_read_valid: every trace unchanged
   flush_hold_bit (fault case): changes the ports in test=directed_a.log test=directed_b.log ...

Every trace of every survivor equalled
the unmutated RTL's, from 874 cycles (``latency``) to 66,512 (``directed_c``). The fault case, the
flush hold bit written from bit 0, changed the ports in eleven of the twelve runs (``ret_valid`` in
ten of them, ``ring_out_data`` in ``ring``) and left ``latency`` unchanged. So no run of the locked
bench, nor a comparison of its traces, can tell any survivor from the design.

Survivors of the mutant check: proofs in steps (run MS1)
--------------------------------------------------------

MP1 left three survivors without an answer at the slice's size and the FIFO's survivor proved only
at the dequeue unit. ``make mutant-steps`` splits each claim into steps at unit ports (the
verification notes, Proofs in steps): a source step proves the mutated unit equal to the unmutated
one with each changed output masked by the output that guards its use, and a consumer step proves
that each reader ignores that output while its guard is low. Run MS1 is ``make mutant-steps
mutant-steps-faults MUTANT_THREADS=3`` on commit 3a9c9fb's files in a scratch build (from an empty
steps folder, beside the release run R9). Both passed, in 179 s and 25 s:

.. code-block:: text

   walk_queue_walker: as expected (4 s)
   walk_queue_table_ports: as expected (13 s)
   walk_read_valid_banks: as expected (38 s)
   bank_read_dequeue: as expected (10 s)
   fifo_push_dequeue: as expected (26 s)
   fifo_push_desc_merge: as expected (57 s)
   bank_read_banks_open: as expected (10 s)
   mutant-steps: 179 s
   walk_queue_unmasked: as expected (1 s)
   desc_merge_valid_data: as expected (1 s)
   bank_read_deq_address: as expected (5 s)
   mutant-steps-faults: 25 s

Every one of the 15 equivalence steps ended "EQUIVALENT (exit 0)" with its anchor passed, and the
SymbiYosys step of the bank arbiter ended PASS. Every fault case ended as it must: the equivalence
checker's seven with "NOT-EQUIVALENT (exit 1)" (the two walker survivors and the FIFO's in
wrappers without masks among them, so the masks carry those proofs) and the bank arbiter's with a
failed assertion and a trace. The source step of ``bank_read`` in the equivalence checker, kept
apart as undecided, gave no answer after about 250 s of 300, again with its unset registers
coupled, and after 1,257 s of an 1,800 s budget, in earlier runs of the same job. With these steps
all five survivors are settled: four cannot change a top port, and the FIFO's changes only the
slice's ``desc_data`` while ``desc_valid`` is low, which the top's merge ignores. Each settlement is
an argument over machine-checked steps, with the assumptions that the verification notes list.

Release-bar run of c553ac2 (run R9)
-----------------------------------

Run R9 is ``make signoff`` (the release bars) with ``PNR_THREADS=12 SYNTH_THREADS=12`` from a fresh
clone of c553ac2, which holds the checks above but not the proofs in steps, with an empty
``build/`` and HOME and only ``PATH`` in the environment. It rebuilt the three 900 MHz revisions and
the grade (G17's flow) from RTL to GDS, ran the sign-off command on all eight configurations and
every own check, and exited 0 in 172 minutes (01:02 to 03:54 UTC, beside the builds of G21 to G23
and the record run R10r on the same machine).

.. code-block:: text

   SIGNOFF PASS voq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS voq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS voq_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS voq_top_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS voq_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS voq_top_eco2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS voq_slice_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS voq_top_g1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   voq_slice/final/voq_slice.gds: OK            (check-gds-checksums, all six OK)
   scan_pace_bit0: as expected                  (mutant-proofs-faults, all three)
   walk_read_valid: every trace unchanged       (g1000-mutant-traces, all five)

Each configuration's record check passed against ``runs/signoff.csv`` as c553ac2 holds it (R5r's
and R8r's rows). The six 900 MHz layouts passed ``make check-layout-checksums`` and their GDS files
``make check-gds-checksums``, and the grade's final DEFs and netlists equal R8r's byte for byte.
Its ``make path-excerpts`` wrote a ``runs/worst_paths.rst`` equal to the committed one. The FAIL
lines in its log are those of the fault cases, each of which must fail. So the own checks added
after release 2.1, up to c553ac2, have run in a release-bar run; the proofs in steps and the grade's
flow of G23 came after it.

Continuous integration on 72a1605 (run CI10)
--------------------------------------------

Run CI10 is ``.ci/run`` on a fresh clone of 72a1605, which holds the checks above, with an empty
HOME and only ``PATH`` in the environment. It exited 0 in 18 minutes 46 seconds, beside a proof job
of 6 threads. CI runs none of the new checks, since they need layouts or the grade's proof netlists,
but it reads the new make includes. Its sign-off lines are PARTIAL by design (``--only`` groups),
and the FAIL lines in its log are those of the fault cases, each of which must fail.

Continuous integration on f1f8134 (run CI11)
--------------------------------------------

Run CI11 is ``.ci/run`` on a fresh clone of f1f8134 (G23's flow, the proofs in steps and the
records above) with an empty HOME and only ``PATH`` in the environment. It exited 0 in 16 minutes
47 seconds. CI builds the grade's slice through placement with the region and its release, so it
reads G23's placement scripts; it runs none of the proofs, which are own checks of ``make
signoff``.

