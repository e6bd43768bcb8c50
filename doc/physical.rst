Physical design
===============

The slice is hardened once and placed eight times in the top. Both levels run the stock
OpenROAD-flow-scripts stages with our own scripts for the outline, pins, macros, power grid and scan
(``flow/scripts``), and the constraints in ``constraints/`` serve synthesis, the flow and sign-off.
Every figure below names the make target that produced it and the report it was read from. The
figures come from the RTL with 32 pending-flush entries, and a new run of the same target replaces
them. Timing at placement uses ideal clocks and estimated wires, and every path through an SRAM uses
its typical-only view, so all slack figures here are estimates.

Slice floorplan
---------------

Outline
~~~~~~~

The outline is sized in ``slice_outline.tcl`` when the floorplan starts, from the netlist as it enters
the floorplan. Standard cells and the six SRAMs fill 53% of the slice area once placed. Each flop
counts at the area of its scan twin, since the swap to scan flops follows right after, and the cells
count at 1.042 times that area (``SLICE_PLACE_GROWTH``), which is what placement's repair added in an
earlier run (2,059.4 against 1,976.9 um2). The slice is made wider than high by
(2 spine - 2 strip - 3 channel) / 4, which makes the die of two rows of four slices 2:1. The width is
then rounded up to 8 sites (0.432 um) and the height to two rows (0.54 um). The core lies 1.08 um
inside the outline on every side. The placed slice fills 52.57% of its outline
(``make check-targets-slice``), inside the target's 53% +- 0.61, which is the share of one rounding
step in each direction.

=================================  ===============  ===========================================
Figure                             Value            Run
=================================  ===============  ===========================================
Standard cells                     1,778.2 um2      ``make floorplan-slice``, ``slice_outline.txt``
Same, flops as scan flops          1,976.9 um2      same
Same, at their placed estimate     2,060.0 um2      same
Six SRAMs                          1,685.4 um2      same
Outline                            84.672 x 84.240  same
Utilization of the outline         52.5%            same
Utilization of the core            55.3%            same
=================================  ===============  ===========================================

The synthesized slice has 12,496 cells, 57% of the plan's 22,000, so the outline is smaller than the
plan's 103 x 97 um. At 22,000 cells (about 3,500 um2) the same rule gives 99.2 x 98.7 um.

SRAMs
~~~~~

``slice_macros.tcl`` finds the six ``fakeregfile_128x64`` instances and tells them apart by path
(``u_bank0`` to ``u_bank3``, ``u_qa``, ``u_qb``). The upper four stand against the north edge, away
from the pins. Every bottom lies on a multiple of 0.048 um, which puts the SRAMs' M4 pins on the M4
tracks; on row boundaries they fell between the tracks and the router found no way into them.
Each SRAM's column is also chosen so that its pins are centred on M3 tracks, which puts QA and QB one
site in from the core's edges.

- The chunk banks form two stacked pairs that face each other across the walk channel of 24 um in
  the middle of the slice: CB0 over CB1 in MY with their pins to the east, CB2 over CB3 in R0 with
  their pins to the west. The channel holds the walk loop (read data, bank select, arbiter and read
  address of all four banks) and the hold buffers of the bank inputs.
- The banks of a pair stand 9 um apart (``SLICE_BANK_GAP``). The two bank columns span most of the
  core's height and wall the sides of the slice off from the channel. Without the gap every wire
  between a side and the channel passed under the lower bank, and global routing overflowed on
  3,659 tracks; with it, on 72 (``runs/slice_first_route.rst``).
- QA stands in the north-west corner in MY and QB in the north-east corner in R0, so that both face
  the control logic between them and the banks.
- The macros are fixed before the stock macro placer runs, which then leaves them alone.
- The SRAM view puts its M4 supply bars 24 nm from the pins' ends, in the rows of every eighth pin.
  After the grid is built, ``slice_sram_edges.tcl`` removes the supply vias onto the bars within
  0.3 um of a pin edge and closes M3 and M5 over a strip along each pin edge, so that the router
  reaches the pins along M4. A via there put an M4 pad 32 nm from a pin's wire, which broke the
  deck's end spacing in the top (``runs/slice_pin_edges.rst``).

In the routed slice, with extracted wires at the slow corner, the walk loop (bank read data to the
read enable of the next bank) arrives at 978.6 ps against a required 1,230.4 ps, a slack of 251.8 ps,
which leaves the ECO's extra gate level far more than the 60 ps it needs (``report_checks -from``
the banks' read clocks ``-to`` their read address and enable pins, on ``6_final.odb`` with its SPEF).

Pins
~~~~

All pins are on M5 along the south edge, which faces the spine, four tracks (0.192 um) apart
(``slice_pins.tcl``). The groups keep their order in MX, so the south row sees the same order.

