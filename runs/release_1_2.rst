Release 1.2: record and release runs
====================================

Release run R5
--------------

Run R5 is ``make signoff`` (the release bars, ``signoff run --release``) with ``PNR_THREADS=12
SYNTH_THREADS=12`` from a fresh clone of commit 4baba00 with the locked files present, with an empty
``build/`` and HOME. It rebuilt the three revisions from RTL to GDS, ran the sign-off command on all
six configurations and every own check, and exited 0 in 101 minutes. Release 1.2 is commit 4baba00.

.. code-block:: text

   SIGNOFF PASS voq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS voq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS voq_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS voq_top_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS voq_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS voq_top_eco2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each configuration's ``record`` check passed: its main figures lie within 2% of R5r's in
``runs/signoff.csv``. Commit 4baba00 differs from R5r's 4d7410c only in ``runs/signoff.csv``,
``runs/worst_paths.rst`` and ``signoff/pending``, and the final DEFs of the slice, the top and the
``eco2`` slice equal R5r's byte for byte. ``make path-excerpts`` wrote ``runs/worst_paths.rst``
unchanged. The one row of ``signoff/pending``, the project's own key ``port-budget-spread``, names
no sign-off check.

Record run R5r
--------------

Run R5r is ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=12 SYNTH_THREADS=12`` from a fresh
clone of commit 4d7410c with the locked files present, with an empty ``build/`` and HOME. It rebuilt the
three revisions from RTL to GDS, ran the sign-off command on all six configurations with
``--record``, which wrote ``runs/signoff.csv`` and, through ``make path-excerpts``,
``runs/worst_paths.rst``, and ran every own check. All passed. It took 106 minutes, 15 of them
beside a CI run.

.. code-block:: text

   SIGNOFF PASS voq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS voq_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_top_eco1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS voq_slice_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_top_eco2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Against R4r, the code differs in the top's drop merge, whose search for the next slice is a prefix
