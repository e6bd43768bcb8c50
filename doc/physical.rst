Physical design
===============

The slice is hardened once and placed eight times in the top. Both levels run the stock
OpenROAD-flow-scripts stages with our own scripts for the outline, pins, macros, power grid and scan
(``flow/scripts``), and the constraints in ``constraints/`` serve synthesis, the flow and sign-off.
Every figure below names the make target that produced it, the report it was read from and the run
in the run record "Runs" whose layout it describes. The layouts of release 1.1 are those of run R3r,
``make signoff`` on commit 631ce9b, which signs off the ``base`` and ``eco1`` slice and top and runs
the own checks on them. Its ECO layout stage is run EC16 and its port budget measurement run PB8.
Release 1.0's layouts were the slice of run S6 (signed off as S7s), the top of run T9 (T9s) and the
``eco1`` slice of run EC2 (EC2s, and T9e for the top with eight of them), with flat timing F4 and
F5, and their figures below are marked as release 1.0's. Timing at placement uses ideal clocks and
estimated wires, and every path through an SRAM uses its typical-only view, so all slack figures
here are estimates.

Slice floorplan
---------------

Outline
~~~~~~~

The outline is sized in ``slice_outline.tcl`` when the floorplan starts, from the netlist as it
enters the floorplan. Standard cells and the six SRAMs fill 53% of the slice area once placed. Each
flop counts at the area of its scan twin, since the swap to scan flops follows right after, and the
cells count at 1.042 times that area (``SLICE_PLACE_GROWTH``), which is what placement's repair
added in the run before S6 (2,059.4 against 1,976.9 um2, the run record "Slice: third full sign-off"). The slice is
made wider than high by (2 spine - 2 strip - 3 channel) / 4, which makes the die of two rows of four
slices 2:1. The width is then rounded up to 8 sites (0.432 um) and the height to two rows (0.54 um).
The core lies 1.08 um inside the outline on every side. The placed slice of R3r fills 52.59% of its
outline (``make check-targets-slice``, 52.57% in S6), inside the target's 53% +- 0.61, which is the
share of one rounding step in each direction.

=================================  ===============  ===============  ===========================================
Figure                             R3r              S6 (1.0)         Source
=================================  ===============  ===============  ===========================================
Standard cells                     1,784.7 um2      1,778.2 um2      ``make floorplan-slice``, ``slice_outline.txt``
Same, flops as scan flops          1,983.4 um2      1,976.9 um2      same
Same, at their placed estimate     2,066.7 um2      2,060.0 um2      same
Six SRAMs                          1,685.4 um2      1,685.4 um2      same
Outline                            84.672 x 84.240  84.672 x 84.240  same
Utilization of the outline         52.6%            52.5%            same
Utilization of the core            55.4%            55.3%            same
=================================  ===============  ===============  ===========================================

The outline is the same in both releases. The synthesized slice of R3r has 12,549 cells (12,496 in
S6), 57% of the plan's 22,000, so the outline is smaller than the plan's 103 x 97 um. At 22,000
cells (about 3,500 um2) the same rule gives 99.2 x 98.7 um.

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
- The banks of a pair stand 11 um apart (``SLICE_BANK_GAP``, 9 um up to release 1.1). The two bank
  columns span most of the core's height and wall the sides of the slice off from the channel.
  Without the gap every wire between a side and the channel passed under the lower bank, and global
  routing overflowed on 3,659 tracks (run S3, the run record "Slice: first clock tree and routing"). At 9 um release 1.0's
  slice overflowed on 27 (S6), release 1.1's on 627 (R3r) and the release 1.2 base on 228 (SC2), all
  of them in the gaps. At 11 um it overflows on 19 (HM9, see Routing).
- QA stands in the north-west corner in MY and QB in the north-east corner in R0, so that both face
  the control logic between them and the banks.
- The macros are fixed before the stock macro placer runs, which then leaves them alone.
- The SRAM view puts its M4 supply bars 24 nm from the pins' ends, in the rows of every eighth pin.
  After the grid is built, ``slice_sram_edges.tcl`` removes the supply vias onto the bars within
  0.3 um of a pin edge and closes M3 and M5 over a strip along each pin edge, so that the router
  reaches the pins along M4. A via there put an M4 pad 32 nm from a pin's wire, which broke the
  deck's end spacing in the top (run T4s, the run record "Slice: SRAM pin edges").

In the routed slice of R3r, with the flow's extracted wires at the slow corner, the walk loop (bank
read data to the read enable, read address and read clock gate enable of the next bank) keeps
290.3 ps of slack, worst at ``u_bank2.u_macro/ren_in`` (``make walk-loop``). The read address keeps
396.5 ps and the read gate's enable 383.3 ps. That leaves the ECO's extra gate level far more than
the 60 ps it needs, and the routed ``eco1`` slice of EC16 keeps 153.9 ps. The ECO stage's record
(``make eco1-layout``, ``eco1_layout.txt``) times the loop before and after the change and reads the
same 290.3 ps on the base. In release 1.0 the loop kept 221.2 ps in S6 and 122.8 ps in the ``eco1``
slice of EC2.

Pins
~~~~

All pins are on M5 along the south edge, which faces the spine, four tracks (0.192 um) apart
(``slice_pins.tcl``). The groups keep their order in MX, so the south row sees the same order.

======  ==================================================================================  ====  =============
Group   Ports                                                                               Pins  Start (x, um)
======  ==================================================================================  ====  =============
West    ``link_*``, ``deq_*``, ``desc_*``                                                   121   1.08
Middle  ``scan_*``, ``rst_n``, ``slice_id``, ``time_*``, ``clk``, ``reg_*``, ``init_done``  72    35.424
East    ``credit_*``, ``ret_*``, ``drop_*``                                                 56    72.84
======  ==================================================================================  ====  =============

The starts are those that the floorplan log gives (``Slice pins``), the same in S6 and R3r, and each
pin then takes the next M5 track. The middle group is centred on the edge, and the east group ends
at the core's corner. A port that belongs to no group, or groups that overlap on the edge, stop the
floorplan.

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
(``top_pins.tcl``). Pins beside the straps were hemmed in and left 92 routing violations (run T3).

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

Resets and clock crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both resets assert asynchronously and are released through a two-flop synchronizer with an
asynchronous clear (``u_clk_reset_sync``, ``u_ring_reset_sync``). The register access handshake is
the only crossing between clk and ring_clk. Every bound below is a ``set_max_delay
-ignore_clock_latency`` with a ``set_false_path -hold`` over the same paths.

- In func mode, every path from each reset port, one period of its clock. These are the
  synchronizer's two clear pins and the assertion into the domain's synchronously reset registers,
  its clock gate enables and the port readies (``link_ready``, ``deq_req_ready``, ``ring_in_ready``).
  The timer does not trace the flop's clear to its output. It reaches these registers through the
  reset's own input to the test bypass behind the synchronizer, which cannot change the bypass output
  while ``test_mode`` is low and shares the route from the bypass on.
- In shift mode both resets are held high by case analysis, as the tester holds them while it
  shifts. With ``scan_en`` high every scan register takes its scan input, and ``test_mode`` takes the
  resets past the synchronizers, so nothing that shifts reads them.
- The handshake, bounded by the clk period in both directions: from the register bus's ``ack``,
  ``rdata`` and ``error`` to the ring node's acknowledge synchronizer, ``data`` and ``header``, and
  from the ring node's ``request_held``, ``header`` and ``data`` to the register bus's request
  synchronizer, ``address``, ``wdata`` and ``write``. The response is loaded a clk cycle or more
  before ``ack`` rises, and the address and data a ring_clk cycle before ``request_held`` rises, so
  held data settles before the synchronized request or acknowledge is seen.

The flow reads the file without ``SIGNOFF_MODE`` and keeps the bounds that it had before, so that it
builds the same top. It bounds the handshake by clock, since the flops named above are swapped for
their scan twins after the floorplan and an exception that names them is then dropped. Into ring_clk
that bound also takes ``scan_en``, which the flow leaves free and times at clk, to the scan enables of
the 70 ring_clk flops and their 2 clock gates.

Until run X3 every path from a reset port was bounded in both modes, and each direction of the
handshake was bounded by clock. The table gives the endpoints that each bound reaches on the routed
top of run T9 (``make exceptions-top``, which lists them by unit and register). Sign-off's counts are
the same, and the routed top of R3r gives the same counts as the column after. The hold exceptions
reach the same endpoints as their bounds.

================================  =============  =============  ===============================================
Bound                             func           shift          Endpoints
                                  before/after   before/after
================================  =============  =============  ===============================================
Every path from ``rst_n``         384 / 384      383 / none     369 data pins and 10 clock gate enables of
                                                                synchronously reset registers in 11 units,
                                                                ``link_ready``, ``deq_req_ready``, the 2
                                                                clear pins of ``u_clk_reset_sync``; in func
                                                                mode one bypass input at which case analysis
                                                                ends the path
Every path from ``ring_rst_n``    12 / 12        11 / none      8 ring node registers, ``ring_in_ready``, the
                                                                2 clear pins of ``u_ring_reset_sync``; in
                                                                func mode one bypass input
Handshake into ring_clk           34 / 34        34 / 34        ``data`` (32), ``header[12]`` and the
                                                                acknowledge synchronizer's first stage, from
                                                                ``rdata``, ``error`` and ``ack``
Handshake into clk                30 / 30        30 / 30        ``address`` (12), ``wdata`` (16), ``write``
                                                                and the request synchronizer's first stage,
                                                                from ``header``, ``data`` and ``request_held``
================================  =============  =============  ===============================================

Sign-off counted 12 exceptions and 1,836 excepted endpoints before (run X0, func 920, shift 916) and
13 and 1,048 after (run X3, func 920, shift 128), with every slack figure unchanged, and 13 and
1,048 again in R3r. Its count of
exceptions includes the case analysis statements. Two other ways to take the resets out of the shift
mode's exceptions were tried (runs X1 and X2 in the run record "Top: timing exceptions narrowed to what they bound"). Timing them as ports
missed removal at the clear pins by up to 30.2 ps. With a bound at the clear pins as well, timing
passed, but the top's port models, written with ``test_mode`` low, carry no path through the bypass
and read the resets' hold 501.3 ps more optimistic than flat timing.

