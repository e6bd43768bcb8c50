Integration notes
=================

Benguela-VOQ sits beside one ingress core. The chip carries four of them. The block is hardened as
``voq_top`` (396.144 x 198.45 um) with eight ``voq_slice`` partitions inside, in three revisions,
``base``, ``eco1`` and ``eco2``. All three have the same outline, pins and abstract, so the chip's
floorplan does not depend on which one ships.

Figures below name their run in the run record "Runs". They describe release 1.1, whose ``base`` and
``eco1`` slice and top were signed off in run R3r (``make signoff`` on commit 631ce9b), with the
flat timing of each revision and the hand-off checks in the same run. Release 1.0's runs (S7s and
T9s for ``base``, EC2s and T9e for ``eco1``, flat timing F4 and F5) are named where a figure of
theirs is kept for comparison. The sign-off reports are ``build/signoff/NAME/report.json``.
Positions are in um from the die's south-west corner.

Hand-off views
--------------

``make handoff`` writes each revision's views to ``build/handoff/base``, ``build/handoff/eco1`` and
``build/handoff/eco2``, with the same file names in each. ``make signoff`` builds them too, and ``make check-handoff`` holds
the top's abstract and models to the routed layout (the run record "Hand-off views and their checks").

===============================================  ==========================================================
File                                             Source
===============================================  ==========================================================
``voq_top.gds``                                  the top's final GDS with the slices' GDS merged
``voq_top.lef``                                  the routed top database; outline, 1,529 signal pins, VDD
                                                 and VSS as 73 M7 straps each, obstructions on M1 to M7
``voq_top_{slow,fast,typical}.lib``              the routed top with its parasitics and that revision's
                                                 slice views, one session a corner, constraints without
                                                 drivers
``voq_top_{slow,fast,typical}.clock``            the mean clock arrival at the top's registers, per clock
``voq_top.v``, ``voq_slice.v``                   each level's routed netlist
``voq_top.spef``, ``voq_slice.spef``             each level's extraction; one set serves every corner
``voq_top.MODE.CORNER.sdc``,                     each level's constraints for one mode (``func`` or
``voq_slice.MODE.CORNER.sdc``                    ``shift``) and one corner (``slow``, ``fast`` or
                                                 ``typical``), written from the routed database (see
                                                 Constraints)
``voq_slice.lef``, ``voq_slice_*.lib``,          the slice's own abstract and timing views, as the top
``voq_slice_*.clock``                            reads them
===============================================  ==========================================================

For ``base`` the top comes from ``build/voq_top`` and the slice from ``build/voq_slice``. For
``eco1`` the top is the ``base`` top's database copied to ``build/eco1/voq_top`` with the changed
slices' GDS and views, and the slice comes from ``build/eco1/voq_slice``.

Constraints
-----------

Each hand-off folder holds twelve constraint files, one for each level, mode and corner (for example
``voq_top.func.slow.sdc``). ``make handoff`` writes them from the revision's routed database, its
parasitics and the corner's libraries, after reading our constraint files as sign-off does
(``flow/scripts/handoff_sdc.tcl``). A file sources nothing and reads no variable, so ``read_sdc`` of
that one file is all that a session needs.

=========  =================================================================================
Mode       Constraints
=========  =================================================================================
``func``   ``clk`` at 1111.1 ps (1000.0 ps in ``g1000``) and ``ring_clk`` at 4 ns.
           ``scan_en`` and ``test_mode`` are held low.
``shift``  Both clocks at 10 ns. The top holds ``scan_en``, ``test_mode``, ``rst_n`` and
           ``ring_rst_n`` high, and the slice holds ``scan_en`` high.
=========  =================================================================================

To time one level at one corner, read the corner's cell and SRAM libraries (at the top also
``voq_slice.lef`` and ``voq_slice_CORNER.lib`` of the same folder), then ``LEVEL.v`` with
``LEVEL.spef``, and then ``LEVEL.MODE.CORNER.sdc``. The files assume on-chip variation analysis.

