SRAM clock gating and its clock tree
====================================

Release 1.0's slice drew 44.2 mW on the sustained workload, 29.0 mW of it the clock energy that the
SRAMs' Liberty charges on every edge of ``rclk`` and ``wclk``. Each SRAM port's clock now passes a
clock gate (``voq_sram_2p``). The runs below built the gated slice from commit 38f2b83 on, each
from the placement of the one before unless it says otherwise. Hold buffer counts come from the
repair's own lines in the stage logs up to the tree (CTS) and from ``make hold-buffers-slice`` on the
routed DEF (routed). Arrivals are at SS, late, against the registers' mean.

Gates on the tree
-----------------

=====  ==========================================  ===================  =========  ===========
Run    Gates                                       SRAM pins            Registers  Hold bufs
=====  ==========================================  ===================  =========  ===========
C1     ICGx4, each joined two buffer levels above  174.5 to 209.2 ps    184.6 ps   864 (CTS)
       the nearest register leaf
C2     ICGx8DC, each joined from the leaf upward   150.4 to 215.6 ps    196.8 ps   951 (CTS)
       until its pin arrives before the mean
C3     left on the clock net: the tree builder     180.6 to 215.2 ps    219.2 ps   727 (CTS)
       clocks each gate at a leaf and buffers its
       output
C4     ICGx8DC, each joined one level above the    213.7 to 269.6 ps    207.3 ps   777 (CTS)
       nearest leaf, placed by its macro pin
C5     as C4, with a BUFx4 for each SRAM's two     160.0 to 203.0 ps    217.4 ps   873 (routed)
       gates, fed from the net at which both pins
       arrive before the mean
=====  ==========================================  ===================  =========  ===========

- C1 put ten gates on one net two levels up (``clknet_2_0__f_clk``, 42.5 fF, 57 ps of slew), whose
  load made the later gates arrive late. The ICGx4 took 59 to 87 ps to drive the macro's 25 fF.
- C2 climbed from each gate's nearest leaf until the pin was in time, but the gates' long wires on
  the upper nets made the whole tree 12 ps later (184.6 to 196.8 ps), and the last gates on those
  nets ended late again.
- C3 is what the tree builder does with the gates left on the net. It put a BUFx12 after each gate,
  two cell delays, and deepened every other branch to match: skew 65.2 ps against 22.9 ps.
- C4's gates, one level up, were placed by the global placer away from their pins, and the wire
  from each gate to its macro took 32 to 44 ps. Placing them by the pins moved the same delay to
  their clock inputs.
- C5 keeps each SRAM's two gates by its clock pins and gives them one buffer, so the upper nets see
  one input pin. On the routed slice the SRAM pins were 32 to 71 ps ahead of the registers at SS and
  19 to 41 ps at FF (``make clock-arrivals-slice``). 873 hold buffers were still 173 over the limit,
  and the count showed why: 621 of them fed scan inputs, on 525 pins, and 33 the SRAMs.

Scan chains walked by clock arrival
-----------------------------------

A chain stitched by place shifts between registers of different leaves, and a capturing register
clocked later than the launching one by more than its clock-to-output needs hold buffers. Run C6 kept
every chain's registers and ports and walked each chain again after the tree, leaf by leaf, latest
leaf first. The hold buffers fell from 873 to 298, those on scan inputs from 621 to 56.

The design reading (G2, G3 of the design review) then found that the hold buffer cells HB1xp67 to
HB4xp67, which C1 to C6 had freed for repair, also took 225 of the 240 port buffers, 30 ps on each
slice output, and that the leaves were ranked by the slow corner's late arrival while hold is closed
at the fast corner. The cells are barred again and the leaves ranked by the fast corner's early
arrival (commit 68a75a4). On the released layout (run R3r below) the slice has 241 hold buffers: 36
on scan inputs, 23 on SRAM inputs, 83 on flop data inputs, 62 at ports, the rest through logic.

Walk loop
---------

``make walk-loop`` times the loop at SS on the routed slice, from a bank's read clock to the next
bank's read address, read enable and read clock gate enable.

==============================  =================  ==================
Endpoint                        Release 1.0 (S6)   Release 1.1 (R3r)
==============================  =================  ==================
Read address                    +455.4 ps          +396.5 ps
Read enable                     +221.2 ps          +290.3 ps
Read clock gate enable          none               +383.3 ps
==============================  =================  ==================

ECO 1 on the gated base
-----------------------

The ECO stage (``make eco1-layout``) on C6 ended at -91.4 ps (run EC4), worst at the QA read clock
gate's enable, from ``u_walker.state[3]`` through the copied ``deq_grant``. The ECO puts the walk's
request ahead of the dequeue's grant, whose refusal holds every QA and QB read in the same cycle.
With the gates on the exact read enables, that enable ended at a gate clocked a gate delay ahead of
its macro, with 95 ps of setup. Release 1.0 captured the same path at the late macro pin with 55 ps.
The stage may add and size only its own cells, so it cannot shorten the old part of the path. The
stage's own figures, in ps:

=====  ==============================================  =======  =======  =======
Run    Base                                            Before   Placed   After
=====  ==============================================  =======  =======  =======
EC4    C6                                              +33.5    -137.9   -91.4
EC5    ICGx5, cells barred, SRAMs up to 15 ps after    +44.6    -160.4   -96.7
       the mean
EC6    as EC5, with the SRAM and gate checks derated   -60.5    -159.2   -131.3
       in the flow
EC7    C6 placement, 150 ps of setup margin from the   +89.9    -41.8    +59.8
       tree on
EC8    150 ps of setup margin from the floorplan on    +129.1   -153.3   -69.6
EC9    C6 placement, walker paths timed 150 ps short   +73.8    -128.5   -49.7
EC10   as EC8 with ICGx5                               +117.3   -125.1   -54.6
EC11   EC10 with the stage free to buffer old nets     +117.3   -125.1   -54.8
EC12   read gates on requests, address selects         +73.8    -15.1    +13.0
       without hold
EC13   EC12 on the budgets set from PB5                +46.6    n/a      +36.1
EC14   EC12 on the budgets set from PB6                +34.4    n/a      -134.4
EC15   EC14, walker to bank read pins 200 ps short     +26.5    n/a      +26.4
       from the floorplan on
EC16   EC14, the same from the tree on                 +38.3    n/a      +19.2
=====  ==============================================  =======  =======  =======

EC5 to EC11 moved the base and the stage's room but left the cause. EC7 closed only by chance: the same
margin applied from the floorplan on (EC8) ended at -69.6 ps, since a different placement left the
walker's request decode as slow as before (OR3x2 at 85.8 ps, OA211x2 at 119.9 ps on 19 fF). EC12
removed the cause from the gate enables and the QA and QB address selects (commit 06b5195). The read
clock gates open on their port's requests, which cover the read enable, and no read issues under
the dequeue's hold, so the address selects leave it out. EC14 showed that the walker's request decode
was still left to chance, and EC16 gives it 200 ps of headroom in the base flow once the tree stands
(``SLICE_ECO_HEADROOM``). In EC15 the same constraint, read at the floorplan, named scan flops that
the swap then replaced, and the flow dropped it with a warning. EC16 is the released base.
