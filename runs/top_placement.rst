Top placement of the slice port paths
=====================================

The slice's port budgets are the time that the top takes on its side of each slice pin (Port budgets
in the physical design notes). Release 1.1 left the top's logic on those paths to placement, and
rebuilds of the top moved some groups by more than 100 ps. These runs hold that logic in regions of
the spine and measure each group's top side over several rebuilds of the top, with ``make
port-budgets`` on each routed hierarchy. A group's spread is the largest less the smallest top side
over the rebuilds, and its margin is its budget less its top side. The top's global routing overflow
is the figure before repair in ``5_1_grt.log``.

Every run here used one routed slice, built from this branch's code with 4 threads (``make
final-slice views-slice``), and rebuilt the top from synthesis. A rebuild changes one input that a
real rebuild sees:

- ``a``, the flow as committed;
- ``b``, the top's ``PLACE_DENSITY`` at 0.62 instead of 0.60;
- ``c``, the top built around the views of a slice rebuilt with ``HOLD_SLACK_MARGIN`` at 14 instead
  of 10 ps, a slightly different slice netlist, and measured with that slice.

The flow is deterministic: three further rebuilds that changed only the clock tree's skew options or
the M6 strap pitch gave the same overflow and port figures as the rebuild before them, to the last
digit. A top built around the placed slice's views (``make abstract-slice``) moved groups by up to
303 ps against ``a``, inputs later and outputs earlier by about 200 ps, because those views carry no
clock tree and the top clocks each slice by their insertion delay. That is a clock mismatch, not
placement, so it is left out of the spreads.

Runs
----

TP1
    The release's top code rebuilt (``a``, ``b``, ``c``). Overflow 923, 834 and 960 tracks, the
    tightest gcells of ``a`` at (171.0, 91.2) um, in the descriptor merge's region, at 107%. The
    cell bus stages stood in the middle of the spine (1,152 registers, mean place (237.6, 100.0)
    um), beside the descriptor merge's region at x = 171.5 to 176.2 um. With the new margin rule
    ``check-port-budgets`` fails on all three: TP1a keeps 3.4 ps on ``desc_ready``, 15.5 ps on
    ``init_done`` and 30.0 ps on ``drop_data``, TP1b is over on the register bus group (514.5 ps
    against 500 ps), and TP1c keeps 7.4 ps on ``scan_out``, 8.8 ps on ``init_done`` and 36.8 ps on
    ``link_ready``.

TP2
    The cell bus stages held in their strips, as the floorplan plans them. With one region for each
    strip, placement drew the registers to the strips' ends at the spine and the overflow moved
    there (1,006 tracks, at x = 380 to 396 um and 0 to 14 um). With each register in a 10 um band of
    its strip level with its bit's edge pin (``cell_in[i]`` and ``cell_out[i]`` stand at the same
    height on the two edges), every bit runs straight east over the slices: 463 tracks, of which 344
    around the descriptor merge's region, and 111 repair buffers where TP1 inserted 214.

TP3
    TP2 with the first register of every slice port path held in the spine: a register of one slice
    in the spine's half before that slice, at the middle of its pins there, and a register of
    several slices across the spine, at the middle of their pins on all eight. That put the
    steering, the descriptor merge and the register bus in the middle of the spine: 1,727 tracks,
    global routing only.

TP4
    Shared registers that also serve the top's own ports put midway between those ports and the
    slices' pins, and regions that overlap joined. The steering, the descriptor merge and the east
    regions of slices 0 and 4 became one region at x = 76.6 to 94.5 um: 478 tracks (``a``) and 694
    (``b``). The full rebuilds moved groups by up to 74 ps, and ``b`` kept 18.8 ps on
    ``drop_ready``. Its grant register, held by slice 0, also drives the drop merge's logic: its
    output carried 140 ps of slew and passed three repair buffers on the way to the slice's pin. A
    register of one slice that shares a path with a shared one has since stood with the shared ones.
    A search of 8 cells instead of 5 gave 808 tracks.

TP5
    TP2's cell bus bands alone, with no region for the port paths and none for the descriptor merge:
    63 and 69 tracks, but the register bus group went over its budget (541.1 and 565.9 ps against
    500 ps) with the register bus left to placement. In TP1 its registers' mean place was (199.6,
    66.5) um, below the spine in the centre channel.

