Interface
=========

Benguela-VOQ keeps the chunk lists of 1024 virtual output queues and returns the chunks of a queue
that has aged out without fabric credit. The ingress core links chunks to queues, asks for the head
of a queue when it sends, and reports fabric credit. We flush a queue when its head is older than its
class age limit and no credit has arrived within its class starvation window. The flushed chunks come
back on four return ports and each flush is reported once.

This page gives what is seen at the top ports and at the registers. It is the reference for the
testbench and for the reference model. Internal structure is in the specification.

Numbering
---------

A queue number q has 10 bits. Its slice is q[9:7] and its local queue q[6:0]. A chunk number c has
12 bits. Its slice is c[11:9], and within the slice its bank is c[1:0] and its row c[8:2]. A slice
owns the 512 chunks of its slice number, and a chunk may only be linked to a queue of the same slice.

Time is a 16-bit count that advances once every TICK cycles of ``clk``. All ages and windows are
16-bit differences of this count.

Ports
-----

Every port is synchronous to ``clk`` except the register ring, which runs on ``ring_clk``. A transfer
happens on a rising edge where valid and ready are both high. Valid, once high, stays high with
stable data until the transfer. Inputs are registered at the port.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk`` domain reset, active low, asynchronous assertion
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 250 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk`` domain reset, active low, asynchronous assertion
   * - ``cell_in``, ``cell_out``
     - in, out
     - 576
     - neighbor's cell bus, passed through with a latency of exactly two cycles
   * - ``link_valid``, ``link_ready``
     - in, out
     - 1, 1
     - chunk link handshake
   * - ``link_data``
     - in
     - 44
     - chunk link word
   * - ``deq_req_valid``, ``deq_req_ready``
     - in, out
     - 1, 1
     - dequeue request handshake
   * - ``deq_req_queue``
     - in
     - 10
     - queue to dequeue from
   * - ``deq_desc_valid``, ``deq_desc_ready``
     - out, in
     - 1, 1
     - descriptor handshake
   * - ``deq_desc_data``
     - out
     - 64
     - descriptor
   * - ``credit_valid``
     - in
     - 1
     - fabric credit event, no ready
   * - ``credit_data``
     - in
     - 16
     - queue [9:0], credit count [15:10]
   * - ``ret_valid``
     - out
     - 4
     - chunk return valid, one per return port
   * - ``ret_chunk``
     - out
     - 48
     - returned chunk numbers, port i in [12i+11:12i]
   * - ``ret_credit``
     - in
     - 4
     - one pulse returns one credit to return port i
   * - ``drop_valid``, ``drop_ready``
     - out, in
     - 1, 1
     - drop report handshake
   * - ``drop_data``
     - out
     - 32
     - drop report
   * - ``ring_in_valid``, ``ring_in_ready``
     - in, out
     - 1, 1
     - register ring input handshake
   * - ``ring_in_data``
     - in
     - 32
     - register ring input word
   * - ``ring_out_valid``, ``ring_out_ready``
     - out, in
     - 1, 1
     - register ring output handshake
   * - ``ring_out_data``
     - out
     - 32
     - register ring output word
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36, 36
     - scan chains. Chains 4s to 4s+3 are slice s, 32 to 34 the top's ``clk`` chains, 35 the
       ``ring_clk`` chain

Chunk link
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - queue
     - [9:0]
     - queue to append to
   * - chunk
     - [21:10]
     - chunk number
   * - timestamp
     - [37:22]
     - time of the chunk's oldest packet, in our time base
   * - class
     - [41:38]
     - traffic class of the chunk, 0 to 15
   * - parity
     - [43:42]
     - [42] even parity over [21:0], [43] even parity over [41:22]

Even parity means that the XOR of the covered bits and the parity bit is 0. A link is appended at the
tail of its queue. A link is rejected when a parity bit is wrong or when the chunk's slice differs
from the queue's slice. A rejected link is consumed, changes no queue, and gives a drop report with a
count of 0.

A link to a queue is appended behind every chunk that was linked to it earlier, including chunks
of a flush in progress. The first link after the queue became empty makes the chunk the head, and
its timestamp and class become the queue's head age and head class.

Dequeue
~~~~~~~

A request names a queue. Each request gives exactly one descriptor, and descriptors leave in request
order. A request is outstanding from its transfer until the transfer of its descriptor.
``deq_req_ready`` is high only while fewer than eight are outstanding.

The link and dequeue ports each hold up to two transfers ahead of the slices. A transfer waits while
its slice is not ready, transfers to other slices wait behind it, and the port's ready falls once
both places are full.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - chunk
     - [11:0]
     - the chunk removed from the head
   * - queue
     - [21:12]
     - the requested queue
   * - timestamp
     - [37:22]
     - the chunk's oldest-packet timestamp, as linked
   * - class
     - [41:38]
     - the chunk's class, as linked
   * - count
     - [51:42]
     - chunks left in the queue after this dequeue
   * - status
     - [53:52]
     - 0 OK, 1 EMPTY, 2 FLUSHING, 3 PARITY
   * - next
     - [62:54]
     - the new head's local chunk number (chunk[8:0]); 0 when the queue became empty
   * - aged
     - [63]
     - the queue was judged past its age limit before this dequeue

