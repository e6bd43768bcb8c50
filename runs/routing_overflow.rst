Global routing overflow of release 1.1
======================================

The global router's last figure before repair (``5_1_grt.log``) grew from 27 to 627 tracks in the
slice and from 111 to 779 in the top between release 1.0 (S6, T9) and release 1.1 (R3r). Every edge
over its adjusted capacity still has free tracks, and both levels routed in detail with no
violation. The congestion reports (``congestion.rpt`` of the same stage) and the placed registers
(``make register-places``) show where the overflow sits and what moved there.

Slice
-----

In R3r, 399 of the 627 tracks lie along the south edge, at x = 40 to 80 um and y < 10 um, between
the register bus pins (x = 41 to 49 um) and the credit, return and drop pins (x = 73 to 84 um). 304
of the 320 edges are horizontal. The router rates the gcells from (58.1, 3.4) to (60.4, 5.7) um as
the most crowded, at 124% of their routable capacity. Their nets include the gated clocks of the
register block's class registers, ``drop_valid`` and ``scan_in[3]``.

GR1 built the slice of the same code to global routing with release 1.0's port budgets in the
constraints and nothing else changed (8 threads, as R3r). It overflowed on 45 tracks, none of them
in that strip, and its most crowded gcells, at 110%, lay at (60.4, 44.5) um. The budgets of release
1.1 leave the slice less time on most ports, and placement then draws registers to the south edge:

==============================  =====  =====================  =====================  =====================
Registers                       Flops  Release 1.0, S6        GR1                    Release 1.1, R3r
==============================  =====  =====================  =====================  =====================
``u_regs.g_class``              480    (39.4, 12.7), 154      (40.8, 18.9), 62       (58.8, 10.1), 186
``u_flush_list.first_of_pair``  496    (74.0, 21.4), 45       (74.0, 19.4), 82       (41.5, 71.1), 0
``u_drop_path.u_fifo``          60     (36.9, 8.6), 37        (33.7, 3.4), 60        (46.5, 3.5), 60
``u_dequeue.u_desc_fifo``       293    (12.3, 23.0), 2        (11.4, 23.2), 0        (12.5, 18.9), 53
``u_regs.reg_rdata``            16     (39.8, 13.3), 7        (42.6, 14.4), 4        (50.3, 4.9), 15
==============================  =====  =====================  =====================  =====================

Each cell gives the registers' mean place in um and how many lie within 8 um of the south edge, from
the routed DEFs of S6 and R3r and a DEF written from GR1's global routing database. With the new
budgets the 480 class registers moved 19 um east into the strip's congested part, and the flush
list's 496 pair registers, which stood there before, moved to the north. We did not find which of
the raised budgets draws the class registers east.

Top
---

In R3r, 603 of the 779 tracks lie at x = 160 to 240 um and y = 80 to 120 um, in the spine around the
descriptor merge's region (x = 171.5 to 176.2 um) and the cell bus stages, and 531 of the 532 edges
are horizontal. The most crowded gcells lie at (206.3, 85.5) um, at 107%. The rebuilds of the top on
release 1.0's slices (``runs/port_budgets.rst``) show the step: PB2, without the region, overflowed
on 111 tracks with its most crowded gcells at (299.8, 87.8) um, and PB3, with the region, on 944
tracks with its most crowded gcells at (171.0, 98.0) um. The region moves the merge's 128 registers
and their select logic from the west half (mean places at x = 55.2 and 107.9 um in T9) into the
spine, where the drop merge, the time base and the cell bus stages already stand.

Nothing was changed for these findings: the overflow is on edges with free tracks, detailed routing
of both levels is clean, and the budgets and the region each serve timing (Port budgets and
Descriptor merge in the physical design notes).