Slice
~~~~~

A slice port's budget is the time that the top takes on its side of the pin. ``make port-budgets``
measures it on the routed hierarchy, timed as flat timing times it: the top's final netlist and
parasitics, each slice's own under its instance path, and the top's constraints in the functional
mode, at the slow and at the fast corner. Once the tree is built, the slice's constraints count a
port delay from the mean clock arrival at the slice's registers, midway between early and late, with
macros and clock gates left out. The measurement takes that mean for each of the eight slices, on the
top's tree and the slice's own, and counts from it:

- for an input, the latest arrival at the pin;
- for an output, the period less the setup uncertainty less the earliest required time at the pin.

Either figure is the delay that the slice's constraints would have to give the port to match the
routed top. A group's figure is the worst over the eight slices, the group's pins and both corners.
Pins that are held constant in the functional mode have no path and no figure: ``slice_id`` (tied),
``scan_en`` (case analysis) and the bits of ``desc_data``, ``ret_chunk`` and ``drop_data`` that carry
the slice's number.

``make check-port-budgets`` fails where a group's figure exceeds its budget. Before it judges, it
fails where the constraints and the sign-off configuration give a pin different budgets, and where a
budget reaches no measured pin. ``make check-port-budgets-faults`` shows these three failures on the
cases in ``tests/cases/port_budgets``, and ``make eco1-check-port-budgets`` checks the ``eco1``
hierarchy. The table below is the one that ``make check-port-budgets`` writes (``table.rst`` in its
output folder), here from run PB8 on the ``base`` layouts of R3r. Its budget column is that of the
constraints of commit 631ce9b.

===========================================================  ===  ===========  =============  ==============================  ===========  ==========  ================================
Ports                                                        Dir  Budget (ps)  Top side (ps)  Worst pin                       Early (ps)   Slack (ps)  Notes
===========================================================  ===  ===========  =============  ==============================  ===========  ==========  ================================
``link_valid``, ``link_data``, ``deq_valid``, ``deq_queue``  in   770          692.6          u_slice_3/link_data[38] (slow)  33.6 (fast)  233.3
``link_ready``, ``deq_ready``                                out  750          659.8          u_slice_7/deq_ready (slow)      33.4 (fast)  177.8
``desc_valid``                                               out  790          679.1          u_slice_7/desc_valid (slow)     49.5 (fast)  222.7
``desc_data``                                                out  670          565.0          u_slice_7/desc_data[7] (slow)   45.3 (fast)  352.4       ``desc_data`` 36 of 512 constant
``desc_ready``                                               in   530          402.8          u_slice_7/desc_ready (slow)     38.7 (fast)  224.6
``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``    in   500          437.3          u_slice_3/reg_wdata[13] (slow)  26.1 (fast)  203.6
``reg_ack``                                                  out  620          532.9          u_slice_0/reg_ack (slow)        38.0 (fast)  374.6
``reg_rdata``                                                out  530          339.6          u_slice_4/reg_rdata[6] (slow)   26.4 (fast)  533.8
``time_now``, ``time_load``                                  in   260          179.1          u_slice_0/time_now[10] (slow)   13.3 (fast)  732.3
``rst_n``, ``slice_id``                                      in   250          182.4          u_slice_1/rst_n (slow)          19.2 (fast)  282.6       ``slice_id`` constant
``init_done``                                                out  660          587.3          u_slice_4/init_done (slow)      17.5 (fast)  238.4
``scan_en``, ``scan_in``                                     in   710          630.7          u_slice_2/scan_in[3] (slow)     33.3 (fast)  333.3       ``scan_en`` constant
``scan_out``                                                 out  750          593.9          u_slice_4/scan_out[2] (slow)    40.2 (fast)  289.9
``credit_valid``, ``credit_queue``                           in   430          316.1          u_slice_4/credit_valid (slow)   11.2 (fast)  614.7
``ret_valid``, ``ret_chunk``                                 out  550          509.9          u_slice_4/ret_valid (slow)      6.9 (fast)   305.8       ``ret_chunk`` 24 of 96 constant
``ret_ready``                                                in   470          446.9          u_slice_4/ret_ready (slow)      32.4 (fast)  225.8
``drop_valid``                                               out  820          723.0          u_slice_7/drop_valid (slow)     64.6 (fast)  173.5
``drop_data``                                                out  680          579.9          u_slice_7/drop_data[10] (slow)  35.6 (fast)  337.2       ``drop_data`` 24 of 256 constant
``drop_ready``                                               in   430          313.6          u_slice_0/drop_ready (slow)     60.1 (fast)  276.9
===========================================================  ===  ===========  =============  ==============================  ===========  ==========  ================================

The early column gives the other side in the same terms, with its corner: for an input the earliest
arrival, for an output the hold uncertainty less the latest hold required time. Every port has an
early budget of 0. The early side is not judged, because flat timing checks hold on these paths. The
closest group is ``ret_valid`` and ``ret_chunk``, at 6.9 ps. The slack column is the least setup
slack of flat timing through the group's pins.

On the ``eco1`` hierarchy of R3r (``make eco1-check-port-budgets``) no group is over its budget
either, and the top side differs from the table by less than 0.5 ps on every group. ``scan_in`` and
``scan_out`` pass straight to the top's scan ports, so their figures hold the top's own port budget
of 300 ps, counted in flat timing from the register nearest the mean of the whole hierarchy.

A budget is set to the top side that a routed hierarchy has shown for its group, plus a margin of
60 ps, rounded up to 10 ps, when it is first set and whenever a later hierarchy exceeds it, and since
release 1.2 also whenever a later hierarchy leaves it less than the 40 ps that the check asks. It is
never lowered (the run record "Slice port budgets"). The constraints and the sign-off configuration give
the same figures, and ``time_now`` and ``time_load``, and ``rst_n`` and ``slice_id``, have separate
tables in the configuration, as they have separate lines in the constraints. The first budgets came
from release 1.0's hierarchy (PB1, S6 and T9 of run R2, and PB1e with the ``eco1`` slices), which
had nine groups over release 1.0's budgets, by up to 156 ps on ``desc_data`` and 326 ps on
``scan_out``. The margin is for the top, which is rebuilt around new slice views and whose placement
and repair then move. Three rebuilds of the top from the floorplan of T9 against the release 1.0
slice views (PB2 to PB4) moved the groups that the descriptor merge change below does not touch by
-47 to +58 ps. The rebuilds around the 1.1 slices moved some groups further. PB5 had three groups
over and PB6 one, and each time the budgets of those groups were raised to the new figure plus
60 ps, until PB7 and PB8 had none over in either revision. The check's own proposal, top side plus
60 ps, lies below the budget on most groups for that reason, for example 400 ps against 530 ps on
``reg_rdata``. Two groups keep less than the margin in PB8 without exceeding their budgets,
``ret_valid`` and ``ret_chunk`` (40.1 ps, proposal 570 ps against 550 ps) and ``ret_ready``
(23.1 ps, 510 ps against 470 ps), so for them the budget lies below the largest top side yet shown
plus 60 ps. A rebuild of the top that moves them by the spread of PB2 to PB4 would exceed them.

The margin takes the same time from the slice, which was closed again against the new budgets.
Against release 1.0's budgets, ``scan_out`` grows by 400 ps, the link group by 270 ps, ``desc_data``
by 220 ps, the link and dequeue readies by 200 ps and ``drop_data`` and ``reg_rdata`` by 180 ps,
while ``desc_ready`` falls by 120 ps and ``ret_ready`` and ``drop_ready`` by 30 and 20 ps. The
slice's worst setup path now starts at ``link_valid`` (see Timing margins). The slice's own timing
counts from its reference register's late arrival and takes no credit for a clock path shared with
the top, while flat timing does both, so the two differ somewhat on the same path. Flat timing stays
the check of these paths.

``desc_valid`` and ``drop_valid`` feed the descriptor merge and the drop merge without a register on
the top's side, so the top takes most of the period on them. ``scan_en`` and ``scan_in`` spread from
the south edge over the whole die, and ``scan_out`` returns across it. They matter in shift mode only,
at 10 ns, but the flow times them at the functional clock because it leaves ``scan_en`` free.

Descriptor merge
~~~~~~~~~~~~~~~~

``desc_data`` of slice 7 had the largest figure of the output groups that the top registers. On T9
of release 1.0 the merge's output and skid registers stood at x = 70 to 105 um, near the dequeue
pins on the west edge, and its select logic at 105 to 133 um, while slice 7's descriptor pins lie
near x = 300 um. The worst bit (29) passed three repeaters over the 170 um to the select logic and
two more on the way back to its register, 555 ps from the pin to the register at the slow corner.
Other bits, such as bit 63, passed three hold buffers after the merge's last gate instead. They
padded the path from the skid register through one gate to the output register, whose gated clock
arrived 59 ps later at the slow corner. Since they sat on the net that every slice's bit shares, all
eight slices paid for them.

Release 1.1's ``top_post_place.tcl`` therefore held the 128 registers in a region across the spine, centred on
the slices' descriptor pins (x = 171.5 to 176.2 um), and goes on with an incremental global
placement, which draws the select logic after them. In the routed top of R3r the 128 registers stand
at x = 171.6 to 174.8 um. Against the rebuild without it on the release 1.0 slices (PB2), the top
with the region (PB3) gave the figures below, and the top of release 1.1 (R3r, on the 1.1 slices)
those of the last column.

========================================  ==================  ==================  ==================
Figure                                    PB2                 PB3                 R3r
========================================  ==================  ==================  ==================
``desc_data`` top side, slice 7 (ps)      605.9               535.8               565.0
``desc_data`` top side, slice 0 (ps)      405.3               343.5               350.7
Slack to ``deq_desc_data``, slow (ps)     281.6               159.1               not measured
Slack from ``deq_desc_ready``, slow (ps)  108.1               197.5               not measured
Hold buffers of the top, all              1,179               575                 818
Hold buffers before the merge             122                 9                   not counted
Flat setup, func, slow and fast (ps)      +61.1, +274.1       +61.1, +285.8       +100.3, +283.6
Flat hold, func, slow and fast (ps)       +24.0, +7.4         +4.5, +1.1          +20.7, +7.2
Flat setup, shift, slow and fast (ps)     +7,904.6, +8,114.8  +7,898.9, +8,114.7  +7,911.3, +8,119.5
Global routing overflow (tracks)          111                 944                 779
Router violations                         0                   0                   0
========================================  ==================  ==================  ==================

