ECO 1: walk priority in the bank arbiter
========================================

In ``base`` the bank arbiter gives a bank's read port to dequeue fetch whenever both units ask for
it, so a run of dequeues to one bank holds the flush walker off for as long as it lasts. ``eco1``
lets a walk that has lost its bank four cycles in a row win the fifth. The change lies entirely
inside ``voq_bank_arbiter`` and leaves its ports and the rest of the slice as they are.

The change
----------

Each bank has a 3-bit count of the walk's consecutive losses on that bank, which makes 12 flops per
slice. The count of a bank rises in every cycle in which the walker asks for that bank and dequeue
fetch gets it. It returns to 0 when the walk wins the bank or asks for no read of it. At four, a
dequeue read of the same bank is refused in the next cycle and the walk reads. The refused dequeue
holds its read for the cycle through the hold path that ``base`` already uses for same-entry
refusals, and wins in the following cycle.

A read of the entry that the linker writes in the same cycle is still refused for either unit. The
count does not rise in such a cycle, so it stops at four. To keep the walk loop short, the count is
selected by the dequeue's bank, which is known earlier than the walk's, and a same-entry refusal of
the walk is not looked at when the dequeue is refused. If a walk at four were refused for its entry,
both reads would wait for one cycle. The walker reads the last chunk of its queue only while no link
of that queue is in flight, so we do not expect this case to occur.

Under a dequeue every cycle to the walked bank the walk therefore reads at least once every five
cycles, and a 32-chunk flush takes at most 160 cycles of walking. In ``base`` such a walk reads only
in cycles that the dequeue stream leaves free.

Size
----