Every port budget carries ``-reference_pin`` on the clock pin of one of our registers, the one nearest
the mean clock arrival at that corner, so it counts from the mean arrival as sign-off counts it. The
file's header names the register for each clock and gives the mean. The register differs between
corners, and with it the clock path that the reference shares with each port's register, so a file
must be read at its own corner: read at FF, the SS files' registers move port slacks by up to 13.9 ps.
The pin names are those of the netlist in the same folder. Each exception and case analysis has the
reason from our constraint files in the comment above it.

``make check-handoff-sdc`` (part of ``make check-handoff``) reads each file alone in a fresh session
on the folder's netlist and SPEF, with no sign-off mode set, and refuses a file that sources another
or names the environment or ``/opt``. It compares the worst setup and hold slack from every input, to
every output and of every path group with a second session that reads our constraint files as
sign-off does, and requires them to agree to 0.001 ps. ``make check-handoff-sdc-faults`` sees it fail
on a slice file without its reference pins (by up to 218.3 ps) and refuse one that sources a file.

Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - View
     - ``base``
     - ``eco1``
     - ``eco2``
   * - Function
     - as specified
     - a walk that has lost its bank four cycles in a row wins the fifth
     - as ``eco1``, and CTRL bit 1 holds the slice's flushes (interface notes, Flush hold)
   * - Slice cells and places
     - with 137 spare cells and ties in six islands
     - ``base``'s, with the arbiter's gates replaced and 12 flops added
     - ``eco1``'s unchanged; 11 spares are wired into the change
   * - Slice wiring
     - own
     - rerouted around the arbiter
     - ``eco1``'s, with 80 nets changed on M2 to M5
   * - Top database, abstract, pins, outline
     - own
     - ``base``'s
     - ``base``'s
   * - Top GDS and timing models
     - own
     - merged and written again with ``eco1``'s slices
     - merged and written again with ``eco2``'s slices

A chip that has taken ``eco1``'s slice masks below M1 can take ``eco2`` by its metal and via masks
alone, since ``eco2`` keeps every cell of ``eco1`` in its place. The spare cells that ``eco2`` leaves
unused stay available for a later change in metal. Their inputs are tied low, and their flops sit on
the scan chains of ungated ``clk`` leaves, so a scan pattern set must expect them in the chains.

The timing models are written in the flow's mode: functional periods, ``test_mode`` low and
``scan_en`` free, so they hold the scan ports' arcs too. A Liberty arc carries no period, so the shift
mode is timed through the same models with the shift constraints (both clocks at 10 ns, ``scan_en``,
``test_mode`` and both resets held high). In that mode the models are slower than the netlist at
``link_ready``, ``deq_req_ready`` and ``ring_in_ready`` (by up to 144.2 ps at SS in R3r, 201 ps in
release 1.0), whose paths from the reset synchronizers the held resets close, and within 8 ps
elsewhere. Apart from those three, ``make check-handoff`` found the models within 6.6 ps of flat
timing in every mode and corner of R3r, in both revisions.

Abstracts
---------

Each LEF abstract blocks every layer that its level uses over the whole outline (``SIZE``), and
holds the level's pins. The top's supply pins are its M7 straps, which run from y = 0 to 198.45,
with the pieces that the grid also marks as pins at the die's edges (the straps' last 0.032 um at the
south and north edges, and the ends of the M6 straps and of the M1 and M2 rails at the west and east
edges). ``top_views.tcl`` cuts each obstruction back to the outline, and on M1 to M5 to as far as
the top's own metal reaches past it. In release 1.0 the M7 straps reached 9 nm, and every obstruction
23 nm, past the south and north edges.

The slice's abstract lies inside its outline, since its rows stand 1.08 um inside its die. The top's
rows cover its whole die, so the rails of its south and north rows are centred on the die's edge, as
the cells' own rail pins in those rows are. These rails and their vias up to M5 are the only shapes
of either abstract outside its outline:

===========  ========  =====================  =================================  ================================
Abstract     Layers    Shapes                 Extent (um)                        Reason
===========  ========  =====================  =================================  ================================
``voq_top``  M1, M2    ``VDD``, ``VSS`` pins  (0, -0.009) to (396.144, 198.459)  Corner ends of the south row's
                                                                                 ``VSS`` rail and the north row's
                                                                                 ``VDD`` rail
``voq_top``  M1, M2    obstructions           (0, -0.009) to (396.144, 198.459)  The same two rails, 0.018 um
                                                                                 wide
``voq_top``  M3        obstructions           (0, -0.017) to (396.144, 198.467)  The vias from those rails to
                                                                                 the M5 straps, whose cuts are
                                                                                 centred on the edge
``voq_top``  M4        obstructions           (0, -0.012) to (396.144, 198.462)  The same vias
``voq_top``  M5        obstructions           (0, -0.023) to (396.144, 198.473)  The same vias, on which the M5
                                                                                 straps end
===========  ========  =====================  =================================  ================================

These shapes must stay. A rail cut back to the outline would be 9 nm wide, under the 18 nm minimum
width of M1 and M2, and a rail without its vias would leave the cells of its row unfed. The chip must
keep its own shapes on M1 to M5 clear of these extents as it would of any obstruction. The via cuts
of V1 to V4 stand within the same extents, and M6, M7 and the threshold-voltage layers end at the
outline.

``make check-handoff`` reads the table above and fails when an abstract has a shape outside its
outline that the table does not list, or when a row's layers and extent are not what the abstract
holds (``scripts/check_lef_outline.tcl``). The extents are those of the release 1.1 abstracts
(run R3r, ``make handoff``), where the check found 13 shapes of the top's abstract outside its
outline, all within these rows, and none of the slice's.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, which sign-off analyses at 0.7 V (typical). Its supply
pins are the top's M7 straps, and the chip's grid must land on them from M8. The straps run
north-south over the whole die height, in pairs with ``VSS`` to the west (``top_pdn.tcl``, settings
``TOP_M7_STRAPS`` in ``flow/voq_top/config.mk``). The figures below were read from the top's
abstract of R3r (``voq_top.lef``). Release 1.0's straps were the same but for their extent (T9).

========================  ==================  ==================
M7 strap                  ``VDD``             ``VSS``
========================  ==================  ==================
Count                     73                  73
Width                     0.544               0.544
Pitch                     5.4                 5.4
First centre (x)          3.404               2.700
Last centre (x)           392.204             391.500
Extent (y)                0 to 198.45         0 to 198.45
========================  ==================  ==================