In PB3 the hold buffers before the merge were gone, and every slice's ``desc_data`` was 60 to 100 ps
shorter. The other groups stayed within the budgets above. The lower hold margins lay at
``u_link_steer``, and at ``u_cell_bus`` at the slow corner, away from the merge. A rebuild in which
the registers were only moved into the region, without placing again (PB4), kept ``desc_data`` at
609.9 ps because the select logic stayed behind, and its hold margins fell as far (+7.5 and
+4.5 ps), so we take them as the spread of a rebuild.

In R3r the worst ``desc_data`` pin of slice 7 is bit 7, 565.0 ps on the top's side (PB8), and slice
0's worst is 350.7 ps (bit 33). The R3r column's port figures come from ``make check-port-budgets``,
its hold buffers from the top's stage logs and its flat figures from ``make flat-timing``. The two
slacks at the top's dequeue ports were taken on PB2 and PB3 in a way that the repository does not
hold. In the top's own sign-off of R3r, at SS, ``deq_desc_data`` keeps 207.5 ps and the path from
``deq_desc_ready`` into the merge's ready registers 201.1 ps (312.5 and 120.9 ps in release 1.0's
top sign-off T9s, where ``deq_desc_ready`` ended in the dequeue steering instead). The flat hold
margins of R3r, +20.7 ps at the slow corner and +7.2 ps at the fast one, lie at ``u_cell_bus`` and
in the return merge's scan inputs, not at the merge.

The region was taken out again in run TP6 (the run record "Top placement of the slice port paths"). With the cell bus stages in
their strips, 440 of the 604 tracks of overflow lay at x = 160 to 180 um around it (TP7), and without
it ``desc_data`` keeps 64.8 ps or more over three rebuilds of the top.

Port path placement
~~~~~~~~~~~~~~~~~~~

The top's side of a slice port is set by where the top places the first register behind the pin and
the logic in between. ``top_post_place.tcl`` finds these registers by query after the first global
placement: every register that a slice pin reaches through at most ``TOP_PORT_PATH_DEPTH`` (5) cells
of the top, forward from an output of the slice or back from an input, clock and scan pins left out.
Each is held in a region of the spine, and placement then goes on from where the cells stand:

- A register that serves one slice stands in the half of the spine before that slice, centred on the
  pins it serves there. Such registers are grouped by the third of the slice's edge where their pins
  lie: the return buffers and the credit registers by the east group, the register bus strobe, the
  time base copies and the reset copies by the middle group.
- A register that serves several slices stands across the spine, centred on the same pins of all
  eight slices. A register of one slice that shares a path with such a register joins it, since it
  also drives or reads the shared logic (a merge's grant or ready to one slice).
- Units whose registers also serve the top's own ports are left to placement: the link and dequeue
  steering at the west edge, the descriptor merge and the drop merge. Held in the spine by the
  slices' pins they gathered the routes of the spine's middle and took the overflow to between 478
  and 1,727 tracks (TP3, TP4, TP7).

A region takes its registers at ``TOP_PORT_PATH_FILL`` (0.2) of its area and is at least 5 um wide.
Regions that would overlap become one, centred on their areas' mean. The cell bus stages stand in
their strips, as the floorplan plans them, each register in a 10 um band level with its bit's edge
pin, so that each bit runs straight east over the slices on M6. Together these took the top's
overflow before repair from 923 to 140 tracks (TP1, TP6). The top then has 11,868 repair buffers
against 6,684, since each cell bus bit crosses the whole die in one stage and its buffers can stand
only in the channels and the spine, and its standard cells grow from 1,935 to 2,432 um2.

Over three rebuilds of the top (TP6: the flow as committed, another placement density, and a slice
rebuilt with another hold margin) the groups behind registers of one slice moved by 13 to 46 ps and
kept 56 ps or more. The groups behind the units left to placement, ``reg_rdata`` and the scan ports
moved by up to 160 ps, so the aim of 30 ps is not met on every group. Held paths move too where
repair buffers them differently, hold buffers included (TP8). ``make check-port-budgets``
fails where a group keeps less than ``PORT_BUDGET_KEPT_MARGIN_PS`` (40 ps) of its budget: it passes
on TP6's first rebuild and fails on the other two, on ``desc_ready`` (32.5 ps), ``drop_valid``
(39.8 ps) and ``drop_ready`` (37.8 ps).

The record run R4r failed it on ``drop_valid`` (34.5 ps kept, run PB9). That path crossed the drop
merge's round-robin search, 17 gate levels that chained eight priority steps to the pointer
register, and ``drop_ready`` left the grant register, which also selects the merge's 32 data bits,
through seven repair buffers. The budgets of ``desc_ready``, ``drop_ready`` and ``drop_valid`` were
raised by the rule above from TP6 and R4r, and the top rebuilt (PB10): ``drop_ready`` then kept
6.2 ps. The merge now finds the next slice by a prefix OR over the requests from the pointer on,
and the slices' ready pins have a copy of the grant register that nothing else loads; ``make
drop-merge-compare`` finds it equal to the prior merge at every output. The next rebuild (PB11) took
``drop_valid``'s top side from 810.8 to 644.2 ps and ``drop_ready``'s from 453.8 to 264.3 ps, and
left the register bus group 39.8 ps, whose budget was raised to 530 ps. On the hierarchy of PB12,
commit 4d7410c, every group keeps at least 82.7 ps in all three revisions.

The table below is ``make check-port-budgets``'s on the ``base`` hierarchy of the record run R5r,
the build of commit 4d7410c, equal to PB12's. The ``eco1`` and ``eco2`` hierarchies keep at least
83.0 ps, on ``time_now``.

===========================================================  ===  ===========  =============  ==============================  ===========  ==========  ================================
Ports                                                        Dir  Budget (ps)  Top side (ps)  Worst pin                       Early (ps)   Slack (ps)  Notes
===========================================================  ===  ===========  =============  ==============================  ===========  ==========  ================================
``link_valid``, ``link_data``, ``deq_valid``, ``deq_queue``  in   770          635.9          u_slice_7/link_data[22] (slow)  27.7 (fast)  236.9
``link_ready``, ``deq_ready``                                out  750          617.8          u_slice_3/deq_ready (slow)      50.3 (fast)  218.2
``desc_valid``                                               out  790          670.6          u_slice_3/desc_valid (slow)     64.1 (fast)  243.2
``desc_data``                                                out  670          537.6          u_slice_7/desc_data[16] (slow)  33.2 (fast)  376.3       ``desc_data`` 36 of 512 constant
``desc_ready``                                               in   560          402.0          u_slice_6/desc_ready (slow)     54.5 (fast)  243.5
``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``    in   530          444.7          u_slice_3/reg_addr[0] (slow)    43.5 (fast)  227.9
``reg_ack``                                                  out  620          510.2          u_slice_3/reg_ack (slow)        42.6 (fast)  437.0
``reg_rdata``                                                out  530          338.8          u_slice_4/reg_rdata[5] (slow)   32.7 (fast)  549.3
``time_now``, ``time_load``                                  in   260          177.3          u_slice_2/time_now[12] (slow)   23.4 (fast)  762.6
``rst_n``, ``slice_id``                                      in   250          150.2          u_slice_0/rst_n (slow)          20.6 (fast)  384.4       ``slice_id`` constant
``init_done``                                                out  660          405.8          u_slice_4/init_done (slow)      15.5 (fast)  431.0
``scan_en``, ``scan_in``                                     in   710          611.7          u_slice_7/scan_in[2] (slow)     46.4 (fast)  284.3       ``scan_en`` constant
``scan_out``                                                 out  750          645.7          u_slice_7/scan_out[2] (slow)    37.3 (fast)  230.7
``credit_valid``, ``credit_queue``                           in   430          152.4          u_slice_0/credit_valid (slow)   12.1 (fast)  802.1
``ret_valid``, ``ret_chunk``                                 out  550          249.1          u_slice_3/ret_valid (slow)      9.4 (fast)   545.7       ``ret_chunk`` 24 of 96 constant
``ret_ready``                                                in   470          197.2          u_slice_0/ret_ready (slow)      23.8 (fast)  381.7
``drop_valid``                                               out  850          667.0          u_slice_7/drop_valid (slow)     64.1 (fast)  270.6
``drop_data``                                                out  680          506.5          u_slice_7/drop_data[23] (slow)  45.1 (fast)  421.4       ``drop_data`` 24 of 256 constant
``drop_ready``                                               in   460          276.3          u_slice_7/drop_ready (slow)     27.4 (fast)  415.0
===========================================================  ===  ===========  =============  ==============================  ===========  ==========  ================================

Scan
----

Every DFFHQN flop becomes the SDFH of the same size after the floorplan (``scan_swap.tcl``), with SE
on ``scan_en``. Synthesis uses no other flop with a scan twin, and only the top's reset synchronizers
take the flop with an asynchronous clear, which has none. The two-flop synchronizers of the crossings
are left out by name (``SCAN_EXCLUDE``). After the first global placement ``scan_stitch.tcl`` cuts each
clock's flops into vertical bands of equal count and walks each band in rows of 5 um, turning at each
row end. SDFH has only QN, so each stage inverts the shifted value. ``results/.../scan_chains.txt``
lists each chain in order.

Chained by place, a shift often runs between registers on different leaves of the clock tree, and a
capturing register clocked later than the launching one by more than its clock-to-output needs hold
buffers. In the slice, ``post_cts.tcl`` therefore walks each chain again once the tree stands
(``SCAN_ORDER_BY_CLOCK``). A chain keeps its registers and its ports, and its leaves are taken in
the order of their early arrival at the fast corner, where hold is closed, latest first, so that
every hop between leaves runs towards an earlier clock. Within a leaf the walk goes to the nearest
register next. The chain record is written again, and the ECO stage and the scan shift simulation of
the routed slice read it. The top's chains keep their order.

=======  ==============================  =========================  ========================================
Level    Chains                          Flops per chain            Run
=======  ==============================  =========================  ========================================
Slice    ``scan_in[0]`` to ``[3]``, clk  681, 682, 681, 682         R3r, ``scan_chains.txt`` of the routed
                                                                    slice, ``make check-targets-slice``
Top      ``scan_in[32]`` to ``[34]``,    750 (clk), 70 (ring_clk)   R3r, ``make check-targets-top``
         clk; ``scan_in[35]``, ring_clk
=======  ==============================  =========================  ========================================

The lengths are those of release 1.0 (S6 and T9) too. The ``eco1`` slice adds its twelve new flops
to these chains, which then hold 685, 685, 684 and 684 flops (EC16, ``eco1_layout.txt``, 684 to 685
in EC2). In R3r a shift through every chain passes on the routed netlists, the slice's four alone
(``make scan-shift-slice``), all 36 in the top (``make scan-shift-top``) and the ``eco1`` slice's
four (``make eco1-scan-shift``).

Spare cells
-----------

Both levels carry islands of spare cells for later metal-only changes. None is in the RTL. The flow
inserts them after global placement (``spare_place.tcl``, the hook after global placement), once
the outline has been sized from the netlist, and then runs the level's own step, ``scan_stitch.tcl``
in the slice and ``top_post_place.tcl`` at the top, so the spare flops join the scan chains and the
clock tree is built after them. The outlines do not change: the slice stays 84.672 x 84.24 um and the
top 396.144 x 198.45 um.

``spare_cells.tcl`` places every island and connects its cells:

- Gates and buffers have every input on a TIELOx1 of their island, at most 16 loads a tie. They and
  the ties are dont_touch, so repair, resizing and buffer removal leave them.
- Flops are left free, because the tree builder stops on a dont_touch sink. D is tied low, SE joins the
  scan enable net of the nearest design flop, and CLK the clock port's own net, so each spare flop
  becomes a sink on an ungated leaf of ``clk``. The stitching puts it on a chain. With ``scan_en`` low
  it loads 0 and its QN reaches only the next stage's SI, so it has no function.
- Names mark them: ``spare_<island>_<cell>_<n>`` (``spare_4_OR5x1_0``), ties included, and the tie
  nets ``spare_<island>_tie_<n>``.

The islands follow the logic of the global placement. Its standard-cell area is counted in bins of
2 um. A bin is closed if it touches a macro with its 1 um halo or has its centre in ``SPARE_KEEPOUT``.
The islands start on the fullest open bins that lie ``SPARE_SPACING`` apart (Manhattan distance) and
then move, for 30 rounds, to the area-weighted centre of the open bins nearest to them, so that each
serves an equal share of the logic. Each lands on the nearest open bin that is at least half as full
as the mean, and the flow stops if two islands end closer than the spacing. An island's cells stand
in rows of at most 4 um about its centre until detailed placement legalizes them. The top's own step
places again around the spares, so the hook holds them locked through it.

Every island holds ``SPARE_MIX``, and the cells of ``SPARE_SPREAD`` are dealt over the islands one at a
time. The rule, in ``flow/voq_slice/config.mk`` and ``flow/voq_top/config.mk``:

=================  ==========================================  ==========================================
Setting            Slice                                       Top
=================  ==========================================  ==========================================
Islands            6, at least 12 um apart                     8, at least 20 um apart
Kept out           the strip along the south edge, y < 10 um   nothing
Every island       SDFHx1, SDFHx2, 2 INVx1, INVx2, AND2x2,     SDFHx1, SDFHx2, 2 INVx1, INVx2, AND2x2,
                   OR2x2, 2 AND5x1, OR5x1, AO32x1, 2 BUFx2,    OR2x2, NOR2x1, AO21x1, AO32x1, 2 BUFx2,
                   BUFx4                                       BUFx4
Dealt once         NAND2x1, NAND2x2, AND2x4, AND3x1, AND3x2,   NAND2x1, NAND2x2, NOR2x2, AND2x4, OR2x4,
                   AND5x2, OR2x4, OR3x1, OR3x2, OR5x2,         AND3x1, AND3x2, OR3x1, OR3x2, AO21x2,
                   AO21x1, AO21x2, AO32x2, 2 AO33x2, AO221x1,  AO32x2, AO221x1, AO221x2, 2 AO222x2,
                   AO221x2, AO331x1, AO331x2, AO332x1,         AO332x1, AO332x2, 2 OA211x2, OA332x1,
                   AO332x2, 2 OA21x2, 2 OA211x2, XOR2x1,       OA332x2, XOR2x1, XOR2x2
                   XOR2x2, XNOR2x1, XNOR2x2
Whole set          12 flops, 83 gates, 18 buffers, 24 ties     16 flops, 87 gates, 24 buffers, 24 ties
Area               15.69 um2, 14.64 um2 without the ties       17.03 um2, 15.98 um2 without the ties
=================  ==========================================  ==========================================

All cells are LVT masters that the flow may use. The slice's set carries one change of ECO 1's size,
12 flops and 48 gates of the kinds that its arbiter uses, with the buffers that its repair needs, and
every kind comes in two drive strengths. Every island also holds what ECO 2 needs (one flop, three
INV, two AND5, one OR5, one AO32, one OR2 and one AND2), so that the island nearest the register
block or the pending-flush list can take that change alone, which brings the gates to 83. AO33,
OA21 and OA211 exist in one allowed strength only (x2, their smaller cells are barred), so the set
holds two of each. The top's mix follows the kinds that its own logic uses most (INV, AO32, AO332,
AO21, OR3, AO222, NOR2, AND2), with AO222 and OA211 likewise in x2 only.

