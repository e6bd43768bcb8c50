Physical design
===============

The slice is hardened once and placed eight times in the top. Both levels run the stock
OpenROAD-flow-scripts stages with our own scripts for the outline, pins, macros, power grid and scan
(``flow/scripts``), and the constraints in ``constraints/`` serve synthesis, the flow and sign-off.
Every figure below names the make target that produced it, the report it was read from and the run
of ``runs/runs.rst`` whose layout it describes. The released layouts are the slice of run S6 (signed
off as S7s), the top of run T9 (T9s) and the ``eco1`` slice of run EC2 (EC2s, and T9e for the top with
eight of them), with flat timing F4 and F5. Timing at placement uses ideal clocks and estimated wires,
and every path through an SRAM uses its typical-only view, so all slack figures here are estimates.

Slice floorplan
---------------

Outline
~~~~~~~

The outline is sized in ``slice_outline.tcl`` when the floorplan starts, from the netlist as it
enters the floorplan. Standard cells and the six SRAMs fill 53% of the slice area once placed. Each
flop counts at the area of its scan twin, since the swap to scan flops follows right after, and the
cells count at 1.042 times that area (``SLICE_PLACE_GROWTH``), which is what placement's repair
added in the run before S6 (2,059.4 against 1,976.9 um2, ``runs/slice_signoff_3.rst``). The slice is
made wider than high by (2 spine - 2 strip - 3 channel) / 4, which makes the die of two rows of four
slices 2:1. The width is then rounded up to 8 sites (0.432 um) and the height to two rows (0.54 um).
The core lies 1.08 um inside the outline on every side. The placed slice of S6 fills 52.57% of its
outline (``make check-targets-slice``), inside the target's 53% +- 0.61, which is the share of one
rounding step in each direction.

=================================  ===============  ===========================================
Figure (S6)                        Value            Run
=================================  ===============  ===========================================
Standard cells                     1,778.2 um2      ``make floorplan-slice``, ``slice_outline.txt``
Same, flops as scan flops          1,976.9 um2      same
Same, at their placed estimate     2,060.0 um2      same
Six SRAMs                          1,685.4 um2      same
Outline                            84.672 x 84.240  same
Utilization of the outline         52.5%            same
Utilization of the core            55.3%            same
=================================  ===============  ===========================================

The synthesized slice of S6 has 12,496 cells, 57% of the plan's 22,000, so the outline is smaller
than the plan's 103 x 97 um. At 22,000 cells (about 3,500 um2) the same rule gives 99.2 x 98.7 um.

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
  3,659 tracks (run S3, ``runs/slice_first_route.rst``). With it, the released slice overflows on 27
  (S6, see Routing).
- QA stands in the north-west corner in MY and QB in the north-east corner in R0, so that both face
  the control logic between them and the banks.
- The macros are fixed before the stock macro placer runs, which then leaves them alone.
- The SRAM view puts its M4 supply bars 24 nm from the pins' ends, in the rows of every eighth pin.
  After the grid is built, ``slice_sram_edges.tcl`` removes the supply vias onto the bars within
  0.3 um of a pin edge and closes M3 and M5 over a strip along each pin edge, so that the router
  reaches the pins along M4. A via there put an M4 pad 32 nm from a pin's wire, which broke the
  deck's end spacing in the top (run T4s, ``runs/slice_pin_edges.rst``).

In the routed slice of S6, with the flow's extracted wires at the slow corner, the walk loop (bank
read data to the read enable and address of the next bank) keeps 221.2 ps of slack, worst at
``u_bank2.u_macro/ren_in``. That leaves the ECO's extra gate level far more than the 60 ps it needs,
and the routed ``eco1`` slice of EC2 keeps 122.8 ps. Both figures come from the ECO stage's record
(``make eco1-layout``, ``eco1_layout.txt``), which times the loop before and after the change.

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
the same. The hold exceptions reach the same endpoints as their bounds.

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
13 and 1,048 after (run X3, func 920, shift 128), with every slack figure unchanged. Its count of
exceptions includes the case analysis statements. Two other ways to take the resets out of the shift
mode's exceptions were tried (runs X1 and X2 in ``runs/top_exceptions.rst``). Timing them as ports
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
hierarchy. The table is the output of ``make port-budgets`` on the release 1.0 layouts of run R2 (S6
and T9, the same as F4), run PB1.

