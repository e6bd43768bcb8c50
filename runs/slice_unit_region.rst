Grade slice: the pending-flush list in a region (runs G20 to G23)
==================================================================

The grade's slice of release 2.1 (G17) overflows in global routing before repair on 500 tracks, in
the gap between chunk banks 0 and 1 of the west column (144 tracks) and in the strip under bank 1
(352). Four runs with soft placement blockages over the gaps (G12, G13, G18, G19) moved the
congestion from one gap to the other. Run G20 treats the cause instead: which cells' nets cross the
column.

Cause
-----

We read G17's placement by unit. The pending-flush list (712 um2, a third of the slice's cell area)
lay across the west bank column: 571 um2 of it west of the column, 46 um2 within the column's width
and 79 um2 in the walk channel, so its own nets crossed the column. In the overflowing gcells of the
gap, most crossing nets were the list's own and then QA's, whose pins face the column. The strip
under bank 1 carried the west port logic (dequeue and request buffer nets, ``desc_data`` and
``link_*``, the link inputs' hold buffers and clock nets).

Tries at global route
---------------------

Each try rebuilt the slice from its macro placement in a scratch copy of G17's build (``PNR_THREADS=8``)
and was read at global route. Timing is the flow's own (worst setup at SS, hold at FF). The rerun of
G17 gave its 500 tracks and +35.4 ps again.

======================================================  ========  ==========  =================
Try                                                     Overflow  Setup (ps)  Hold buffers (grt)
======================================================  ========  ==========  =================
G17 as released                                         500       +35.4       345
Lower banks 48 nm higher (gap 10.952 um)                68        +42.5       533
Lower banks 48 nm lower (gap 11.048 um)                 185       +31.9       389
Gap 9 um                                                898       +25.5       466
List held west of the column and beside QA              649       -11.4       367
List held south of QA, west of the column (G20)         36        +36.3       586
The same, box 20.5 x 47.0 um                            20        +2.3        550
The same, box snapped to rows and sites                 54        +9.8        697
The same, gap 11.048 um                                 119       +32.2       867
List held east of the east column                       15        +4.2        483
======================================================  ========  ==========  =================

Moving the lower banks by one step of their pin grid took the overflow from 500 to 68 or 185, so
G17's plan stands on an edge. Every try that held the list off the column stayed at 15 to 119
tracks, but its setup at global route ranged from +2.3 to +36.3 ps with the placement, against +25
to +42 ps without the region. Most of the low figures are ``scan_en`` paths into the packed list's
clock gates; some are functional (+11.0 ps at a walker register).

G20 routed and signed off by parts
----------------------------------

G20 holds the list's 4,004 cells in the box (1.08, 1.08) to (20.9, 48.5) um, south of QA and west
of the west column, inside both macros' halos, by a group region created after macro placement;
other cells and repair buffers may share it. The macros, gaps, outline and pins are G17's. Both
levels were built in the project's build (``PNR_THREADS=12``, 3 min 48 s) and checked with
``signoff run ... --only timing`` and the own checks.

.. code-block:: text

   FAIL  clocks       7 of 10 items passed, 136 s
           fail port_skew/func/SS/clk: 0.052186 ns (at most 0.05), u_flush_list/g_entry[14].entry_queue[1]$_SDFF_PP0_/CLK at 0.2499, mean 0.1977; 11 of 2740 port registers over
           fail slew/func/TT: 67.368 ps (at most 60), u_flush_list/first_of_pair[162]$_SDFFE_PP0P_/CLK; 32 of 2751 pins over
   figures: period_ns=1 setup_slack_ns=0.063979 hold_slack_ns=0.010333 timed_endpoints=12110 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL voq_slice_g1000 (not signed off): 7 passed; failed: clocks; ...

======================================  ================  ================
Figure                                  G17 (R8r)         G20
======================================  ================  ================
Overflow before repair, slice and top   500, 131          36, 137
Slice setup / hold (sign-off timing)    +74.3 / +10.9     +64.0 / +10.3
Slice clocks                            pass              port skew 52.2 ps, clock slew 67.4 ps
Top setup / hold (sign-off timing)      +122.0 / +10.9    +42.6 / +13.5
Flat hold at FF, functional             +10.4             -0.6
Least port budget margin                80.8              27.9 (``ret_ready``)
Hold buffers, routed slice              352               601
======================================  ================  ================

The slice's clock checks failed at the list's registers: 11 of its port registers arrive up to 52
ps after the port registers' mean (249.9 against 197.7 ps), and one leaf of the order matrix's gated
tree, 32 registers within 6.6 by 5.7 um, reaches 67 ps of slew at TT. Both come from the region.
The box holds the list's 712 um2 in 940 um2 (76%, against the placement density of 62%), and the
detailed placer keeps every cell outside the region's group out of the box. At the clock tree stage
the box held 4,103 of the list's cells and 126 other cells, all 126 of them repair buffers that the
repair had put into the group, and no cell outside the group. So all 30 leaf buffers of the list's
gated clock nets stand outside the box. The failing leaf's BUFx12 stands 12 um east of its
registers, and the leaf of the late port register (a BUFx4) stands above the box, 8.7 um east and
5.4 um north of the nearest of its eight registers. The top rebuilt on G20's views lost 80 ps of
setup and left ``ret_ready`` 27.9 ps of its budget, and flat timing missed hold at FF by 0.6 ps from
``link_data[5]`` to the top's link steering register. G20 was
therefore not kept: G17's layouts, which release 2.1 signed off, stand, and the region is not in
the flow. The builds were not kept beyond the figures above.

G21: the region for global placement alone
------------------------------------------

G21 keeps G20's region for global placement and removes the region and its group before the first
repair, so that legalization, the clock tree, the repairs and the spare cells start from the global
placement with no region (``PRE_RESIZE_TCL``). The list stays where global placement put it, and
its clock buffers may stand among its registers. Both levels were built in a scratch copy of G17's
build from the macro stage (``PNR_THREADS=12``, 3 min 50 s) and checked with ``signoff run ...
--only timing`` and the own checks below. ``make g1000-walk-loop`` did not run, since the scratch
build held no routed eco2 slice to compare with.

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 116 s
           pass port_skew/func/SS/clk: 0.011849 ns (at most 0.05), ... 0 of 2740 port registers over
           pass slew/func/TT: 23.251 ps (at most 60), u_flush_list/first_of_pair[292]$_SDFFE_PP0P_/CLK; 0 of 2751 pins over
   figures: period_ns=1 setup_slack_ns=0.062946 hold_slack_ns=0.011831 timed_endpoints=12110 exceptions=2 excepted_endpoints=0
   THIN ``desc_valid``: top side 634.9 ps at u_slice_3/desc_valid slow keeps 35.1 ps of budget 670 ps, less than 40 ps

======================================  ================  ================  ================
Figure                                  G17 (R8r)         G20               G21
======================================  ================  ================  ================
Overflow before repair, slice and top   500, 131          36, 137           37, 242
Slice setup / hold (sign-off timing)    +74.3 / +10.9     +64.0 / +10.3     +62.9 / +11.8
Slice port skew, clock slew at TT       pass              52.2, 67.4 ps     11.8, 23.3 ps
Top setup / hold (sign-off timing)      +122.0 / +10.9    +42.6 / +13.5     +80.8 / +1.1
Flat setup / hold, functional           +78.0 / +10.4     +63.0 / -0.6      +62.0 / +8.2
Least port budget margin                80.8              27.9              35.1 (``desc_valid``)
Hold buffers, routed slice              352               601               585
======================================  ================  ================  ================

The slice is what the region was for: 37 tracks of overflow before repair, and its clock checks
pass with 11.8 ps of port skew and 23.3 ps of slew. The top rebuilt on its views is not. Its hold at
FF fell to +1.1 ps, on the same input path as G20's flat miss (``link_data[1]`` to
``u_link_steer.skid_data[1]``): the input's time is taken at the register nearest the mean clock
arrival, which is ``u_cell_bus.east_stage[244]`` in G21 and ``u_desc_merge.skid_data[11]`` in G17,
and the link steering register's gated clock arrives 21 ps after it. The top's hold repair, which
aims at 15 ps, saw that skew wrongly. Timed at FF on G21's top with the flow's own constraints, the
path had +21.7 ps on global routes, with the gated clock 3.5 ps after the reference register, and
+3.1 ps on the flow's extraction of the routed top, with it 19.7 ps after (+2.2 ps on the
sign-off's extraction, the flow's reference register ``u_drop_merge.valid[2]`` arriving within 1.2
ps of the sign-off's). The estimate of the gated clock branches on global routes is what the repair
trusted; a hold repair on the routed top would not depend on it. ``desc_valid`` keeps 35.1 ps of
its budget, its top side 79.8 ps longer than in G17 (555.1 ps), and flat hold at FF is +8.2 ps at
``deq_req_queue[1]``. The top's overflow before repair rose to 242 tracks. None of these paths is
in the slice, and the top's own plan is G17's, so they follow from the top's placement and repair
on the new slice views, as G20's top moved by 80 ps of setup. G21 was not kept, since three of the
grade's aims that G17 meets (hold at FF of 10 ps at both levels, 40 ps on every budget group, top
overflow under 150) fail on it, and ``make g1000-check-port-budgets`` fails. The change, the region released before the first repair, is the
fix for the slice's part, and the top's part stays open with the slice's overflow.