The gap inside a pair is 0.16 um. Below M7 the top has M6 strap pairs (0.544 um, one pair on each
slice row's middle line and every 6.345 um), M5 straps where no slice stands, and M1 and M2 rails.
Each slice's own supply pins are 19 M5 straps per net (0.12 um, every 4.32 um, ``slice_pdn.tcl``),
which the top's M6 straps join. The DEF also lists the ends of the M6 straps and of the rails on the
west and east edges as pin shapes. The chip connects on M7 only.

The current per rail is the sign-off power figure (sustained workload, typical corner) over 0.7 V.

=======================  ==========  ================  =====
Level                    Power       Current per rail  Run
=======================  ==========  ================  =====
``voq_slice``, base      16.02 mW    22.9 mA           R3r
``voq_slice``, eco1      16.04 mW    22.9 mA           R3r
``voq_top``, base        139.69 mW   199.6 mA          R3r
``voq_top``, eco1        139.84 mW   199.8 mA          R3r
=======================  ==========  ================  =====

The top's figure includes its eight slices. Release 1.0 drew 44.21 mW a slice and 364.93 mW in all
(S7s, T9s, 521.3 mA per rail), before the SRAM port clocks were gated (physical design notes,
Power).

The specification allows 3% of static drop on each rail (21 mV). The levels add, so the slice is
held to 1.0% and the top to 2.0%, each measured from its own supply pins. The chip's grid down to
our M7 straps is not part of this budget.

=====  ============  ============  ============  ===========
Rail   Slice (R3r)   Top (R3r)     Sum           Limit
=====  ============  ============  ============  ===========
VDD    0.17%         0.42%         0.59%         3.0%
VSS    0.18%         0.38%         0.56%         3.0%
=====  ============  ============  ============  ===========

The ``eco1`` runs of R3r read the same to 0.01%. The top's worst points lie over the north row, in
slice 1 for ``VDD`` (149.664, 156.33) and slice 2 for ``VSS`` (244.08, 156.326), as in release 1.0,
whose sums were 1.52% and 1.54% (S7s and T9s).

Clocks
------

Both clock pins are on M7 at the middle of the south edge: ``clk`` at x = 198.864 and ``ring_clk`` at
x = 198.928, each 0.032 um wide. ``ring_clk`` is asynchronous to ``clk``. In the shift mode both pins
carry the 10 ns test clock.

The insertion delay below is the mean clock arrival at the top's registers (figures
``clock_arrival_*``), and the skew is the latest less the earliest arrival at those registers, from
the arrivals that the top's sign-off timing of R3r lists for each corner
(``timing/func/CORNER/sta.tsv``). The sign-off figure ``clock_skew_ns`` is the slow one. The
``eco1`` top reads the same, as it is the copied ``base`` top.

==========  ======  =============  ========  =============  ========
Clock       Corner  Insertion      Skew      Insertion      Skew
                    R3r (ps)       R3r (ps)  T9s (ps)       T9s (ps)
==========  ======  =============  ========  =============  ========
``clk``     SS      333.2          30.0      315.8          30.5
``clk``     TT      245.9          23.6      232.7          22.0
``clk``     FF      195.7          22.8      185.4          19.6
ring_clk    SS      101.3          3.8       100.4          1.5
ring_clk    TT      74.0           4.3       73.3           2.2
ring_clk    FF      58.4           5.0       57.7           2.8
==========  ======  =============  ========  =============  ========

The slices stay on the top's tree. Inside a slice the registers are clocked 191.1, 140.3 and
111.3 ps after its clock pin at SS, TT and FF (R3r, skew 35.4, 27.6 and 23.5 ps), and 191.3, 140.5
and 111.5 ps in ``eco1``. Release 1.0's slice read 175.9, 129.8 and 103.4 ps (S7s). The slice's
Liberty states this as the clock pin's clock tree path (at SS and a sharp edge, 123.8 ps at the
shortest and 206.8 ps at the longest in R3r), and the top's tree drives each slice's pin early by
it.

Our port budgets count from the mean clock arrival at our registers. The chip's tree must therefore
drive our ``clk`` pin early by the block's insertion delay at each corner, so that our registers are
clocked together with the chip's registers at the other end of each port path, as the top does for
its slices. The ``voq_top`` Liberty states it as each clock pin's clock tree path. For ``clk`` at
SS and a sharp edge this is 248.7 ps at the shortest and 343.2 ps at the longest, and the ``.clock``
file gives the mean, 305.8 ps (182.7 ps at FF, 227.8 ps at TT), in the hand-off views of R3r (286.8,
172.1 and 213.8 ps in release 1.0). These are timed on the flow's extraction, so they lie below the
sign-off's figures above. ``ring_clk``, whose ports have a budget of 1.6 ns, reads 83.5, 50.6 and
62.7 ps. The ``eco1`` views give the same means.

Ports
-----