The islands of run SP2, from the flow's log at insertion and ``make spare-cells``, ``spare-cells-top``
(each island's mean place once legalized):

======  ==============================================  ==========================================
Island  Slice, place (um)                               Top, place (um)
======  ==============================================  ==========================================
0       (12.3, 22.0)                                    (24.8, 87.3), west end of the spine
1       (20.0, 45.9)                                    (110.8, 93.1)
2       (42.2, 25.9), 12.5 um from ``u_regs``           (196.9, 97.0), the spine's crowded middle
3       (42.0, 66.1)                                    (198.9, 10.9), centre channel by the pins
4       (66.2, 48.2)                                    (250.8, 97.0)
5       (73.9, 24.2), 15.3 um from ``u_flush_list``     (295.1, 94.9)
6                                                       (332.9, 89.1)
7                                                       (368.7, 91.2), east end of the spine
======  ==============================================  ==========================================

The distances are from each unit's mean cell place at global placement (``u_regs`` at (39.7, 15.9)
um, ``u_flush_list`` at (69.8, 35.0) um), as the flow logs them for ``SPARE_UNITS``. No slice island
lies in the south strip. In SP2 the global router's congestion report has none of its overflow
there, and none on a spare's net. Islands 1 and 4 lie within 5 um of 23 and 21 overflowing tracks,
where the slice built without spares (SP1) has 22 and 32. At the top, island 2 lies in the spine's
crowded middle (x = 160 to 240 um, y = 80 to 120 um), which holds most of the top's logic.

Cells, cell area and utilization with and without spares, counted by the floorplan check's rule
(standard cells of the core class, which leaves taps, ties and fill out, and macros over the die).
SP1 built the same code with the hook after global placement set back to the level's own step on
make's command line, the slice on its own and the top on SP2's slice views, so that only the top's
spares differ.

=========================  ===========  ===========  ===========  ===========
Figure                     Slice, SP1   Slice, SP2   Top, SP1     Top, SP2
=========================  ===========  ===========  ===========  ===========
Cells, placed              13,142       13,255       14,110       14,410
Cell area, placed          2,057.9 um2  2,072.5 um2  1,854.3 um2  1,894.1 um2
Utilization, placed        52.48%       52.68%       74.94%       74.99%
Cells, routed              13,625       13,765       14,794       14,627
Cell area, routed          2,121.6 um2  2,136.5 um2  2,030.1 um2  2,036.3 um2
Utilization, routed        53.37%       53.58%       75.17%       75.17%
Spares and ties            none         137          none         151
=========================  ===========  ===========  ===========  ===========

The slice's placed utilization rises by the spares' 14.64 um2 and stays inside the floorplan check's
53% +- 0.61 (``make check-targets-slice``). The top's utilization counts its slices, and its own
cells differ between the builds by more than the spares, since the top places again after them and
repair then buffers differently. Both levels meet every floorplan and scan target with the spares
(``make check-targets-slice``, ``check-targets-top``). The slice's chains hold 684, 685, 684 and 685
flops and the top's clk chains 755, 755 and 756.

``make spare-cells`` lists the spares of each revision of the slice by cell, island and place, and
which are used: a flop once its D leaves the tie, since its QN always feeds the chain, and any other
spare once an input leaves the tie or its output drives a load. It reads the routed DEFs of ``base``
and ``eco1``, and of ``eco2`` where one exists (``SPARE_REVISIONS``). It fails on a spare input on no
net, on fewer islands or fewer cells of a kind than the rule, on a resized spare gate, on a spare
flop whose clock reaches the port through anything but the tree's buffers and inverters, on a spare
that a later revision moved, resized or removed, and on a used spare in ``base`` or ``eco1``
(``SPARE_FREE``). ``make spare-cells-top`` lists the top. ``make spare-cells-faults``, in CI, shows
the check failing with its message on edits of the placed slice's DEF (``tests/cases/spare_cells``)
and on a missing DEF.

Hold buffers
------------

The SRAMs need 50 ps of hold, 55 ps with the derate of their typical-only view, plus 8 ps of
uncertainty. Release 1.0's routed slice had 1,403 hold buffers (S6, 1,107 after the tree and 296
after global routing), against the plan's estimate of about 1,000. 611 of the paths that they padded
ended at scan inputs, and 174 at SRAM inputs, whose clocks arrived 28 to 30 ps after the registers'.

