Slice: first clock tree and routing
===================================

The slice was taken from placement through the clock tree and global routing several times, and
each result was judged at global routing before detailed routing. Every run used the same settings
but the one change named below.

Clock tree
----------

The SRAMs' clock pins leave the clock net before the tree is built and are joined again after it
(``pre_cts.tcl``, ``post_cts.tcl``), so that the SRAMs are clocked with the registers and not by a
macro tree of their own. At first each SRAM joined the nearest register leaf net. Its two clock pins
load 50 fF, about twice a register leaf, and the SRAMs came late: at the slow corner QB's write clock
arrived at 264.6 ps against 151.0 ps at the register that launches into it. 725 paths into the SRAMs
missed hold at the fast corner, by up to 66 ps, and took 1,122 hold buffers (16 pending-flush
entries). Each SRAM now has a leaf buffer of its own (BUFx12), fed from the net that feeds its
nearest register leaf, and the same netlist took 774 hold buffers. In the final slice the SRAM clock
pins' late arrival at the slow corner is 221 to 236 ps against a register mean of 192.5 ps, and their
early arrival at the fast corner 110 to 121 ps against a mean of 111.1 ps.

The tree's insertion delay, the registers' mean clock arrival, is written to
``reports/.../4_cts_clock.txt`` and, from the routed slice with extracted wires, beside each timing
view (``views/voq_slice_CORNER.clock``):

=========  =========================  ===========================
Corner     After the tree (ps)        Routed and extracted (ps)
=========  =========================  ===========================
Slow       192.5                      176.1
Typical                               130.0
Fast       111.1                      103.6
=========  =========================  ===========================

SRAM pins off the routing tracks
--------------------------------

The first global routing stopped before it began: the router found no way into 710 SRAM pins. The
SRAMs' bottoms stood on row boundaries (1.08 um plus multiples of 0.27 um), which put their M4 pins
between the M4 tracks (0.012 um plus multiples of 0.048 um). ``slice_macros.tcl`` now places every
SRAM bottom on a multiple of 0.048 um, where the pins lie on tracks. The excerpt of the router's
message is in ``tools/log_excerpts.rst``.

Congestion between the bank columns
-----------------------------------

With the pins on tracks and the list at 32 entries, the slice grew to 83.8 x 83.2 um and global
routing overflowed on 3,659 tracks. Almost all of it was horizontal, in the corner where the lower
east bank (CB3) meets the bottom strip:

=================  ===================  ===========
Region (x, y um)   Direction            Overflow
=================  ===================  ===========
50-60, 0-10        horizontal           1,269
50-60, 10-20       horizontal           666
60-70, 0-10        horizontal           419
60-70, 10-20       horizontal           186
=================  ===================  ===========

The stacked banks form two walls, 67 um of the 81 um core height, between the walk channel and the
two sides of the slice. All wires between the east side (credits, returns, drop reports, and part
of the pending-flush list, which the placer put there) and the channel had to pass under the
lower bank, through a strip 13.8 um high. We opened a gap between the stacked banks, so that the
upper half of each side reaches the channel directly (``SLICE_BANK_GAP``). The capacity across a
wall stays the same, but each wire takes the nearer opening, and the strip under the banks no longer
carries them all.

=====================  ===============  ====================  ======================  ==========
Bank gap (um)          Overflow         Die above capacity    Wire demand (tracks)    Tightest
=====================  ===============  ====================  ======================  ==========
0                      3,659            12.6%                 261,316                 145%
6                      931              2.3%                  181,172                 133%
9                      72               1.9%                  184,008                 110%
=====================  ===============  ====================  ======================  ==========

At 9 um the remaining overflow lies at the gap's mouths beside the bank pins. Detailed routing then
finished with no violation, in under half a minute.

Results
-------

Timing after routing is the sign-off command's, with extracted wires (``slice_signoff_1.rst``).

=================================  =============
Figure                             Value
=================================  =============
Hold buffers, tree stage           980
Hold buffers, global routing       321
Setup slack at global routing      +20.7 ps
Router violations                  0
Cells placed (with buffers)        15,518
Standard-cell area                 2,234.1 um2
Utilization of the core            60.0%
SLVT share of cells                1.4%
=================================  =============

The 1,301 hold buffers are close to the plan's estimate of about 1,000 for three buffers on each
flop-driven SRAM input.
