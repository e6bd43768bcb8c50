Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan.
Each worked concrete cases through it and reported faults with a failing case. A second reading of
the plan added cases S1 to S6. Release 1.1 changed the architecture (clock gates on the SRAM
ports, their clock tree, the scan order, the slice budgets), and a reading of that change by a
reader who had no part in it added cases G1 to G6. Release 1.2 adds spare cells to the base and ECO 2
as a change in metal only, and a reading of that plan against the landed release 1.1 added cases H1
to H5. Release 2.0 adds the 1000 MHz grade, and a reading of its plan added cases J1 to J5. The
table keeps each finding, its fix and the
test or run that covers it. Test names are runs of the testbench (``+test=NAME``) described in the verification
notes.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The SRAMs are not reset. A link right after ``rst_n`` reads a random tail and count, the
       scanner reads unknown rows, and a reset alone hands out old lists again.
     - Every slice writes all QA and QB rows after each ``rst_n``. Link and dequeue ready stay low
       until all slices are done. Credits meanwhile set pending-credit bits.
     - ``reset_clk``, four-state check
   * - R2
     - high
     - Without occupancy an emptied idle queue looks aged and starved on every pass, fills the list
       and makes the walker return a chunk that was already dequeued.
     - Occupancy bit per queue in flops. Flush of a queue found empty is cancelled with no return
       and no report.
     - ``directed_a``
   * - R3
     - high
     - A credit after the scanner's read, or to a queue that waits in the list, does not stop the
       flush.
     - Credits remove waiting entries and cancel decisions in flight. A pending-credit bit counts
       as a credit now. A started walk runs to its end.
     - ``scan_window``, ``stress``, ``directed_c``, protocol model
   * - R4
     - high
     - The scanner's sticky-bit write to QB lands after a newer credit write, so a credited queue
       is flushed later.
     - Sticky bits in flops. A clear beats a set.
     - ``scan_window``, ``directed_a``, protocol model
   * - R5
     - high
     - A dequeue and a walk start read one QA row before either writes it. The head is both
       dequeued and returned and the count underflows.
     - Per-queue interlock on QA read-modify-writes. Entries stay closing until both end writes
       land.
     - ``directed_b`` with the cases of C1 and C5 (fails for a dequeue at S - 1) and of C3,
       ``directed_a`` with the case of C2, ``stress``, protocol model
   * - R6
     - high
     - In ``eco1`` a dequeue that loses its bank read takes the walker's entry. In ``base`` a
       constant grant would let synthesis remove the hold path.
     - Dequeue fetch and walker hold a refused read for a cycle. ``base`` refuses a read of the
       entry that the linker writes in that cycle. The arbiter keeps its own hierarchy.
     - ``directed_b``, ``eco1`` bench, ECO equivalence
   * - R7
     - medium
     - Dequeues every cycle to one slice hold the QA and QB read ports, so its linker, scanner and
       walker never run and ``link_ready`` stays low.
     - A unit that has lost three cycles in a row on QA or QB wins the next.
     - ``directed_b``
   * - R8
     - medium
     - After ``rst_n`` alone our count restarts while the ingress core's does not, so every head
       looks about 35,000 units old.
     - TIME is loadable through the ring. Aging is off after reset until software enables it.
     - ``reset_clk``
   * - R9
     - medium
     - A spine steering register made the dequeue latency six cycles, with no margin.
     - The west register feeds the slice input register directly. Five cycles.
     - ``latency`` (figure ``dequeue_latency``), sign-off timing of west-to-slice paths
   * - R10
     - low
     - Five hold buffers per SRAM input were not in the sizing.
     - About three per flop-driven SRAM input, none on the walk loop, about 1,000 cells per slice.
     - placed and routed slice, hold at FF
   * - S1
     - high
     - A queue waits in the list, a dequeue takes its aged head, and the walker later flushes a
       fresh chunk.
     - A dequeue removes its queue's waiting entry and clears the aged bit.
     - ``directed_c``
   * - S2
     - medium
     - A timestamp one unit ahead of our count reads as age 65535 and flushes a new packet.
     - Differences of 0xFF00 and more count as age 0. Limits are at most 0x7FFF.
     - ``directed_c``
   * - S3
     - high
     - After ``rst_n`` alone the return credit counters restart at 8 while the receiver still holds
       chunks, and later pulses raise them to 16.
     - Counters saturate at 8. Software enables aging only after all old credits are back.
     - ``reset_clk``
   * - S4
     - medium
     - Loading TIME makes queues with a recent credit look starved.
     - A loaded count sets every pending-credit bit, which rewrites the credit times in the new base.
     - ``reset_clk``
   * - S5
     - medium
     - A sticky starved bit keeps the verdict of the previous head's class window.
     - Starvation is judged against the current head's class at every visit. Only the
       class-independent old-credit bit is sticky.
     - ``directed_c``
   * - S6
     - medium
     - The credit age wraps unseen while a queue is empty, so its next flush is late.
     - The scanner visits empty queues too and keeps the old-credit record.
     - ``directed_c``
   * - G1
     - high
     - ``eco1`` on the 1.1 base misses setup at SS. The change puts the walk's request ahead of the
       dequeue's grant, and the grant's refusal holds every QA and QB read in the same cycle. With
       the read clock gates on the exact read enables, those enables end at a gate clocked a gate
       delay ahead of the macro, with 95 ps of setup against the macro's 55. The ECO stage ended
       at -91.4 ps (``u_walker.state[3]`` to the QA read gate), and it cannot resize the old path.
     - Each read gate opens on its port's requests, which cover the read enable and leave out the
       arbitration, and the QA and QB address selects leave out the hold, under which no read
       issues. The base flow keeps 200 ps of setup in hand on the walker's paths to the banks'
       read pins. The ECO stage then closes at +19.2 ps.
     - ``eco1`` slice sign-off at SS, ``make eco1-layout`` record, trace comparison
   * - G2
     - medium
     - The scan walk ranked leaves by their late arrival at the slow corner, but hold is closed at
       the fast one. 80 of 215 hops between leaves ran towards a later clock, the worst by 20.9 ps.
     - Leaves are ranked by the early arrival at the fast corner. Hops within the spread that is
       left are covered by hold repair to its 10 ps margin.
     - slice hold at FF in sign-off, flat timing at FF, ``make hold-buffers-slice``
   * - G3
     - low
     - Freeing the hold buffer cells HB1xp67 to HB4xp67 let port buffering take them too. 225 of
       240 port buffers became HB1xp67, 30 ps longer on every slice output.
     - The cells are barred again. The scan walk alone brings the hold buffers under the limit.
     - masters of the port buffers in the routed netlist, slice output setup at SS
   * - G4
     - low
     - A same-row read and write of QA or QB at one edge now reaches the macro on two gated
       clocks, 0.4 ps (QA) and 4.0 ps (QB) apart at SS. The design relies on the old data, and no
       view bounds the order of the two edges.
     - None in the RTL. Both gates of a macro share one buffer by its clock pins, so their edges
       stay within a few ps, and the kit's model and the bench's return the old data, as in
       release 1.0. The rule is stated in the specification.
     - ``workload`` (104 QA and 5 QB collisions), ``make clock-arrivals-slice`` (each pin's arrival)
   * - G5
     - low
     - The walk loop's budget in the plan no longer holds, since the loop also ends at the read
       clock gate's enable.
     - The budget is restated for the gate's delay and setup.
     - ``make walk-loop``
   * - G6
     - low
     - The climb up the tree stopped at the clock port without checking the SRAM's target.
     - The flow stops with an error when even the clock port's net leaves an SRAM late.
     - flow log of the clock tree stage
   * - H1
     - high
     - The slice's outline is sized from every cell of the netlist at floorplan, so spares present
       there grow it by a step and the top's outline with it. Placed later, they must fit the
       floorplan check's band around 53%, about 70 um2, and one set of ECO 1's size in every island
       does not fit.
     - Spares are placed by the flow after global placement, ahead of the scan stitching and the
       clock tree, 15.7 um2 in the slice in six islands spread over the logic, sized so that the whole
       set carries one change of ECO 1's size with its buffers.
     - ``check-targets-slice`` and the outline goal on the rebuilt base, ``make spare-cells`` and
       its fault cases (runs SP1 to SP3)
   * - H2
     - high
     - The locked bench's run ``ring`` writes a random word to every slice's CTRL and reads it back
       through a mask of one bit, so in ``eco2`` half the reads of bit 1 mismatch, and the random bit
       holds flushes that the reference model does not know of.
     - ``eco/eco2_tb.patch`` also changes the model: CTRL reads back [1:0], and a walk is refused
       where the hold is certain over its start window, judged over the same window of writes as the
       aging enable. The port trace stays on ``workload``, which leaves bit 1 at 0.
     - ``eco2`` bench at slice and top (``ring``, ``workload``, ``flush_hold``),
       ``make eco2-trace-compare``
   * - H3
     - high
     - Gating only the walker's step from idle to start lets the list mark an entry walking while
       the walker stays idle. A walking entry cannot be removed by a credit or a dequeue, and once
       every entry is marked the list is full for good. In the flat netlist the list's and the
       walker's terms need not share a net that a metal change can cut.
     - The hold gates the list's offer at its source, so that no entry is marked walking while held.
       The register block and the flush list keep their module boundaries through synthesis, as the
       bank arbiter does.
     - ``flush_hold``: a held list filled to 32 entries, dequeues of its head and of another entry
       that must get their chunks, credits to two more, the list filled again, and the release in
       list order
   * - H4
     - high
     - A change built from spares can be neither resized nor buffered, while ECO 1 needed resizing and
       buffers to close, and a new flop on the register bus takes an input of the kind that sets the
       slice's worst hold.
     - The spares hold buffers and two drive strengths of each kind. The change takes its inputs
       behind the hold buffers, and the stage stops unless every path through it keeps the gap
       between the flow's timing and the sign-off's measured on the base (4.4 ps setup, 1.8 ps hold).
       The base flow keeps 60 ps on the paths that the change joins.
     - ECO 2 stage report, ``make eco2-layout-faults``, ``voq_slice_eco2`` sign-off, flat ``eco2``
       timing
   * - H5
     - high
     - Spares written in the RTL never toggle, so toggle coverage fails on them, synthesis removes
       them unless kept, and in ``eco2``'s resynthesized RTL a used spare would stand under the name
       of the layout's hold flop, so equivalence compares unlike next states.
     - Spares are physical only, placed by the flow, and none is in the RTL.
     - coverage and equivalence of all six configurations, ``eco2-equiv-layout``
   * - J1
     - high
     - The grade's plan took the walk loop from the ``base`` slice, while the grade carries ECO 1's
       walk priority, which puts seven gate levels behind the walker's chunk select where ``base``
       has two, and ``make walk-loop`` timed only ``base``.
     - The walk loop with ECO 1 in it is the grade's first path: ``make walk-loop`` times ``base``,
       ``eco2`` and the grade's slice, and fails where the grade keeps less than 30 ps.
     - ``make walk-loop`` on the grade's routed slice: +157.8 ps at SS (G23; +178.1 ps in G17,
       +167.8 ps in G11, +156.4 ps in G8); ``voq_slice_g1000`` sign-off (R7r, R8r, R10r)
   * - J2
     - high
     - The slice's port budgets lay in the 900 MHz slice's configuration and could only rise. At those
       budgets the ``slice_id`` to ``desc_data`` feedthrough goes negative at 1.0 ns, which no RTL
       change mends.
     - The grade's budgets are a file of its own, set first from R5r's top sides plus 60 ps and then
       from the grade's tops, falling as well as rising; since release 2.1 each is the rule's figure
       from G11's routed top, and a guard in the top's repair keeps the top's side 50 ps inside it.
       ``slice_id``, which the top ties, is a group of its own.
     - ``voq_slice_g1000`` sign-off at SS and FF (R7r, R8r, R10r); ``make g1000-check-port-budgets``
       (every group keeps at least 40 ps on G11's hierarchy, 80.8 ps or more on G17's and 63.7 ps or
       more on G23's)
   * - J3
     - medium
     - The lock check needs every locked file, so a checkout of 4baba00 (no grade limits) or 007cde8
       (no ``eco/eco2_tb.patch`` either) fails it on every configuration.
     - The README's rebuild notes say which files the lock gained since each release, which none of
       its configurations reads, and how to take them from a later commit (a581790 or after).
     - ``signoff lock`` on clones of 4baba00 and 007cde8 before and after adding them (the release
       2.0 run records, Lock check of the older releases)
   * - J4
     - medium
     - A hardened slice stands in the top's design with no parameter override, so a grade parameter
       could change only synthesis, and the grade's RTL checks would read the RTL at its default.
     - A change of the grade is a patch applied to a copy (``grade/g1000.patch``); flow variables
       serve the layout only.
     - the grade's ``design``, ``rtl`` and ``equiv`` checks in sign-off at both levels, and
       ``levels`` at the top (it is not applicable to the slice); ``make check-layout-checksums`` on
       the six 900 MHz layouts
   * - J5
     - medium
     - One width step of the slice grows the top past its die-area goal, so the outline must be
       pinned, and the 53% band leaves too little room for a restructured netlist.
     - ``SLICE_OUTLINE`` pins the slice's outline, and the grade has a ceiling of its own, at most 58%
       placed, with the routing overflow aim as its test of routability.
     - ``make g1000-check-targets-slice`` (54.01% placed in G11, 53.65% in G17, 53.62% in G23) and
       ``make check-targets-faults``; both die-area goals in sign-off (R7r, R8r, R10r); ``make
       check-same-site``. The overflow aim is missed in the slice of G11 and G17 (169 and 500
       tracks) and met in G23's (37), met in G17's top (131) and missed in G23's (242), each miss
       with its cause on the congestion map; both levels route with no violation