``make hold-buffers-slice`` counts the buffers that hold repair inserted (named ``hold`` and a
number) in the routed DEF, by what they feed, and fails over 700. ``make hold-buffers-faults`` shows
it failing on a case layout, on a DEF cut short and beside a log that names fewer buffers than the
layout holds. The release 1.1 slice (R3r) has 241:

==============================  =======  =======
Feeding                         Buffers  Pins
==============================  =======  =======
Scan inputs of flops            36       29
Data inputs of flops            83       56
SRAM inputs                     23       19
Ports                           62       58
Logic gates, and several kinds  37       39
==============================  =======  =======

The early SRAM clocks take most of the SRAM inputs' buffers away, and the scan walk by clock arrival
most of the scan inputs' (runs C5 and C6). The hold buffer cells HB1xp67 to HB4xp67 stay barred:
freed, they also served as port buffers, 30 ps longer on each slice output. The top of R3r has 818
hold buffers, 433 after the tree and 385 after global routing (1,179 in T9 of release 1.0), fewer
since the descriptor merge's registers stand by the slices' pins. Each level's repair aims at a hold
margin (``HOLD_SLACK_MARGIN``), 15 ps in the slice and 5 ps in the top.

Hold margin
-----------

With a repair margin of 10 ps the slice kept only +5.1 ps of hold at FF in its sign-off (R3r), and
+8.7 ps on the release 1.2 base, whose synthesis keeps the register block and the flush list as
modules (HM1, the run record "Hold margin of the slice at FF"). On the same routed layout the flow's timing and the
sign-off's agree within 0.3 ps on paths between registers. They part on paths from and to ports,
because the port budgets count from a reference register that the constraints choose when they are
read, on the parasitics loaded then. The repair took its register from the tree before the SRAM
gates joined it, and sign-off reads hold on port inputs up to 4.3 ps worse than the repair on
global routes. The slice's flow therefore

- reads its constraints again in ``post_cts.tcl`` once the tree, the SRAM gates and the scan walk
  stand (``REFERENCE_AFTER_TREE``), which took the mean of that loss on port inputs from 2.0 to
  0.3 ps,
- repairs hold to 15 ps, so that 10 ps remain after the largest loss seen,
- keeps 30 ps of setup in every repair (``SETUP_SLACK_MARGIN``), because hold buffers on port inputs
  that also feed clock gate enables had taken the worst setup at SS to +30.6 ps (HM6).

The routed slice of HM9 then keeps +11.9 ps of hold at FF in its sign-off, +30.4 ps at SS, and
+48.1 ps of setup at SS, with 385 hold buffers. Its worst hold paths at FF start at ``time_now`` and
``credit_queue``.

The table sets the flow's timing of the routed slice beside the sign-off's on the same layout, in
ps. The flow's timing (``flow/scripts/slice_timing.tcl``) uses its own extraction, both corners in
one session and the constraints read before the SPEF, as the ECO stage does, and the sign-off's is
``signoff run signoff/voq_slice.toml --only timing``. The gap is the largest amount by which the
flow's slack exceeded the sign-off's on the sign-off's five worst endpoints of a check, in HM1 to
HM3 and HM9. The worst figures are HM9's.

======  =====  ============  ================  =====
Corner  Check  Flow, worst   Sign-off, worst   Gap
======  =====  ============  ================  =====
FF      hold   +6.5          +11.9             +0.9
SS      hold   +20.9         +30.4             +1.8
SS      setup  +41.3         +48.1             +4.4
FF      setup  +91.2         +106.9            -15.3
======  =====  ============  ================  =====

A stage that closes on the flow's timing of this base, as the ECO 2 layout stage does, must keep at
least 1.8 ps of hold and 4.4 ps of setup beyond its targets. The flow's worst figures read lower
than the sign-off's on port paths. Read before the SPEF, the constraints choose their register on a
timing without wires, and the flow's timer derates the reference register's clock on
paths from one port to another (``slice_id`` to ``desc_data`` and ``drop_data``, 15 to 30 ps), where
sign-off does not. Read after the SPEF, the flow's worst hold at FF was +11.6 ps, 0.3 ps from the
sign-off's. Reading the SPEF once for both corners or once for each gave the same figures, since
ASAP7 has one set of RC rules.

Power
-----

The sign-off's power check runs the sustained workload at the typical corner, on activity from a
simulation without cell delays, and adds 2.0 mW for each SRAM beyond its Liberty. The top counts
each slice at the figure of the slice's own run. The specification allows 22.0 mW a slice and
190.0 mW for the top, and the locked limits hold both as goals (``power_mw``), which pass in all
four configurations of R3r. Figures in mW:

=============  ========  ======  ========  =========  =======  ===================  =====
Level          Revision  Total   Internal  Switching  Leakage  Beyond the cells     Run
=============  ========  ======  ========  =========  =======  ===================  =====
``voq_slice``  base      16.02   2.57      0.63       0.81     12.00 (six SRAMs)    R3r
``voq_slice``  eco1      16.04   2.59      0.64       0.81     12.00                R3r
``voq_top``    base      139.69  4.90      6.64       0.02     128.13 (8 slices)    R3r
``voq_top``    eco1      139.84  4.90      6.64       0.02     128.28               R3r
``voq_slice``  base      44.21   30.67     0.74       0.80     12.00                R2
``voq_top``    base      364.93  4.72      6.52       0.02     353.67               R2
=============  ========  ======  ========  =========  =======  ===================  =====

The internal, switching and leakage columns are the level's own cells and SRAMs, and the top's own
cells take 11.56 mW in both revisions. By group the ``base`` slice of R3r spends 0.83 mW in its
clock tree, 1.20 mW in its registers, 0.19 mW in its logic and 13.79 mW in its SRAMs, the fixed
12.0 mW included (44.21 mW with 41.82 mW in the SRAMs in R2).

Each SRAM's internal power is the clock energy that its Liberty charges on every edge of ``rclk``
and ``wclk``. Behind the port clock gates it is charged only in the cycles in which the port is
enabled. ``make sram-clock-energy`` tabulates it from the sign-off's power table by instance
(``scripts/sram_power.tcl``), and the same script gave release 1.0's figures from the instance table
of that release's ``voq_slice`` sign-off. Internal power in mW:

=================================  =============  ==========  ==========
SRAM                               1.0 (R2)       R3r, base   R3r, eco1
=================================  =============  ==========  ==========
``u_qa`` (queue table A)           4.841          0.332       0.332
``u_qb`` (queue table B)           4.842          0.534       0.534
``u_bank0``                        4.838          0.040       0.040
``u_bank1``                        4.838          0.040       0.040
``u_bank2``                        4.838          0.032       0.032
``u_bank3``                        4.838          0.033       0.033
Six SRAMs                          29.036         1.011       1.011
Their 12 clock gates, all power    none           0.015       0.015
=================================  =============  ==========  ==========

The banks keep under 1% of their clock energy, since the walk and the dequeue read them in few
cycles, and the queue tables 7% (QA) and 11% (QB). The SRAM figures are estimates, because the
SRAMs' power is only what their typical-only Liberty and the fixed 2.0 mW state.

IR drop
-------

The specification allows 3% of static drop on each rail. The levels add, so the slice is held to
1.0% (7 mV at the typical 0.7 V) and the top to 2.0% (14 mV), as the locked limits state. The slice
draws its current through its M5 straps from the top's M6 straps, which cross every slice, and the
top is fed where the chip's grid lands on its M7 straps. Each SRAM counts at 2.0 mW. The sign-off
check feeds each level over its own supply pins (the slice's M5 straps, the top's M7 straps), since
the chip's bump positions are not known yet.

In release 1.0 the sign-off check drew a slice's 44.2 mW at the middle of each of its 19 M5 supply
pins per net, about 3.4 mA each. With M6 straps at a plain pitch, the nearest strap crossed those
pins up to 1.8 um from the middle, and that length of 0.12 um M5 alone carried 16 mV of the top's
27.5 mV (3.93%, run T7s). The rest lay in the two cuts of each M5 to M6 crossing and in the M6 and
M7 straps.

The top's M6 straps therefore come in pairs of 0.544 um straps, VDD below and VSS above each row's
middle line with 0.096 um between them (``TOP_M6_STRAPS``). ``top_pdn.tcl`` finds the middle lines
from the placed slices' supply pins and picks the pitch nearest 6.4 um that divides the distance
between the two rows exactly (6.345 um for 114.21 um), so every slice pin meets its own net's strap
0.32 um from its middle. The M5 to M6 and M6 to M7 crossings take 14 cuts each, at a cut pitch that
keeps the cuts 48 nm apart, and the M7 straps stand every 5.4 um. With that grid release 1.0's top
read 1.17% (VDD) and 1.05% (VSS) (run T9s, 1.17% in T9e), and its slice 0.48% (VSS, runs S7s and
EC2s). A trial with the slice's M5 straps at half their pitch read 0.31% (run T8), but the top's
share was met without changing the signed-off slice.

The grid of release 1.1 is the same, but for the top's M7 straps, which now end at the die's edge.
The SRAMs' clock gates take the slice from 44.2 to 16.0 mW (see Power), so the drop falls with the
current. The sign-off check of R3r reads:

=============  ========  ===========  ===========  =====================================  =============
Level          Revision  VDD          VSS          Worst point                            Limit
=============  ========  ===========  ===========  =====================================  =============
``voq_slice``  base      0.17%        0.18%        ``clkbuf_leaf_7_clk`` (64.368, 49.41)  1.0%
``voq_slice``  eco1      0.17%        0.18%        same                                   1.0%
``voq_top``    base      0.42%        0.38%        slice 1 (VDD), slice 2 (VSS)           2.0%
``voq_top``    eco1      0.42%        0.38%        same                                   2.0%
=============  ========  ===========  ===========  =====================================  =============

Release 1.0's slice read 0.35% and 0.48% and its top 1.17% and 1.05% (S7s, T9s). The top's check now
counts 219 supply pin shapes per net on M7, the 73 straps and the short pieces at their ends that
the grid marks as pins (see the integration notes, Abstracts), where release 1.0 counted 73.

Placement results
-----------------