The patched arbiter and the frozen one were synthesized alone by the project's synthesis script with
a 1111.1 ps clock and no port budgets, and again as part of the slice by the frozen design's call
(the netlists of release 1.0's runs S6 and EC2, and those of R3r). Gates are the cells other than
flops. The arbiter's RTL and the patch did not change in release 1.1, so the synthesis alone was not
run again.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Netlist
     - Cells
     - Flops
     - Gates
     - Area (um2)
   * - Arbiter alone, ``base``
     - 215
     - 4
     - 211
     - 26.7
   * - Arbiter alone, ``eco1``
     - 264
     - 16
     - 248
     - 34.1
   * - Arbiter in the slice, ``base``
     - 229
     - 4
     - 225
     -
   * - Arbiter in the slice, ``eco1``
     - 283
     - 16
     - 267
     -
   * - Arbiter in the slice, ``base``, R3r
     - 234
     - 4
     - 230
     -
   * - Arbiter in the slice, ``eco1``, R3r
     - 280
     - 16
     - 264
     -

The change adds 12 flops and 37 gates alone, 12 flops and 42 gates in release 1.0's slice and 12
flops and 34 gates in that of R3r, against the specification's limits of 12 flops and 80 gates. The
whole slice went from 12,549 to 12,590 cells in R3r (figure ``synth_cells`` of the two slice
sign-offs, 12,496 to 12,428 in S7s and EC2s), because synthesis also mapped other logic differently.
The layout script takes only the arbiter's changed cones, so that difference does not reach the
routed slice.

On release 1.0's synthesized netlists the walk loop from a bank's read clock to the banks' read
enable and address pins arrived at 616 ps in the ``base`` slice and at 698 ps in the ``eco1`` one,
against 1,026 ps required (328 ps of slack). Both were timed with the slice's functional
constraints, ideal clocks and no wires, and both worst paths ended at ``u_bank2.u_macro/ren_in``.
The specification keeps 60 ps on this loop for one added gate level. In the synthesized slice the
walk's bank now reaches the address select, which puts seven gate levels behind the walker's chunk
select where ``base`` has two. In the routed ``eco1`` slice of R3r the loop keeps 153.9 ps of slack
against 290.3 ps in ``base`` (run EC16, see Layout below), and in release 1.0 it kept 122.8 against
221.2 ps (EC2 and S6).

In the routed slice we count the change with ``make eco1-size`` (``scripts/eco_size.tcl``), here on
the layouts of R3r, whose ECO stage is run EC16. It compares the cell names and masters of the
routed ``base`` and ``eco1`` DEFs and netlists, which must agree with each other, and leaves taps
and fill out. A buffer counts as a repair buffer only if timing repair made it (``SOURCE TIMING`` in
the DEF), and as a hold buffer if hold repair named it. Both counts must equal those that the layout
stage's log reports, or the check fails.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Cells of the routed ``eco1`` slice against ``base``
     - R3r
     - EC2
   * - Flops added
     - 12
     - 12
   * - Logic gates added
     - 137
     - 142
   * - Setup buffers added
     - 0
     - 14
   * - Hold buffers added
     - 10
     - 20
   * - Logic gates removed
     - 89
     - 95
   * - Net logic gates (added less removed)
     - 48
     - 47
   * - Net gates and buffers
     - 58
     - 81

We hold the net logic gates under 80, and the flops to 12. The script replaces every changed cone
whole, so in R3r 137 gates come in where 89 go, and only the difference is logic that the counters
add. The synthesis comparison above counts the same way and gives 34 on R3r's netlists. The 10
buffers come from hold repair, not from the function, and count against the 400 cells of the ECO
budget. Counted with them, the change is 58 gates in R3r. In release 1.0 it was 81 (EC2), one over
80, with 14 setup buffers that R3r does not need. The check fails at a net of 80 gates or more, or of more than 12 flops (until release 1.2 it passed at
exactly 80 gates, where the specification asks for fewer). We saw it fail on release 1.0's routed layouts with a limit of 46 gates
(``make eco1-size ECO1_GATE_LIMIT=46``, net gates 47), on the case in ``tests/cases/eco1_size``
with 13 new flops, on a log that names no hold buffer, and on a DEF whose cells the netlist lacks.

The sign-off command tells flops from gates only in the synthesized netlist (figure ``registers`` of
its ``size`` group), and counts cells added and removed in the layout (``frozen`` group) without
telling buffers from logic. ``signoff/voq_slice_eco1.toml`` therefore holds the flops and only
records the net cells:

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Goal
     - Value
     - Bound
     - Read
   * - ``eco_cells``
     - ``cells_added + cells_moved``
     - 400
     - 170
   * - ``registers``
     - ``registers``
     - 2,740
     - 2,740
   * - ``eco_flops``
     - ``registers - 2728``
     - 12
     - 12
   * - ``eco_net_cells``
     - ``cells_added - cells_removed - (registers - 2728)``
     - none
     - 64

The base slice counts 2,728 registers since the scanner carries the pending-credit bit through its
two stages (2,726 before). The figures were read by the full sign-off of ``voq_slice_eco1`` in the
record run R11r. R3r read 159 cells, 2,738 registers, 12 flops and a net of 58 against bounds
counted from 2,726. In
release 1.0 they were read by
``signoff run signoff/voq_slice_eco1.toml --only size,placement,frozen,goals`` (run EC2g, 188 cells
and a net of 81), since the whole sign-off EC2s predated the two new goals. Without ``size`` the
goals on ``registers`` have no figure and fail.

Applying the change
-------------------

The frozen design's RTL, testbench and scripts stay as they are, so ``make`` still rebuilds the
``base`` database. The RTL change is the patch ``eco/eco1.patch`` and the testbench addition is
``eco/eco1_tb.patch``. Both are applied with ``patch -p1`` to copies, and a patch that does not apply
without fuzz stops the build.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Result
   * - ``eco1-rtl``
     - ``rtl/`` copied to ``build/eco1/rtl`` and patched
   * - ``eco1-tb``
     - ``tb/`` copied to ``build/eco1/tb`` and patched
   * - ``eco1-bench``
     - every run of the testbench and the added run, on the patched RTL
   * - ``eco1-bench-base``
     - the added run on the ``base`` RTL, which passes only if that run fails there on the walk's
       bound
   * - ``eco1-synth``
     - the ``eco1`` slice netlist in ``build/eco1/voq_slice/synth``
   * - ``eco1-equiv``
     - equivalence of that netlist to the patched RTL, with ``scan_en`` held at 0
   * - ``eco1-layout``
     - the changed slice in ``build/eco1/voq_slice/final``, made from the routed ``base`` slice by
       ``eco/eco1_layout.tcl``, whose record is ``eco1_layout.txt`` in the stage's reports folder
   * - ``eco1-views``
     - the changed slice's abstract and timing views
   * - ``eco1-equiv-layout``
     - equivalence of the routed ``eco1`` netlist to the patched RTL, with ``scan_en`` held at 0

Layout
------

The layout change is a script on the routed ``base`` slice. Macros, the clock tree, the pins, the
outline and the top level stay as they are, and every cell of the base stays locked for the whole
run. The script works in these steps:

- An output or register input of the arbiter is changed if its cone in the ``eco1`` netlist reads
  other inputs or registers or has another truth table. The cones of the 50 changed endpoints and the
  12 new flops are copied from that netlist (150 cells in EC16, 154 in EC2), and the old gates of
  the arbiter that no longer drive anything are removed. No cell outside the arbiter is removed (see
  Cells outside the arbiter below).
- The copies are placed at the mean of the pins that they reach and legalized. Each new flop joins
  the nearest register leaf of the tree, at most three to a leaf, which took four leaves in EC16
  and five in EC2.
- Each new flop goes into the chain and the place that add the least wire. The chains are then
  evened out to within one flop: where two chains' bands meet, flops change over to the neighbour
  at the least added wire.
- Repair sizes and buffers the copies on the global routes, and may change only new cells and the
  nets that reach their pins. The changed nets are then routed again. A second repair on the
  extracted wires pads hold on the new nets to the flow's 10 ps margin before the last route and
  the fill.

The first version of the script routed the copies at their synthesis sizes and repaired only after
routing. Setup then missed by 100.7 ps on 72 endpoints, all reached from the walk loop through
``deq_grant``: the linker's read registers, QA's read address, the scanner and the walker. The
compare of the walk's bank with the dequeue's makes ``deq_grant`` wait for the walker's chunk, which
it never did in ``base``. On the worst path the walk's bank arrived at 627 ps and took 228 ps through
four copied gates at synthesis sizes (an INVx1 with seven loads, AO32x1, AO221x1 and OA211x2), where
127 ps were left. The copies had also doubled the load on the walker's bank nets, whose old drivers
are an AO21x1 and an AO332x1. The upper bit went from 6 loads and 9.8 fF to 12 loads and 15 fF, and
once the copies had been resized it was the slowest stage left, at 135 ps with a 213 ps slew.
Placement was not the cause, since the wires into the copies on that path add under 3 ps each, and
the copied logic was right. Repair after routing only resized and stopped at -22.9 ps. Its hold
repair then added 114 buffers to bring old paths that met hold by 9 ps up to its 10 ps margin.

Repair now runs on the global routes first, twice, because the first call only sizes from the
large miss. The second buffers the walker's bank nets, so that each old driver sees the compare's
copies and one buffer that takes the other loads. The fill step had failed on an overlap of two old fill cells, one of which was no longer in
its place. In trials, repair and the legalization after it also shifted two old logic cells by one
and three sites, although dont_touch held them. The base cells are therefore locked throughout, and
the script stops if any of them is moved or resized.

The figures below come from the record of ``make eco1-layout`` (``eco1_layout.txt``) in runs EC1
and EC2 on release 1.0's base, and in run EC16, the stage inside R3r, on the base of release 1.1.
They are timed with the flow's constraints, at the slow corner for setup and the fast corner for
hold.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Figure
     - 1.0 ``base``
     - First script (EC1)
     - EC2
     - 1.1 ``base``
     - EC16
   * - Setup slack (ps)
     - 42.3
     - -100.7
     - 37.7
     - 38.3
     - 19.2
   * - Walk loop slack (ps)
     - 221.2
     - 59.2
     - 122.8
     - 290.3
     - 153.9
   * - Hold slack (ps)
     - 9.1
     - 9.0
     - 9.1
     - 0.2
     - 0.4
   * - Cells added / removed
     -
     - 268 / 95
     - 188 / 95
     -
     - 159 / 89
   * - Base cells resized / moved
     -
     - not counted
     - 0 / 0
     -
     - 0 / 0
   * - Chain lengths
     - 681, 682, 681, 682
     - 685, 685, 685, 683
     - 684, 685, 685, 684
     - 681, 682, 681, 682
     - 685, 685, 684, 684
   * - Most wire that one new flop adds to a chain
     -
     - 83.4 um
     - 1.7 um
     -
     - 2.5 um

The first script's timing is that of its routed layout before repair, since the script stopped at
the fill. In EC2 the worst path of the changed slice in the script's own timing ran from
``u_walker.start_occupied`` through the copied ``deq_grant`` to ``u_linker.read_chunk[4]``. Of the
188 added cells, 154 were copies, 14 setup buffers and 20 hold buffers. Nine flops of the base
changed chains, and each change shortened the chains' wire. 193 fill cells gave way to new cells and
222 new ones filled the gaps, which the frozen check does not count.

In EC16 the worst setup path ends at QB's read enable (``u_qb.u_macro/ren_in``), from the arbiter's
``walk_last_bank[0]`` through three of the change's copied gates. The stage's repair on the global
routes resized one cell on it, and the routed layout reads +19.2 ps. Of the 159 added cells, 149 are
copies and 10 are hold buffers, with no setup buffer. The stage reused four cells outside the
arbiter's old gates and dropped one copy (see below). 13 flops of the base changed chains when they
were evened out. 193 fill cells gave way to new cells and 186 new ones fill the gaps. The hold slack
of 0.2 ps is that of the base before the change, worst at
``u_request_buffer.g_slot[1].link_word[6]``, an input path that the stage may not change. Its hold
repair reports that it could not bring every endpoint to its margin, and the sign-off of the same
layout reads +5.1 ps of hold (see Verification). How the base came to this stage, with 200 ps of
headroom on the walker's paths from the tree on, is in the run record "SRAM clock gating and its clock tree" (runs EC4 to
EC16).

