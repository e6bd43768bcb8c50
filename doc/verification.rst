Verification
============

The top-level testbench drives ``voq_top`` only at its ports and judges it against a reference model
written from the interface page. The model is exact wherever the interface page fixes an outcome,
and it accepts every outcome that the page leaves free: the order of reports and returns between
slices, the split of chunks over the return ports, the cycle in which a scanner visit happens, and
whether a dequeue or a flush start reads a queue first.

The bench is ``tb/voq_tb.sv`` (top module ``voq_tb``) and the model is the class ``voq_ref_model``
in ``tb/voq_ref_model.sv``. The bench has no DPI, writes no files, sets no parameters and reads no
signal inside the design. Bank entries with bad parity cannot be made from the ports, so the bench
brings its own model of the register file macro (see Bank parity below).

Structure
---------

Inputs change a tenth of a period after the falling edge of their clock and every port is sampled
at the rising edge. One monitor per clock domain detects transfers and passes each one to the model
in the order inputs, then outputs, so that a link and a dequeue in one cycle reach the model as the
interface page orders them. Stimulus comes from queues per input port, so valid stays high with
stable data until the transfer.

The return receiver keeps eight credits per port and sends one ``ret_credit`` pulse for each chunk
after a delay that each run sets. It can hold its pulses back to exhaust the credits. The drop,
descriptor and ring output ports are made ready at a percentage that each run sets, down to 0 for a
stall.

The ring side sends frames of two words and collects the frames that leave. Local accesses carry a
unique tag, so that each response finds its request. Frames for other nodes (a hop count above 0, or
a response) are sent among them.

Reference model
---------------

The model keeps every chunk linked since the last ``rst_n`` with its queue, position, timestamp,
class, link cycle and fate (queued, dequeued or returned). Register writes are kept with the cycle
of their request and of their response, and the time base is kept as a list of loads, so that the
model knows the range of counts that a slice can hold in any cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Chunks
     - every linked chunk leaves exactly once, as a descriptor or a return. A chunk that is in no
       queue is never returned or dequeued. After the closing drain no chunk is left
   * - Descriptors
     - one per request, in request order. Chunk, timestamp and class as linked. Count and next
       follow from the chunks linked in cycles before the request's transfer, so a link in the
       same cycle comes after the dequeue. EMPTY and FLUSHING have every other field 0. PARITY
       exactly where a chunk follows the head and the head's bank entry was stored with a fault
       that one of its parity groups shows. The next descriptor of that queue carries the timestamp
       and class that the entry gave
   * - Aged bit
     - set only if the head can have exceeded its class age limit since it became the head
   * - Queue order
     - the chunks of a queue leave in link order over descriptors and returns together
   * - Flushes
     - the returns of one flush follow list order over all four ports. The drop report names the
       first chunk, and its count equals the chunks returned, bounded by the chunks that can have
       been queued when the walk started. Reports of one slice leave in the order of its flushes
   * - Aging rules
     - a flush is allowed only if, after the head became the head and after the last credit that
       certainly preceded the walk, the queue was aged and starved by its head's class with aging
       enabled (AGE_LIMIT, STARVE_WINDOW, 0xFF00 rule, 0x8000 record, loads of TIME as credits)
   * - Returns
     - a port sends only while the model's counter for it is above 0. The counter starts at 8
       after ``rst_n``, and a pulse into a full counter is lost
   * - Rejected links
     - a drop report with count 0, the queue and the chunk, in the link order of the queue's slice.
       The queue is unchanged. REJECTS counts them
   * - Registers
     - read values against the values that the register can hold between request and response.
       TIME within the counts that the time base can hold. Unmapped addresses answer error 1 and
       read 0. Bits above a register's width read 0
   * - Ring
     - one frame in the node at a time, frames leave in arrival order, forwarded requests with the
       hop count reduced by one, responses forwarded unchanged, tag, write bit and address returned
   * - Resets
     - ``link_ready``, ``deq_req_ready`` and ``ring_in_ready`` low while their reset is asserted, and
       ready no earlier than 128 cycles after ``rst_n`` and no later than 400. No output transfer
       after the first edge of a reset
   * - Dequeue depth
     - never more than eight requests outstanding
   * - Cell bus
     - ``cell_out`` equals ``cell_in`` of two cycles earlier, in every cycle, through both resets
   * - Protocol
     - valid stays high with stable data until its transfer, on every output port
   * - Four-state
     - in the four-state simulator no control output is unknown once each reset has acted

Internal latencies
~~~~~~~~~~~~~~~~~~

