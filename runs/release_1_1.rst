Release 1.1
===========

Figures of record (R3r)
-----------------------

R3r ran ``make signoff SIGNOFF_FLAGS=--record`` in our own build on the code of commit 631ce9b,
after the stage rebuilds of runs EC16 and PB8. It took 68 minutes, rebuilt nothing that was up to
date, wrote the hand-off views, and ran the sign-off command on every configuration with
``--record``, which renewed ``runs/signoff.csv``, then every own check::

    SIGNOFF PASS voq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS voq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS voq_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS voq_top_eco1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    hold_buffers: pass
    port budgets: 19 groups, 0 over budget, 0 under the early budget
    trace_compare: 13287 cycles identical at every port
    eco_size: pass

The record check is not applicable in a run that records. The figures against release 1.0 (R2):

=================================================  ============  ============
Figure                                             R2            R3r
=================================================  ============  ============
Slice power on the sustained workload              44.21 mW      16.02 mW
Its six SRAMs' internal power                      29.04 mW      1.01 mW
Top power, eight slices counted                    364.93 mW     139.69 mW
Top's own cells                                    11.26 mW      11.56 mW
``eco1`` slice power, top power                    44.23,        16.04,
                                                   365.10 mW     139.84 mW
Slice setup SS, hold FF                            +43.8, +9.4   +53.7, +5.1
Top setup SS, hold FF                              +120.9, +7.2  +155.8, +6.6
Flat setup SS, hold FF, ``base``                   +61.1, +7.4   +100.3, +7.2
Flat setup SS, ``eco1``                            +38.1         +19.2
Slice hold buffers                                 1,403         241
Slice logic cells, cell area                       12,481,       12,534,
                                                   2,237.6 um2   2,189.4 um2
Walk loop, worst at SS                             +221.2 ps     +290.3 ps
ECO 1 cells added or moved, net gates              188, 47       159, 48
=================================================  ============  ============

Each SRAM's internal power fell from 4.84 mW to 0.03 to 0.04 mW on a bank and 0.33 and 0.53 mW on
the queue tables, which the workload enables most (``make sram-clock-energy``). The fixed 2.0 mW a
macro, 12.0 mW a slice, is the specification's and does not change.

Margins that fell by more than 10 ps against R2 are the slice's hold at SS (+28.9 to +14.3 ps), its
setup at FF in both modes (+184.8 to +92.8 ps, +9,073.7 to +8,981.7 ps) and flat ``eco1`` setup at SS
(+38.1 to +19.2 ps). The physical design notes (Timing margins) say why and what was tried.

Not run in R3r: the clean-clone release run with the release bars, which is R3 below.

Release run (R3)
----------------

R3 ran ``make signoff`` with the release bars (``signoff run --release``) in a fresh clone of commit
007cde8 with the locked files present, with an empty ``build/`` and HOME, and took 75 minutes. It rebuilt
both revisions from RTL to GDS, wrote the hand-off views and ran every own check::

    SIGNOFF PASS voq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS voq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS voq_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS voq_top_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every report says ``"release": true``, and the lock and record checks passed, so every main figure
lies within 2% of R3r's in ``runs/signoff.csv``. The slice's, the ``eco1`` slice's and the top's
routed DEFs and the top's routed netlist equal R3r's byte for byte, and ``make path-excerpts`` wrote
``runs/worst_paths.rst`` unchanged. ``.ci/run`` passed on a fresh clone of the same commit with an
empty HOME in 12 minutes 53 seconds.

Later commits (R3b)
-------------------

After the release, commits changed documents, the comment on the port budgets in the slice's
constraints, the pins that ``make eco1-layout-fault`` tries (EC17) and the report target ``make
register-places``. R3b ran ``make signoff`` with the release bars in a fresh clone of commit de78e70,
which holds the first three of these, with the locked files present with an empty ``build/`` and HOME, in
74 minutes::

    SIGNOFF PASS voq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS voq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS voq_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS voq_top_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every report says ``"release": true``, the lock and record checks passed and every own check passed.
The routed DEFs of both slices and of the top, and the top's routed netlist, equal R3r's byte for
byte, and ``runs/worst_paths.rst`` was written unchanged. ``.ci/run`` passed on a fresh clone of
commit e6e626c with an empty HOME in 13 minutes 45 seconds.

