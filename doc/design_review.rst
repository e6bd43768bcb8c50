Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan.
Each worked concrete cases through it and reported faults with a failing case. A second reading of
the plan added cases S1 to S6. The table keeps each finding, its fix and the test or run that
covers it. Test names are runs of the testbench (``+test=NAME``) described in the verification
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