The interface page does not state how long a credit, a link or a load of the time base takes to
reach a slice, nor how long a walk takes from its start to its first return at a port. The model
takes each as an upper bound and widens its checks by it, so that a later internal arrival is never
reported as an error.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Bound
     - Cycles
     - Used for
   * - Credit to its slice
     - 8
     - which credits certainly came before a walk
   * - Link to its queue
     - 8
     - the lowest snapshot count of a flush
   * - Time base to a slice
     - 8, plus one time unit
     - the counts a slice can hold
   * - Last port sign of a flush to its end
     - 16
     - dequeues that may still get FLUSHING, FLUSHES counter
   * - Rejected link to REJECTS
     - 16
     - REJECTS lower bound
   * - Walk start to its first sign at a port
     - 300 (unbounded in ``stress``)
     - which credits certainly came before a walk

The last bound holds while the return ports have credits. In ``stress`` the ports are stalled on
purpose, so there the model does not use credits to judge a flush, and relies on the head's age and
the enable alone.

Scanner schedule
~~~~~~~~~~~~~~~~

The specification fixes the edges of the age scanner's reads after a ``rst_n`` and the latency of a
credit, and the directed runs use them where the model's bounds are too wide. Edges are counted as
the monitor's cycles, so R is the cycle at which ``link_ready`` and ``deq_req_ready`` are first
sampled high, and a transfer made at edge E is seen at cycle E. The read of local queue k then falls
at S = R - 1 + 8k + 1024m. The bench places each credit, link and dequeue at a chosen edge relative
to S, checks that it transferred there, and judges the outcome at the ports. It keeps dequeues of a
slice off the edges at which its scanner reads, so that the reads stay on this grid.

Runs
----

Each run is a plusarg ``+test=NAME``, with ``+seed=N`` for the random choices and ``+period_ns`` for
the ``clk`` period. ``ring_clk`` runs at 4 ns. Every run has a watchdog in ``clk`` cycles and ends
with the closing checks of the model.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it does
     - Covers
   * - ``workload``
     - mixed links, dequeues and credits on all slices for several thousand cycles at TICK 1,
       flush-prone queues in two classes with short limits, stalls on the descriptor, drop and ring
       ports, background register reads and forwarded frames. Three flushes of 32 chunks measured on
       the scanner schedule. Closing drain and exact FLUSHES and REJECTS
     - sustained throughput, power activity, figure ``flush_cycles``
   * - ``latency``
     - single dequeues of queues in every slice, of full and empty queues, with nothing else moving
     - R9, figure ``dequeue_latency``
   * - ``reset_clk``
     - ``rst_n`` alone in mid-traffic with credits outstanding at the return ports, a ring write
       held across the reset, link, dequeue, credit and ring access in the first ready cycle,
       dequeues of queues that held chunks before the reset, ``ret_credit`` pulses during the
       sweep, every register of one slice written before the reset and read at its reset value
       after it, then the start-up procedure (TICK, TIME, limits, owed credits, enables) with
       queues credited before TIME is loaded
     - R1, R8, S3, S4
   * - ``reset_ring``
     - ``ring_rst_n`` alone in mid-traffic, cutting a local access after its header, after its
       data word and while its response waits on ``ring_out``. A frame in the first ring cycle
       after each release, then the same register written and read back
     - reset of one domain alone
   * - ``stress``
     - a 40-chunk flush in slice 3 takes every return credit, drop and descriptor ports are
       stalled and ten dequeues stop at eight outstanding. Slice 2 lists 32 queues of ten chunks in
       the scanner's order, one walking and 31 waiting, and STATUS must show 32 entries. Every other
       slice lists queues of the same local numbers at the same time, ten chunks in the first and
       one in each of the rest, so that each walk waits with its return buffer full (slice 3 lists
       31 behind its 40-chunk flush). A link to the walking queue of slice 2. After the release the
       flushes of every slice must leave in list order with all of their chunks. A second 40-chunk
       flush takes the credits again and 32 other queues fill the list.
       Credits take out the waiting queues at list positions with bit 2 clear and, a pass later,
       those with bit 4 clear, and the scanner lists them again behind the others, which reverses
       many pairs of entries against the first fill. Return credits then come back after 150 to
       250 cycles. Each queue gets a dequeue, which must get FLUSHING, a credit and a link once its
       first chunk returns, and the flushes must again leave in list order
     - full list in every slice, every list entry walked, list order both ways, exhausted credits,
       full return buffers, stalled ports, R3, R5
   * - ``ring``
     - reset values of every register of one slice. Every register of the top and of every slice
       written and read back, CTRL read back once more after it is cleared, read-only registers
       written, unmapped targets and registers, TICK of 0, forwarded requests and responses with
       random hop counts and tags, ``ring_out_ready`` at 70%
     - register ring
   * - ``errors``
     - links with either or both parity bits wrong and chunks of another slice, including chunks
       queued elsewhere, mixed with good links to the same queues, then a drain. In each slice in
       turn two rejected links wait behind a stalled drop port, with nothing else to report, and
       both reports must leave within 60 cycles of its release. In each slice a queue with links
       of bit 42, bit 43 and both wrong between two good links. Then the bank parity cases below
       in every slice. Exact REJECTS
     - rejected links, link parity bits, drop merge of one slice's reports, PARITY status, a flush
       over a bad entry
   * - ``directed_a``
     - a queue that must be reached at the reset TICK of 900. 100 queues emptied by dequeues
       while aging runs with limits of 2. One-chunk queues dequeued at every delay after they
       become eligible. Then 16 eligible queues of six chunks in each slice, read at known edges
       S, with local numbers that use every bit. Each gets one link aimed at an edge from S - 2
       to S + 13 (later where the link port is busy), across the end of its walk. The first chunk
       must return at S + 8 when the link comes at S + 4 or later, and a dequeue at S + 40 must
       find the linked chunk. Four more queues in each slice are credited about 400 edges before
       their reads and must be flushed one visit later, from S + 1032. Then the case of C2.
       Then credits at S - 6 to S - 4 beside links into empty queues of the slice, which hold the
       QB write port so that the credit waits as a pending bit, and none of these queues may be
       flushed at S. Walk starts under table load, with a dequeue of the queue at S + 1 or S + 2
       that gets FLUSHING and a link one edge later, whose chunk must stay in the queue. Forty
       loads of TIME 0x1000 to 0x1FFF ahead of the count, after which no queue may be flushed
     - R2, R4, links against a walk's end, C2, pending credits drained at the scanner's read,
       links after the flush start, time base loads
   * - ``directed_b``
     - a link to a one- and two-chunk queue at each cycle from three before to three after its
       dequeues. Queues of 100 chunks dequeued at spacings of 9 to 17 cycles while the scanner
       flushes them. A dequeue every cycle to one slice with links to it and a flush pending. In
       each slice, 120 cycles with a dequeue offered in every cycle to four queues in turn and links
       to four other queues, in which at least 28 links must transfer. Then the cases of C4, C1 and
       C5, and C3
     - R5, R6, R7, C1, C3, C4, C5, the linker's three-loss rule
   * - ``directed_c``
     - with TICK 1: a queue waiting behind a stalled walk loses its entry to a dequeue and another
       to a credit, and neither is flushed after. Heads stamped up to 0x100 units ahead of our
       count. Starvation judged by the new head's class after a dequeue, both ways. A queue left
       empty and uncredited for 0x10200 units, then linked, must be flushed within 4,300 cycles
     - S1, S2, S5, S6
   * - ``scan_window``
     - 16 eligible queues in each slice, read at known edges S, each credited once at an edge from
       S - 6 to S + 1, so that every edge has 16 trials. At that visit a credit at S - 4 or earlier
       must leave the queue unflushed with the aged bit of a dequeue at S + 36 set, one at S - 3 to
       S - 1 must leave it unflushed with the bit clear, one at S unflushed with the bit set,
       and one at S + 1 or later must find the walk started, with every chunk returned from S + 8 and
       FLUSHING for a dequeue at S + 5. The visit at S + 1024 must not flush the queue, since the
       stored credit is inside its window, and the visit at S + 2048 must flush it from S + 2056.
       Then every queue of every slice is linked one aged chunk 600 edges before its read at S, with
       a credit at the edge after the link, which meets the link's QB head write. The last credit
       before it is over 1,000 units old, beyond the window, so the queue must not be flushed at S,
       and a dequeue from S + 300 on must get the chunk with the aged bit set
     - R3, R4, pending credits, aged bit of every queue

