Specification
=============

Benguela-VOQ is the VOQ aging manager of a fabric-access chip. It keeps the linked chunk lists of
1024 queues and flushes queues that have aged out without fabric credit. The chip carries four
managers, one per ingress core. We build it as eight copies of one hardened slice, ``voq_slice``,
under a shared top, ``voq_top``, in ASAP7 at 900 MHz. The ports and registers are given in the
interface page, the floorplan and power grid in the physical design notes, and the check of the
list protocol in the protocol model notes.

Levels and revisions
--------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Name
     - Contents
   * - ``voq_slice``
     - 128 queues and 512 chunks, six two-port SRAMs, the list units. Instances ``u_slice_0`` to
       ``u_slice_7``
   * - ``voq_top``
     - steering, descriptor merge, credit fan-out, return and drop merges, time base, register ring
       node, cell bus stages, reset synchronizers
   * - ``base``
     - the frozen design
   * - ``eco1``
     - the base with one change in the bank arbiter (see below). Both revisions ship
   * - ``eco2``
     - ``eco1`` with a flush hold bit in the slice's CTRL register, as a change in metal only
   * - ``g1000``
     - the 1000 MHz grade: the function of ``eco2`` implemented anew at a 1.0 ns clock for the same
       site (see The 1000 MHz grade)

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1111.1 ps (1000 ps in ``g1000``)
     - every unit but the ring node. 900 MHz is the HBM3E pin rate of 7.2 Gb/s divided by 8
   * - ``ring_clk``
     - 4000 ps
     - ring node, asynchronous to ``clk``

In the ``func`` mode ``scan_en`` and ``test_mode`` are 0. In the ``shift`` mode both are 1 and both
clock ports carry a 10 ns test clock. Timing is closed at SS, 0.63 V, 100 C for setup and at FF for
hold, with 30 ps of setup and 8 ps of hold uncertainty, 5% OCV on cells and nets and 10% on the
SRAMs, whose Liberty view is typical only.

Slice
-----

Memories
~~~~~~~~

Each slice has six ``fakeregfile_128x64`` macros (one read port, one write port, bit write mask)
behind the wrapper ``voq_sram_2p``. Read data appears 218 ps after the read clock edge. The SRAMs
are not reset and keep their data across a reset.

The macro's Liberty charges clock energy on every edge of ``rclk`` and ``wclk``, whether or not the
port is enabled, and the ports are enabled in few cycles. So each port's clock passes a clock gate
in the wrapper (``u_read_gate``, ``u_write_gate``). A write clock opens in the cycles in which its
write enable is high. A read clock opens in the cycles in which its port is requested, which covers
every cycle with the read enable high and leaves the arbitration out of the gate's enable:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Read clock
     - Open when
   * - CB0 to CB3
     - the dequeue fetch or the walker asks for a chunk of that bank, granted or not
   * - QA
     - the dequeue, the linker or the walker asks for a QA read
   * - QB
     - the dequeue or the scanner asks for a QB read

The macro's own read and write enables still decide each access. A read of a row that is written at
the same edge returns the old data. The design relies on this for QA and QB, whose read and write
clocks leave their gates a few ps apart (see the physical design notes).

This clock gating came after the RTL freeze, for the power figure of the sustained workload. The
ports stay cycle-identical, which the trace comparison against the frozen RTL shows.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Macro
     - Row
     - Bits
   * - CB0 to CB3 (``u_bank0`` to ``u_bank3``)
     - chunk c with c[1:0] = bank, row c[8:2]
     - [8:0] next pointer (local chunk), [24:9] next chunk's timestamp, [28:25] next chunk's class,
       [29] even parity of [8:0], [30] even parity of [28:9]
   * - QA (``u_qa``)
     - local queue
     - [8:0] head, [17:9] tail, [27:18] count
   * - QB (``u_qb``)
     - local queue
     - [15:0] last credit time, [31:16] head age, [35:32] head class