A budget is the time outside the block, counted from the mean clock arrival at our registers. For an
input it is the latest arrival at our pin, and for an output the time that the chip takes from our
pin to its register, setup included. Every port has 0 as its shortest delay (hold), is driven by a
``BUFx4_ASAP7_75t_L`` and loaded with 5 fF in our timing (``constraints/voq_top.sdc`` and the
hand-off constraints).

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 8 10 6 6

   * - Interface
     - Inputs
     - Outputs
     - Edge
     - Clock
     - In (ps)
     - Out (ps)
   * - Cell bus
     - ``cell_in[575:0]``
     - ``cell_out[575:0]``
     - W in, E out
     - clk
     - 600
     - 600
   * - Chunk link
     - ``link_valid``, ``link_data[43:0]``
     - ``link_ready``
     - W
     - clk
     - 400
     - 400
   * - Dequeue
     - ``deq_req_valid``, ``deq_req_queue[9:0]``, ``deq_desc_ready``
     - ``deq_req_ready``, ``deq_desc_valid``, ``deq_desc_data[63:0]``
     - W
     - clk
     - 450
     - 450
   * - Credits
     - ``credit_valid``, ``credit_data[15:0]``
     -
     - E
     - clk
     - 500
     -
   * - Chunk returns
     - ``ret_credit[3:0]``
     - ``ret_valid[3:0]``, ``ret_chunk[47:0]``
     - E
     - clk
     - 550
     - 550
   * - Drop report
     - ``drop_ready``
     - ``drop_valid``, ``drop_data[31:0]``
     - S
     - clk
     - 400
     - 400
   * - Register ring
     - ``ring_in_valid``, ``ring_in_data[31:0]``, ``ring_out_ready``
     - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data[31:0]``
     - S
     - ring_clk
     - 1,600
     - 1,600
   * - Scan
     - ``scan_en``, ``scan_in[35:0]``
     - ``scan_out[35:0]``
     - S
     - clk, ring_clk for chain 35
     - 300
     - 300

The west and east pins are on M4 and M6, the south pins on M7. The cell bus spans y = 61.788 to
139.728 on both edges, the link and dequeue pins y = 28.092 to 44.752 on the west edge, and the
credit and return pins y = 29.904 to 39.632 on the east edge. The south pins lie between x = 134.096
and 261.328.

In the routed top's netlist (R3r, as in T9) every output leaves a flop, in the top or in a slice,
through buffers and an inverter only, but for three that the RTL gates with a reset. ``link_ready``
and ``deq_req_ready`` are the AND of the steering unit's ready register and the ``clk`` reset
synchronizer. ``ring_in_ready`` is the AND of the ring node's ready register and the ``ring_rst_n``
pin, so it is the one path from an input pin to an output pin. ``rst_n`` and ``ring_rst_n`` assert
asynchronously and reach their synchronizers within one period of their clock. ``test_mode`` is 0 in
the functional mode and 1 in the shift mode, and has no budget.

Cell bus
--------

The neighbor's 576-bit cell bus enters at the west edge and leaves at the east edge two ``clk``
cycles later, through our flops. It has no reset, no enable and no clock gate. In the routed top of
R3r the two stages were placed near the middle of the die (mean x 211.6 for the west stage and 258.8
for the east stage, 197.2 and 226.1 in T9), not in the west and east strips of the plan. Summed from
the routed DEF of R3r, the bus from ``cell_in`` through both stages to ``cell_out`` takes 97.6 mm of
M6 and 15.1 mm of M7, of the top's 143.2 and 36.4 mm, with the rest on M2 to M5 where no slice
stands (101.2 and 15.0 mm of 147.8 and 35.4 mm in T9).

The top routes signals and supply on M1 to M7 over the whole die, and the chip reaches the cell bus
only at the pins (see Abstracts).

Time base
---------

The ingress core stamps each chunk with the time of its oldest packet, in a 16-bit count that it
keeps itself. Our count must follow it. Both advance once every TICK cycles of ``clk``, with TICK
the same in both (reset value 900, one microsecond at 900 MHz).

Our count may lag the ingress core's by up to 255 units. A head stamped ahead of our count then
reads as age 0 and not as a very old one. Age limits must stay below the smallest difference that
a lead of our count could give a fresh chunk, so the two counts should be loaded within a few
units of each other.

Start-up and ``rst_n``
----------------------

