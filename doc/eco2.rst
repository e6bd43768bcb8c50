ECO 2: flush hold
=================

ECO 2 lets software hold a slice's flushes. In ``eco2`` bit 1 of the slice's CTRL register holds
the pending-flush list: while it is set, no flush starts, and queues wait on the list in order. It
is taken as a late change in metal only, on ``eco1``'s routed slice, whose cells and places are
taken as released. The change is built from spare cells that the base layout carries for this
purpose, and only the wiring on M1 to M5 changes. The top level stays as it is.

The change
----------

The register block gains one flop, ``flush_hold``, written and read at CTRL bit 1 like the aging
enable at bit 0 and cleared by a clk reset. The pending-flush list gates its offer to the walker
with it, at the source: ``pick_valid`` is the list's oldest waiting entry, and while the bit is set
it stays low. The walker starts a flush only on ``pick_valid``, and the list marks an entry walking
only as the walker starts, so no entry is marked walking while held. Waiting entries can therefore
still be removed by a credit or a dequeue, and the scanner fills the list as before. A flush that
has started is not affected. The interface notes give the behaviour at the ports (Flush hold).

``eco/eco2.patch`` applies to ``eco1``'s RTL and touches three files: the register block, the list
and the slice, which wires the bit from one to the other. With the bit at 0 the list offers what it
offered in ``eco1``, so every port is cycle for cycle as in ``eco1``.

The change in gates
-------------------

A metal change cannot take its netlist from synthesis, since only spare cells can be used and only
by the kinds that they come in. The change is written as ten gates and one flop in
``eco/eco2_change.tcl``, using the kinds of the spare islands. The layout stage builds them, and
equivalence against the resynthesized ``eco2`` RTL proves them.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Gate
     - Kind
     - Function
   * - ``hold_flop``
     - SDFH
     - the bit, from ``hold_next``; QN gives its complement ``hold_n``
   * - ``hold_true``
     - INV
     - ``hold`` from ``hold_n``
   * - ``address_low``, ``address_zero``
     - OR5, INV
     - address bits [4:0] all 0
   * - ``control_write``
     - AND5
     - a write of word 0x20 out of reset (``write_hit``)
   * - ``control_keep``
     - INV
     - no such write (``keep``)
   * - ``hold_next_gate``
     - AO32
     - ``hold_next`` = (reset released, ``keep`` and ``hold``) or (``write_hit`` and write data bit 1)
   * - ``control_read``
     - AND5
     - a read of word 0x20 out of reset while the bit is set
   * - ``read_merge``
     - OR2
     - bit 1 of the read data register's input, which reads 0 at word 0x20 in ``eco1``
   * - ``offer_gate``
     - AND2
     - ``pick_valid`` = the list's offer and ``hold_n``

The inputs are taken where the register block's own gates read the register bus and the reset,
behind the input buffers and the hold buffers that repair put ahead of them, so that the new flop's
input path has at least the hold delay of the flops beside it. Two nets are cut: the output of the
gate that drives the list's ``pick_valid`` port, which then drives ``offer_gate``, and the input of
the register of read data bit 1, which ``read_merge`` then drives.

The layout stage
----------------

``make eco2-layout`` runs ``eco/eco2_layout.tcl`` on ``eco1``'s routed slice and writes its result
as the flow's filled database, from which the flow's last steps write the DEF, netlist, parasitics
and GDS, as for ``eco1``. The stage:

- lists the free spares, those whose inputs other than clock and scan sit on tie nets and whose
  outputs drive nothing but a scan chain;
- finds each input net where the register block's own gates read the bus and the reset, behind the
  input buffers and hold buffers, and the two nets to cut. The list's offer is the net that the
  synthesized slice connects to the list's ``pick_valid`` port, which the base flow keeps whole
  through repair (``KEPT_PORT_NETS``), since repair had otherwise merged the gates on both sides
  of the port;
- takes the gates one at a time and gives each the free spare of its kind nearest its signals.
  ``offer_gate`` and ``read_merge`` are chosen by the places of the paths they join, whose setup is
  shortest, and take the stronger drive where one lies within 3 um. A kind that has run out stops the
  stage;
- connects the spares' outputs and then their inputs, and stops if a net is left with loads and no
  driver, or two drivers;
- takes out the wires of every touched net and routes them again, and stops on an antenna fault,
  since a metal change can add no diode, and on any cell that differs from the start;
- extracts the parasitics and times every path through each used spare at SS and FF, and stops if
  one keeps less setup or hold than the floors ``ECO2_MIN_SETUP_PS`` (4.4 ps) and
  ``ECO2_MIN_HOLD_PS`` (1.8 ps). The floors are the most by which the flow's timing read better
  than the sign-off's on the base's worst endpoints (runs HM1 to HM9 in the physical design notes).