G22: hold repaired again on the routed top
------------------------------------------

G22 keeps G21's slice and adds to the grade's top a hold repair on the extraction of its detailed
routes, in the detailed routing stage after the router (``POST_DETAIL_ROUTE_TCL``, at the top's
hold margin of 15 ps), with only the nets of new or resized cells routed again. It was built from
G21's top at global routing in the same scratch build (``PNR_THREADS=4``, 34 s). On the extraction
the top started at +3.07 ps of hold at FF with 217 endpoints under the margin; the repair inserted
579 hold buffers and resized other cells, 2,150 cells in all, and the router rerouted 2,285 nets
with no violation. The flow then read +14.95 ps of hold and +79.04 ps of setup.

========================================  ================  ================  ================
Figure                                    G17 (R8r)         G21               G22
========================================  ================  ================  ================
Top setup / hold (sign-off timing)        +122.0 / +10.9    +80.8 / +1.1      +80.8 / +14.5
Flat hold at FF, functional               +10.4             +8.2              +12.9
Least port budget margin                  80.8              35.1              35.0 (``desc_valid``)
Overflow before repair, slice and top     500, 131          37, 242           37, 242
========================================  ================  ================  ================

The routed repair closes the top's hold and flat hold. ``desc_valid`` still keeps 35.0 ps of its
budget, so ``make g1000-check-port-budgets`` fails, and the top's overflow is G21's. The top's
repair on global routes ended with 34 ends short of the port budget guard's figures, the worst at
``u_slice_1/ret_ready`` by 41.2 ps, while the sign-off's check gives ``ret_ready`` 68.3 ps of
margin (a top side of 111.7 ps against 180): the guard's figure puts that top side at 171.2 ps, some
60 ps above the check's, and the repair, which goes by the worst end, stopped there with
``desc_valid`` among the ends it did not close. G22 was not kept either. What it leaves to do: the
guard's figure for input pins, or slice budgets taken again by the rule from G22's top (which
would give ``desc_valid`` 700 ps), and the top's overflow, which lies at the spine's centre as
release 1.2's 900 MHz top's does.