The review findings R10 and the ``eco1`` part of R6 are not bench cases: they are covered by the
placed slice and by the ECO's equivalence and sign-off.

Protocol model cases
~~~~~~~~~~~~~~~~~~~~

Each counterexample of the protocol models (C1 to C5) is a directed case at the ports, inside the
runs ``directed_a`` and ``directed_b``. Edges are those of the scanner schedule, and every case
first checks that each of its transfers fell on its planned edge. The reference model judges every
descriptor, return and report as in any run, and each case adds the exact outcomes below. The aged
classes have an age limit and a starvation window of 2, the young ones keep their reset values of
0x7FFF, and no credit reaches the queues of a case.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Case
     - Run
     - Stimulus and expected outcome
   * - C4, a dequeue behind a link
     - ``directed_b``
     - A link of chunk X to an empty queue A and a dequeue of queue B of the same slice transfer at
       edge t, and zero to three more dequeues of B follow at t + 1 on. The dequeue of A comes in
       the edge after them. Eight variants over the eight slices, with B holding one chunk or one
       for each dequeue. B gives its chunks with their counts and then EMPTY. A gives X with count 0
       and next 0, and never EMPTY
   * - C1 and C5, a scan decision during a dequeue
     - ``directed_b``
     - 24 queues, each holding an old chunk X of an aged class with two young chunks Y and Z behind
       it. One dequeue of each transfers at an edge from S - 6 to S + 4 around the scanner's read
       at S, two trials for each edge. The dequeue reads QA at its edge + 2 and the walk starts at
       S + 3, and the dequeue goes first on the QA port. A dequeue at S + 1 or earlier must
       therefore give X with count 2, and with the aged bit clear when it is at S - 2 or earlier.
       The queue's head is then young, so it must not be flushed: no return and no drop report up
       to S + 1160, and the dequeues at S + 37 and S + 1124 give Y and Z with the aged bit clear. A
       dequeue at S + 2 or later must give FLUSHING, and the flush returns X, Y and Z with one drop
       report (queue, X, 3)
   * - Head change in the scanner's read cycle
     - ``directed_b``
     - as C1, with two more trials at S - 4, so that four dequeues write QA in the cycle of the
       scanner's read. No flush, and the dequeue of Y has the aged bit clear
   * - C2, the last chunk linked again
     - ``directed_a``
     - 20 queues A, each holding one aged chunk X, with an empty queue B of the same slice. The walk
       of A returns X at r = S + 8. X is linked to B at r + 1 and a chunk Y to B at r + 2, and a
       chunk Z to A at an edge from r - 3 to r + 6, two trials for each edge. Where Z takes r + 1 or
       r + 2, the links to B move one edge later. A returns X alone at S + 8 with one drop report
       (A, X, 1). Dequeues at S + 40 to S + 42 give X from B with count 1 and next Y, then Y with
       count 0 and Y's timestamp and class, then Z from A with count 0
   * - C3, the count
     - ``directed_b``
     - a queue of 20 chunks in slice 6, then a queue of all 512 chunks of slice 7, flushed from its
       read at S. Each returned chunk is linked back to the same queue at the edge after its return,
       so QA counts up to about 1,000 chunks before the walk's end writes. The walk returns
       exactly its N chunks from S + 8 with one drop report (queue, first chunk, N). The queue then
       holds the relinked chunks in list order, and N dequeues give them in that order with counts
       N - 1 down to 0

