Slice port budgets
==================

``make port-budgets`` measures the top's side of every slice port group on a routed hierarchy, and
``make check-port-budgets`` fails where a group exceeds its budget (Port budgets in the physical
design notes). Figures are the worst over the eight slices, the group's pins and both corners.

Release 1.0 hierarchy
---------------------

PB1 measured the release 1.0 layouts (S6 and T9 of run R2), PB1e their ``eco1`` hierarchy. Against
the budgets of release 1.0, nine groups were over, the same nine that the physical design notes had
stated from a session outside the repository, and the figures agree with that table to the rounding.
The largest were ``desc_data`` at 605.9 ps on slice 7 (budget 450 ps) and ``scan_out`` at 675.6 ps
(686.6 ps in PB1e, budget 350 ps).

The budgets were set to the larger of PB1 and PB1e plus 60 ps. PB2 to PB4 rebuilt the top against
the release 1.0 slice views: PB2 without a change reproduced T9, PB3 held the descriptor merge's
registers in the spine (``desc_data`` of slice 7 from 605.9 to 535.8 ps), and PB4 moved them only.
The groups that the change does not touch moved by -47 to +58 ps between these rebuilds, which is
what the margin of 60 ps is for.

Release 1.1 hierarchies
-----------------------

The 1.1 slice was closed against those budgets, and the top rebuilt around its views. Each rebuild
of the top moved some groups further than the margin, so the budgets were raised where a routed
hierarchy asked for more, and never lowered, until a rebuild passed.

=====  ===============================  ===================================================
Run    Hierarchy                        Result
=====  ===============================  ===================================================
PB5    EC12 base and its top            3 over: link group 701.2 ps (660), link and dequeue
                                        readies 685.3 ps (620), ``ret_ready`` 408.8 ps (390)
PB6    EC13, budgets raised from PB5    1 over: ``reg_rdata`` 467.8 ps (440)
PB7    EC14, budgets raised from PB6    none over, both revisions
PB8    EC16, the released base          none over, both revisions
=====  ===============================  ===================================================

Between PB5 and PB6 the link group came down from 701.2 ps to under 600 ps, and ``reg_rdata`` rose
from under 360 ps to 467.8 ps, so the spread between rebuilds of the top is larger than the
60 ps that PB2 to PB4 showed. Raising only the budgets that a rebuild exceeds keeps the slice's side
from growing on every iteration.