Status EMPTY means that the queue held no chunk. Status FLUSHING means that a flush of the queue was
walking or closing, and it takes precedence over EMPTY. In both cases nothing changes and chunk,
timestamp, class, count, next and aged are 0. Status PARITY is an OK dequeue of a queue that held more
than one chunk, whose head's bank entry failed its parity check. The chunk is removed as for OK, and
next, timestamp and class of the new head are as read. A queue of one chunk has no successor entry,
so its dequeue is never PARITY.

The bank entry of a chunk holds the next pointer, the successor's timestamp and class, and two even
parity bits, one over the next pointer and one over timestamp and class. It is written when a chunk is
linked behind it. A PARITY descriptor is the only sign of a bad entry:

- No drop report is sent, and no register counts or flags it.
- The queue goes on from the entry as read. Its new head is the chunk that the entry names, the
  queue's next descriptor carries the timestamp and class that the entry gave, and the count stays
  exact, so the queue is empty after count more dequeues. A bad next pointer therefore hands out a
  chunk that the queue does not hold, and the ingress core must not trust the chunks of that queue
  until it is empty.
- The entry keeps its bad parity until a link behind the same chunk writes it again. A dequeue checks
  the entry only when a chunk follows the head, and that chunk's link has written it, so a chunk that
  is linked again is never reported for its old entry.
- A flush does not check parity. It follows the next pointers as read and returns and reports as
  for good entries, so a bad next pointer returns a chunk that the queue does not hold, with no sign
  at the ports.

The queue tables have no parity.

The descriptor is valid five cycles after the request's transfer edge unless the request is held
up. It is held up by:

- a bank read of the walker, only in the ``eco1`` revision
- a link or dequeue of the same queue in the two cycles before
- an earlier link of the same queue still held at the link port
- a link that rewrites the entry it reads
- a full descriptor path
- the linker, the walker or the scanner of its slice, one cycle each time one of them takes the QA
  or QB read port after losing it three cycles in a row
- a hold-up of an earlier request, since descriptors leave in request order

Credits
~~~~~~~

A credit event names a queue and a credit count. An event with a count of 0 is not an arrival and is
ignored. Any other event counts as a credit arrival at the current time for that queue. Events are
taken every cycle and never refused, except during ``rst_n``, when they are ignored.

Chunk returns
~~~~~~~~~~~~~

Each of the four return ports carries one global chunk number per transfer. A transfer on port i
takes one of the port's credits. A port sends only while it holds a credit. Credits start at
RETURN_CREDITS (8) after ``rst_n`` and never exceed 8. Each ``ret_credit[i]`` pulse adds one, and a
pulse into a full counter is lost. Any slice may use any port. Chunks of one flush leave in list
order over all four ports together, that is, a chunk is not sent ahead of one that precedes it in
its queue. The split of chunks between the ports is free.

Drop report
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - queue
     - [9:0]
     - the flushed queue, or the queue of a rejected link
   * - chunk
     - [21:10]
     - the first chunk returned by the flush (the old head), or the rejected link's chunk
   * - count
     - [31:22]
     - chunks returned by the flush (1 to 512), or 0 for a rejected link

One report is sent per flush, after its first chunk has been handed to the return path. The order of
reports from different slices is free. A slice's reports leave in the order of its flushes and
rejected links.

Cell bus
~~~~~~~~

``cell_out`` equals ``cell_in`` of two cycles earlier, in the functional mode and through both
resets. It has no reset. After power-up its first two outputs are unknown.

Register ring
-------------

The ring carries frames of two words: a header, then a data word. Every node on the ring takes a
frame in, and either forwards it or answers it.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Header field
     - Bits
     - Meaning
   * - response
     - [31]
     - 0 request, 1 response
   * - write
     - [30]
     - 1 write, 0 read
   * - hops
     - [29:26]
     - nodes still to pass before the addressed one
   * - tag
     - [25:13]
     - free for the sender, returned unchanged
   * - error
     - [12]
     - in a response, the address mapped to no register. 0 in a request
   * - address
     - [11:0]
     - target [11:8] and register [7:0]

A response, and a request whose hop count is not 0, is forwarded with its hop count reduced by one
(a response unchanged). A request with a hop count of 0 is ours. The register access is performed in
the ``clk`` domain and the frame comes back on ``ring_out`` as a response, with the same tag, write
bit and address, and hop count 0. Its data word is the value read, or the data written. The node
holds one frame at a time. ``ring_in_ready`` is high for both words of a frame, and low from the
transfer of its data word until the last word of the forwarded frame or of the response has left on
``ring_out``. Frames leave in the order in which they arrived.