The scanner's read falls between the dequeue's transfer and its QA write for dequeues at S - 4 to
S, which is the window of C1, and the sweep runs two edges further on each side. From S + 2 on the
walk has started before the dequeue reads QA, so there the interface page's rule for a dequeue
after the flush started applies.

``directed_b`` first failed in both trials of C1 and C5 at S - 1, with seeds 1 to 5, while the other
22 trials passed. In the trial of queue 651 (slice 5, local queue 11, S = 10469) X, Y and Z were
linked at edges 9989 to 9991 and the dequeue transferred at edge 10468. Its descriptor gave X with
count 2 at edge 10474. The queue was then flushed on its new head Y, although Y's age was far below
its limit of 0x7FFF: Y returned at 10477 (S + 8), Z at 10478, and the drop report at 10484 named Y
with a count of 2. Queue 65 (slice 0, S = 10901) failed in the same way. This broke the interface
page's rule that a head change between the scanner's read and the list insertion cancels the
decision. The RTL of commit 120a934 refuses a scan decision while a dequeue of the queue reads its
tables, and every trial of ``directed_b`` has passed since.

Each passing case was seen to fail on a fault put into a copy of the RTL outside the repository.
With the dequeue no longer waiting for an older link of its queue, the two C4 variants without a
dequeue between gave EMPTY. With links no longer held from the walk's end read to its end writes,
the eight C2 trials with Z linked at r - 3 to r lost Z, and A's dequeue gave EMPTY. With the
linker's count wrapping at 512, the C3 case of 512 chunks returned 1,024 chunks in one flush.

Bank parity
~~~~~~~~~~~

The bench brings ``tb/voq_sram_model.sv`` as the model of the register file macro, in place of the
one in ``rtl/models``, to ``make bench``, to the four-state run and to the sign-off command's bench,
coverage, mutant and netlist runs, whose configurations name it as the macro's model. Only the port
trace comparison keeps the model in ``rtl/models``, for ``workload`` alone. The bench's model behaves
as the other until the bench arms a write fault in the package ``voq_sram_fault``, with a row, a write
mask, the data and the bits to invert. The one write that matches all three is stored with those bits
inverted, and the model disarms and counts it. The match needs no instance name, so it holds in the
RTL and in both netlists, and the enabled bank alone can match because the four banks of a slice
share their write address and data. The bench arms the fault for the entry of a queue's tail, which
the next link to the queue writes, and fails when the fault has not been applied exactly once. A build
with the model in ``rtl/models`` therefore fails ``errors`` and does not skip the cases.

