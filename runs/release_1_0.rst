Release 1.0
===========

Release 1.0 is commit fcc9d46. Run R2 cloned it into a fresh folder beside the project's other
checkouts, with an empty ``build/`` and an empty HOME, and ran ``make signoff SIGNOFF_JOBS=8``. That
rebuilt both levels of both revisions from RTL to GDS, the ECO stage, the hand-off views of both
revisions and the flat timing, ran ``signoff run --release`` on the four configurations one after
another, and then every own check. It finished with exit status 0 after 84 minutes. The release bars
count no extra bench and allow no open item, and ``signoff/pending`` is empty.

Records first
-------------

A release compares its figures with ``runs/signoff.csv`` and cannot write it. The first attempt, with
``--release --record`` together, stopped each configuration at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Run G2 then wrote the figures that had moved since the last whole runs, each by ``--only`` groups with
``--record`` on the layouts of the working build: the timing group of both tops (13 exceptions and
1,048 excepted endpoints where the record held 12 and 1,836, and 12,675 timed endpoints where it held
12,680) and the size, placement, frozen and goals groups of the ``eco1`` slice (its new figures
``eco_flops`` 12 and ``eco_net_cells`` 81). ``make signoff`` now passes ``--release`` alone.

Verdicts
--------

::

    SIGNOFF PASS voq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS voq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS voq_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS voq_top_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every report says ``"release": true``. The record check compared 16, 17, 19 and 17 figures and
passed at each level. The layouts are the ones signed off before: the routed DEFs of both slices and
of the top, and the top's netlist, equal those of S7s, EC2s and T9s byte for byte.

==============  ========  =======  ==============  ===============  ============  ========  ===========
Configuration   Setup SS  Hold FF  Lines/branches  Mutants          Drop VDD/VSS  DRC       Check time
==============  ========  =======  ==============  ===============  ============  ========  ===========
voq_slice       +43.8     +9.4     99.6 / 98.3%    28/30, 19/20     0.35/0.48%    0         mutants 675 s
voq_top         +120.9    +7.2     99.3 / 98.1%    29/30, 19/20     1.17/1.05%    0         drc 1,715 s
voq_slice_eco1  +44.0     +9.4     99.6 / 98.8%    28/30, 19/20     0.35/0.48%    0         mutants 669 s
voq_top_eco1    +120.9    +7.2     99.3 / 98.1%    29/30, 19/20     1.17/1.05%    0         drc 1,518 s
==============  ========  =======  ==============  ===============  ============  ========  ===========

Slack is in ps. The ``eco1`` slice's goals read 188 of at most 400 cells added or moved, 2,738 of at
most 2,738 registers and 12 of at most 12 new flops, with 81 net cells recorded. Its frozen check
passed its seven items with 188 cells added, 95 removed and none moved. The top's levels check found
the slice's own passing run on the same GDS and RTL.

Own checks
----------

=========================  ===============================================================
Check                      Result
=========================  ===============================================================
check-targets-slice, -top  every target met (``voq_slice``, ``voq_top``)
slvt-share-slice, -top     7.31% (1,019 of 13,946 cells) and 1.93% (261 of 13,520), limit 32%
scan-shift-slice, -top     SCAN SHIFT PASS through every chain of both levels
trace-compare              13,287 cycles identical at every port against the prior RTL
flat-timing                func +61.1 / +7.4 ps, shift +7,904.6 / +7.4 ps (setup SS / hold FF)
bench-four-state           BENCH PASS (``latency``)
eco1-equiv-layout          the routed ``eco1`` slice proved equal to the patched RTL, scan_en low
eco1-flat-timing           func +38.1 / +7.4 ps, shift +7,904.6 / +7.4 ps
eco1-scan-shift            SCAN SHIFT PASS
eco1-bench-four-state      BENCH PASS
eco1-size                  12 flops, 142 gates added, 95 removed, 47 net (81 with buffers)
check-handoff              both abstracts as routed; every model case within 8 ps, both
                           revisions (shift: optimistic side)
exceptions-top             func 8 exceptions, 920 endpoints; shift 4, 128
path-excerpts              ``runs/worst_paths.rst`` written again, unchanged
=========================  ===============================================================

Not run here
------------

``make check-handoff-faults``, the failing demonstrations of the hand-off checks, is not part of
``make signoff`` and was not run in R2. It passed on the working build after the last change to
those scripts, before the release commit. CI (``make ci``) ran
on a clone of commit d24bbe1, which differs from the release only in scripts that CI does not run,
and passed in 19.5 minutes at four threads.