A successor's timestamp and class are kept in its predecessor's entry. A link then writes one bank
entry (the old tail's) or, for an empty queue, the head fields of QB. One bank read per dequeue
gives the new head together with its age and class.

After every ``rst_n`` each slice writes all 128 rows of QA and QB (count 0, last credit time and
head age = now), which takes 128 cycles, and then raises ``init_done``. Emptiness is taken from an
occupancy bit per queue in flops, never from QA.

Flop state per queue
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bit
     - Set by
     - Cleared by
   * - occupied
     - a link into an empty queue
     - a dequeue or walk end that leaves the queue empty
   * - aged
     - a scan that finds age > AGE_LIMIT[head class]
     - a head change: dequeue, walk end, link into the empty queue
   * - old credit
     - a scan that finds starve of 0x8000 or more
     - a credit
   * - pending credit
     - a credit that finds the QB write port busy, and every queue when a loaded count arrives
     - the QB write of the credit time

A clear beats a set in the same cycle.

Units
~~~~~

- Enqueue linker. Checks parity and the chunk's slice, reads QA for tail and count, writes the old
  tail's bank entry (next pointer, timestamp, class, parity), and writes QA. A link into an empty
  queue writes QA head, tail and count and the QB head fields instead. Back-to-back links to one
  queue take the tail and count forwarded from the pipeline.
- Dequeue fetch. Reads QA and QB, reads the head's bank entry, writes QA (head, count) and QB (head
  fields), and returns the descriptor. An empty queue gives EMPTY with no bank read. A queue with a
  walking or closing flush entry gives FLUSHING. A dequeue removes a waiting entry of its queue.
- Credit tracker. One event per cycle, no backpressure, taking effect one cycle after the slice
  port. Writes the last credit time into QB by mask when the QB write port is free, and otherwise
  sets the queue's pending-credit bit. Pending bits drain lowest queue first on free cycles. A credit clears the old-credit bit at once, removes a waiting entry of the queue and
  cancels a scan decision in flight for it.
- Age scanner. Asks for the QB read port once every eight cycles and keeps asking until it wins,
  taking the queues in order, and judges each by the rules of the interface page. With the
  three-loss rule each queue is judged at least once every 1,408 cycles. It asks only every eight
  cycles so that a run of dequeues can hold a bank against the walker, which the ``eco1`` counter
  is there to break. A credit, a head change or a time load cancels a judgement in flight.
- Flush walker. Takes the oldest waiting entry, reads QA without writing it, returns the head at
  once, then follows next pointers one bank read per cycle for the snapshot count, which it keeps
  itself because only one entry walks at a time. Links to the queue wait from the selection until
  that QA read has taken the snapshot count. It reads the last chunk's bank entry only while no
  link of the queue lies between its QA read and write, and from then until its end writes, links
  to that queue wait. It then reads QA again, writes QA and QB two cycles later and queues one drop
  report. The walker does not check parity.
- Pending-flush list. PENDING_FLUSH_ENTRIES entries, each with queue and state (waiting, walking,
  closing) and an age matrix for the oldest waiting entry, searched by queue number from dequeue,
  credit tracker and scanner. Links do not search it. An entry stays closing until both end writes
  have landed. A dequeue of an occupied queue removes a waiting entry of its queue in its search
  cycle. A scanner insertion of that queue is refused in every cycle from that search up to and
  including the dequeue's QA write, because the search cannot remove an entry inserted after it.
- Bank arbiter (``voq_bank_arbiter``). A module of its own, kept as its own hierarchy through
  synthesis. It grants each bank's read port to dequeue fetch or walker.
- Register block. AGE_LIMIT, STARVE_WINDOW, CTRL and the status counters.

Age scanner schedule
~~~~~~~~~~~~~~~~~~~~

The scanner's pace counter and the table sweep both start when ``rst_n`` releases the slice. The
sweep lasts 128 cycles, a multiple of the eight-cycle pace, so the scanner's QB reads fall on a grid
of every eighth edge that begins where the sweep ends, and they take the local queues in order from
0. Edges are counted from R, the first rising edge of ``clk`` after a ``rst_n`` at which
``link_ready`` and ``deq_req_ready`` are high. The slices leave reset together, so R is the same for
all of them.