The cases run in ``errors``, in every slice, with aging off until the last one. Each bank holds a bad
entry in some slice, and slice 0 is the netlist in the slice's gate-level runs.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Expected outcome at the ports
   * - Head entry with its next pointer parity bit inverted, queue of three chunks
     - PARITY with the head chunk, count 2, next and the head's timestamp and class as linked. Then
       the other two chunks OK with their fields as linked, then EMPTY. No drop report
   * - Head entry with one bit of the successor's timestamp or class inverted, at random
     - PARITY as above. The next descriptor gives the successor with that bit inverted in its
       timestamp or class, and the third chunk is as linked
   * - Head entry with both parity bits inverted
     - PARITY as in the first case
   * - The chunk of the first case, whose entry is still bad, linked alone to another queue and
       dequeued, then linked again with a successor
     - OK with count 0 and next 0, then OK with count 1 and next the successor
   * - FLUSHES, REJECTS and STATUS of every slice after these cases
     - FLUSHES and REJECTS unchanged, STATUS 0x1
   * - An aged queue of three chunks whose head entry has one parity bit inverted (bit 29 in even
       slices, bit 30 in odd ones), class limit and window 0, aging on
     - one flush that returns all three chunks in list order, and one drop report (queue, head, 3)

The reference model is told of each applied fault, expects PARITY where a parity group of the entry
holds an odd number of inverted bits and a chunk follows the head, and gives the successor the
timestamp and class as read. A link behind the chunk clears the fault from its entry.

The cases were seen to fail on faults put into a copy of the RTL outside the repository: the first
three with the dequeue's parity check removed, the first with the next pointer's group left out of
it, the second with the other group left out, the fourth with the check applied to a queue of one
chunk, and the register case with PARITY descriptors counted in REJECTS. The link case fails when
the linker checks only one of bits 42 and 43. ``errors`` also fails at every armed fault with the
model in ``rtl/models`` in place of the bench's. The flush case has not been seen to fail, since the
walker has no parity input that a fault could use.

Figures
-------

Each figure is printed once per run, as the largest value of the run, by the run named.

``FIGURE dequeue_latency N`` (``latency``) counts from the rising edge at which the request
transferred to the edge after which ``deq_desc_valid`` is high, so a descriptor first seen high at
edge k after a request at edge a gives k - 1 - a. The run also fails if a value exceeds 6.

``FIGURE flush_cycles N`` (``workload``) is measured on the scanner schedule. The measured queue
is local queue 127 of a slice, read by the scanner at S, and its class has an age limit and a
starvation window of 0. Before each measurement the bench empties every flush-prone queue and waits
until no flush is open, so that the slice's list is empty and no other slice returns chunks. The
traffic generator then sends no credits and no dequeues, and links only to other slices. The bench

- sends a credit to the queue at every edge from before its 32 links up to S - 5,
- sends a dequeue to an occupied queue of the same slice at every edge S - 64 + 8i until the flush
  has ended, so that these dequeues read the queue tables at S + 2 + 8i, apart from the scanner's
  read at S and from the walk's start at S + 3,
- returns each return credit 1 to 6 cycles after its chunk.

The last credit takes effect after edge S - 1 and removes any list entry of the queue made before
it, so the queue enters the empty list after that edge (the schedule gives S + 2). The figure
counts from edge S - 2, one edge earlier still, to the edge at which the 32nd chunk transfers at a
return port. It is therefore never below the time from the list entry, and it includes four edges
before the entry that the schedule states. The run fails if the last credit did not transfer at S - 5, if the first
chunk did not transfer at S + 8, if the flush did not return all 32 chunks in one flush, or if a
dequeue transferred off its phase. An uncontended walk gives 41 (S + 8 to S + 39). A dequeue whose
bank read meets the walk's costs one more, and at this phase at most four do. Seeds 1 to 12 gave
41 to 45, seed 1 gives 43.

Mutants
-------

The sign-off command's mutant check draws 30 mutants and 20 of a control group at each level. At
the top its first draw on this bench left seven survivors. Each got a sharper check in an existing
run, since the design check allows at most 12 runs and the ``eco1`` bench already has 12: the
linker's forced link after three lost cycles (``directed_b``), list order and return-buffer stalls
in every slice (``stress``), the aged bit and a credit that meets a QB write in every queue
(``scan_window``), the drop merge's second report (``errors``) and CTRL read back after it is
cleared (``ring``). Two mutants survive, and neither can change a port:

- bank 3 also reads when the walk reads bank 1 (``voq_bank_arbiter``). Both readers use a bank's
  data only in the cycle after their own grant, and a dequeue that reads bank 3 in that cycle gets
  its address, so the extra read only replaces data that nobody reads. Port traces with and without
  the mutant were identical in every run.
- the drop merge keeps the last slice's grant while idle (control group). It changes only the
  timing of drop reports and their order between slices, which the interface page leaves free.

Release 1.1 changed the slice's RTL, so the slice's draw changed with it. In run R3r it caught 28 of
30 and 19 of 20 of the control group. The survivors are a walker queue bit stuck at 1 while a pick
is valid (``voq_walker``), an inverted bit of the scanner's pace counter (``voq_scanner``) and, in the
control group, the descriptor FIFO's push held high for one word's load (``voq_fifo``). The bench is
locked in this release, so they got no sharper checks, and they stay listed here. A mutant that holds
an SRAM port gate's enable high, or opens a read gate on every request, changes only the power: the
macro's own enable still decides each access, so no bench run can see it. None was drawn in R3r.