G23: setup and hold repaired on the routed top, and its record R10r
-------------------------------------------------------------------

Timed on G22's routed top with the flow's extraction and the guard's annotations, ``ret_ready``
kept +13.1 ps of the guard's figure, while on global routes it had read -41.2 ps: the return merge's
launch clock (363 ps on the routes) came out later on the estimated tree. ``desc_valid`` read -28.3
ps to the descriptor merge's ready register, an end that the repair on global routes had not
reached. G23 therefore sources the guard in the repair after routing and repairs setup under it
before hold (``flow/scripts/top_route_repair.tcl``). On the extraction the top started at -40.16 ps
against the guard (88 ends) and +3.07 ps of hold; setup repair resized 73 cells to +0.21 ps, hold
repair inserted 579 buffers and resized 1,571 cells to +15.03 ps, and the router rerouted 2,422
nets with no violation, ending at -0.65 ps against the guard and +14.97 ps of hold.

The flow was committed as 4497ab1 and the grade rebuilt in the project's build (``PNR_THREADS=12``,
2 min 23 s for both levels; the slice gives G21's figures, and the top's repair after routing
the same figures as with 4 threads). On that build ``make check-handoff-g1000`` failed in the
flow's mode, where ``scan_en`` is free: flat timing gave ``scan_en`` a setup figure of 482.00 ps
and the top's model 514.33 ps (+32.33 ps, beyond the 8 ps allowed) at the slow and fast corners.
The hold repair had resized a buffer of the scan enable's tree to HB1xp67 (65 ps), on a max-delay
path to the ring node's scan flops that the model does not carry as flat timing has it. Since
``scan_en`` is held in both sign-off modes, the repair now keeps the 246 buffers and inverters of
that tree out of its reach (7d1de82); the rebuilt top read the same repair figures (-40.16 to -0.66 ps against
the guard, +3.07 to +14.97 ps of hold), and the check passed in every corner and mode. Run R10r is ``signoff run signoff/voq_top_g1000.toml -j 8
--record`` on that top and ``signoff run signoff/voq_slice_g1000.toml -j 8 --record`` on the slice
(run twice, since a first top record on the earlier top was superseded):