While no dequeue of the slice wins the QB read port or holds its bank read, the row of local queue
k is read at edge S = R - 1 + 8k + 1024m, for m = 0, 1, 2 and so on. Each queue is therefore judged
once every 1024 cycles. A read that loses the port to a dequeue is made at the first edge that the
scanner wins, and the request after it returns to the grid. The judgement then follows at fixed
edges. The last three rows of the table below also need an empty pending-flush list, an idle
walker, no link or dequeue of the slice asking for QA, and a credit at the chosen return port.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Event
     - Edge
   * - QB read of local queue k
     - S = R - 1 + 8k + 1024m
   * - Count used for age and starve
     - the time base's count held between edges S - 2 and S - 1
   * - Credit transfers that cancel the judgement
     - S - 3 to S - 1
   * - Decision written into the pending-flush list
     - S + 2
   * - Walk start
     - S + 3
   * - Head chunk handed from the slice to the top
     - S + 6
   * - Head chunk on a top return port (``ret_valid``)
     - S + 8

A credit transferred at the credit port at edge X takes effect in the slice in the cycle after edge
X + 4. A credit transferred at edge S - 4 or earlier is seen by the judgement, in QB or as a
pending-credit bit, which the scanner takes in its QB read cycle. One transferred at S - 3, S - 2 or
S - 1 cancels the judgement, so that visit neither marks the queue aged nor lists it. A credit at S
comes too late for the judgement, which may mark the queue aged and list it, but it removes the
waiting entry before the walk start. A credit at S + 1 or later finds the walk started, so the flush
runs to its end and the credit is recorded.

Port sharing
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Order
   * - Bank read
     - Dequeue fetch, then walker. A read of the entry that the linker writes in the same cycle is
       refused. The refused unit holds its read for a cycle and stalls the stages behind it. In
       ``eco1`` a 3-bit counter per bank counts the walk's consecutive losses, and the walk wins
       after losing four in a row
   * - Bank write
     - Linker only
   * - QA read and write
     - Dequeue first, then linker, walker start and walker end
   * - QB read
     - Dequeue first, then scanner
   * - QB write
     - Dequeue, link into an empty queue, walker end, then credit tracker
   * - All of QA and QB
     - A unit that has lost three cycles in a row wins the next, so a stream of dequeues cannot stop
       the linker, walker or scanner

QA rows are read, modified and written by one unit at a time for each queue. Linker, dequeue fetch
and walker end write QA two cycles after their QA read. A unit's QA read of a queue waits while
another unit's read-modify-write of the same queue lies between its read and its write, so a dequeue
waits while a link or another dequeue of its queue read QA in either of the two cycles before. A link
behind a link to the same queue is the exception: it takes the forwarded tail and count and does not
wait. A unit's QB head write lands no later than its QA write. When a dequeue or walk end leaves the
queue empty, only the QA count is written.

A dequeue whose bank read is refused holds for the cycle, and no QA or QB read is made in that
cycle. The QA and QB read addresses are selected without the hold, since no read issues under it.
In ``base`` a refused bank read happens only when the linker writes the entry being read, that is
when a chunk is linked behind a tail that another unit is reading as a head.

Each slice holds two link and two dequeue requests in input buffers that keep the arrival order per
queue, and takes a dequeue request while fewer than five of its requests wait for their descriptor
to be taken. Within a slice, a link and a dequeue of one queue take effect in the order of their
transfers, and in the same cycle the dequeue goes first. ``time_now`` and ``time_load`` are
registered at the slice input. A slice's drop reports leave in the order in which they enter its
drop FIFO: a rejected link when it reaches the head of the link buffer, a flush after its end writes,
and a flush report first when both are ready in one cycle.

Pipelines and budgets
---------------------

Walk loop
~~~~~~~~~