TP6
    The committed rule. The cell bus as in TP2, the port path regions as in TP4, and the units that
    also serve the top's own ports (link and dequeue steering, descriptor merge, drop merge) left to
    placement. 18 regions besides the cell bus's 16: 16 of one slice and side, the register bus with
    the top's registers, and the port order. Overflow 140, 140 and 135 tracks (``a``, ``b``,
    ``c``), the tightest gcells at 102 to 103%. A picture of TP6a, drawn as ``make picture-top``
    draws it but not committed, shows the cell bus on M6 straight over both rows of slices, in the
    band of its edge pins at y = 62 to 140 um.

TP7
    TP6 with the descriptor merge held again across the spine at the middle of the slices'
    descriptor pins (x = 168.8 to 177.4 um): 604 tracks, 440 of them at x = 160 to 180 um, global
    routing only. Once the cell bus has left, the merge's region is what holds the overflow in the
    middle of the spine.

TP8
    TP6 without the joining rule of TP4 (``a`` and ``b``): 103 and 87 tracks. The groups still moved
    by up to 86 ps between the two, ``ret_ready`` by 82.8 ps although its registers stood in the
    same regions. In ``a`` slice 4's ready register reached the slice's pin through a hold buffer,
    an inverter and two repair buffers, 202.6 ps from its clock pin to the slice's pin at the slow
    corner. In ``b`` the worst, slice 5's, passed one inverter, 122.0 ps. The clock reached the two
    registers at 372.8 and 366.4 ps.

Port budgets
------------

Top side in ps, the worst over the eight slices, the group's pins and both corners (``table.rst`` of
``make port-budgets`` in each run's folder). A group is named by its first port where it has
several.

.. table::

   ======================  ======  =====  =====  =====  ======  =====  =====  =====  ======  ==========
   Group                   Budget  TP1a   TP1b   TP1c   Spread  TP6a   TP6b   TP6c   Spread  TP6 margin
   ======================  ======  =====  =====  =====  ======  =====  =====  =====  ======  ==========
   ``link_valid`` group    770     646.3  642.7  708.4  65.7    622.8  651.2  666.8  44.0    103.2
   ``link_ready`` group    750     700.0  629.9  713.2  83.3    656.5  705.3  699.5  48.8    44.7
   ``desc_valid``          790     708.6  672.4  731.3  58.9    683.9  720.0  687.5  36.1    70.0
   ``desc_data``           670     543.7  526.9  526.9  16.8    570.6  499.0  605.2  106.2   64.8
   ``desc_ready``          530     526.6  451.1  403.6  123.0   405.5  497.5  337.0  160.5   32.5
   ``reg_valid`` group     500     444.9  514.5  410.1  104.4   428.8  438.3  453.7  24.9    46.3
   ``reg_ack``             620     510.0  469.4  480.7  40.6    524.8  529.8  502.9  26.9    90.2
   ``reg_rdata``           530     369.5  378.0  347.0  31.0    463.9  386.2  334.7  129.2   66.1
   ``time_now`` group      260     194.8  198.8  150.9  47.9    190.7  198.7  203.7  13.0    56.3
   ``rst_n`` group         250     158.6  171.8  167.3  13.2    187.4  172.6  173.8  14.8    62.6
   ``init_done``           660     644.5  554.5  651.2  96.7    477.9  498.9  512.7  34.8    147.3
   ``scan_en`` group       710     616.3  641.8  630.6  25.5    598.0  624.3  666.6  68.6    43.4
   ``scan_out``            750     625.8  543.0  742.6  199.6   632.6  695.2  610.4  84.8    54.8
   ``credit_valid`` group  430     357.7  385.1  273.5  111.6   161.0  176.5  180.9  19.9    249.1
   ``ret_valid`` group     550     410.4  430.4  453.1  42.7    294.3  293.2  338.9  45.7    211.1
   ``ret_ready``           470     296.6  360.1  365.9  69.3    168.4  176.3  204.9  36.5    265.1
   ``drop_valid``          820     754.7  745.1  743.3  11.4    776.3  780.2  747.5  32.7    39.8
   ``drop_data``           680     650.0  625.3  533.2  116.8   513.6  570.0  547.5  56.4    110.0
   ``drop_ready``          430     350.5  353.4  335.3  18.1    340.2  354.5  392.2  52.0    37.8
   ======================  ======  =====  =====  =====  ======  =====  =====  =====  ======  ==========