===========================================================  ===  ===========  =============  ==============================  ===========  ==========  ================================
Ports                                                        Dir  Budget (ps)  Top side (ps)  Worst pin                       Early (ps)   Slack (ps)  Notes
===========================================================  ===  ===========  =============  ==============================  ===========  ==========  ================================
``link_valid``, ``link_data``, ``deq_valid``, ``deq_queue``  in   660          590.8          u_slice_3/link_valid (slow)     26.1 (fast)  231.6
``link_ready``, ``deq_ready``                                out  620          553.2          u_slice_7/link_ready (slow)     37.9 (fast)  178.1
``desc_valid``                                               out  750          689.2          u_slice_7/desc_valid (slow)     65.8 (fast)  227.9
``desc_data``                                                out  670          605.9          u_slice_7/desc_data[29] (slow)  38.4 (fast)  246.9       ``desc_data`` 36 of 512 constant
``desc_ready``                                               in   530          467.8          u_slice_3/desc_ready (slow)     25.8 (fast)  215.4
``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``    in   470          407.4          u_slice_3/reg_wdata[9] (slow)   20.5 (fast)  182.8
``reg_ack``                                                  out  620          551.6          u_slice_3/reg_ack (slow)        58.6 (fast)  395.1
``reg_rdata``                                                out  440          377.4          u_slice_4/reg_rdata[3] (slow)   45.4 (fast)  477.0
``time_now``, ``time_load``                                  in   250          188.7          u_slice_0/time_now[0] (slow)    8.9 (fast)   735.7
``rst_n``, ``slice_id``                                      in   190          124.2          u_slice_3/rst_n (slow)          10.3 (fast)  391.6       ``slice_id`` constant
``init_done``                                                out  610          540.6          u_slice_0/init_done (slow)      9.2 (fast)   210.7
``scan_en``, ``scan_in``                                     in   610          548.9          u_slice_2/scan_in[0] (slow)     12.7 (fast)  362.4       ``scan_en`` constant
``scan_out``                                                 out  750          675.6          u_slice_4/scan_out[0] (slow)    59.7 (fast)  237.7
``credit_valid``, ``credit_queue``                           in   430          369.2          u_slice_4/credit_valid (slow)   6.5 (fast)   549.2
``ret_valid``, ``ret_chunk``                                 out  550          486.1          u_slice_0/ret_valid (slow)      1.0 (fast)   261.9       ``ret_chunk`` 24 of 96 constant
``ret_ready``                                                in   390          320.2          u_slice_4/ret_ready (slow)      26.5 (fast)  257.5
``drop_valid``                                               out  800          738.0          u_slice_7/drop_valid (slow)     64.5 (fast)  162.4
``drop_data``                                                out  620          556.5          u_slice_7/drop_data[23] (slow)  39.4 (fast)  358.7       ``drop_data`` 24 of 256 constant
``drop_ready``                                               in   400          334.7          u_slice_0/drop_ready (slow)     65.7 (fast)  324.9
===========================================================  ===  ===========  =============  ==============================  ===========  ==========  ================================

The early column gives the other side in the same terms, with its corner: for an input the earliest
arrival, for an output the hold uncertainty less the latest hold required time. Every port has an
early budget of 0. The early side is not judged, because flat timing checks hold on these paths. The
closest group is ``ret_valid`` and ``ret_chunk``, at 1.0 ps. The slack column is the least setup slack
of flat timing through the group's pins.

The figures agree, slice for slice and to the rounding, with the table that this section gave before,
which was taken in the same way at the slow corner from the same layouts in a session outside the
repository. On the ``eco1`` hierarchy (PB1e) the top side differs by less than 1 ps on every group
but ``scan_out``, which rises to 686.6 ps. ``scan_in`` and ``scan_out`` pass straight to the top's scan ports, so their
figures hold the top's own port budget of 300 ps, counted in flat timing from the register nearest
the mean of the whole hierarchy. The ``eco1`` slices' new flops move that register.