Cells outside the arbiter
-------------------------

Synthesis keeps the arbiter as a module with its own ports, but the layout is flat, and global
placement moves loads between nets of like function across the module's boundary. In the synthesized
base slice the inverter ``_16184_`` belongs to the slice and feeds the linker's gate ``_16185_``. In
the routed base of release 1.0 it is fed by the arbiter's ``_138_`` and drives only input B1 of the
arbiter's ``_278_``, which carries ``link_chunk[0]``, since global placement gave ``_16185_`` another
net of the same function. The change replaces ``_278_``, and the script of EC2 removed ``_16184_``
with it. The frozen check therefore needed ``_16184_`` as an exception, a name that the layout
chose and that a rebuilt base does not keep.

The layout stage now removes no cell outside the arbiter:

- The sweep of dead gates stops at a base cell outside the arbiter. If that cell drives nothing, its
  output function is traced in the layout back to the nets that carry the arbiter's inputs into its
  old gates and to the arbiter's registers, and compared by truth table with the nets that the
  copies read. The copies' pins on the matching net move to the cell's output, and a copy left
  without a load is dropped.
- A changed register input is cut ahead of any buffers outside the arbiter in front of the register,
  so that the copy drives them.
- The stage stops where no copy reads the function of such a cell. Before writing the database it
  also stops if a cell outside the arbiter is gone or if a base cell that drove a load drives none,
  so no dead logic is left.