The figures come from the synthesis and placement of the layouts of R3r. ``make signoff`` does not
run the placement check, and R3r's build holds no check of the top, so we ran its scripts
(``report_place.tcl`` and ``check_place.tcl``, as ``make check-slice`` and ``make check-top`` call
them) on R3r's placed databases, with the output in a scratch folder. The SLVT shares agree with
``make slvt-share-slice`` and ``slvt-share-top`` in R3r (8.13% and 0.25%). Release 1.0's figures (S6
and T9) stand beside them.

===========================  ========  ========  ========  ========  ==========================================================
Figure                       Slice     Top       Slice     Top       Source
                             R3r       R3r       S6        T9
===========================  ========  ========  ========  ========  ==========================================================
Cells after synthesis        12,549    7,173     12,496    7,173     ``make synth-slice``, ``synth-top``, ``counts.txt``
Plan's estimate              22,000    12,000    22,000    12,000    same
Flops after synthesis        2,726     2,328     2,726     2,328     same
SLVT share after synthesis   4.7%      1.3%      5.1%      1.3%      same
Setup slack by the estimate  -36 ps    +1 ps     -31 ps    +1 ps     ``synth.log``, layout estimate
Cells after placement        14,040    14,279    13,946    13,520    ``make check-slice``, ``check-top``, ``check/figures.rpt``
SLVT share after placement   8.1%      0.2%      7.3%      1.9%      same
Core utilization             56.5%     75.3%     56.4%     75.2%     same, the top counting the slices
Worst setup slack            +69.7 ps  +38.8 ps  +42.7 ps  +61.2 ps  ``check/timing.rpt``
Total negative setup slack   0         0         0         0         same
Worst hold slack             -8.9 ps   +4.6 ps   -8.6 ps   +4.7 ps   same, before hold repair
===========================  ========  ========  ========  ========  ==========================================================

The top reads the slice through the routed slice's timing views (``make views-slice``). Both levels
use ideal clocks at placement. In R3r the slice's worst path at placement runs from ``slice_id`` to
``desc_data[11]`` (see Timing margins for that path) and the worst register path ends at the
walker's queue register (``u_walker.queue[0]``), as in S6. The top's worst path ends at the cell bus
output (``cell_out[491]``, ``cell_out[59]`` in T9). Synthesis estimated the slice's worst path, from
the descriptor FIFO's count to ``desc_valid``, 36 ps short of the period (in release 1.0 the drop
FIFO's count to ``drop_valid``, 31 ps), and the top's, in the return merge, 1 ps inside it.

Clock trees
-----------

Each SRAM port's clock passes its own clock gate (see the specification). Left on the clock net,
the gates would be clocked with the registers and the tree builder would buffer each gate's output,
so that the SRAMs capture two cell delays behind the registers and their 55 ps of hold comes on top
(run C3, the run record "SRAM clock gating and its clock tree"). The slice's tree is therefore built with the gates' clock
pins taken off the net (``pre_cts.tcl``), each gate sized to ICGx8DC, since it alone drives the
macro's 25 fF pin. After the tree (``post_cts.tcl``) each SRAM's two gates stand by its clock pins
and share a BUFx4, which is fed from the tree net at which both pins arrive no later than the
registers' mean at the slow corner. The search starts at the net that feeds the register leaf
nearest to the buffer and climbs one level at a time, and the flow stops if even the clock port's
net leaves an SRAM late. Gates joined straight to the upper nets were tried first (C1, C2): their
load there made the whole tree later. The constraints are then read again with the tree built, so
that the port budgets count from the registers' mean arrival, and setup and hold are repaired.

The early SRAM clock costs the SRAMs' input paths setup, and a read clock gate's enable is captured
a gate delay ahead of its SRAM, with 73 to 96 ps of setup. The read gates therefore open on their
port's requests (see the specification), which leave the arbitration out of their enables.

The cost in setup on the SRAM paths, worst over each macro's pins at SS, in ps. We timed the routed
slices of S6 and R3r in a session of our own with the sign-off's constraints in the functional mode
and the flow's extraction (``6_final.spef``), so the figures are near, not equal, to the sign-off's.

========  ===================  ===================  =================  ==================
Macro     Inputs, S6           Inputs, R3r          Read gate, R3r     Read data, S6/R3r
========  ===================  ===================  =================  ==================
CB0       +249.8               +248.0               +329.5             +184.6 / +243.8
CB1       +271.0               +246.0               +369.6             +183.8 / +238.2
CB2       +219.2               +219.4               +313.7             +185.3 / +240.9
CB3       +230.8               +222.9               +344.9             +208.7 / +282.6
QA        +121.9               +186.9               +312.7             +140.7 / +235.1
QB        +102.8               +100.3               +230.8             +95.4 / +122.4
========  ===================  ===================  =================  ==================

The inputs lose at most 25 ps (CB1), and QA gains, since its address selects no longer wait for the
dequeue's hold. The read data, launched earlier, gains 27 to 95 ps. At FF the inputs' hold keeps
+15.7 to +34.3 ps in R3r (+21.0 to +31.6 ps in S6) with 23 hold buffers on them instead of 321.

The slices stay on the top's tree. Each slice's timing view states its insertion delay as the clock
pin's clock tree path, and the tree builder drives the slice pins early by as much. The tree stage
writes the registers' mean arrival and each macro clock pin's arrival to ``4_cts_clock.txt``.

==========================================  ===============  ==================================
Figure                                      Value            Run
==========================================  ===============  ==================================
Slice insertion delay, slow / typ / fast    183.6 / 135.2 /  R3r, ``make views-slice``,
                                            107.6 ps         ``views/voq_slice_CORNER.clock``
SRAM clock pins in the slice, slow, ahead   20.2 to 54.8 ps  R3r, ``make clock-arrivals-slice``
of the registers' mean (183.6 ps)
Same, fast, ahead of 107.6 ps               10.6 to 29.1 ps  same
Read and write clock of one SRAM, apart     0.6 ps at most   same
Slice clock pins at the top, late (slow)    166.4 to 176.1   R3r, ``make cts-top``,
                                            ps               ``4_cts_clock.txt``
Same, early (fast)                          86.7 to 95.6 ps  same
==========================================  ===============  ==================================

Release 1.0's SRAM pins arrived 27.6 to 30.1 ps after the registers' mean at the slow corner and
6.4 to 11.0 ps at the fast one (same target on the layout of S6). The queue tables' buffers are fed
from the tree's root buffer, four levels above their nearest leaves, and the banks' three levels
above theirs, since one level further down their pins arrived after the mean.

Routing
-------

Both levels route from M2 upward, the slice to M5 and the top to M7, with fill cells in every row.
The repair on global routes may also buffer nets into and over the slices against switching
neighbours, which no limit asks for. At the top that took 11,563 buffers and the routes overflowed on
21,963 tracks (run T1), so the setting in ``tools/`` leaves it out.

==============================  ===============  ===============  ======================================
Figure                          Slice            Top              Run
==============================  ===============  ===============  ======================================
Global routing overflow         46 tracks        155 tracks       R5r, ``5_1_grt.log``
Same, R4r                       69 tracks        69 tracks        R4r
Same, built apart               19 tracks        140 tracks       HM9 and TP6, ``make grt-slice``,
                                                                  ``grt-top``
Same, release 1.1               627 tracks       779 tracks       R3r
Same, release 1.0               27 tracks        111 tracks       S6 and T9
Router violations               0                0                HM9 (``5_route_drc.rpt``), R3r
                                                                  (check ``routing``)
Hold buffers, tree and routes   264 and 121      433 and 385      HM9 and R3r, ``4_1_cts.log``,
                                                                  ``5_1_grt.log``
Same, release 1.1               90 and 151       433 and 385      R3r
==============================  ===============  ===============  ======================================

The overflow is the global router's last figure before repair in ``5_1_grt.log``, tracks over the
adjusted capacity on edges that all have free tracks left. Both levels grew in release 1.1
(the run record "Global routing overflow of release 1.1"). In its slice, 399 of the 627 tracks lay along the south edge between
the register bus pins and the east group's pins, where the register block's 480 class registers
stood. The same code with release 1.0's port budgets overflowed on 45 tracks, none of them there
(GR1). The release 1.2 base keeps the register block and the flush list as modules in synthesis.
With them the class registers stand 19 um further west, clear of that strip, and the south edge
carries no overflow (SC2, the run record "Routing congestion of the slice"). Its 228 tracks lay in the gaps between the
banks of each column, the only way for an M2 or M4 wire between a side and the walk channel, since
the SRAMs block M1 to M4. The flush list, 28% of the slice's cell area, now stands east of the east
column and is searched from the west and the channel. A gap of 11 um instead of 9 took the overflow
to 19 tracks, and the picture ``runs/slice_south_congestion.png`` shows the three layouts from the
south edge up to 50 um. In release 1.1's top, 603 of the 779 tracks lay in the spine around the
descriptor merge's region, and the rebuilds on release 1.0's slices went from 111 tracks without the
region (PB2) to 944 with it (PB3). Release 1.2 drops that region and places the cell bus stages in
their strips (Port path placement), which took the top to 140 tracks (TP6), and the record run R4r
read 69 at each level. The record run R5r, after the drop merge's change (Port budgets), reads 46
tracks in the slice and 155 in the top, over the 150 that this release aims at. The top's tightest
gcell, at (213.2, 85.5) um, lies in the spine's centre, where 50 of the drop merge's cells and 196
repair buffers stand within 11 um; the merge's eight new ready registers each drive a net from
there to a slice's pin. Every overflowing edge has free tracks left, and the top routed in detail
with no violation. Nothing further was tried on it in this release. Both levels routed in detail with no violation, the sign-off's routing
check of R3r found none at either level, and HM9's slice was not put to that check. Release
1.0's sign-off records are the run records "Slice: third full sign-off" (S6s, S7s), "Top: static
drop and the third full sign-off" (T9s, F4) and "ECO 1: layout stage and sign-off" (EC2s, T9e, F5). The timing of R3r is summed up below, beside
theirs.

Timing margins
--------------