======  ==================================================================================  ====  =============
Group   Ports                                                                               Pins  Start (x, um)
======  ==================================================================================  ====  =============
West    ``link_*``, ``deq_*``, ``desc_*``                                                   121   1.08
Middle  ``scan_*``, ``rst_n``, ``slice_id``, ``time_*``, ``clk``, ``reg_*``, ``init_done``  72    32.62
East    ``credit_*``, ``ret_*``, ``drop_*``                                                 56    67.22
======  ==================================================================================  ====  =============

A port that belongs to no group, or groups that overlap on the edge, stop the floorplan.

Layers and grid
~~~~~~~~~~~~~~~

Signals route on M2 to M5. The grid has rails on M1 and M2 and M5 straps, 0.12 um wide, in VDD and
VSS pairs every 4.32 um, which also carry the slice's supply pins. The SRAMs' M4 supply bars join the
straps that cross them.

Top floorplan
-------------

``top_outline.tcl`` builds the die from the slice's LEF. Strips and channels are rounded to whole
numbers of 8 sites (0.432 um, also 9 M5 tracks) and the spine to whole rows, so that every slice
lands on the sites and its M5 pins on the top's M5 tracks. At whole sites alone the pins lay 0.018 um
off the tracks, and the router found no way into the south row's pins.

=====================  =================  ===================================================
Figure                 Value              Run
=====================  =================  ===================================================
West and east strips   13.824 um          ``make floorplan-top``, ``top_outline.txt``
Channels               9.936 um           same
Spine                  29.970 um          same
Die                    396.144 x 198.450  same
Aspect                 1.996:1            same
=====================  =================  ===================================================

The die width is 2 strips + 4 slices + 3 channels and its height 2 slices + the spine. At the plan's
full-size slice it would be 454.7 x 227.4 um. Slices 0 to 3 form the north row in R0 and slices 4 to
7 the south row in MX, so every slice's pins face the spine. The channels stay below the
specification's 12 um.

Top pins sit on M4 and M6 on the west and east edges and on M7 on the south edge. The west edge takes
the cell bus input, the chunk link and the dequeue ports, and the east edge the cell bus output, the
credits and the returns. The south edge takes the drop report, the ring, clocks, resets and test
ports, within 65 um of the centre, from where they reach the spine through the centre channel and over
the south row on M7. Both clock pins sit at the centre of the south edge. The south pins keep 0.5 um
clear of the M7 straps, which reach the die's edge, and stand at least four M7 tracks apart
(``top_pins.tcl``); pins beside the straps were hemmed in and left 92 routing violations.