In run EC3, on release 1.0's routed base and with its ``eco1`` netlist, ``_16184_`` now drives
the three pins of the copies that read ``link_chunk[0]`` (the copies of ``_196_``, ``_197_`` and
``_337_``). ``_138_`` stays, because it feeds ``_16184_``, so the arbiter loses 93 old gates instead
of 95. The copy of ``_196_`` inverts ``link_chunk[0]`` as ``_138_`` does, and we left that one
duplicate in place.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - EC2
     - EC3
   * - Setup slack (ps)
     - 37.7
     - 38.0
   * - Walk loop slack (ps)
     - 122.8
     - 119.7
   * - Hold slack (ps)
     - 9.1
     - 8.9
   * - Cells added / removed
     - 188 / 95
     - 190 / 93
   * - Cells outside the arbiter removed
     - 1
     - 0
   * - Net logic gates (``make eco1-size``)
     - 47
     - 49
   * - Hold buffers added
     - 20
     - 22
   * - Net gates and buffers
     - 81
     - 85

The worst hold path of EC3 is a scan shift path of the base, from ``u_walker.snapshot[7]`` to
``u_dequeue.write_busy``, whose clock leaf took three of the new flops (two in EC2, where the path
keeps 10.3 ps).

In EC3 the frozen check with ``u_bank_arbiter/*`` as its only exception passes all seven items, with
190 cells added, 93 removed, none resized or moved and 690 nets rerouted
(``signoff run signoff/voq_slice_eco1.toml --only frozen``). The same table fails on the ``eco1``
layout of release 1.0 (run R2) with ``fail placement: 1 changes: _16184_ (removed)``. The routed
``eco1`` netlist of EC3 was proved equivalent to the patched RTL (``make eco1-equiv-layout``), and a
scan shift through its four chains passes (``make eco1-scan-shift``).

On the base of release 1.1 (EC16) the stage removed 89 gates of the arbiter and none outside it, and
left no base cell that drove a load driving none. The copies read four cells outside the arbiter's
old gates whose functions they need, three inverters that repair had put on the walker's chunk bits
(``rebuffer1225``, ``rebuffer1228`` and ``rebuffer1236``, for ``walk_chunk[4]``, ``[8]`` and
``[5]``) and the inverter ``_16912_``. One copy left without a load was dropped (``eco1_201_``). The
frozen check of R3r, with the same single exception, passes all seven items with 159 cells added, 89
removed, none resized or moved and 534 nets rerouted, and no exception names a cell that did not
change.

``make eco1-layout-fault`` adds a buffer outside the arbiter in front of one input of an old gate,
as repair would, and runs the stage on that base. Where no copy reads the buffer's function, the
stage must stop rather than leave the buffer driving nothing. The pins tried are the inputs of gates
that the stage removed from the present base, on nets that another removed gate drives, in the order
of the stage's report. Where a copy does read the function, the stage reuses the buffer and
completes, and the next pin is tried. The target passes only if the stage stops with its message on
one of the first four, and fails on any other error. On release 1.1's base (run EC17) the first pin,
input A of ``u_bank_arbiter/_161_``, stopped the stage. With input A of ``_294_`` tried first, the
stage reused that buffer for the copies' net ``_021_`` and completed (setup +14.0 ps), and the next
pin stopped it.

On release 1.0's base the case named input B of ``_286_``, and the stage stopped there, where the
script of EC2 had removed the buffer without notice. We also ran the stage there on two other
altered bases. A buffer in front of input A1 of ``_278_`` was reused for the copies' inverse of
``link_chunk[0]``, and the copy of ``_196_`` was dropped. A buffer in front of the D input of
``deq_last_bank[0]`` stayed in place, driven by the copy.

Verification
------------

The testbench run ``walk_losses`` links a 28-chunk queue in one slice, the first 16 chunks in
bank 1 and the other 12 in bank 0, and fills eight young queues of the same slice with the rest of
bank 0. Once the walk's first chunk appears at a return port, the bench offers a dequeue of those
queues in every cycle. The walk crosses bank 1 unopposed while the dequeues reach the bank stage,
and then reads bank 0 against them. The run checks at the return ports that consecutive chunks from
bank 0 arrive at most five cycles apart, that some pair is exactly five apart, and that the span of
the 11 contested reads is no shorter than four lost cycles a read allow, given that the scanner
takes the queue tables at most once in eight cycles. It also fails if the dequeue stream pauses.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - RTL
     - Span of 11 reads
     - Longest gap
     - Verdict
   * - ``base``
     - 88 cycles
     - 8 cycles
     - fails on the gap
   * - ``eco1``
     - 46 cycles
     - 5 cycles
     - passes

Seeds 1 to 5 gave the same figures. The run also failed on three altered arbiters: a win after three
losses (longest gap 4), a win after five (gap 6), and a count that is not cleared when the walk wins
(11 reads in 22 cycles). The ten runs of the frozen testbench give the same verdicts and figures on
both revisions. At the time of these runs ``directed_b`` failed on both with the same errors, which
the change does not alter. In R3r, on the gated SRAM clocks of release 1.1, the sign-off's bench of
the ``eco1`` slice read the same ``eco1`` figures (11 reads over 46 cycles, longest gap 5), and
every run passed on both revisions, ``directed_b`` included. The ``base`` row was not run again in
R3r.

The ``eco1`` slice netlist from synthesis was proved equivalent to the patched RTL. The same check
with the ``base`` netlist in its place reports a difference at the banks' read enables, so it does
see the change.

The routed ``eco1`` netlist was proved equivalent to the patched RTL by ``make eco1-equiv-layout``,
in R3r too.

Sign-off uses ``signoff/voq_slice_eco1.toml`` with ``designs/voq_slice_eco1.json``. It includes the
slice's locked limits unchanged, names the patched RTL and testbench copies, and adds the run
``walk_losses`` to the bench. Its ``[frozen]`` table starts from the routed ``base`` slice and keeps
ports, pin shapes and order, outline, placement and the clock tree. Cells of ``u_bank_arbiter`` are
excepted, since the change replaces its gates and its new flops are new sinks on existing clock
leaves. The frozen check names those sinks by their flops. No other cell is excepted, because the
layout stage removes no cell outside the arbiter. The configuration's own targets are at most 400
cells added or moved and at most 2,740 registers, the 2,728 that the base slice's sign-off counts
and the twelve flops of the loss counts. The equivalence checks compare the routed ``eco1`` netlist with the
``eco1`` synthesis and with the patched RTL.

The full sign-off of the changed slice in R3r
(``signoff run signoff/voq_slice_eco1.toml -j 8 --record``) gives SIGNOFF PASS with 29 checks
passed. It reads a setup slack of +53.4 ps at the slow corner, on the path through the change from
``u_bank_arbiter/walk_last_bank[0]`` to QB's read enable (``u_qb.u_macro/ren_in``), and a hold slack
of +5.1 ps at the fast corner, on an input path of the base (+53.7 and +5.1 ps in the base slice's
own sign-off). The frozen check counts 159 cells added, 89 removed, none resized or moved and 534
nets rerouted, and no exception names a cell that did not change. The goals read 159 cells of 400,
2,738 registers of 2,738, 12 new flops of 12 and 16.04 mW of 22.0. The bench with ``walk_losses``
passes, mutants are caught at 28 of 30 and 19 of 20, and the static drop is 0.18%. In release 1.0
(EC2s) the same sign-off read +44.0 and +9.4 ps, both on paths of the base, with the change's worst
path third at +56.4 ps, and 188 cells added, 95 removed and 654 nets rerouted.

The top with eight changed slices has a configuration of its own, ``signoff/voq_top_eco1.toml``. Its
layout is the base top's, copied, and only its GDS is merged again with the changed slice's
(``make eco1-top``). It has no ``[frozen]`` table, since that would compare the copied layout with
itself, which the sign-off command refuses. In R3r it gives SIGNOFF PASS with 29 checks passed. Flat
timing of the frozen top with eight changed slices (``make eco1-flat-timing`` in R3r) reads setup
+19.2 ps, on the same path to QB's read enable in every slice, and hold +7.2 ps in the top. In
release 1.0 it read +38.1 ps on the path from ``u_walker.start_occupied`` through the copied
``deq_grant`` to ``u_linker.read_chunk[4]`` and +7.4 ps (run F5). The physical design notes (Timing
margins) trace the 34.2 ps that the path loses against the slice alone, and the fall of 18.9 ps
against release 1.0, with what was tried. In R3r a scan shift through the changed slice's four
chains passes (``make eco1-scan-shift``), and so does the four-state run of the patched RTL
(``make eco1-bench-four-state``).