After ``rst_n`` the block starts with every queue empty and aging off. Its count restarts at 0,
while the ingress core's count and its return buffers do not restart with it. Software brings the
block up as follows:

#. Wait until STATUS of the top reads bit 8 set (all slice sweeps finished). ``link_ready`` and
   ``deq_req_ready`` rise at the same time.
#. Write TICK if it differs from 900.
#. Write TIME with the ingress core's count. This sets the last credit time of every queue to the
   new count, so no queue looks starved from the jump.
#. Program AGE_LIMIT and STARVE_WINDOW of every class in every slice, all below 0x7FFF.
#. Wait until the chunk-return receiver has sent every ``ret_credit`` pulse it owed from before the
   reset. Until then a return port could send more chunks than the receiver has room for. The
   counters never exceed 8, so pulses that arrive late do no harm.
#. Set CTRL bit 0 in each slice.

Queues that held chunks before ``rst_n`` are forgotten. Their chunks are not returned. The ingress
core must treat them as lost or reclaim them itself.

Chunk returns
-------------

The receiver of returned chunks grants eight credits per port at reset and sends one
``ret_credit`` pulse per chunk it has taken off its buffer. Each port may be used by any slice, so
the receiver must not depend on the port that a chunk arrives on.

Register ring
-------------

Our node answers requests whose hop count is 0 and forwards all others with the hop count reduced
by one. Software addresses the manager of ingress core n with a hop count equal to the number of
ring nodes ahead of it. A ``ring_rst_n`` while a request is held drops it with no response, so
software repeats an access that times out.

Scan
----

Every flop but those of the synchronizers is a scan flop, on 36 chains. The shift mode holds
``scan_en`` and ``test_mode`` at 1, which bypasses the synchronizers, and clocks both clock pins at
100 MHz. The longest chain takes 750 shift cycles, 7.5 us. The scan flop has only an inverted
output, so each stage inverts the shifted value. Each level's chain order is its flow's
``scan_chains.txt``.

=====================  ===============  ========  ====================  ====================
Chains                 Ports            Clock     Length, ``base``      Length, ``eco1``
=====================  ===============  ========  ====================  ====================
4k to 4k+3, slice k    ``[4k+3:4k]``    clk       681, 682, 681, 682    685, 685, 684, 684
32 to 34, top          ``[34:32]``      clk       750 each              750 each
35, top                ``[35]``         ring_clk  70                    70
=====================  ===============  ========  ====================  ====================

The lengths are those of R3r. In the top's sign-off of R3r the shift mode keeps +7,917 ps of setup
at SS and +6.6 ps of hold at FF, and in flat timing +7,911 ps and +7.2 ps. In R3r a shift
through all 36 chains of the ``base`` netlists passed (``make scan-shift-top``), and one through the
changed slice's four chains on ``eco1`` (``make eco1-scan-shift``).

Revisions
---------

``eco1`` changes the bank arbiter inside each slice (``doc/eco1.rst``), and only the views that
contain the slice's layout or timing differ. At the ports, a dequeue in ``eco1`` can wait one cycle
for its bank when a flush walk wins it (``doc/interface.rst``).

========================  ================================================================
View                      ``eco1`` against ``base``
========================  ================================================================
``voq_top`` netlist       same file
``voq_top`` SPEF          same file
``voq_top`` LEF           same, written from the same database
``voq_top`` GDS           differs inside the slices only (top database copied)
``voq_top`` Liberty       differs, through the slices' timing
``voq_slice`` netlist     159 cells added and 89 removed in and beside the bank arbiter
``voq_slice`` SPEF        differs on the 534 rerouted nets
``voq_slice`` LEF         same file
``voq_slice`` Liberty     differs (insertion delay 183.8 against 183.6 ps at SS)
SDC                       the top's files are the same, the slice's name another reference
                          register at each corner
Scan chains               the slice's chains hold 12 flops more in all (see Scan)
========================  ================================================================

