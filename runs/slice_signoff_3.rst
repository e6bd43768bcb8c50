Slice: third full sign-off
==========================

The slice was rebuilt from the RTL of commit 120a934, which refuses a scan decision while a dequeue
of the same queue reads its tables. Its outline is now sized on the placed cell area (S6). Two runs
of ``signoff run signoff/voq_slice.toml -j 8`` followed: the first with ``--record`` (13 minutes),
the second after the stale pending rows were removed.

Outline
-------

The outline used to be sized on the scan netlist's area at 53%, and placement's repair then added
4.2% of cell area, so the placed slice read 53.73% against the target of 53% +- 0.62 in
``check-targets-slice``. That miss stopped CI. ``slice_outline.tcl`` now counts the cells at their
placed area (``SLICE_PLACE_GROWTH`` = 1.042, the ratio measured at placement, 2,059.4 against
1,976.9 um2). The outline grew from 83.808 x 83.16 um to 84.672 x 84.24 um, and the placed slice
reads 52.57%.

Verdict
-------

::

    SIGNOFF FAIL voq_slice (not signed off): 26 passed; failed: rtl, record
    SIGNOFF PASS voq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Both failures of the first run were pending rows under which nothing failed any more: the RTL check
passed on the rebuilt layout, and ``--record`` wrote the slice's rows of ``runs/signoff.csv``. The
rtl check proved all but 5 of 9,185 compare points; those five (bits of ``u_regs.reg_rdata``) rest
on 20,000 random cycles, as its note says.

Figures
-------

==============================  ===================  ===================
Figure                          P6s                  S6s
==============================  ===================  ===================
Setup slack, func, SS           +63.2 ps             +43.8 ps
Hold slack, FF                  +9.2 ps              +9.4 ps
Clock latency, SS               186.8 ps             175.9 ps
Clock skew                      24.6 ps              25.2 ps
Port skew                       12.9 ps              14.1 ps
Power                           44.2 mW              44.2 mW
Static IR drop                  0.328%               0.482% (VSS)
Router and DRC violations       0 and 0              0 and 0
Cells placed                    15,394               15,495
Cell area                       2,222.6 um2          2,237.6 um2
Die                             83.808 x 83.16 um    84.672 x 84.24 um
Wire length                     108,267 um           105,472 um
Mutants caught                  28 of 30, 19 of 20   28 of 30, 19 of 20
Coverage, lines and branches    99.6%, 97.5%         99.6%, 97.5%
==============================  ===================  ===================

A third run (S7s) followed the sharpened testbench of commit 7fa4ba5 with ``--record``, and passed
with the same figures: ``SIGNOFF PASS voq_slice: 27 passed``.

The worst setup path now runs from ``desc_ready`` to the enable of a descriptor FIFO clock gate.
Paths through the SRAMs rest on their typical-only view and are estimates.