The top's grid has M1 and M2 rails under the strip, spine and channel rows, M5 straps where no slice
stands, M6 strap pairs (0.544 um, on each slice row's middle line and every 6.345 um) and M7 straps
(0.544 um every 5.4 um) over the whole die. The M7 straps are the top's supply pins. The M6 straps
join each slice's M5 pins where they cross.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers (``at_mean_arrival``), with
``-min 0`` on every port, and ports are driven by ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF.

Top
~~~

The budgets of the specification are taken as they stand. Where it gives none we use the figure of
the port's interface.

==============================================  ===========  ===========  =================================
Ports                                           Input (ps)   Output (ps)  Source
==============================================  ===========  ===========  =================================
``cell_in``, ``cell_out``                       600          600          specification
``link_valid``, ``link_data``                   400                       specification
``link_ready``                                               400          chunk link figure
``deq_*``                                       450          450          specification
``credit_valid``, ``credit_data``               500                       specification
``ret_valid``, ``ret_chunk``                                 550          specification
``ret_credit``                                  550                       chunk return figure
``drop_valid``, ``drop_data``                                400          specification
``drop_ready``                                  400                       drop report figure
``ring_in_*``, ``ring_out_*`` (ring_clk)        1,600        1,600        specification
``scan_en``, ``scan_in``, ``scan_out``          300          300          our choice, see below
==============================================  ===========  ===========  =================================

The scan ports shift at 10 ns, but the flow times them at the functional clock because it leaves
``scan_en`` free, so they take 300 ps and leave their wires across the die and into the slices' chains
room. The last scan chain of the top holds the ring_clk flops, so ``scan_in[35]`` and
``scan_out[35]`` count on ring_clk. ``test_mode`` is held by case analysis in every mode and has no
budget.

Both resets assert asynchronously. Their paths to the synchronizers' clear pins are bounded by one
period of the receiving clock (``set_max_delay -ignore_clock_latency``) and have no hold check. The
requests, acknowledges and held data between clk and ring_clk are bounded by the clk period in both
directions, so held data settles before the synchronized request that announces it can be seen, and
have no hold check between the two asynchronous clocks. No other exception is written.

Slice
~~~~~

A slice port's budget is the time that the top takes on its side of the pin. We read it from the
placed top (``make place-top``) as the arrival at the farthest slice's pin for inputs, and as the
time from the slice's pin to the capturing register for outputs, then added the register's setup
(about 25 ps) and rounded up with room for the full-size die. Successive placements of the top moved
single figures by up to 120 ps, since the top's flow times these paths whole through the slice's
view and has no reason to keep its own share short. The figures below come from the last placement
and are a guide only.

=====================================  ===========  ===========  ===========================
Ports                                  Input (ps)   Output (ps)  Top side at placement (ps)
=====================================  ===========  ===========  ===========================
``link_*`` in, ``deq_valid``,          500                       480 (slice 3)
``deq_queue``
``link_ready``, ``deq_ready``                       550          479 (slice 3)
``desc_valid``                                      750          654 (slice 3)
``desc_data``                                       450          347 (slice 7)
``desc_ready``                         650                       485 (slice 3)
``reg_valid``, ``reg_write``,          400                       340 (slice 3)
``reg_addr``, ``reg_wdata``
``reg_ack``                                         450          377 (slice 3)
``reg_rdata``                                       350          265 (slice 4)
``time_now``, ``time_load``            250                       106 (slice 0)
``rst_n``, ``slice_id``                250                       105 (slice 0)
``init_done``                                       650          602 (slice 0)
``scan_en``, ``scan_in``               700                       658 (slice 0)
``scan_out``                                        350          285 (slice 3)
``credit_valid``, ``credit_queue``     400                       294 (slice 0)
``ret_valid``, ``ret_chunk``                        450          330 (slice 0)
``ret_ready``                          500                       218 (slice 0)
``drop_valid``                                      800          763 (slice 3)
``drop_data``                                       500          361 (slice 3)
``drop_ready``                         450                       320 (slice 4)
=====================================  ===========  ===========  ===========================

Two paths cross the boundary with most of their time in the top: ``desc_valid`` and ``drop_valid``
feed the descriptor merge and the drop merge without a register on the top's side, and take 654 and
763 ps there. The slice launches both within 230 ps, so the whole path fits the period, but the split
leaves the slice only 281 ps for ``drop_valid`` and the top 12 ps of room. ``scan_en`` and
``scan_in`` spread from the south edge over the whole die. They matter in shift mode only, at 10 ns,
and the flow times them at the functional clock because it leaves ``scan_en`` free.

Scan
----

Every DFFHQN flop becomes the SDFH of the same size after the floorplan (``scan_swap.tcl``), with SE
on ``scan_en``. Synthesis uses no other flop with a scan twin, and only the top's reset synchronizers
take the flop with an asynchronous clear, which has none. The two-flop synchronizers of the crossings
are left out by name (``SCAN_EXCLUDE``). After the first global placement ``scan_stitch.tcl`` cuts each
clock's flops into vertical bands of equal count and walks each band in rows of 5 um, turning at each
row end. SDFH has only QN, so each stage inverts the shifted value. ``results/.../scan_chains.txt``
lists each chain in order.

=======  ==============================  =========================  =======================
Level    Chains                          Flops per chain            Run
=======  ==============================  =========================  =======================
Slice    ``scan_in[0]`` to ``[3]``, clk  551 to 552                 ``make place-slice``
Top      ``scan_in[32]`` to ``[34]``,    747 to 748 (clk), 70       ``make place-top``
         clk; ``scan_in[35]``, ring_clk  (ring_clk)
=======  ==============================  =========================  =======================

Hold buffers
------------

The SRAMs need 50 ps of hold, 55 ps with the derate of their typical-only view, plus 8 ps of
uncertainty. The routed slice has 1,257 hold buffers, 947 inserted after the tree and 310 after global
routing, against the plan's estimate of about 1,000 (three on each flop-driven SRAM input). Its worst
hold slack inside the slice at the fast corner is +9.5 ps in flat timing of the top, just under the
10 ps that its repair aims for (``HOLD_SLACK_MARGIN``).

IR drop
-------

The specification allows 3% of static drop on each rail. The levels add, so the slice is held to
1.0% (7 mV at the typical 0.7 V) and the top to 2.0% (14 mV), as the locked limits state. The slice
draws its current through its M5 straps from the top's M6 straps, which cross every slice, and the
top is fed where the chip's grid lands on its M7 straps. Each SRAM counts at 2.0 mW. The sign-off
check feeds each level over its own supply pins (the slice's M5 straps, the top's M7 straps), since
the chip's bump positions are not known yet.

The sign-off check draws a slice's 44.2 mW at the middle of each of its 19 M5 supply pins per net,
about 3.4 mA each. With M6 straps at a plain pitch, the nearest strap crossed those pins up to 1.8 um
from the middle, and that length of 0.12 um M5 alone carried 16 mV of the top's 27.5 mV (3.93%, run
T7s). The rest lay in the two cuts of each M5 to M6 crossing and in the M6 and M7 straps.

