Routing congestion of the slice
===============================

Global routing overflow before repair grew from 27 tracks in release 1.0 (S6) to 627 in release 1.1
(R3r), 399 of them along the south edge among the class registers (``runs/routing_overflow.rst``).
The runs below start from the release 1.2 base of commit 71a91c2, whose synthesis keeps the register
block and the pending-flush list as modules, and judge each setting at global routing (``make
grt-slice`` with 4 threads, the global router's last figure before repair in ``5_1_grt.log``). The
chosen setting was then routed, filled and signed off as run HM9 (``runs/slice_hold_margin.rst``).
Register places come from the DEF, counted by unit and register and by how many lie within 8 um of
the south edge.

The overflow moved with the boundaries
--------------------------------------

SC1 rebuilt the code of release 1.1 (commit 23bb2e9) with 4 threads and gave R3r's 627 tracks again,
its tightest gcells at (58.1, 3.4) um at 124%. SC2 is the base with the boundaries kept (HM1 of the
hold runs). Its overflow fell to 228 tracks and left the south edge:

==============================  ==========================  ==========================  ==========================
Figure                          SC1 (release 1.1 code)      SC2 (boundaries kept)       HM9 (chosen)
==============================  ==========================  ==========================  ==========================
Overflow                        627 on 320 edges            228 on 168 edges            19 on 18 edges
Horizontal share                611                         222                         15
Along the south edge (y < 10)   399                         0                           0
In the bank gaps (y 40 to 50)   221                         228                         18
Tightest gcells                 (58.1, 3.4), 124%           (59.3, 44.5), 113%          (60.4, 45.6), 106%
``u_regs.g_class``, 480 flops   (58.8, 10.1), 186 by edge   (40.0, 18.3), 79 by edge    (42.8, 18.2), 77 by edge
``u_flush_list.first_of_pair``  (41.5, 71.1), 0             (72.5, 22.3), 20            (72.3, 21.3), 47
``u_flush_list.g_entry``        (40.6, 43.9), 0             (66.5, 52.5), 0             (66.4, 51.0), 0
==============================  ==========================  ==========================  ==========================

With the boundaries kept, the class registers stand 19 um further west, clear of the strip under
the east bank column where SC1 crowded, and the south edge carries no overflow. We did not find
which difference in the netlist moves them. The pending-flush list, 3,944 cells and 607 um2 (28% of
the slice's standard cell area), moved from the middle of the north half to the east of the east
bank column. Its entries are searched from the linker and dequeue in the west, the credit tracker
in the north and the scanner and walker in the channel, and QB in the north-east corner is read
and written from the same places.

The map (``runs/slice_south_congestion.png``) shows the slice from its south edge up to 50 um in three
panels, SC1, SC2 and HM9 from left to right: SRAMs grey, class registers blue, flush-list registers
green, pins black, and each gcell edge over capacity red, darker with more tracks over. It was drawn
with::

    tclsh flow/scripts/slice_congestion_map.tcl map.ppm 50 SC1 SC1.def SC1/congestion.rpt \
        SC2 SC2.def SC2/congestion.rpt HM9 HM9.def HM9/congestion.rpt
    convert map.ppm -colors 32 runs/slice_south_congestion.png

from SC1's DEF written from ``5_1_grt.odb``, the routed DEFs of SC2 and HM9, and each run's
``congestion.rpt``.

Cause
-----

M2 and M4 are the slice's horizontal layers, and the SRAMs block M1 to M4. The two bank columns
(``u_bank0`` over ``u_bank1`` at x = 22.0 to 30.3 um, ``u_bank2`` over ``u_bank3`` at x = 54.3 to
62.7 um) therefore let a horizontal wire between a side and the walk channel pass only through the
gap between the banks of a column (``SLICE_BANK_GAP``, 9 um, y = 40.5 to 49.5 um) or through the
strip below the lower bank (y = 1.1 to 6.9 um). In SC2 all 228 tracks lie in the two gaps, 222 of
them horizontal. The report lists nets with pins in the flush list 993 times and nets with pins on
QB 426 times. In SC1 the same gaps already overflowed on 221 tracks, behind the 399 of the south strip.

Trials
------

All at global routing, from SC2's settings except as named.

=====  ==========================================  ========  ==============================
Run    Setting                                     Overflow  Tightest gcells
=====  ==========================================  ========  ==============================
SC2    bank gap 9 um, ``PLACE_DENSITY`` 0.62        228       (59.3, 44.5), 113%
SC3    bank gap 10 um                              156       (59.3, 44.5), 115%
SC4    bank gap 11 um                              18        (59.3, 45.6), 105%
SC5    bank gap 12 um                              70        (60.4, 45.6), 111%
SC6    bank gap 13 um                              19        (63.8, 46.7), 103%
SC7    bank gap 14 um                              21        (63.8, 49.0), 107%
SC8    bank gap 15 um                              n/a       stopped at macro placement
SC9    ``PLACE_DENSITY`` 0.55                       537       (27.4, 42.2), 131%
SC10   ``PLACE_DENSITY`` 0.70                       100       (55.9, 45.6), 113%
=====  ==========================================  ========  ==============================

- Each um of gap adds about 25 M2 and 20 M4 tracks to each gap. The overflow fell below 150 tracks
  from 11 um on. It does not fall steadily (SC5), since each gap moves the lower banks and the
  placement after them.
- The upper banks stand against the north edge, so the gap grows at the expense of the strip below
  the lower banks: 5.8 um of rows at 9 um, 3.8 um at 11 um. SC8 put ``u_bank1`` at y = 0.9 um,
  outside the core, and the macro placement stopped (MPL-0034). We chose 11 um, which leaves the
  strip most of its rows and no overflow in it.
- A lower placement density spread the cells into the gaps and made the overflow worse (SC9). A
  higher one helped less than the gap (SC10) and would pack the rest of the slice.
- A region or padding for the class registers was not tried, since with the boundaries kept they no
  longer stand in a congested place. The pin order, the outline of 84.672 x 84.24 um and the port
  budgets are unchanged.

With the hold settings of ``runs/slice_hold_margin.rst`` the 11 um gap gave 17 (HM4), 15 (HM7), 13
(HM8) and 19 tracks (HM9), and 13 um gave 9 (HM5). At 9 um the same settings gave 214 (HM2) and 289
(HM3).

Confirmed through routing
-------------------------

HM9, with the bank gap of 11 um, routed in detail with no violation (``5_route_drc.rpt`` empty, no
antenna violation) and passed the sign-off's timing and power groups. Its global routing overflow is
19 tracks on 18 gcell edges, all with free tracks, against 228 with the boundaries kept and 627 in
release 1.1. The walk loop, whose banks stand 2 um further apart, keeps +321.4 ps to the read enable
(+290.3 ps in R3r). The sign-off's routing, antenna, DRC and LVS groups were not run on it.