Each budget is the larger of the two revisions' figures plus a margin of 60 ps, rounded up to 10 ps,
and the constraints and the sign-off configuration give the same figures. ``time_now`` and
``time_load``, and ``rst_n`` and ``slice_id``, have separate tables in the configuration now, as they
have separate lines in the constraints. The margin is for the top, which is rebuilt around new slice
views and whose placement and repair then move. We rebuilt the top from the floorplan of T9 three
times against the release 1.0 slice views. Without a change (PB2) it gave T9's table and flat timing
again. With the changes at the descriptor merge below (PB3 and PB4), the figures of the groups that
the change does not touch moved by -47 to +58 ps, and 60 ps covers that. The margin takes the same
time from the slice, which must be closed again against the new budgets. Those of ``scan_out``,
``desc_data``, ``reg_ack`` and the link group grow by 160 to 400 ps. That of ``desc_ready`` falls by
120 ps, which the slice's worst setup path (see Timing margins) gains. The slice's own timing counts
from its reference register's late arrival and takes no credit for a clock path shared with the top,
while flat timing does both, so the two differ somewhat on the same path. Flat timing stays the check
of these paths.

``desc_valid`` and ``drop_valid`` feed the descriptor merge and the drop merge without a register on
the top's side, so the top takes most of the period on them. ``scan_en`` and ``scan_in`` spread from
the south edge over the whole die, and ``scan_out`` returns across it. They matter in shift mode only,
at 10 ns, but the flow times them at the functional clock because it leaves ``scan_en`` free.

Descriptor merge
~~~~~~~~~~~~~~~~

``desc_data`` of slice 7 has the largest figure of the output groups that the top registers. On T9
the merge's output and skid registers stand at x = 70 to 105 um, near the dequeue pins on the west
edge, and its select logic at 105 to 133 um, while slice 7's descriptor pins lie near x = 300 um. The
worst bit (29) passes three repeaters over the 170 um to the select logic and two more on the way
back to its register, 555 ps from the pin to the register at the slow corner. Other bits, such as
bit 63, pass three hold buffers after the merge's last gate instead. They pad the path from the skid
register through one gate to the output register, whose gated clock arrives 59 ps later at the slow
corner.
Since they sit on the net that every slice's bit shares, all eight slices pay for them. The output
register's own path to the port keeps 281.6 ps.

``top_post_place.tcl`` therefore holds the 128 registers in a region across the spine, centred on the
slices' descriptor pins (x = 171.5 to 176.2 um), and goes on with an incremental global placement,
which draws the select logic after them. Against the rebuild without it (PB2), the top with the
region (PB3) gave:

========================================  ==================  ==================
Figure                                    PB2                 PB3
========================================  ==================  ==================
``desc_data`` top side, slice 7 (ps)      605.9               535.8
``desc_data`` top side, slice 0 (ps)      405.3               343.5
Slack to ``deq_desc_data``, slow (ps)     281.6               159.1
Slack from ``deq_desc_ready``, slow (ps)  108.1               197.5
Hold buffers of the top, all              1,179               575
Hold buffers before the merge             122                 9
Flat setup, func, slow and fast (ps)      +61.1, +274.1       +61.1, +285.8
Flat hold, func, slow and fast (ps)       +24.0, +7.4         +4.5, +1.1
Flat setup, shift, slow and fast (ps)     +7,904.6, +8,114.8  +7,898.9, +8,114.7
Router violations                         0                   0
========================================  ==================  ==================

The hold buffers before the merge are gone, and every slice's ``desc_data`` is 60 to 100 ps shorter.
The other groups stay within the budgets above. The lower hold margins lie at ``u_link_steer``, and
at ``u_cell_bus`` at the slow corner, away from the merge. A rebuild in which the registers were only
moved into the region, without placing again (PB4), kept ``desc_data`` at 609.9 ps because the select
logic stayed behind, and its hold margins fell as far (+7.5 and +4.5 ps), so we take them as the
spread of a rebuild. The top's own sign-off was not run on PB3, nor flat timing with the ``eco1``
slices, and the budgets above are set from T9, not from PB3.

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
Slice    ``scan_in[0]`` to ``[3]``, clk  681 to 682                 S6, ``make place-slice``
Top      ``scan_in[32]`` to ``[34]``,    750 (clk), 70 (ring_clk)   T9, ``make place-top``
         clk; ``scan_in[35]``, ring_clk