The base flow keeps 60 ps of setup (``SLICE_ECO2_HEADROOM``) on the paths into the list's walking
bits, the walker's registers that a start loads and the read data registers, which the change's
gates join. Without it, on the first base with spares, the offer gate left 2.7 ps on the path to the
list's walking bits and the read merge 12.5 ps on the path to the read data register (run M0).

``make eco2-layout-faults`` shows both stops: a change with one more gate of a kind that no island
holds (``tests/cases/eco2_layout/missing_kind.tcl``) stops on that gate, and the real change with a
hold floor of 500 ps stops on its paths.

Results
~~~~~~~

Figures from the record run R5r, the build of commit 4d7410c (``make eco2-layout``, ``make
eco2-route-changes``, ``make spare-cells``, ``make eco2-equiv-layout``). Run M1, the build of commit
2ba26c5, used the same 11 kinds, 8 of them in island 3, and read +99.3 ps of setup and +16.4 ps of
hold through the change, with 27 nets rerouted and +354.7 um of wire. Rebuilt on the repaired slice
of release 2.2 (record run R11r), the stage again uses 11 of the 137 spares, ``make
eco2-route-changes`` finds 48 nets whose wiring changed with +300.2 um of wire on M2 to M5, and the
layout has 2,752 flops, 12 of them spares, while the synthesized ``eco2`` slice counts 2,741
registers against ``eco1``'s 2,740.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Spares used
     - 11 of 137: island 3 OR5x2, AND5x1 (2), AO32x1, INVx1, INVx2, OR2x2, BUFx2; island 4
       AND2x2; island 1 SDFHx2, INVx2
   * - Cells added, moved or removed
     - none. The layout has 2,750 flops, 12 of them spares, as ``eco1``'s has (``make
       spare-cells``), while the synthesized ``eco2`` slice counts 2,739 registers against
       ``eco1``'s 2,738
   * - Nets rerouted by the stage
     - 28; ``make eco2-route-changes`` finds 38 nets whose wiring changed
   * - Wire, M2 to M5
     - +20.9, +59.8, +56.2 and +144.8 um, +281.6 um in all; no layer above M5
   * - Worst path through the change, SS setup
     - +89.0 ps, read merge to the read data register (bit 1); the offer gate keeps +90.5 ps to
       the walker's ``entry_index[3]``
   * - Worst path through the change, FF hold
     - +16.1 ps, the hold flop's next-state gate to the hold flop
   * - Read data register
     - setup +89.0 ps, hold +27.5 ps
   * - Slice, stage's own timing
     - setup +41.2 ps, hold +10.9 ps, the same as at the start
   * - Equivalence
     - the routed ``eco2`` slice equals the ``eco2`` RTL from one clock of reset
       (``eco2-equiv-layout``), since the hold bit is a spare flop under its own name

Verification
------------

The testbench of ``eco2`` is the locked bench with ECO 1's patch and then ECO 2's
(``eco/eco2_tb.patch``), which ``make eco2-tb`` applies to a copy under ``build/eco2/tb``. The patch
changes the reference model in two places and adds the run ``flush_hold``.

- CTRL reads back bits [1:0]. The run ``ring`` writes a random word to the CTRL of every slice and
  reads it back, so with the old mask of one bit half of those reads would not match in ``eco2``.
- A walk may not start while the flush hold is set. The model keeps CTRL writes with the cycles of
  their request and response, and judges the hold over the same window of writes as the aging
  enable. A flush first seen at a port is refused when every value that CTRL can have held, from
  the later of its last certain credit or head change and ``start_window`` cycles before that sign,
  up to the sign itself, has bit 1 set. A flush seen within ``start_window`` cycles (300) of the
  write that set the hold is therefore not refused by the model, and ``flush_hold`` checks the hold
  at the ports.

The sign-off's design check allows twelve runs of the bench, and the ``eco1`` bench has twelve. The
patch therefore lets ``+test=`` name several runs separated by commas, which run one after another
in one simulation, each from its own start-up and with its own watchdog. ``eco2`` runs ``walk_losses``
and ``flush_hold`` in this way as its twelfth run, in ``make eco2-bench`` as in the sign-off.