Release 1.2 changed the top's drop merge, so the top's draw changed with it. On the hierarchy of
commit 4d7410c it caught 29 of 30 and all 20 of the control group (two proved equivalent). The
survivor is the bank arbiter's first one above, now drawn in slice 3. R4r's control group had left
one survivor in the old merge's search (a request read as always valid); the new draw puts one
mutant in the merge, an inverted grant condition, which ``reset_ring`` caught.

Release 2.2 changed the slice's scanner and walker, and the record run R11r drew again at all eight
configurations. The slices' draws left the survivors above (three at 900 MHz, four in the grade).
Each top's draw left the bank arbiter's survivor in slice 3 and, in the control group, a new one in
slice 6: ``!judge_pending`` held at 0 in the scanner's ``old_starve``, which drops that slice's record
of a starve of 0x8000 or more. The record is checked at the ports by ``directed_c`` in one other slice
only, and the bench is locked, so the own check ``make starve-record`` (``scripts/starve_record.sv``)
checks it in slice 6. It drives one slice's count 4 units a cycle from 0 through a starve of 0x8000
and the wrap to 0x10200, with queues 0, 45 and 127 empty and uncredited and queues 1, 64 and 126
credited after the wrap, then links an aged chunk to each. The uncredited queues must be flushed
within 8,448 cycles (two scanner passes and the walk), and the credited ones must stay until the
count passes their window and then be flushed. It passes on the RTL and on the grade's (``make
g1000-starve-record``), and ``make starve-record-faults`` sees it fail, not by its time-out, on this
survivor and on two more faults of the record (never set, and never read by the insertion).

The grade's draws (runs R7r and R8r, on the same RTL) left four survivors in the slice and two in
the top, the same in both runs. Three of the
slice's are release 1.1's above, drawn again. The fourth never marks the walked list entry as
walking (``voq_flush_list``, the start term stuck at 0), and it can change a port: a credit for the
queue being walked then removes its entry during the walk, so STATUS counts one entry less, and the
queue can be listed and flushed again while its walk goes on. The locked bench checks STATUS only
within a range, so ``make credit-walk-status`` checks it exactly (below). The top's survivors are
the bank arbiter's extra read above and, in the control group, the walker's ``read_valid`` at 1
out of reset. That value is overwritten by the first walk that reads a chunk, and until then it
changes only the walker's chunk select, whose every use is gated by a walk's request or by a bank's
read enable, so no port can see it. ``make mutant-proofs`` (below) proves the scanner's survivor
equivalent and finds the FIFO's visible at the slice's ports outside transfers, and ``make
mutant-steps`` settles the other three and the FIFO's at the top (Proofs in steps).

Credit to a walked queue
------------------------

``make credit-walk-status`` (``scripts/credit_walk_status.sv``) runs one slice from its ports alone.
Two queues of one class age out with returns held, and the bench takes the walked queue from the
first chunk offered. With one queue walking and the other waiting on the pending-flush list, it
sends a credit to each and reads STATUS, which must count exactly one entry: a credit removes only
a waiting entry (interface notes, Aging). Once returns are released, every chunk must come
back once and in list order, with one drop report, one flush in FLUSHES and an empty list. ``make
credit-walk-status-faults`` applies each sed script of ``tests/cases/credit_walk`` to a copy of the
list and must see the check fail on its STATUS read, not on a time-out; the one case is the
surviving mutant above, which reads 0x0001 where 0x0003 is expected. ``make
g1000-credit-walk-status`` runs the bench on the grade's RTL. All three are own checks of ``make
signoff``, and the first two run in CI.

Proofs of the survivors
-----------------------