The figures are those of R3r (the frozen check of ``voq_slice_eco1`` and the views of
``make handoff``). Compared as files, the ``voq_top`` netlist, SPEF and LEF and the slice's LEF
of R3r's hand-off views are the same in both revisions, and the top's GDS and
Liberty and the slice's netlist, SPEF and Liberty differ. The model check gave the same worst
figures for both revisions to 0.01 ps.

Estimates
---------

- The SRAMs (``fakeregfile_128x64``) have one Liberty view, typical only, which every corner uses
  with a 10% derate. Every path through an SRAM is an estimate, and so is their power.
- The SRAMs have no layout in the kit. The GDS holds an empty cell of that name at each of the 48
  places.
- The static drop is fed over the whole length of all 73 M7 straps of each net, because the chip's
  bump map and the points where its grid lands are not known. Landings at a few points will give a
  larger drop in the top than the 0.42% of R3r.
- Power comes from a simulation without cell delays, so glitch power is left out.
- Both corners use the flow's one set of extraction rules.

The 1000 MHz grade
------------------

Release 2.0 adds a faster grade of the block, ``g1000``: the function of ``eco2`` at a 1.0 ns
``clk``, for the same site. Its outline (396.144 x 198.45 um), signal pins (name, layer and
rectangle), supply pins and slice places are release 1.2's (``make check-same-site``), so the chip's
floorplan takes either grade. Its views are in ``build/handoff/g1000`` under the same file names,
and its constraint files are written from the grade's own as the 900 MHz ones are. The grade's engineering
notes give its runs. The figures below are those of the record run R8r, which signed off both of the
grade's configurations on release 2.1's layouts, unless another run is named; release 2.1 changes
the grade's layouts and its slice's port budgets inside the block, and no view's ports or pins.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - View
     - 900 MHz (``base``, ``eco1``, ``eco2``)
     - ``g1000``
   * - Function
     - as each revision gives it
     - as ``eco2``, cycle for cycle at every port (``make g1000-trace-compare``)
   * - ``clk``
     - 1111.1 ps
     - 1000.0 ps; ``ring_clk`` 4 ns and the 10 ns shift clock as at 900 MHz
   * - Port budgets on ``clk``
     - cell bus 600, link 400, dequeue 450, credits 500, returns 550, drop report 400 ps
     - the same shares of the period: 540, 360, 405, 450, 495 and 360 ps; ``link_ready``,
       ``ret_credit`` and ``drop_ready`` take their interface's figure, as at 900 MHz
   * - Register ring
     - 1.6 ns on ``ring_clk``
     - the same
   * - Constraints
     - ``voq_top.MODE.CORNER.sdc``, ``voq_slice.MODE.CORNER.sdc``
     - the same names, written from the grade's constraints with a 1000.0 ps ``clk`` and the
       grade's budgets; they are not interchangeable with the 900 MHz files
   * - Timing views
     - ``voq_top_{slow,fast,typical}.lib`` of each revision
     - the grade's own, written from its routed top in the same way; they are not interchangeable
       with the 900 MHz views
   * - Power, sustained workload
     - 16.15 mW a slice, 143.64 mW the top with its slices (``eco2``, R5r)
     - 16.53 mW a slice, 147.90 mW the top with its slices, at 1000 MHz (R10r; 16.52 and 147.44 mW
       in R8r, release 2.1)
   * - Static drop
     - 0.22% slice, 0.60% top
     - 0.278% slice, 0.565% top (R8r)
   * - TICK for 1 us
     - 900 (the reset value)
     - 1000: write TICK at start-up
   * - Scan
     - chains as listed under Scan
     - the same chains and ports; flop counts follow the grade's netlist

Ages count cycles of ``clk``: the time base advances once every TICK cycles. At the reset value of
900 the grade's time unit is 0.9 us and its ages count 11.1% faster than the 900 MHz part's, so
age limits and starvation windows written for the 900 MHz part expire 10% sooner. Write TICK = 1000
in start-up step 2 (Start-up and ``rst_n``) to keep one time unit at 1 us, and keep the ingress
core's count at the same TICK.
