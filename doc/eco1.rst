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

The patched arbiter and the frozen one were synthesized alone by the project's synthesis call with
a 1111.1 ps clock, and again as part of the slice by the frozen design's call. Gates are the cells
other than flops.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Netlist
     - Cells
     - Flops
     - Gates
     - Area (um2)
   * - Arbiter alone, ``base``
     - 213
     - 4
     - 209
     - 26.6
   * - Arbiter alone, ``eco1``
     - 269
     - 16
     - 253
     - 34.1
   * - Arbiter in the slice, ``base``
     - 230
     - 4
     - 226
     -
   * - Arbiter in the slice, ``eco1``
     - 283
     - 16
     - 267
     -

The change adds 12 flops and 44 gates alone, and 12 flops and 41 gates in the slice, against the
specification's limits of 12 flops and 80 gates. The whole slice grew from 9,900 to 10,068 cells,
because synthesis also mapped other logic differently. The layout script takes only the arbiter's
changed cones, so that growth does not reach the routed slice.

The walk loop from a bank's read data to the banks' address pins arrives at 450 ps in the ``base``
slice netlist and at 654 ps in the ``eco1`` one, with ideal clocks and no wires, against 1026 ps
required (372 ps of slack). The specification keeps 60 ps on this loop for one added gate level.
In the synthesized slice the walk's bank now reaches the address select, which puts
seven gate levels behind the walker's chunk select where ``base`` has two. The routed ``eco1`` slice
must show that the loop still closes.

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

The layout change will be a script on the routed ``base`` slice. It takes the fan-in cones of the
changed registers and outputs of the arbiter from the ``eco1`` netlist, removes the arbiter's gates
that no longer drive anything, places the 12 new flops on existing clock leaf nets near the arbiter,
stitches them into the existing scan chains and routes the changed nets incrementally. Macros, the
clock tree, the pins, the outline and the top level stay frozen.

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
the change does not alter.

The ``eco1`` slice netlist from synthesis was proved equivalent to the patched RTL. The same check
with the ``base`` netlist in its place reports a difference at the banks' read enables, so it does
see the change.

Sign-off uses ``signoff/voq_slice_eco1.toml`` with ``designs/voq_slice_eco1.json``. It includes the
slice's locked limits unchanged, names the patched RTL and testbench copies, and adds the run
``walk_losses`` to the bench. Its ``[frozen]`` table starts from the routed ``base`` slice and keeps
ports, pin shapes and order, outline, placement and the clock tree. Cells of ``u_bank_arbiter`` are
excepted, since the change replaces its gates and its new flops are new sinks on existing clock
leaves. Its own targets are at most 400 cells added or moved and at most 2,217 flops, which is the
frozen slice's 2,205 and the twelve counts. The equivalence checks compare the routed ``eco1``
netlist with the ``eco1`` synthesis and with the patched RTL.

Open work
---------

- The layout script on the routed ``base`` slice, after which the frozen items, the walk loop's
  timing and every layout check are run on the ``eco1`` database.
- Equivalence of the routed ``eco1`` netlist to the ``eco1`` synthesis and to the patched RTL,
  which needs that database.
- The names that the frozen check prints for the new clock sinks are not known yet. If it names the
  leaf buffers rather than the flops, those buffers join the exceptions with their reason.
- Sign-off of the top with the ``eco1`` slice, whose pins and outline are those of ``base``.