A bank's read data names the next chunk, which selects and addresses one of the four banks in the
next cycle. Each step needs the last, so the loop is one cycle: bank read data, select of the bank
read last, bank decode and arbitration against dequeue, address mux, and the four banks' read
address pins. At SS the budget for logic and wire is

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ps
   * - Period
     - 1111
   * - Setup uncertainty
     - -30
   * - SRAM clock to read data, with 10% derate
     - -240
   * - SRAM address setup, with 10% derate
     - -55
   * - Left for logic and wire to the address
     - 786

The next bank's read request also opens that bank's read clock gate, which is clocked a gate delay
(about 40 ps at SS) ahead of the bank and has 73 to 96 ps of enable setup, depending on the
enable's slew. That leaves 705 to 728 ps for logic and wire to the gate's enable. The path runs from
macro to macro and needs no hold buffers. We keep at least 60 ps of slack on it for the gate level
that the ``eco1`` counter adds.

Dequeue
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge after acceptance
     - Register
   * - 0
     - top input register, west strip
   * - 1
     - slice input register (fed straight from the west register)
   * - 2
     - QA and QB read address
   * - 3
     - bank read address (QA read data feeds it, as in the walk loop)
   * - 4
     - slice descriptor register
   * - 5
     - top output register, ``deq_desc_valid`` rises

That is five cycles against the requirement of six. Descriptors leave in request order: the top
keeps an order FIFO of slice numbers (depth 8), each slice's descriptor output is valid/ready, and
``deq_req_ready`` falls when eight requests are in flight. A descriptor that a held bank read makes
late needs no change in the top.

Flush
~~~~~

For a 32-chunk queue while its slice serves a dequeue every 8 cycles: one cycle for the list, one
for QA, 32 cycles of walking, up to 5 cycles lost to dequeues that hit the walked bank, and 3 cycles
through the slice return FIFO and the top return merge. That is 42 cycles against the requirement
of 45. The testbench measures it as the figure ``flush_cycles``.

Top
---

- Steering, west strip. Link and dequeue registers at the west edge feed the slices' input
  registers directly, selected by queue[9:7]. A transfer whose slice is not ready is held and the
  port's ready falls. A link or dequeue is not handed to its slice while a request of the other
  port to the same queue that was transferred before it is still held in the steering, and a link
  waits in the same way for a dequeue transferred in the same cycle. Each slice therefore receives
  the links and dequeues of one queue in the order of their transfers at the ports.
- Descriptor merge, west strip. Order FIFO and one register at the port.
- Credit fan-out, east strip. One register at the port, then one register per slice. Events with a
  count of 0 are dropped here.
- Return merge, east strip. Eight slice return streams onto four credited ports, round robin. Any
  slice may use any port that has a credit. Each slice's returns pass a two-entry buffer in the east
  strip. Each cycle the waiting slices are taken in round-robin order and the r-th goes to the r-th
  port that holds a credit. A chunk leaves at the earliest two cycles after its hand-over, and a
  slice sends at most one chunk per cycle.
- Drop merge, spine centre. Eight streams onto one port, round robin. The next slice is found by a
  prefix OR over the requests from the pointer on, and each slice's ready comes from a copy of the
  grant register that nothing else loads.
- Time base, spine centre. A 16-bit count that advances once every TICK cycles, loadable through
  the ring, sent to every slice through the same number of registers.
- Ring node, spine centre, ``ring_clk``. Forwards frames not addressed to it and turns its own into
  register accesses, which cross to ``clk`` by a request and acknowledge handshake with held data
  through two-flop synchronizers behind ``voq_sync``. A ``clk`` register bus reaches the top
  registers and every slice's register port. The node's frame buffer and the ``clk`` side's
  response register have no reset, so that a reset of one domain cannot change held data while the
  other domain samples it.
- Cell bus. 576 bits, stage 1 in the west strip and stage 2 in the east strip, latency exactly two
  cycles, no enable, no reset. Its wires run east on M6 over the spine and the slices.

Resets, test and clock gating
-----------------------------

- Each domain has one reset synchronizer in the top, with asynchronous assertion and synchronous
  release. The slices get a synchronous ``rst_n`` from the ``clk`` synchronizer through a pipeline
  of equal depth, so all slices leave reset in the same cycle. Every other flop resets
  synchronously, because ASAP7's scan flops have no asynchronous reset.