An address is mapped when its target is 0 to 7 (that slice) or 8 (the top) and the register exists.
Any other address answers with error 1. A read then returns 0 and a write changes nothing.

Top registers (target 8)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 10 56

   * - Word
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - TICK
     - rw
     - 900
     - [15:0] cycles per time unit. 0 behaves as 1
   * - 0x01
     - TIME
     - rw
     - 0
     - [15:0] a read gives the current count, a write loads it
   * - 0x02
     - STATUS
     - ro
     - 0
     - [7:0] slice s finished its table sweep, [8] all slices finished
   * - 0x03
     - RET_CREDIT
     - ro
     - 0x8888
     - [4i+3:4i] credits held by return port i

Bits above a register's width read 0 and ignore writes. A write to STATUS or RET_CREDIT changes
nothing and is answered with error 0 and the written data.

A write to TIME sets the count and starts a new TICK period. A new TICK applies at once: when the
period in progress has already lasted that long, the count advances in the next cycle.

Slice registers (target 0 to 7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 10 52

   * - Word
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00 to 0x0F
     - AGE_LIMIT[k]
     - rw
     - 0x7FFF
     - [14:0] age limit of class k, in time units
   * - 0x10 to 0x1F
     - STARVE_WINDOW[k]
     - rw
     - 0x7FFF
     - [14:0] starvation window of class k, in time units
   * - 0x20
     - CTRL
     - rw
     - 0
     - [0] aging enable, [1] flush hold (``eco2`` only, which reads back [1:0]; ``base`` and
       ``eco1`` read [1] as 0 and ignore its write)
   * - 0x21
     - STATUS
     - ro
     - 0
     - [0] table sweep finished, [6:1] pending-flush entries in use
   * - 0x22
     - FLUSHES
     - ro
     - 0
     - [15:0] flushes completed, wraps
   * - 0x23
     - REJECTS
     - ro
     - 0
     - [15:0] links rejected, wraps

Aging
-----

A queue is judged at every visit of its slice's age scanner, which visits each of the slice's 128
queues in turn and reaches each one at least once every 4096 cycles under any traffic. With
``now`` the current count:

- age = now - head age, as a 16-bit difference. A difference of 0xFF00 or more counts as age 0,
  because the ingress core's copy of the count may run ahead of ours.
- starve = now - last credit time, as a 16-bit difference. A credit that has arrived but is not yet
  stored at the scanner's read counts as starve 0.
- The queue is aged when it holds a chunk and age > AGE_LIMIT[head class]. Once seen, this stays
  until the head changes (a dequeue, the end of a flush, or a link into the empty queue).
- The queue is starved when starve > STARVE_WINDOW[head class], judged against the current head's
  class at every visit, or when a starve of 0x8000 or more has been seen since the last credit
  arrival. Empty queues are visited too, so that this record does not miss a wrap while a queue is
  empty.
- A queue that is aged and starved, in a slice whose CTRL aging enable is set, is put on its
  slice's pending-flush list unless it is there already. The list holds PENDING_FLUSH_ENTRIES
  queues. When it is full the queue is judged again on a later visit. Clearing the enable leaves
  waiting entries on the list, and they are flushed.

Entries wait in list order. A credit to a waiting queue removes it from the list, and so does a
dequeue. A credit or a head change between the scanner's read and the list insertion cancels the
decision. Once its flush has started, a queue is flushed to the end.

Flush hold (``eco2``)
---------------------

In ``eco2``, CTRL bit 1 holds the slice's flushes. It is written and read on the register bus like
bit 0 and is cleared by a clk reset.

- While it is 1, no flush starts. The list offers no entry to the walker and marks none walking.
  Waiting entries keep their order, a credit or a dequeue of a waiting queue still removes it, and
  the scanner still inserts queues until the list is full.
- A flush that has started before the bit is set runs to its end, with its returns and its drop
  report.
- A write that sets the bit at edge t holds every flush that would start at edge t+1 or later. A
  flush can start at edge t itself, since the write lands at that edge.
- When the bit returns to 0, the oldest waiting entry is offered again, so flushes resume from the
  head of the list in list order.
- With the bit at 0, every port of ``eco2`` behaves cycle for cycle as in ``eco1``.

The flush takes the chunks that the queue held when the flush started (the snapshot count), in list
order, and returns them without reading any packet. Chunks linked during the flush stay in the queue
behind them, since a link of the queue waits from the start of the flush until the walker has read
the snapshot count. A queue found empty when its flush starts is dropped from the list with no
return and no report. While a flush is walking or closing, a dequeue of the queue gets status
FLUSHING.

A slice retires one chunk per cycle while the return ports accept. A 32-chunk queue is fully
returned within 45 cycles of entering an empty list, while its slice serves a dequeue every eight
cycles and return credits are available.

Limits and windows are programmed below 0x7FFF, since the 15-bit registers cannot hold more.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Link and dequeue to one queue in one cycle
     - The dequeue goes first. A dequeue of an empty queue in that cycle gets EMPTY. A dequeue
       transferred in any later cycle sees the linked chunk.
   * - Two links to one queue in consecutive cycles
     - Appended in order, no stall.
   * - Link writing a chunk's entry while a dequeue or a flush reads it
     - The read waits one cycle and sees the new entry. With every chunk linked once until it
       leaves, this cannot happen, because reads and writes of one queue's rows are interlocked.
       It arises only when a chunk that is still in a queue is linked again, which the ingress core
       must not do.
   * - Dequeue and flush start on one queue
     - Whichever reads the queue first goes first. A dequeue after the flush started gets FLUSHING.
       A flush start after the dequeue sees the queue as the dequeue left it.
   * - Credit and scanner decision on one queue
     - The credit wins: no flush.
   * - Credit to a queue whose flush walks
     - The flush goes on. The credit is recorded.
   * - Dequeue of a waiting queue
     - The dequeue is served and the queue leaves the list.
   * - Link during a flush
     - The chunk stays in the queue behind the flushed ones.
   * - Several slices returning at once
     - Ports are shared round robin. The port and the order between slices are free.
   * - Several slices reporting drops at once
     - Round robin. The order between slices is free.
   * - Register write and the unit that uses it
     - A new limit, window or enable applies from the next scanner visit.
   * - Ring access and ``rst_n``
     - See resets.

Reset
-----

Each domain has its own reset. While a domain's reset is asserted, and until the ``clk`` domain has
finished its table sweep, no port of that domain accepts a transfer.

``link_ready`` and ``deq_req_ready`` fall as soon as ``rst_n`` falls. ``deq_desc_valid``,
``ret_valid`` and ``drop_valid`` are low from the first rising edge of ``clk`` at which ``rst_n`` is
low. When ``rst_n`` rises between two edges, inputs are taken from the fifth rising edge after it,
and credit events and ``ret_credit`` pulses before that edge are ignored. That edge is the sixth
when ``rst_n`` rises too close before an edge for the reset synchronizer to take it there.
``ring_in_ready`` falls as soon as ``ring_rst_n`` falls. When ``ring_rst_n`` rises between two
edges, ``ring_in_ready`` is high from the third rising edge of ``ring_clk``, so the first word can
be taken at the fourth.

After reset every valid and ready output is known. ``deq_desc_data``, ``ret_chunk``, ``drop_data``
and ``ring_out_data`` are unknown until their port's first transfer after power-up.

``rst_n`` alone:

- Every queue is empty, the pending-flush lists are empty, registers return to their reset values,
  the return credit counters return to 8 and the count to 0. Aging is off.
- After release each slice sweeps its tables for 128 cycles. ``link_ready`` and ``deq_req_ready``
  stay low until every slice has finished. They rise at the 133rd rising edge of ``clk`` after
  ``rst_n`` rises, 128 edges after the edge that takes the first inputs, so at the 134th when that
  edge is the sixth, and at the 131st with ``test_mode`` high. Credits during the sweep are
  recorded. Credit events and ``ret_credit`` pulses during the reset itself are ignored.
- Descriptors, returns and drop reports in flight are lost.
- A ring request that the node has handed to the ``clk`` domain and that is not yet answered is
  performed after the reset ends, on the reset state, and answered then. One whose access was made
  before the reset, and whose acknowledge had already reached the ``ring_clk`` domain, is answered
  with the result of that access, and the reset then undoes a write as it does any other. After a
  ``rst_n`` shorter than two ``ring_clk`` periods, such an access may be performed once more after
  the reset. The ring forwards other frames throughout.
- The ingress core's count does not restart. Software loads TIME, waits until the receiver has given
  back every return credit it owed from before the reset, and then sets the aging enables. Loading
  TIME sets the last credit time of every queue to the new count. The load is no credit arrival, so
  a record of a starve of 0x8000 or more and the waiting entries of the pending-flush lists stay.

``ring_rst_n`` alone:

- The node drops the frame it holds, with no response. A register access already handed to the
  ``clk`` domain may or may not take effect. Software repeats it.
- After release the node takes new frames at once, and starts a local access only after the previous
  one has finished in the ``clk`` domain.
- Queues, flushes and the ``clk`` ports are not affected.

Test
----

With ``test_mode`` high the reset synchronizers are bypassed and the resets act straight from their
ports. With ``scan_en`` high every register except the synchronizers shifts along its chain on
``clk``, or on ``ring_clk`` for chain 35. Chains shift on the rising edge.