.. code-block:: text

   SIGNOFF PASS voq_slice_g1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=2251.3 wire_length_um=1.0717e+05 power_mw=16.533 period_ns=1
            setup_slack_ns=0.062946 hold_slack_ns=0.011831 timed_endpoints=12110 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS voq_top_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=2537.7 wire_length_um=5.5746e+05 power_mw=147.9 period_ns=1
            setup_slack_ns=0.07973 hold_slack_ns=0.014089 timed_endpoints=12739 exceptions=13 excepted_endpoints=1064 max_delays_ns=15

==========================================  ================  ================
Figure                                      G17 (R8r)         G23 (R10r)
==========================================  ================  ================
Overflow before repair, slice and top       500, 131          37, 242
Slice setup / hold                          +74.3 / +10.9     +62.9 / +11.8
Top setup / hold                            +122.0 / +10.9    +79.7 / +14.1
Flat setup / hold, functional               +78.0 / +10.4     +62.0 / +12.9
Least port budget margin                    80.8              63.7 (``desc_valid``)
Hold buffers, routed slice                  352               585
Walk loop (read enable)                     +178.1            +157.8
Power, slice and top (mW)                   16.52, 147.44     16.53, 147.90
Static drop, slice and top                  0.278%, 0.565%    0.231%, 0.548%
Slice placed (cells and macros)             53.65%            53.62%
SLVT share, slice and top                   9.25%, 0.46%      9.91%, 1.23%
==========================================  ================  ================

The worst paths of R10r: the slice's setup from ``link_valid`` to the request buffer's link clock
gate, its hold from ``scan_in[3]`` to ``u_credit.pending[99]``; the top's setup from
``deq_req_valid`` to the dequeue steer's ready register and its hold from ``cell_in[354]`` to the west
cell bus stage. Coverage and mutants are those of the unchanged RTL: 99.6% of lines and 98.8% of
branches in the slice, 99.4% and 98.3% in the top; mutants 90% and 95% in the slice, 96.7% and 95%
in the top, with the same survivors. The own checks of the grade passed on these layouts (flat
timing, port budgets, hold buffers, walk loop, scan shift at both levels, SLVT shares, spare cells,
clock arrivals, SRAM clock energy, exceptions, same site and its faults, the credit walk bench and
the hand-off views' checks). The six SRAMs of
a slice draw 1.970 mW (1.193 mW internal) and their clock gates 0.017 mW; the top's own cells
15.64 mW.

The slice's overflow is 37 tracks, under the 150 aimed at. The top's is 242, over it; its map
(``runs/voq_top_g1000_congestion.png``) has 193 of its 199 congested gcells (235 tracks) between
slices, in the spine along the slices' edges at their pin groups, at most 3 tracks over in any one,
where the top's trees turn from the spine into the pin groups as on G11's and G17's tops. G23 is
the grade's layout from commit 7d1de82 on; no release run has built it yet.