- Full scan. Every flop but the synchronizers is a scan flop. Each slice has four chains and the
  top adds three ``clk`` chains and one ``ring_clk`` chain. ``test_mode`` bypasses the
  synchronizers.
- Clock gates (ICG with its test enable on ``scan_en``) sit behind ``voq_clock_gate`` on register
  groups with an enable: configuration, the pending-flush list and FIFOs. The cell bus is not gated.
- Each SRAM port's clock passes such a gate too. In the ``shift`` mode ``scan_en`` opens all twelve
  gates of a slice, so the SRAMs are clocked as they were ungated and their enables, driven by the
  shifting flops, decide what they read and write. The SRAMs are in no chain.

ECO 1
-----

Today a dequeue fetch always beats the walk for a bank read. ``eco1`` adds a 3-bit counter per bank
that counts the walk's consecutive losses, so that a walk that has lost four cycles in a row wins
the next. The change lies inside ``voq_bank_arbiter``, under 80 gates and 12 flops per slice. It is
applied to the routed slice database by script, proved equivalent to the changed RTL and signed off
again. Macros, the clock tree and the top level are frozen. The new flops join existing clock leaves
and scan chains.

ECO 2
-----

Software can hold a slice's flushes. ``eco2`` adds bit 1 of the slice's CTRL register: while it is
set, the pending-flush list offers no entry to the walker, so no flush starts, and queues wait on
the list in order. A flush that has started runs to its end. With the bit at 0 every port behaves
as in ``eco1``. The change is made in metal only, from spare cells that the base layout carries.

The 1000 MHz grade
------------------

``g1000`` has the function of ``eco2`` and the same ports, registers and site as the 900 MHz part.
Only the clock and the budgets that follow from it differ. ``clk`` runs at 1000 MHz, and the chip's
neighbours run on the same clock, so every port budget on ``clk`` keeps its share of the period
(0.9 times the 900 MHz figure). The register ring, the shift clock, the uncertainty, the corners,
the static drop limits and the power envelope are those of the 900 MHz part.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Budget on ``clk``, in and out of the top
     - 900 MHz
     - ``g1000``
   * - Cell bus
     - 600 ps
     - 540 ps
   * - Chunk link, in
     - 400 ps
     - 360 ps
   * - Dequeue request and descriptor
     - 450 ps
     - 405 ps
   * - Credit events, in
     - 500 ps
     - 450 ps
   * - Chunk returns, out
     - 550 ps
     - 495 ps
   * - Drop report, out
     - 400 ps
     - 360 ps
   * - Register ring (``ring_clk``)
     - 1.6 ns
     - 1.6 ns

The walk loop stays one cycle. At 1000 ps the same items as above leave 675 ps for logic and wire
to the bank address, and the grade keeps at least 30 ps of slack on the loop once routed, for the
gate levels that ECO 1's walk priority puts behind the walker's chunk select.

Ages and windows count periods of the time base, which advances once every TICK cycles of ``clk``.
At the same TICK the grade's ages run 11.1% faster than the 900 MHz part's. A period of 1 us needs
TICK = 900 at 900 MHz (the reset value) and TICK = 1000 in the grade, written at start-up.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Planned
     - Measured
   * - Slice cells
     - 22,000
     - see the README
   * - Top cells of its own
     - 12,000
     - see the README
   * - All cells
     - 188,000
     - see the README
   * - SRAMs
     - 48
     - 48
   * - PENDING_FLUSH_ENTRIES
     - 16 (8 to 32 accepted)
     - 32, the top of the range, because at 16 the slice synthesized to under half of its estimate.
       At 32 it has 12,496 cells (run S6)

Flop-driven SRAM inputs need about 33 ps of hold at FF (50 ps with derate, plus 8 ps uncertainty,
less about 30 ps of clock to output), about three buffers each, about 1,000 cells per slice.
The static IR-drop limit of 3% per rail is shared as 1.0% for the slice and 2.0% for the top, at
2.0 mW per SRAM, because the drops of the two levels add.