The groups whose first registers are held by one slice keep their place: the credits, returns, time
base and reset move by 13 to 46 ps over the three rebuilds (TP1: 13 to 112 ps) and by at most 15.5
ps between ``a`` and ``b``, and keep 56 ps or more. The register bus group, whose strobes and shared
registers are held, moves by 24.9 ps (TP1: 104.4 ps). The return groups and the credit group gain
100 to 200 ps against TP1, since each slice's return buffer and credit registers now stand by its
pins, where TP1 had the return merge's registers at x = 287 to 317 um. The groups that pass a unit
left to placement, or a merge's logic between a slice and a held register (``reg_rdata``), still
move by up to 160 ps, and the scan ports follow the chains, which are stitched by place.
``desc_data``, whose merge lost its region, now moves by 106.2 ps where TP1 moved by 16.8 ps.
``check-port-budgets`` passes on TP6a and fails on TP6b (``desc_ready`` keeps 32.5 ps and
``drop_valid`` 39.8 ps) and on TP6c (``drop_ready`` 37.8 ps). No group of TP6 is over its budget.

Timing and cost of TP6a
-----------------------

Every full rebuild of TP1, TP4, TP5 and TP6 routed with no router violation. On TP6a:

===================================================  ==========================================
Figure                                               Value
===================================================  ==========================================
Sign-off slack, setup and hold, both modes           +135.5 ps and +8.0 ps, pass (``slack``)
Flat timing, func, SS setup and FF hold              +55.0 ps (a slice's QB write address), +7.8 ps
Flat timing, shift, SS and FF setup                  +7,901.7 ps, +8,114.4 ps
Top's own power, sustained workload                  14.08 mW (``power``); goal 190 mW with slices
Timing repair buffers                                11,868 (TP1a: 6,684)
Standard cell area                                   2,432 um2 (TP1a: 1,935 um2)
Floorplan targets                                    ``check-targets-top`` passes
===================================================  ==========================================

We take the growth of the repair buffers to come from the cell bus, whose bits now cross the whole
die in one stage, over the slices, with their buffers in the channels and the spine; the buffers
were not counted by net. The top's own cells took 11.56 mW in
R3r. TP1's power was not measured here.

What failed or was not reached
------------------------------

- The aim of a spread of at most 30 ps on every group is not met: 5 of the 19 groups are within it
  over the three rebuilds, as in TP1, though not the same five, and the largest spread falls from
  199.6 to 160.5 ps. Between ``a`` and ``b`` alone 12 groups are within it (TP1: 11). The clock
  arrivals at held registers moved by less than 17 ps between two rebuilds under TP4's rule (two
  reset copies and a grant register, in path reports), so what still moves is the data path: the
  sizes and buffers that repair chooses, hold buffers included (TP8), and the logic of the units
  left to placement. Holding the registers does not hold these.
- Holding the units that serve the top's own ports in the spine, where their slice side is shortest,
  brings the overflow back (TP3, TP4, TP7), so the overflow and those groups' spreads pull against
  each other in this floorplan.
- To keep 40 ps on every group over TP6's three rebuilds the slice would need ``desc_ready`` at
  540 ps, ``drop_ready`` at 440 ps and ``drop_valid`` at 830 ps. The budgets were not changed, and
  whether the slice's own sign-off meets them was not run.
- Only the flow's global routing was run for TP2, TP3 and TP7, and for TP4 with its regions filled
  to a third (502 tracks).
- The top's full sign-off was not run. ``signoff run signoff/voq_top.toml --only
  slack,power,goals,electrical`` on TP6a passed slack, power and electrical. Its goals check failed
  because that run measures no die area or bench figure, while the power goal passed at 14.08 mW,
  the top's own cells only, since the slices' own run was not part of it.

