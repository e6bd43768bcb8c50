Top: first clock tree and routing
=================================

The top was placed from the routed slice's views (``make views-slice``) and taken to GDS in four
runs. Each of the first three stopped on one cause, which the next one mended.

Clock tree
----------

The slices stay on the top's tree. Each slice's timing view states its insertion delay as the clock
pin's clock tree path (206 to 277 ps late at the slow corner, by input slew), and the tree builder
drives the slice pins early by as much. The tree stage records the result in
``reports/.../4_cts_clock.txt``, and flat timing of the routed levels (``flat_timing.rst``) measured
the registers' clock arrival, midway between early and late:

===========  ======================  ==========================  =============================
Corner       Top registers, mean     Slice registers, mean       Slice clock pins (late)
===========  ======================  ==========================  =============================
Slow         337.5 ps                331.8 ps (313.4 to 345.2)   167.8 to 178.0 ps
Fast         196.2 ps                194.0 ps (181.6 to 203.3)   86.4 to 95.7 ps (early)
===========  ======================  ==========================  =============================

So the registers inside the slices are clocked within 6 ps of the top's own, on average.

Run 1: buffers against switching neighbours
-------------------------------------------

At global routing the repair buffered 10,232 nets into and over the slices (11,563 buffers), a
cure against crosstalk that no limit of ours asks for. The repaired routes overflowed on 21,963
tracks. The place-and-route tool's own setting that leaves these cures out is kept in
``tools/pre_global_route.tcl``. The next run's repair added 13 buffers, and its routes left an
overflow of 10 tracks.

Run 2: slice pins off the M5 tracks
-----------------------------------

Detailed routing stopped at once: 996 pins of the four slices in the south row had no access
point. The strips and channels were whole sites (13.986 and 9.990 um), which put the slices' M5 pins
0.018 um off the top's M5 tracks. The router still found a way into the north row's pins, not into
the mirrored south row's. Strips and channels are now whole numbers of 8 sites (0.432 um, also
9 M5 tracks): 13.824 and 9.936 um. The die is 392.688 x 196.29 um, 2.000:1.

Run 3: south pins under the M7 straps
-------------------------------------

Detailed routing took 10 minutes and left 92 violations, all within 0.3 um of the south edge,
mostly M7 spacing and M6 and M7 shorts, and the extraction refused the layout for 35 shorts. The
south pins had been placed before the supply grid exists, and several stood on or beside the M7
straps, which reach the die edge. ``top_pins.tcl`` now keeps the pins 0.5 um clear of every M7
strap (their geometry is ``TOP_M7_STRAPS``, which ``top_pdn.tcl`` draws from too), keeps the two
clock pins clear of them, and sets pins at least four M7 tracks apart.

Run 4
-----

Detailed routing finished with no violation in 15 seconds, and the GDS was merged with the slice's.

==================================  ===========
Figure                              Value
==================================  ===========
Global routing overflow, first      38 tracks
Setup slack at global routing       +79.3 ps
Hold buffers, tree stage            282
Hold buffers, global routing        630
Router violations                   0
SLVT share of the top's cells       2.1%
==================================  ===========

The sign-off of this layout is in ``top_signoff_1.rst``.