``make mutant-proofs`` takes each survivor of the grade's draws, written as a sed script of
``tests/cases/mutants`` on a copy of the grade's RTL, and tries to prove the mutated RTL equivalent
to the unmutated RTL at the ports of the smallest unit at which it could hold, from a reset of three
cycles and with ``scan_en`` at 0. Both RTL versions are proved against one netlist of the unmutated
unit, so that together the two proofs relate them (the tools' notes give why). Only a proof passes;
no answer within the budget fails the case. ``make mutant-proofs-faults`` runs three mutants that
change a port, one for each unit, and each must end as not equivalent.

====================  ===============  ===============  ==================================================
Survivor              Unit             Verdict          What it means
====================  ===============  ===============  ==================================================
``scan_pace``         ``voq_scanner``  equivalent       the inverted bit still gives ``pace == 7`` in the
                                                        same cycles, so no output of the scanner changes
``fifo_push``         ``voq_dequeue``  not equivalent   the extra load reaches ``desc_data`` once the
                                                        FIFO drains, while ``desc_valid`` is low
``walk_queue``        ``voq_slice``    no answer        settled in steps (below)
``bank_read``         ``voq_slice``    no answer        settled in steps (below)
``walk_read_valid``   ``voq_slice``    no answer        settled in steps (below)
====================  ===============  ===============  ==================================================

The scanner's survivor is thus no survivor: it is equivalent, and the sign-off's own analysis only
did not settle it. The other rows are settled in steps below. The descriptor FIFO's survivor
changes ``desc_data`` at the slice's ports in cycles where ``desc_valid`` is low. The interface notes leave the data of a port undefined outside its
transfers, so no check of the interface can catch it, and the locked bench rightly does not; a bounded
check of the dequeue unit found such a cycle 14 cycles after reset, with four descriptors held and
then drained. Whether the top's descriptor merge, which takes slice data only with its valid, hides
it was not proved by this check. The reasons given under Mutants above are arguments, and the
locked bench's twelve runs on the grade's RTL with each of the five mutants gave port traces equal
in every cycle at every top port to the unmutated RTL's (run MT1).

Proofs in steps
---------------

The whole slice is too large for the equivalence checker, so ``make mutant-steps`` splits each open
claim into steps at the ports of single units, each proved from the same reset with ``scan_en`` at
0 and the anchor scheme above. A source step proves the mutated unit equal to the unmutated one
with each changed output masked by the output that guards its use (a wrapper of
``scripts/mutant_steps_UNIT.sv`` around either version), all other outputs unmasked. A consumer
step proves, for each unit that reads such an output, that a wrapper feeding it a free input
while the guard is low equals one feeding it the output itself, so the reader ignores the output
in those cycles.

======================  ================================================  ==========================================
Survivor                Source step (masked output, guard)                Consumer steps (guard)
======================  ================================================  ==========================================
``walk_queue``          walker, ``queue`` by ``owns``, ``active``,        linker (``walk_owns``), dequeue with the
                        table request or write, report request            slice's flush test (``walk_active``), queue
                                                                          state (``walk_active``, its lookup masked
                                                                          likewise), walker reading ``occupied``,
                                                                          table ports with QA's SRAM model (table
                                                                          request or write), drop path (report)
``walk_read_valid``     walker, ``bank_chunk`` by ``bank_request``,       arbiter with the four chunk banks' SRAM
                        ``return_chunk`` by ``return_push``               models (walk request), return FIFO (push)
``bank_read``           arbiter with the banks, each reader's data by     dequeue and walker (own grant at the last
                        its grant at the last edge (SymbiYosys)           edge; the dequeue's head fields masked by
                                                                          its write), table ports (dequeue write)
``fifo_push``           dequeue, ``desc_data`` by ``desc_valid``          the top's descriptor merge (each slice's
                                                                          valid)
======================  ================================================  ==========================================

Every step passes (run MS1). Put together, the steps settle the survivors as follows. With equal
inputs at every edge after the reset, the source step gives equal outputs of the mutated unit
wherever they are used; each reader then gets equal inputs wherever its guard is high, so by its
step its outputs, and every register that they feed, are equal; and every other unit gets equal
inputs. By induction over the edges every slice port is equal for ``walk_queue``,
``walk_read_valid`` and ``bank_read``, which therefore cannot be caught at the ports. For
``fifo_push`` the slice's ports differ in ``desc_data`` alone while ``desc_valid`` is low, which the
interface leaves undefined; the top takes ``desc_data`` into the merge alone, so no top port
differs. This is an argument over machine-checked steps, not one proof, and it rests on these
points:

- both sides are reset together for three edges with ``scan_en`` at 0, and only the cycles after
  that are claimed; registers that no reset sets (SRAM rows and read data) start equal on both sides;
- no masked output reaches its own guard within a cycle: every guard is decoded from state
  registers, counts or ``return_room``, never from a chunk or a queue number (read from the RTL);
- the wrappers copy the slice's wiring where a step needs it (the flush test, the banks' read clock
  gating, the consumer's guard nets), by hand, and no check compares them with ``voq_slice.sv``;
- the walker's wrappers take ``INDEX_BITS`` 5, the slice's own value;
- the SymbiYosys step of ``bank_read`` reduces each bank to its read data register, loaded at an
  edge where its read clock runs and its read is enabled, with rows that both sides share and that
  may change between reads; the equivalence checker gave no answer on that step with the SRAM model
  itself, and SymbiYosys could not take the model;
- the descriptor merge's steps let its unreset output and skid data power up as chosen after the
  reset, since the top's port shows the output data from the first cycle;
- the equivalence checker's pass lines name its own qualifiers (``coarse_cells``, a best-effort
  control rule, no clock-crossing sign-off).

``make mutant-steps-faults`` runs eight steps that must fail: each walker survivor and the FIFO's
in a wrapper without masks, a walker queue bit set while active, a linker and a table port that
read the free input while the guard is high, the merge taking a valid slice's free data, and a bank
3 that takes the walk's address while the dequeue reads it (SymbiYosys, with a trace). Each ends as
not equivalent. ``make mutant-steps`` and ``make mutant-steps-faults`` are own checks of ``make
signoff``, not of CI.