The top's M6 straps therefore come in pairs of 0.544 um straps, VDD below and VSS above each row's
middle line with 0.096 um between them (``TOP_M6_STRAPS``). ``top_pdn.tcl`` finds the middle lines
from the placed slices' supply pins and picks the pitch nearest 6.4 um that divides the distance
between the two rows exactly (6.345 um for 114.21 um), so every slice pin meets its own net's strap
0.32 um from its middle. The M5 to M6 and M6 to M7 crossings take 14 cuts each, at a cut pitch that
keeps the cuts 48 nm apart, and the M7 straps stand every 5.4 um. The top then reads 1.17% (VDD) and
1.05% (VSS) (run T9), and the slice itself 0.48% (run S6s). A trial with the slice's M5 straps at
half their pitch read 0.31%, but the top's share was met without changing the signed-off slice.

Placement results
-----------------

===========================  =======  =======  ==========================================================
Figure                       Slice    Top      Run
===========================  =======  =======  ==========================================================
Cells after synthesis        12,482   7,173    ``make synth-slice``, ``synth-top``, ``counts.txt``
Plan's estimate              22,000   12,000   same
Flops after synthesis        2,726    2,328    same
SLVT share after synthesis   4.7%     1.3%     same
Setup slack by the estimate  -27 ps   +1 ps    ``synth.log`` (FLOW-040)
Cells after placement        13,964   13,797   ``make place-slice``, ``place-top``, ``check/figures.rpt``
SLVT share after placement   4.0%     1.2%     same
Core utilization             57.8%    75.0%    same, the top counting the slices
Worst setup slack            +108 ps  +22 ps   ``check/timing.rpt``
Total negative setup slack   0        0        same
Worst hold slack             -8.5 ps  +5.2 ps  same, before hold repair
Flow time to placement       18 s     37 s     stage logs, 8 and 4 threads
===========================  =======  =======  ==========================================================

The top reads the slice through the routed slice's timing views (``make views-slice``). Both levels
use ideal clocks at placement.

Clock trees
-----------

The slice's tree is built with the SRAMs' clock pins taken off the clock net (``pre_cts.tcl``), so
that the tree builder does not give them a macro tree of their own, which clocks them apart from
the registers. After the tree, each SRAM gets a BUFx12 leaf buffer of its own, fed from the net that
feeds the nearest register leaf (``post_cts.tcl``). Its two clock pins load 50 fF, about twice a
register leaf, and on a shared leaf an SRAM was clocked up to 114 ps after the registers that launch
into it, which took 1,122 hold buffers
at 16 pending-flush entries against 774 with their own buffers. The constraints are then read again
with the tree built, so that the port budgets count from the registers' mean arrival, and setup and
hold are repaired.

The slices stay on the top's tree. Each slice's timing view states its insertion delay as the clock
pin's clock tree path, and the tree builder drives the slice pins early by as much. The tree stage
writes the registers' mean arrival and each macro clock pin's arrival to ``4_cts_clock.txt``.

==========================================  ===============  ==================================
Figure                                      Value            Run
==========================================  ===============  ==================================
Slice insertion delay, slow / typ / fast    173.1 / 128.3 /  ``make views-slice``,
                                            102.6 ps         ``views/voq_slice_CORNER.clock``
Slice clock pins at the top, late (slow)    167.8 to 179.1   ``make cts-top``, ``4_cts_clock.txt``
                                            ps
Registers' mean arrival, top / slices,      316.0 / 329.4    ``make flat-timing`` session,
slow                                        ps               ``runs/flat_timing.rst``
Same, fast                                  185.8 / 194.5    same
                                            ps
==========================================  ===============  ==================================

Routing
-------

Both levels route from M2 upward, the slice to M5 and the top to M7, with fill cells in every row.
The hold buffers of the slice (947 after the tree and 310 after global routing) are close to the
plan's estimate of three on each flop-driven SRAM input. The repair on global routes may also buffer
nets into and over the slices against switching neighbours, which no limit asks for: at the top that
took 11,563 buffers and the routes overflowed, so the setting in ``tools/`` leaves it out.

==============================  ===============  ===============  ===============================
Figure                          Slice            Top              Run
==============================  ===============  ===============  ===============================
Global routing overflow         108 tracks       58 tracks        ``make grt-slice``, ``grt-top``
Router violations               0                0                ``make route-slice``,
                                                                  ``route-top``
Flat setup / hold slack         +78.6 / +4.7 ps                   ``make flat-timing``
Flow time, tree to GDS          34 s             85 s             stage logs, 8 and 4 threads
==============================  ===============  ===============  ===============================

The sign-off figures of both levels are in ``runs/slice_signoff_2.rst`` and
``runs/top_signoff_2.rst``.