=======  ==============================  =========================  =======================

The ``eco1`` slice adds its twelve new flops to these chains, which then hold 684 to 685 flops
(EC2, ``eco1_layout.txt``).

Hold buffers
------------

The SRAMs need 50 ps of hold, 55 ps with the derate of their typical-only view, plus 8 ps of
uncertainty. The routed slice of S6 has 1,403 hold buffers, 1,107 inserted after the tree and 296
after global routing (``4_1_cts.log`` and ``5_1_grt.log`` of ``make route-slice``), against the plan's
estimate of about 1,000 (three on each flop-driven SRAM input). The top of T9 has 1,179, 402 after
the tree and 777 after global routing. The slice's worst hold slack at the fast corner is +9.4 ps in
its sign-off (S7s), just under the 10 ps that its repair aims for (``HOLD_SLACK_MARGIN``), and the
top's is +7.2 ps (T9s) against its 5 ps.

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
1.05% (VSS) (run T9s, 1.17% in T9e), and the slice itself 0.48% (VSS, runs S7s and EC2s). A trial
with the slice's M5 straps at half their pitch read 0.31% (run T8), but the top's share was met
without changing the signed-off slice.

Placement results
-----------------

The figures come from the synthesis and placement of the released layouts, S6 for the slice and T9
for the top.

===========================  ========  ========  ==========================================================
Figure                       Slice     Top       Run
===========================  ========  ========  ==========================================================
Cells after synthesis        12,496    7,173     ``make synth-slice``, ``synth-top``, ``counts.txt``
Plan's estimate              22,000    12,000    same
Flops after synthesis        2,726     2,328     same
SLVT share after synthesis   5.1%      1.3%      same
Setup slack by the estimate  -31 ps    +1 ps     ``synth.log``, layout estimate
Cells after placement        13,946    13,520    ``make place-slice``, ``place-top``, ``check/figures.rpt``
SLVT share after placement   7.3%      1.9%      same
Core utilization             56.4%     75.2%     same, the top counting the slices
Worst setup slack            +42.7 ps  +61.2 ps  ``check/timing.rpt``
Total negative setup slack   0         0         same
Worst hold slack             -8.6 ps   +4.7 ps   same, before hold repair
===========================  ========  ========  ==========================================================

The top reads the slice through the routed slice's timing views (``make views-slice``). Both levels
use ideal clocks at placement. The slice's worst path at placement runs from the request buffer's
dequeue slot to the walker's queue register (``u_walker.queue[5]``), and the top's ends at the cell
bus output (``cell_out[59]``). Synthesis estimated the slice's worst path, from the drop FIFO's count
to ``drop_valid``, 31 ps short of the period.

Clock trees
-----------

The slice's tree is built with the SRAMs' clock pins taken off the clock net (``pre_cts.tcl``), so
that the tree builder does not give them a macro tree of their own, which clocks them apart from
the registers. After the tree, each SRAM gets a BUFx12 leaf buffer of its own, fed from the net that
feeds the nearest register leaf (``post_cts.tcl``). Its two clock pins load 50 fF, about twice a
register leaf, and on a shared leaf an SRAM was clocked up to 114 ps after the registers that launch
into it, which took 1,122 hold buffers at 16 pending-flush entries against 774 with their own buffers
(run S1, ``runs/slice_first_route.rst``). The constraints are then read again
with the tree built, so that the port budgets count from the registers' mean arrival, and setup and
hold are repaired.

The slices stay on the top's tree. Each slice's timing view states its insertion delay as the clock
pin's clock tree path, and the tree builder drives the slice pins early by as much. The tree stage
writes the registers' mean arrival and each macro clock pin's arrival to ``4_cts_clock.txt``.