``flush_hold`` runs the cases below in this order, with TICK 1 and an age limit and a starvation
window of 2 for the listed queues. Each write of CTRL writes both bits. A case judges the hold at the
ports from the response of the write that set it to the request of the write that cleared it.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Case
     - Stimulus
     - Checked at the ports
   * - A started flush runs to its end
     - slice 5: a queue of 60 chunks and two of 3 and 2 chunks behind it, all aged. The receiver
       holds its return credits, so the first walk stops with every credit taken and the other two
       waiting (STATUS shows 3 entries). The hold is set, then the credits come back
     - the first flush returns its 60 chunks with one drop report while held. 600 cycles after it,
       STATUS shows the 2 waiting entries, and neither queue has returned a chunk or been reported
   * - Release
     - slice 5: the hold is cleared
     - the list's head returns its first chunk after the clearing write's request and at most 16
       cycles after its response, and the three flushes leave in list order with all their chunks
   * - A held list filled to its size
     - slice 2, held before any link: 40 aged queues of one chunk at local numbers L to L + 39,
       linked after their previous visit of the scanner and 700 edges before the first, so that each
       pass visits them at S + 8k
     - after the first pass STATUS shows 32 entries. No chunk of the 40 queues returns and no drop
       report comes while held
   * - Credits and dequeues to held entries
     - slice 2, the list full and held: dequeues of L (the list's head) and L + 20, credits to L + 3
       and L + 10
     - both dequeues are served and give their chunk with status OK. STATUS shows 28 entries, so
       all four left the list, and none was marked walking, which a credit or a dequeue cannot
       remove
   * - The scanner fills the held list again
     - slice 2, second pass
     - STATUS shows 32 entries again, with L + 3, L + 10, L + 32 and L + 33 added
   * - Release of the full list
     - slice 2: the hold is cleared
     - first return within 16 cycles of the clearing write's response. 38 flushes of one chunk in
       list order: L + 1 to L + 31 without L + 3, L + 10 and L + 20, then L + 3, L + 10, L + 32 and
       L + 33, then L + 34 to L + 39 from the third pass. L and L + 20 are never flushed
   * - Another slice
     - slice 6, not held, aging on, while slice 2 is held: a queue of two aged chunks
     - flushed
   * - Hold under traffic
     - links, dequeues and credits on every slice with flush-prone queues (age limit 6, window 10),
       while the hold of one random slice after another is set or cleared 16 times, each for 100 to
       700 cycles, then cleared everywhere
     - every flush against the model's hold rule, then the closing drain
   * - Register
     - CTRL of every slice set to 3, then ``rst_n``. In every slice each value of bits [1:0] with
       random upper bits, each read back, then 0
     - CTRL reads 0 after the reset, and each read gives exactly the two written bits
   * - Model
     - every case above
     - every descriptor, return and report against the reference model, with the hold rule above,
       and the closing drain

The interface page states that the hold holds a flush from the edge after the write lands, but the
bench sees only the cycles of a write's request and response on the ring, so the exact edge is not
checked. The bound of 16 cycles from the clearing write's response to the head's first return is the
bench's own. Both releases gave the first return 22 cycles after the write's request and 14 cycles
before its response, with seeds 1 to 12.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Command
     - RTL
     - Result
   * - ``make eco2-bench``
     - ``eco2``
     - all 12 runs pass in 20.3 s together, ``walk_losses,flush_hold`` in 2.2 s.
       ``flush_cycles`` 43, ``dequeue_latency`` 5
   * - ``make eco2-bench-base``
     - ``eco1``
     - ``flush_hold`` fails with 239 errors. The first are both waiting queues of slice 5 flushed
       while held. The target passes, since it expects that failure
   * - ``make eco2-trace-compare``
     - ``eco1`` and ``eco2``
     - the sustained workload (bit 1 left at 0) gives 13,287 cycles identical at every port
   * - ``make eco2-bench-four-state``
     - ``eco2``
     - ``latency`` passes in the four-state simulator, and so does ``flush_hold``
       (``TB_FOUR_STATE_RUN=flush_hold``)
   * - ``make eco2-synth``
     - ``eco2``
     - 12,566 cells, 2,739 of them registers (``eco1`` by the same call: 12,400 and 2,738)
   * - ``make eco2-equiv``
     - ``eco2``
     - the synthesized slice is equivalent to the patched RTL. With the ``eco1`` netlist in its place
       the check reports a difference at ``reg_rdata[1]``
   * - ``ring`` of the ``eco1`` bench
     - ``eco2``
     - fails with seed 1: three of the eight slices' CTRL read back with bit 1 set (0x3, 0x3, 0x2
       where the old model expects 0x1, 0x1, 0x0). This is the failure of finding H2, which the
       patched model removes

