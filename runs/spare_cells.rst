Spare cells in the base layout
==============================

The base layouts of release 1.2 carry spare cells, which the flow inserts after global placement
(Spare cells in the physical design notes). Three runs on the code of this change and one on an
earlier commit, all with 4 threads, decided the set and checked what the spares cost and what they
leave unchanged.

- SP1 built the slice and the top without spares, with ``POST_GLOBAL_PLACE_TCL`` set back on make's
  command line to ``scan_stitch.tcl`` (slice) and ``top_post_place.tcl`` (top), each in a build
  folder of its own. The top was built on SP2's slice views, so that only its own spares differ.
- SP2 is ``make final-slice views-slice final-top`` with the spares, then ``make place-slice
  equiv-place-slice check-targets-slice check-targets-top scan-shift-slice hold-buffers-slice
  spare-cells spare-cells-top spare-cells-faults``, the early checks of the placed slice (``signoff
  run --early``) and ``signoff run signoff/voq_slice.toml --only slack,electrical``.
- SP3 is ``make eco1-layout eco1-size eco1-equiv-layout spare-cells`` on SP2's base, and the same
  ECO stage on SP1's slice for comparison.
- SP4 is ``make final-slice eco1-layout eco1-equiv-layout`` on the code before this release's
  synthesis change (commit 23bb2e9), without spares.

Cost
----

Both outlines stay as they were (slice 84.672 x 84.24 um, top 396.144 x 198.45 um), since the
outline is sized before the spares exist. The slice's 113 spares take 14.64 um2, and their 24 ties
1.05 um2 more, which the floorplan check leaves out with every tie cell:

=========================  ===========  ===========  ===========  ===========
Figure                     Slice, SP1   Slice, SP2   Top, SP1     Top, SP2
=========================  ===========  ===========  ===========  ===========
Cells, placed              13,142       13,255       14,110       14,410
Cell area, placed          2,057.9 um2  2,072.5 um2  1,854.3 um2  1,894.1 um2
Utilization, placed        52.48%       52.68%       74.94%       74.99%
Cells, routed              13,625       13,765       14,794       14,627
Cell area, routed          2,121.6 um2  2,136.5 um2  2,030.1 um2  2,036.3 um2
Utilization, routed        53.37%       53.58%       75.17%       75.17%
Setup at global routing    +26.9 ps     +16.7 ps     +93.9 ps     +91.0 ps
Hold at global routing     +10.3 ps     +10.9 ps     +6.6 ps      +8.4 ps
Global routing overflow    228          342          852          834
Router violations          0            0            0            0
=========================  ===========  ===========  ===========  ===========

Cells and areas are the standard cells of the core class in the placed and final databases, and
utilization adds the macros (the slices, at the top) over the die, as ``make check-targets-slice``
counts it. Timing and overflow are the repair's final figures and the router's last figure before
repair in ``5_1_grt.log``. The slice's placed utilization stays inside the check's 53% +- 0.61.

The slice with spares reads 10 ps less setup and 114 more overflowing tracks at global routing.
Neither comes from a spare. The worst path ends at ``desc_data[9]``, which no spare can reach, since
spare gates have tied inputs and a spare flop's QN feeds only the next SI. The router's congestion
report of SP2 names no spare net, and around islands 1 and 4, the two that lie near overflow, SP1
has 22 and 32 overflowing tracks where SP2 has 23 and 21. The flow's repair of SP1 resized 614 gates
at global routing against SP2's none, and the layouts part from there. Neither run has overflow in
the slice's south strip (y < 10 um), where release 1.1's slice had most of its 627 tracks. SP4, on
the code before the register block and the flush list were kept as modules, overflows on 627 tracks
again, 383 of the 611 in its congestion report in that strip, so the change of synthesis moved the
congestion, not the spares. The routed slice of SP2 keeps +35.4 ps of setup and +10.6 ps of hold at
sign-off (``--only slack``, passed), and 344 hold buffers (``make hold-buffers-slice``, limit 700).

Equivalence and scan
--------------------

``make equiv-place-slice`` passed on SP2's placed slice. The spare flops have no partner in the RTL,
and the checker leaves registers free, unpaired one to one, so a register whose value reaches no
output with ``scan_en`` held low needs no entry. No setting was changed for the spares. The spare
flops are on the chains (684, 685, 684 and 685 flops in the slice, 755, 755 and 756 on the top's clk),
and ``make scan-shift-slice`` passed through all four chains of the routed slice.

What repair does to the spares
------------------------------

All 137 spares and ties of the slice are in SP2's final DEF at the masters that the flow gave them,
dont_touch on the 125 gates, buffers and ties, none on the 12 flops. To see that dont_touch is what
keeps them, we read SP2's placed database in a scratch session with the slow corner, and ran
``remove_buffers`` with no argument, ``repair_design`` and ``repair_timing -setup -hold``:

==========================  ========================  ==============================================
Step                        With dont_touch           dont_touch cleared first
==========================  ========================  ==============================================
``remove_buffers``          603 removed, no spare     621 removed, spare buffers and ties among them
After ``repair_timing``     every spare left, 6       28 spares removed or resized
                            flops downsized
==========================  ========================  ==============================================

The free spare flops can be resized: that session turned the six SDFHx2 spares into SDFHx1. The
flow's own repair left them at SDFHx2 in SP2. ``make spare-cells`` shows each flop's master and fails
on a resized spare gate.

ECO 1 on the new base
---------------------

The ECO stage of SP3 removed 95 cells and added 192, resized and moved no cell of the base, and
``make spare-cells`` found every spare of ``base`` in ``eco1`` at its master and place, none used.
Its routed setup read -12.7 ps before its last repair (+25.2 ps on SP1's base), which then inserted
26 buffers, two of them a pair of inverters, and ended at +27.5 ps setup and +8.7 ps hold.
``make eco1-size`` counted only buffer cells as repair buffers and failed with "the layouts give 24
setup and 14 hold buffers, the log 26 and 14". It now counts a timing repair's inverters named
``rebuffer`` as buffers too, and passes: 12 flops and 45 gates net, the same as on SP1's base.

``make eco1-equiv-layout`` failed (NOT-EQUIVALENT, first at ``u_bank1.u_macro.ren_in``), and it
fails in the same way on SP1's base, without spares, at ``u_bank3.u_macro.ren_in``. ``make
eco1-equiv`` of the synthesized ``eco1`` slice passes. Run SP4 built the slice and the ECO stage
from the commit before the one that keeps the register block and the flush list as modules in
synthesis (23bb2e9, unpacked into a scratch folder, ``make final-slice eco1-layout
eco1-equiv-layout``), and there the equivalence passes. The miss therefore comes with the kept
modules and lies in the ECO stage or its comparison, not in the spares. It was not pursued here and
stays open.

Not run or open
---------------

- The slice's sign-off ``electrical`` group failed on ``port_buffers``: ``scan_out[0]`` shares its
  net with logic, because chain 0 now ends on ``u_regs/flushes[10]``, which also drives gates. SP1's
  slice has the same kind of net on ``scan_out[3]`` (read from its DEF, sign-off not run), so the
  chain ends decide it, not the spares. The slice has no scan output buffer like the top's.
- The ECO stage clears dont_touch on every cell at its end, so the spares of ``eco1``'s database are
  no longer dont_touch. A change built on that database must set it again.
- No full sign-off of either level ran, and no ``eco2`` layout exists to list.