Both revisions meet setup and hold at every level, in both modes, at SS and FF. The table gives the
slack left in R3r, in ps; release 1.2's figures are under Margins of release 1.2 below. The sign-off runs time each level alone (the top with the slices' timing
views) on their own extraction, and flat timing (``make flat-timing`` and ``make eco1-flat-timing``)
times the routed top with its eight routed slices on the flow's extraction. ``make path-excerpts``
reads the same reports and writes the three worst setup and hold paths of each level and revision to
the run record "Worst paths", which R3r wrote again. It stops on a missing report, a path that ends
before its slack, or a worst slack that disagrees with the run's own figure.

=========  ========  =====  ========  =======  ========  =======  =====
Level      Revision  Mode   Setup SS  Hold SS  Setup FF  Hold FF  Run
=========  ========  =====  ========  =======  ========  =======  =====
voq_slice  base      func   +53.7     +14.3    +92.8     +5.1     R3r
voq_slice  base      shift  +8,942.6  +14.3    +8,981.7  +5.1     R3r
voq_slice  eco1      func   +53.4     +14.4    +92.9     +5.1     R3r
voq_slice  eco1      shift  +8,942.3  +14.4    +8,981.8  +5.1     R3r
voq_top    base      func   +155.8    +17.8    +296.5    +6.6     R3r
voq_top    base      shift  +7,917.2  +17.8    +8,122.2  +6.6     R3r
voq_top    eco1      func   +155.8    +17.8    +296.5    +6.6     R3r
voq_top    eco1      shift  +7,917.2  +17.8    +8,122.2  +6.6     R3r
flat       base      func   +100.3    +20.7    +283.6    +7.2     R3r
flat       base      shift  +7,911.3  +20.7    +8,119.5  +7.2     R3r
flat       eco1      func   +19.2     +20.8    +285.2    +7.2     R3r
flat       eco1      shift  +7,911.3  +20.8    +8,119.5  +7.2     R3r
=========  ========  =====  ========  =======  ========  =======  =====

The shift mode runs at 10 ns, so its setup margins are wide. Its hold margins equal the functional
ones, because the same paths are timed in both modes and set the worst hold paths. The ``eco1`` top
is the ``base`` top with the changed slices in it, read through their views, so its margins are
those of ``base``. Paths through the SRAMs rest on their typical-only view, so all of these are
estimates.

Release 1.0 gave the table below (S7s, EC2s, T9s, T9e, F4 and F5, the same figures in R2).

=========  ========  =====  ========  =======  ========  =======  =====
Level      Revision  Mode   Setup SS  Hold SS  Setup FF  Hold FF  Run
=========  ========  =====  ========  =======  ========  =======  =====
voq_slice  base      func   +43.8     +28.9    +184.8    +9.4     S7s
voq_slice  base      shift  +8,932.7  +28.9    +9,073.7  +9.4     S7s
voq_slice  eco1      func   +44.0     +29.7    +183.5    +9.4     EC2s
voq_slice  eco1      shift  +8,932.9  +29.7    +9,072.4  +9.4     EC2s
voq_top    base      func   +120.9    +23.6    +280.7    +7.2     T9s
voq_top    base      shift  +7,911.3  +23.6    +8,118.1  +7.2     T9s
voq_top    eco1      func   +120.9    +23.6    +280.7    +7.2     T9e
voq_top    eco1      shift  +7,911.3  +23.6    +8,118.1  +7.2     T9e
flat       base      func   +61.1     +24.0    +274.1    +7.4     F4
flat       base      shift  +7,904.6  +24.0    +8,114.8  +7.4     F4
flat       eco1      func   +38.1     +24.0    +273.3    +7.4     F5
flat       eco1      shift  +7,904.6  +24.0    +8,114.8  +7.4     F5
=========  ========  =====  ========  =======  ========  =======  =====

Margins that fell
~~~~~~~~~~~~~~~~~

No margin may fall by more than 10 ps against release 1.0 unless the notes say which, why and what
was tried. Five margins fell by more, counting each shift mode figure with its functional twin,
which lies on the same path. Every other margin held within 10 ps or rose.

=========  ========  ============================  ===========  ==========  ========
Level      Revision  Margin                        Release 1.0  R3r         Change
=========  ========  ============================  ===========  ==========  ========
voq_slice  base      setup FF, func (shift)        +184.8       +92.8       -92.0
                                                   (+9,073.7)   (+8,981.7)
voq_slice  eco1      setup FF, func (shift)        +183.5       +92.9       -90.6
                                                   (+9,072.4)   (+8,981.8)
voq_slice  base      hold SS, func and shift       +28.9        +14.3       -14.6
voq_slice  eco1      hold SS, func and shift       +29.7        +14.4       -15.3
flat       eco1      setup SS, func                +38.1        +19.2       -18.9
=========  ========  ============================  ===========  ==========  ========

- Slice setup at FF, both revisions and modes. The paths run from ``slice_id`` to the bits of
  ``drop_data`` and ``desc_data`` that carry the slice's number, through an input buffer and an
  output buffer only (worst ``slice_id[1]`` to ``drop_data[8]``, 58 ps inside the slice). They are
  timed port to port, so they get the period less the input budget of ``slice_id`` (250 ps) and the
  output budget of ``drop_data`` (680 ps) or ``desc_data`` (670 ps). Those two output budgets were
  500 and 450 ps in release 1.0 and were raised from the routed top's measurement (see Port
  budgets), which takes 180 and 220 ps from these paths. At SS the same paths keep +65.2 ps and are
  not the worst. In the chip they do not exist, since every slice instance ties ``slice_id``, so
  these bits are constant, and neither flat timing nor the port budget measurement has a path there.
  We tried nothing on them. The path that set release 1.0's margin, the drop FIFO's count to
  ``drop_valid``, keeps +175.4 ps at FF.
- Slice hold at SS, both revisions and modes. The path runs from ``time_now[7]`` through the input
  buffer and the AND2 of the synchronous reset to ``now[7]``, 45.7 ps at SS, and the capturing
  register's late clock (191.2 ps) stands 15.4 ps after the reference register's early one
  (175.8 ps). In release 1.0 hold repair had put two buffers on it (``hold2533`` and ``hold3107``),
  and in R3r it has none. Hold is repaired at the fast corner, where the path now keeps +6.8 ps, and
  release 1.1 took the slice's hold buffers from 1,403 to 241 on purpose (see Hold buffers), so
  paths lose at SS the padding that hold repair at FF no longer asks for. We tried nothing on these
  paths.
- Flat setup at SS, ``eco1``. In every slice the path runs from the arbiter's ``walk_last_bank[0]``
  through the base's old arbiter gates, three of the change's copied gates (``eco1_221_``,
  ``eco1_222_``, ``eco1_227_``) and the base logic of QB's read enable to ``u_qb.u_macro/ren_in``.
  It is the ``eco1`` slice's own worst path too, at +53.4 ps. QB's read clock passes its clock gate,
  fed near the tree's root (see Clock trees), and arrives 105.9 ps before the launching register's
  clock in flat timing, less 21.0 ps of common path, against 86.2 ps less 4.7 ps in the slice alone.
  The data path takes 30.8 ps more on the flow's extraction (922 ps against 891 ps). Release 1.0's
  path through the change ended at a register (``u_linker.read_chunk[4]``, +38.1 ps), which keeps
  +128.7 ps in R3r's ``eco1`` slice alone. The ECO puts the walk's request ahead of the dequeue's
  grant, which holds every QA and QB read, and the stage may only add and size its own cells. What
  was tried is in the run record "SRAM clock gating and its clock tree" (runs EC4 to EC16): other gate cells and Vt, setup
  margins in the base flow, the walker timed short, a stage free to buffer old nets, read gates that
  open on their port's requests with address selects that leave the dequeue's hold out (EC12), and
  200 ps of headroom on the walker's paths in the base flow from the tree on (EC16, the released
  base). The stage's own timing of this layout also ends at +19.2 ps. More headroom in the base flow
  is what remains to try, and we have not tried more than 200 ps.

Margins of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The record run R5r (commit 4d7410c) gave the margins below, in ps (the run record "Worst paths", which
it wrote). The ``eco2`` slice reads +50.3 ps of setup at SS and +14.0 ps of hold at FF in its own
sign-off, and its top and flat figures equal ``eco1``'s.

=========  ========  =====  ========  =======  ========  =======  =====
Level      Revision  Mode   Setup SS  Hold SS  Setup FF  Hold FF  Run
=========  ========  =====  ========  =======  ========  =======  =====
voq_slice  base      func   +51.6     +27.2    +109.0    +13.8    R5r
voq_slice  base      shift  +8,940.5  +27.2    +8,997.9  +13.8    R5r
voq_slice  eco1      func   +50.0     +26.1    +109.0    +14.0    R5r
voq_slice  eco1      shift  +8,938.9  +26.1    +8,997.9  +14.0    R5r
voq_top    base      func   +178.5    +21.5    +350.0    +3.6     R5r
voq_top    base      shift  +7,891.5  +21.5    +8,110.8  +3.6     R5r
voq_top    eco1      func   +178.5    +21.5    +350.0    +3.6     R5r
voq_top    eco1      shift  +7,891.5  +21.5    +8,110.8  +3.6     R5r
flat       base      func   +68.8     +20.2    +344.7    +4.3     R5r
flat       base      shift  +7,887.1  +20.2    +8,108.9  +4.3     R5r
flat       eco1      func   +41.1     +20.2    +342.2    +4.3     R5r
flat       eco1      shift  +7,887.1  +20.2    +8,108.9  +4.3     R5r
=========  ========  =====  ========  =======  ========  =======  =====

Against release 1.1 (R3r), five margins fell by more than 10 ps; every other margin held within
10 ps or rose.

=========  ========  ==================  ==========  ==========  ========
Level      Revision  Margin              R3r         R5r         Change
=========  ========  ==================  ==========  ==========  ========
flat       base      setup SS, func      +100.3      +68.8       -31.5
voq_top    both      setup SS, shift     +7,917.2    +7,891.5    -25.7
voq_top    both      setup FF, shift     +8,122.2    +8,110.8    -11.4
flat       both      setup SS, shift     +7,911.3    +7,887.1    -24.2
flat       both      setup FF, shift     +8,119.5    +8,108.9    -10.6
=========  ========  ==================  ==========  ==========  ========