``make eco2-trace-compare`` builds the bench of ``eco2`` on the ``eco1`` RTL and on the ``eco2``
RTL, each with the register file model of ``rtl/models`` as ``make trace-compare`` does, runs
``workload`` with ``+port_trace`` on both and compares the traces with
``scripts/trace_compare.tcl``. Seeds 1 to 12 of ``walk_losses,flush_hold`` passed on ``eco2``.

Sign-off of the function
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/voq_slice_eco2.toml`` and ``signoff/voq_top_eco2.toml`` name the patched RTL and bench
copies through ``designs/voq_slice_eco2.json`` and ``designs/voq_top_eco2.json``, whose run lists
are those of ``eco1`` with ``walk_losses,flush_hold`` in place of ``walk_losses``. They include the
locked limits unchanged, and the slice's configuration adds the ``[frozen]`` table and the goals
of the change in metal. Before the layout existed we ran the function groups on both
(``signoff run signoff/voq_slice_eco2.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/signoff-eco2/voq_slice``, and the same for the top).

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Configuration
     - Lines
     - Branches
     - Mutants
     - Control group
   * - ``voq_slice_eco2``
     - 99.6% (542 of 544)
     - 98.8% (240 of 243)
     - 28 of 30
     - 19 of 20
   * - ``voq_top_eco2``
     - 99.4% (927 of 933)
     - 98.3% (414 of 421)
     - 29 of 30
     - 19 of 20

In the record run R5r, after the top's drop merge was rewritten, ``voq_top_eco2`` caught 29 of 30
and all 20 of its control group, and ``voq_slice_eco2`` 28 of 30 and 19 of 20 as above.

Lock, design and bench passed on both, every run of the bench on the RTL. No mutant of either draw
fell on the lines that ECO 2 adds, so we put faults into copies of the ``eco2`` RTL outside the
repository and ran ``flush_hold`` on each.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - ``flush_hold``
   * - ``eco1`` RTL (``make eco2-bench-base``), where bit 1 holds nothing
     - fails with 239 errors, the first the two waiting queues of slice 5 flushed while held. With
       ``+error_limit=2000`` the log shows that the model's own rule refuses 11 flushes of slice 2
       seen more than 300 cycles after the hold was set, and 34 flushes in the case under traffic
   * - the list marks its oldest waiting entry walking while held, as with the hold on the
       walker's start alone (finding H3)
     - fails with 85 errors: no flush after the release in slice 5, and 32 entries instead of 28
       after the credits and dequeues in slice 2
   * - the entry of a flush that ends while held is not freed
     - fails: slice 5 lists 3 queues after the started flush has ended, where 2 are expected

The faults were run with ``make bench`` on the patched copies and the ``eco2`` bench, ``TB_RUNS=
flush_hold``.

The survivors are in code that ECO 2 does not touch, and each one changes nothing at the ports,
or only what the interface page leaves free, so no sharper test of the ports can catch it:

- ``voq_walker``: bit 3 of the walker's queue number stuck at 1 in the path that holds it while the
  walker is idle with no entry offered. Every use of that number is gated by a walker state other
  than idle, and the number is loaded from the offered entry when the walker leaves idle.
- ``voq_scanner``: bit 2 of the pace counter inverted at its output. The counter then runs 4, 1, 6,
  3, 0, 5, 2, 7, so it reads 7 in the same cycles as the true count, and 7 is the only value used.
- ``voq_fifo`` (control group): the descriptor FIFO's last word loads without a push when the push
  slot points at it. That word is loaded only while it holds no descriptor, and a push into it
  writes it again.
- ``voq_bank_arbiter`` (top): bank 3 also reads when the walk reads bank 1, which the verification
  notes (Mutants) list for the base. No unit uses that read's data.
- ``voq_drop_merge`` (top, control group, in R4r): one term of the search for a valid slice stuck
  at 1, so that a grant can go to a slice with no report. The grant takes nothing and the pointer
  moves on, which changes only the timing of drop reports and their order between slices. The merge
  was rewritten after R4r (Port budgets in the physical design notes), and in R5r the top's draw
  caught all 20 of its control group, so this survivor is gone and four remain.

The first three are the slice's survivors of the ``eco1`` draw in release 1.1. The sign-off's
proof step left all five undecided in R4r.

What was not run
~~~~~~~~~~~~~~~~

- The gate-level runs (``gatesim``) and the layout checks of ``eco2`` were not part of the function
  runs above. The whole sign-off of both configurations, those included, passed in runs R4r and R5r.
- The exact edge at which a write of the hold takes effect, which the ports do not show.
- The hold in ``workload``, which leaves bit 1 at 0 for the trace comparison. Under traffic the hold
  is judged by the model alone, in the last case of ``flush_hold``.