==========================================  ===============  ==================================
Figure                                      Value            Run
==========================================  ===============  ==================================
Slice insertion delay, slow / typ / fast    166.2 / 123.0 /  S6, ``make views-slice``,
                                            98.3 ps          ``views/voq_slice_CORNER.clock``
SRAM clock pins in the slice, late (slow)   211.5 to 217.8   S6, ``make cts-slice``,
                                            ps               ``4_cts_clock.txt``
Slice clock pins at the top, late (slow)    166.8 to 176.6   T9, ``make cts-top``,
                                            ps               ``4_cts_clock.txt``
Same, early (fast)                          85.3 to 95.8 ps  same
Registers' mean arrival in the top alone,   315.8 / 185.4    T9s, figure ``clock_arrival``
slow / fast                                 ps
Registers' mean arrival, flat, slow: top /  310.6 / 319.8    layouts of F4, flat timing session
slices                                      to 325.4 ps      of our own, midway between early
                                                             and late
Same, fast                                  181.5 / 186.6    same
                                            to 193.2 ps
==========================================  ===============  ==================================

In the flat design the slices' registers are clocked 9 to 15 ps after the top's own on average at
the slow corner. The top's mean leaves out its ring_clk registers, which arrive near 101 ps.

Routing
-------

Both levels route from M2 upward, the slice to M5 and the top to M7, with fill cells in every row.
The repair on global routes may also buffer nets into and over the slices against switching
neighbours, which no limit asks for. At the top that took 11,563 buffers and the routes overflowed on
21,963 tracks (run T1), so the setting in ``tools/`` leaves it out.

==============================  ===============  ===============  ======================================
Figure                          Slice            Top              Run
==============================  ===============  ===============  ======================================
Global routing overflow         27 tracks        111 tracks       S6 and T9, ``make grt-slice``,
                                                                  ``grt-top``, ``5_1_grt.log``
Router violations               0                0                S7s and T9s, check ``routing``
Hold buffers, tree and routes   1,107 and 296    402 and 777      S6 and T9, ``4_1_cts.log``,
                                                                  ``5_1_grt.log``
==============================  ===============  ===============  ======================================

The overflow is the global router's last figure before repair in ``5_1_grt.log``. Both levels then
routed in detail with no violation. The sign-off records of the released layouts are
``runs/slice_signoff_3.rst`` (S6s, S7s), ``runs/top_signoff_3.rst`` (T9s, F4) and
``runs/eco1_signoff.rst`` (EC2s, T9e, F5), and their timing is summed up below.

Timing margins
--------------