Drop merge against its prior RTL
--------------------------------

``make drop-merge-compare`` runs the top's drop merge beside that of ``PRIOR_RTL`` on the same
random inputs for 400,000 cycles and compares every output in every cycle. The inputs are free,
not held to the slices' handshake, and the request density and the port's readiness change every
1,000 cycles. It fails on the first mismatch, and where some pair of pointer and request set was
never arbitrated with room in the queue. ``make drop-merge-compare-faults`` applies each sed script
of ``tests/cases/drop_merge`` to a copy of the merge (one ignores the pointer, one delays the ready
copy) and must see the compare fail; both fail within the first three cycles. Both are own checks of ``make
signoff``, and not of CI, since they read the prior RTL from the repository's history.

The 1000 MHz grade
------------------

The grade's RTL is eco2's with the grade's patch of the credit tracker (the grade's engineering
notes), and its bench is eco2's: the locked bench with both ECO bench patches. The sign-off of
``voq_slice_g1000`` and ``voq_top_g1000`` runs every run of it at the grade's period, 1.0 ns, from
the designs' clock, with coverage and mutants on the grade's RTL; ``make g1000-bench-four-state`` runs
``latency`` in the four-state simulator at 1.0 ns. ``make g1000-trace-compare`` runs the sustained
workload on eco2's RTL of release 1.2 (commit 4baba00) and on the grade's, both at a 1.0 ns ``clk``,
and fails unless every port agrees in every cycle; a ring access lands in a ``clk`` cycle that
depends on its phase against the 4 ns ``ring_clk``, so both RTLs run at the same period. It reads the
prior RTL from the repository's history, so it is an own check of ``make signoff`` and not of CI.
CI runs the grade's lock, design and bench checks at both levels.

``make trace-compare`` (against 67f8c68) and ``make g1000-trace-compare`` apply two list repairs to
the prior RTL before its run: the scanner taking the pending-credit bit in its QB read cycle, and
links waiting from a flush's selection until the walker has read the snapshot count
(``tests/cases/trace_compare``). The sustained workload at seed 1 gives the same trace with and
without them, at both clocks (run TC1). On ``directed_a``, which meets both cases, the prior RTL
differs from cycle 7,876 without them, agrees in every cycle with both, and differs with either one
alone; ``make trace-compare-repairs TRACE_RUN=directed_a`` prints each repair's share. At seeds 2
and 3 the 900 MHz compare also differs through an older repair of the scanner (a scan decision
refused while a dequeue of the queue reads its tables), which 67f8c68 predates and 4baba00 holds.

Running
-------

``make bench`` builds the bench with Verilator into ``build/tb/obj`` and runs every run with seed 1,
writing one log per run into ``build/tb`` and a line per run with its verdict, time and figures. It
exits with an error while any run fails.
``make bench-four-state`` runs ``latency`` in the four-state simulator into ``build/tb/four_state``,
and ``TB_FOUR_STATE_RUN=errors`` runs the parity cases there.
The plusarg ``+trace=Q`` prints every event of queue Q as the model sees it.

The RTL instantiates the kit's clock gate cell, whose model drives its function only through its
timing checks, so ``make bench`` writes a behavioral latch and AND gate of the same name into
``build/tb``. The sign-off bench brings its own model of the cell.

What is not covered
-------------------

- ``scan_window`` first failed because the specification stated the credit latency one edge short:
  a credit at S - 4 was seen by the judgement, one at S - 1 cancelled it, and one at S removed the
  listed entry before the walk, each one edge later than stated, while the other 80 trials of each
  edge and the returns at S + 8 agreed. The specification now states the latency that the ports
  show (a credit takes effect after edge X + 4), and the run passes.
- Outside the directed runs the start of a walk is not visible at the ports, so the credit rule is
  judged with the bounds above. A credit that lands within the bound before a flush's first port
  sign is not used.
- ``flush_cycles`` counts from four edges before the list entry that the schedule states, since
  the entry itself is not visible at the ports.
- Bank entries with bad parity are made by the bench's SRAM model, not from the ports. Its faults
  invert bits of one write, so a bad entry is always a written one. No fault goes into the next
  pointer itself, since the reference model does not follow a bad pointer, so the interface page's
  outcome of a bad next pointer (chunks that the queue does not hold) is not simulated. The queue
  tables have no parity and get no fault.
- The ``eco1`` revision is simulated only by ``make eco1-bench``, which adds the run ``walk_losses``
  from the ECO's patch of the bench.
- The ``eco2`` revision is simulated only by ``make eco2-bench``, whose patch of the bench adds the
  run ``flush_hold`` and teaches the reference model the flush hold (see the ECO 2 notes,
  Verification). It runs ``walk_losses`` and ``flush_hold`` in one simulation, since the design
  check allows twelve runs.
- Scan shift is covered by the scan shift simulation, not by this bench.