OR and whose ready pins have a grant register of their own, and in four of the slice's port budgets
(``desc_ready`` 560, ``drop_ready`` 460, ``drop_valid`` 850 and the register bus group 530 ps), as
``runs/port_budgets.rst`` records (PB9 to PB12). The port budget checks pass on all three
hierarchies, the least margin kept being 82.7 ps (``time_now``, ``base``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``base``
     - ``eco1``
     - ``eco2``
   * - Slice setup SS, hold FF (ps)
     - +51.6, +13.8
     - +50.0, +14.0
     - +50.3, +14.0
   * - Top setup SS, hold FF (ps)
     - +178.5, +3.6
     - +178.5, +3.6
     - +178.5, +3.6
   * - Flat setup SS, hold FF (ps)
     - +68.8, +4.3
     - +41.1, +4.3
     - +41.1, +4.3
   * - Slice power, top power (mW)
     - 16.13, 143.46
     - 16.15, 143.63
     - 16.15, 143.64
   * - Static drop, slice and top (%)
     - 0.22, 0.60
     - 0.22, 0.60
     - 0.22, 0.60
   * - Cells added, moved, removed in the slice
     - n/a
     - 197, 0, 92
     - 0, 0, 0
   * - Mutants, slice and top (%)
     - 93.3, 96.7
     - 93.3, 96.7
     - 93.3, 96.7
   * - Control group, slice and top (%)
     - 95, 100
     - 95, 100
     - 95, 100

Own checks of note: 555 hold buffers in the routed slice (limit 700); walk loop +463.0 ps (address),
+255.5 ps (read enable) and +369.4 ps (read gate) at SS; ``eco1-size`` 51 net gates and 12 flops
(limit under 80 and at most 12), with 42 buffers; the port traces of ``base`` against release 1.1's
RTL and of ``eco2`` against ``eco1`` identical over 13,287 cycles; ``drop-merge-compare`` equal over
400,000 cycles with all 2,048 pointer and request pairs, and its two faults seen to fail; both ECO
layouts equivalent to their RTL; ECO 2 built from 11 spares (8 in island 3, 1 in island 4, 2 in
island 1), 28 nets rerouted by its stage, 38 nets changed and +281.6 um of wire on M2 to M5, its
worst paths +89.0 ps of setup and +16.1 ps of hold; every scan chain shifts in the three
revisions. Global routing overflow before repair is 46 tracks in the slice and 155 in the top (Routing
in the physical design notes).

Margins against release 1.1 are in Margins of release 1.2 in the physical design notes: flat
``base`` setup at SS fell from +100.3 to +68.8 ps, on the slice's credit search, and the shift mode's
setup at the top by 10.6 to 25.7 ps, on the ring input; the rest held within 10 ps or rose.

Record run R4r
--------------

Run R4r is ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=12 SYNTH_THREADS=12`` from a fresh clone
of commit 2ba26c5 with the locked files present, with an empty ``build/`` and HOME. It rebuilt the three
revisions from RTL to GDS, ran the sign-off command on all six configurations with ``--record``,
which wrote ``runs/signoff.csv``, and ran every own check. It took 91 minutes. Its port budget
checks failed (below), so no release run was made on that code; R5r and R5 above followed.

.. code-block:: text

   SIGNOFF PASS voq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS voq_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_top_eco1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS voq_slice_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_top_eco2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   failed: check-port-budgets eco1-check-port-budgets eco2-check-port-budgets

Every own check passed but the three port budget checks, which fail on one group:

.. code-block:: text

   THIN ``drop_valid``: top side 785.5 ps at u_slice_7/drop_valid slow keeps 34.5 ps of budget 820 ps, less than 40 ps
   port budgets: 19 groups, 0 over budget, 1 within it by less than 40 ps, 0 under the early budget

No group is over its budget. ``drop_valid`` keeps 34.5 ps, 34.4 ps and 34.3 ps on the three
hierarchies, under the 40 ps that release 1.2 asks. Its path runs through the drop merge, which the
top's placement rule leaves free, since holding it in the spine overflowed (runs TP3, TP4, TP7). It
stands in ``signoff/pending``. ``ret_ready``, which kept 23.1 ps in release 1.1, keeps 252.4 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``base``
     - ``eco1``
     - ``eco2``
   * - Slice setup SS, hold FF (ps)
     - +53.5, +12.8
     - +47.7, +12.9
     - +47.7, +12.9
   * - Top setup SS, hold FF (ps)
     - +111.8, +6.1
     - +111.8, +6.1
     - +111.8, +6.1
   * - Flat setup SS, hold FF (ps)
     - +80.6, +6.0
     - +15.3, +6.0
     - +15.3, +6.0
   * - Slice power, top power (mW)
     - 16.14, 143.42
     - 16.16, 143.58
     - 16.16, 143.58
   * - Static drop, slice and top (%)
     - 0.24, 0.44
     - 0.24, 0.44
     - 0.24, 0.44
   * - Cells added, moved, removed in the slice
     - n/a
     - 176, 0, 95
     - 0, 0, 0
   * - Mutants, slice and top (%)
     - 93.3, 96.7
     - 93.3, 96.7
     - 93.3, 96.7

Own checks of note: 405 hold buffers in the routed slice (limit 700); walk loop +437.5 ps (address),
+319.8 ps (read enable) and +421.7 ps (read gate) at SS; ``eco1-size`` 49 net gates and 12 flops
(limit under 80 and at most 12), with 20 hold buffers; the port traces of ``base`` against release
1.1's RTL and of ``eco2`` against ``eco1`` identical over 13,287 cycles; both ECO layouts equivalent
to their RTL; ``eco2-route-changes`` +354.7 um of wire on M2 to M5; ``eco2-layout-faults`` stopped on
the missing kind and on the 500 ps floor; every scan chain shifts in the three revisions.

The flat setup of ``eco1`` and ``eco2`` at SS is +15.3 ps, against +19.2 ps in release 1.1 (R3r).
The worst path runs in slice 1 from the arbiter's ``walk_last_bank`` register, which ECO 1's stage
placed, through the table ports' arbitration to the scanner's ``read_queue`` register, and its
capture clock arrives 49 ps before its launch clock (``build/eco1/flat/func_slow_paths.rpt``). The slice's setup in its own sign-off fell from +53.7 to +53.5 ps (``base``) and from
+53.4 to +47.7 ps (``eco1``), within 10 ps of release 1.1.