Both revisions meet setup and hold at every level, in both modes, at SS and FF. The table gives the
slack left, in ps. The sign-off runs time each level alone (the top with the slices' timing views)
on their own extraction, and flat timing times the routed top with its eight routed slices on the
flow's extraction. ``make path-excerpts`` reads the same reports and writes the three worst setup and
hold paths of each level and revision to ``runs/worst_paths.rst``. It stops on a missing report, a
path that ends before its slack, or a worst slack that disagrees with the run's own figure.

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

The shift mode runs at 10 ns, so its setup margins are wide. Its hold margins equal the functional
ones, because the scan inputs are timed in both modes and set the worst hold paths. The ``eco1`` top
is the ``base`` top with the changed slices in it, read through their views, so its margins are those
of ``base``. Paths through the SRAMs rest on their typical-only view, so all of these are estimates.

Setup
~~~~~

- Slice, both revisions (+43.8 and +44.0 ps). The input ``desc_ready`` feeds the enables of the
  descriptor FIFO's clock gates in dequeue fetch (``u_dequeue.u_desc_fifo.g_word[0].u_gate``). Its
  budget gives the top 650 ps, which leaves 461 ps, and the enable passes seven gates, one of them an
  AND2x6 with 56 loads, before the clock gate's setup of 45 ps. The routed top needs only 468 ps on
  this port (see Port budgets), and in flat timing the path is not among the five worst, so this
  margin is set by the budget split. We would next take the budget down towards 500 ps. That gives
  the path up to 150 ps, after which the credit tracker's path below (+69.1 ps alone) limits the
  slice.
- Slice, ``eco1``, through the change (+56.4 ps, third worst). From the walker's state
  (``u_walker.state[2]``) through the copied ``deq_grant`` of the bank arbiter to the linker's read
  register (``u_linker.read_chunk[4]``), the compare of the walk's bank with the dequeue's that the
  ECO adds (``doc/eco1.rst``).
- Top, both revisions (+120.9 ps). The input ``deq_desc_ready`` (450 ps, the specification's) runs
  through the descriptor merge's count of outstanding requests, four full adders, and its room check
  into the dequeue steering's ready register (``u_deq_steer.ready``). Next come ``drop_ready`` into
  the drop merge (+132.4 ps) and the return merge's choice of a credited port
  (``u_return_merge.pointer[2]`` to ``credit[6]``, +133.2 ps). The port budget is fixed, so widening
  this margin would take a faster form of the count from synthesis, or a repair that aims above
  0 ps of setup, which is what the flow asks for now.
- Flat, ``base`` (+61.1 ps). Inside every slice alike, the credit tracker drains its pending credits
  lowest queue first, from ``u_credit.pending[124]`` to ``u_credit.pending[116]``. The search over
  the 128 pending bits is mapped as a ripple of 22 OA331, OA211 and OA332 cells, most of them about
  31 ps, which take 724 ps of the 991 ps path. The slice alone reads +69.1 ps on the same path. The
  clock skew between the two flops is the same 13 ps in both, and the flat data path is 8.5 ps
  slower on the flow's extraction. We would next have synthesis build the search as a tree, since
  the RTL is frozen, and then repair with a setup margin.
- Flat, ``eco1`` (+38.1 ps). Inside every slice, from ``u_walker.start_occupied`` through the copied
  ``deq_grant`` (``u_bank_arbiter/eco1_216_`` and ``eco1_217_``) to ``u_linker.read_chunk[4]``, the
  same endpoint as the changed slice's own third worst path but another startpoint. It reads 18 ps
  less than the slice alone. The launching flop is clocked 36 ps after the capturing one, against 29
  ps on the slice's own worst path through the change, and on the flow's extraction the walker's
  ``start_occupied`` output and the inverter behind it take 106 and 88 ps at 95 and 133 ps of slew.
  The path also crosses a hold buffer of the base (``hold3062``, 38 ps) that pads a short path
  through the same net. Under the ECO's rules (new cells only, every base cell locked) the next step
  would be a buffer on ``start_occupied`` for the copies, as the ECO already places on the walker's
  bank nets. Moving the hold buffer takes a rebuild of the base.

Hold
~~~~

- Slice, both revisions (+9.4 ps at FF). A scan path in the pending-flush list, from
  ``u_flush_list.first_of_pair[197]`` straight into the scan input of ``first_of_pair[152]``. Both
  flops sit behind one clock gate on different leaves, and the capturing one is clocked 15 ps later.
  The repair pads hold to 10 ps on the global routes (``HOLD_SLACK_MARGIN``), and the detailed routes
  took 0.6 ps of it. The next paths (+9.8 and +9.9 ps) are scan inputs too, so the margin is the
  repair's target. Widening it means a larger target, paid in hold buffers (1,403 now), or chains
  stitched so that neighbours share a clock leaf.
- Top, both revisions (+7.2 ps at FF). A scan path from ``u_top_regs.init_done[7]`` into the scan
  input of ``u_time_base.time_count[11]``, which sits behind the time base's clock gate and is clocked
  28 ps after the launching flop. The top's repair aims at 5 ps, and the same two remedies apply.
- Flat, both revisions (+7.4 ps at FF). The same path of the top, then the ring node's header
  register from ``ring_in_data[0]`` (+7.7 ps on ring_clk, with the port's ``-min 0``) and a scan input
  of the return merge (+7.8 ps). Every hold endpoint inside the slices keeps more than +9.0 ps, since
  the five worst endpoints of ``clk`` lie in the top.

At SS every hold margin is at least +23.6 ps, and at FF every setup margin at least +183.5 ps, so
neither limits anything.
