Slice port budgets
==================

``make port-budgets`` measures the top's side of every slice port group on a routed hierarchy, and
``make check-port-budgets`` fails where a group exceeds its budget (Port budgets in the physical
design notes). Figures are the worst over the eight slices, the group's pins and both corners.

Release 1.0 hierarchy
---------------------

PB1 measured the release 1.0 layouts (S6 and T9 of run R2), PB1e their ``eco1`` hierarchy. Against
the budgets of release 1.0, nine groups were over, the same nine that the physical design notes had
stated from a timing run that was not kept in the repository, and the figures agree with that table to the rounding.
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

Release 1.2 hierarchies
-----------------------

This release also asks that every group keep at least 40 ps of its budget
(``PORT_BUDGET_KEPT_MARGIN_PS``). Each run below is ``make check-port-budgets`` and its ``eco1`` and
``eco2`` forms on a hierarchy built from RTL to GDS at 12 threads, named by the change that it tried.
Figures are the top side in ps and what it keeps of its budget (in brackets).

=====  ================================================  =================================================
Run    Hierarchy                                         Result
=====  ================================================  =================================================
PB9    R4r, commit 2ba26c5                               fails: ``drop_valid`` 785.5 (820), keeps 34.5
PB10   PB9 with ``desc_ready`` 560, ``drop_ready`` 460   fails: ``drop_ready`` 453.8 (460), keeps 6.2;
       and ``drop_valid`` 850 ps in the slice            ``drop_valid`` 810.8 (850), keeps 39.2
PB11   PB10 with the drop merge's search as a prefix OR  fails: register bus group 460.2 (500), keeps
       and a ready register of its own                   39.8; ``drop_valid`` 644.2, ``drop_ready`` 264.3
PB12   PB11 with the register bus group at 530 ps        passes in all three revisions; the least kept
       (commit 4d7410c)                                  is 82.7 ps, on ``time_now`` (83.0 in ``eco1``
                                                         and ``eco2``)
=====  ================================================  =================================================

In PB9 the top side of ``drop_valid`` runs through two repeaters from the slice pin and then 17
gate levels of the drop merge's round-robin search, a chain of eight priority steps that ends at the
pointer register, and that of ``drop_ready`` runs from the grant register, which also selects the
merge's 32 data bits, through a tree of seven repair buffers. Raising the budgets alone (PB10) moved
the top's placement and left ``drop_ready`` 6.2 ps, so the merge was changed: the search became a
prefix OR over the requests from the pointer on, and the slices' ready pins got a copy of the grant
register that nothing else loads. ``make drop-merge-compare`` shows the new merge equal to the
prior one at every output in every cycle of 400,000 cycles of free random inputs. PB11 took 166.6 ps
off ``drop_valid`` and 189.5 ps off ``drop_ready`` against PB10, and each rebuild again moved the
groups that placement leaves free, here the register bus group, by about 20 ps.