- Flat setup at SS, ``base``. The path is release 1.1's: in every slice alike, from the credit
  tracker's pending bits (``u_credit.pending[125]`` in the slice alone) through the search over the
  128 pending bits to QB's write address (``u_qb.u_macro/waddr_in[1]``). The slice alone reads
  +75.0 ps on it, against +114.4 ps in R3r, and its worst path is an input, ``deq_valid`` into the
  dequeue's ``pending[2]`` (+51.6 ps). Release 1.2 rebuilt the slice with spare cells, three kept modules and repair margins
  of 30 ps for setup and 15 ps for hold, and setup repair leaves every path above its margin as
  placement gives it, so this path moved with the new placement. Nothing was tried on it; it keeps
  38 ps more than the slice's worst.
- Top and flat setup in the shift mode, both corners. The worst shift path is ``ring_in_valid``
  into the enable of the ring node's header clock gate (``u_ring_node.u_header_gate``), with about
  7.9 ns to spare at SS. The ring node is left to placement, and each rebuild of the top moves it.
  Nothing was tried on it.

The top's hold at FF fell from +6.6 to +3.6 ps, on ``cell_in[245]`` into its cell bus register, and
flat hold at FF from +7.2 to +4.3 ps, within the 10 ps allowed. Flat ``eco1`` setup at SS rose from
+19.2 to +41.1 ps, and the top's setup at SS from +155.8 to +178.5 ps. In R4r the top's worst setup
path ran from the return merge's pointer to a return buffer (+111.8 ps); in R5r it is the return
merge's choice of a credited port again.

Setup
~~~~~

- Slice, ``base`` (+53.7 ps). The input ``link_valid`` passes its input buffer, an OA211 and an AO21
  (110 ps) into the enable of the link slot's clock gate
  (``u_request_buffer.g_slot[1].u_link_gate``), whose setup is 39.7 ps. The link group's budget
  gives the top 770 ps, of which the routed top takes 692.6 ps (PB8), so the margin is set by the
  budget split. Release 1.0's worst path, ``desc_ready`` into the descriptor FIFO's clock gates,
  keeps +192.5 ps with the budget 120 ps smaller.
- Slice, ``eco1`` (+53.4 ps). The path through the change to QB's read enable described above. The
  link path follows at +53.7 ps, as in ``base``.
- Top, both revisions (+155.8 ps). The return merge's choice of a credited port, from
  ``u_return_merge.pointer[2]`` to ``credit[9]``. Release 1.0's third worst path was the same choice
  (to ``credit[6]``, +133.2 ps). The paths of release 1.0's worst endpoint, ``deq_desc_ready``, now
  end in the descriptor merge's ready registers and keep +201.1 ps.
- Flat, ``base`` (+100.3 ps). Inside every slice alike, from the credit tracker's pending bits
  (``u_credit.pending[121]``) through the search over the 128 pending bits, a ripple of OA331 cells
  of about 31 ps each, to QB's write address (``u_qb.u_macro/waddr_in[1]``), whose clock is early.
  The slice alone reads +114.4 ps on the same path. Release 1.0's flat worst path ran through the
  same search to ``u_credit.pending[116]``, which now keeps +154.2 ps in the slice alone.
- Flat, ``eco1`` (+19.2 ps). See Margins that fell above.

Hold
~~~~

- Slice, both revisions (+5.1 ps at FF). The input ``link_data[6]`` passes its input buffer and an
  AND2 (27.4 ps) into ``u_request_buffer.g_slot[1].link_word[6]``, which sits behind the link slot's
  clock gate and is clocked 9.4 ps after the reference register that the port budgets count from.
  The slice's repair aims at 10 ps on the flow's timing. The ECO stage's own timing, on the flow's
  extraction, reads +0.2 ps of hold on the base before its change and names this endpoint as the
  worst in its hold repair, which may not change base cells. The margin fell by 4.3 ps against
  release 1.0's +9.4 ps, on a scan path of the flush list.
- Top, both revisions (+6.6 ps at FF). A scan path from ``u_cell_bus.east_stage[538]`` straight into
  the scan input of the return merge's ``gen_buffer[4].u_buffer.chunk[20]``, which sits behind the
  buffer's clock gate and is clocked 30.6 ps after the launching flop, less 19.7 ps of common path.
  The top's repair aims at 5 ps.
- Flat, both revisions (+7.2 ps at FF). The same path of the top, then the time base's
  ``slice_count[14]`` scan input (+7.9 ps) and another scan input of the return merge (+8.5 ps).

At SS every hold margin is at least +14.3 ps, and at FF every setup margin at least +92.8 ps, so
neither limits anything.

The 1000 MHz grade
------------------

The grade ``g1000`` (the grade's engineering notes) takes release 1.2's site and is built by the
same scripts with the settings of ``flow/voq_slice_g1000/config.mk`` and
``flow/voq_top_g1000/config.mk``. Its figures below are run G17's, whose layouts the record run R8r
signed off for release 2.1, unless another run is named (G11 is release 2.0's). From commit 7d1de82
the grade's layouts are G23's, which the record run R10r signed off (the grade's engineering notes,
G23): its placed slice fills 53.62% of the outline (cells 2,139.4 um2), and its static drop is
0.231% in the slice and 0.548% in the top.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The slice's outline is pinned by ``SLICE_OUTLINE`` at 84.672 x 84.24 um (7,132.8 um2), not sized
from the netlist: one width step (0.432 um) would make the top 1.728 um wider and its die 342.8 um2
larger than its goal of 78,615 um2 allows (78,614.8 um2 now). So the top's outline, pins and slice
places follow as at 900 MHz, which ``make check-same-site`` holds to release 1.2's.

The ceiling of the grade is 58% of the outline, cells and macros, where the 900 MHz slice is held to
53% within one grid step. At 58% the cells may take 0.58 x 7,132.8 - 1,685.4 = 2,451.6 um2. The placed
slice of G17 has 2,141.7 um2 of cells (53.65% with the macros), 309.9 um2 under the ceiling (G11:
2,166.9 um2, 54.01%), against 2,060.3 um2 (52.51%) at 900 MHz (``make check-targets-slice`` on R5r's
layout, in run R7o). The sign-off counts the routed cells, hold buffers and fill cells apart, at
2,261.4 um2 (R8r).

Macros, grid and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the 900 MHz plan inside the slice: the four chunk banks in stacked pairs along the
north edge around the 24 um walk channel, 11 um apart in each column, QA and QB below them, the M5
straps every 4.32 um, and placement at a density of 0.62. The plan was kept because the grade's
paths did not call for another: the walk loop between the banks keeps 178.1 ps at 1.0 ns (167.8 ps
in G11, 156.4 ps in G8), and the worst paths of the routed slice are port paths whose budgets the top sets
(``link_valid``, ``deq_valid``, ``desc_valid``) and the walker's queue register in flat timing. The
slice's routes overflowed before repair on 95 tracks in G8, 169 in G11 and 500 in G17, in the gap
between banks 0 and 1, at its east mouth (G11) and in the strip under bank 1 (G17) (the grade's
congestion map; the grade's engineering notes, Hold, hold buffers and routing), where release 1.2's slice had its overflow before the gap was widened to 11
um (Routing). The gap can grow only into the 4.9 um strip under the lower banks, itself congested
in G17, or the 1.1 um above the upper ones (2 x 33.6 + 11.0 + 4.9 + 1.1 = 84.24 um of height), which
was not tried. Runs G12 and G13 (on G11) kept cells out of the gaps with a soft placement blockage
instead, which took the slice to 49 and 138 tracks, but each missed another aim (a port budget
margin in G12, hold at FF in G13); on G17, G18 (both gaps) took it to 1,137 tracks and G19 (the west
gap) to 376, with the congestion moved into the east gap. So the macros, grid and density above
stand.

From run G23 on, the grade places one unit on purpose: the pending-flush list, 712 um2 or a third of
the slice's cell area, which global placement had laid across the west column so that most nets in
the gap were its own (the grade's engineering notes). A group region holds the list's cells for
global placement in the box from the core's corner (1.08, 1.08) um to (20.9, 48.5) um: west of bank
1's halo (21.978 - 1.0 = 20.978 um) and south of QA's (49.536 - 1.0 = 48.536 um), 19.82 x 47.42 =
939.9 um2, which the list fills to 76%. Before the first repair the region and its group are removed
(``slice_unit_region_release.tcl``), since the detailed placer keeps every cell outside a group out
of its region: with the region kept (G20) all 30 leaf buffers of the list's gated clocks stood
outside the box and the slice failed its clock skew and slew checks. The list stays where global
placement put it, and its clock and repair buffers stand among its registers.

Settings that differ
~~~~~~~~~~~~~~~~~~~~

================================  ======================  ======================  ==============================
Setting                           900 MHz                 Grade                   Reason
================================  ======================  ======================  ==============================
Slice outline                     sized at 53%            pinned, 84.672 x 84.24  the site (above)
Slice utilization                 53% within one step     at most 58%             room for the grade's netlist
ECO headroom (walker, ECO 2)      200 and 60 ps           none                    both ECOs are synthesized
Top hold repair margin            5 ps                    15 ps                   the grade aims at 10 ps of
                                                                                  hold in sign-off
Slice hold repair margin          15 ps                   13 ps                   795 hold buffers at 15 ps
                                                                                  (G10); 9.6 ps of hold at 12
                                                                                  (G15), 352 buffers and 10.9
                                                                                  ps at 13 (G16, G17)
Top port budget guard             none                    50 ps inside each       the top's side of a slice
                                                          slice budget            pin moved with the slice's
                                                                                  views (G14, G15)
Synthesis goal                    the tool's default      speed                   runs G4 and G4b
Pending-flush list placement      free                    a region for global     the slice's overflow (G17,
                                                          placement               G20, G23)
Top repair after routing          none                    setup under the guard   the estimated clock tree of
                                                          and hold, on the        the global routes (G21 to
                                                          extracted routes        G23)
================================  ======================  ======================  ==============================

Static drop of the grade's slice is 0.278% of the supply in its sign-off (R8r; 0.135% in R7r, 0.24%
in G8r), and of its top 0.565% (0.595% in R7r), against 0.22% and 0.60% at 900 MHz (R5r).
