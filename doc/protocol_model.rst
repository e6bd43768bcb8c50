Protocol model
==============

The linker, dequeue fetch, credit tracker, age scanner and flush walker of a slice all change the
same lists: the QA and QB rows, the chunk bank entries, the occupancy and sticky bits, and the
pending-flush list. We checked these list operations with two small Murphi models before the RTL
was written. ``make model`` builds both with Rumur, compiles the generated verifiers with
``cc -O2 -mcx16`` and runs them one after the other into ``build/model/``. The target fails when a
verifier reports an error, leaves a cover point unreached or runs past five minutes. It is not part
of CI.

Both models compare the design's tables against a reference: a list of chunks per queue in link
order and a place for every chunk (free, in the linker, queued, in a descriptor, or returned). Both
use symmetry over queues and chunks and leave every idle field undefined, so that a stale value
that the design reads by mistake stops the check.

Message model
-------------

``model/voq_messages.m`` treats each unit's table access as one atomic step and splits an
operation only where the protocol has a message in flight. A dequeue is a list search followed
later by its QA write. A scan decision is a read followed later by its insertion. A walk is a
selection, a start, one step per chunk, an end read, and separate QB and QA writes. Any other step
(a link, a credit, a return or a descriptor taken at its port) can fall between these.

Every message to a pending-flush entry goes through one handler, which names the messages that
each state expects. Any other message stops the check.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Message
     - Waiting
     - Walking
     - Closing
   * - scan insertion
     - error
     - error
     - error
   * - credit
     - entry removed
     - ignored
     - ignored
   * - dequeue search
     - entry removed
     - FLUSHING
     - FLUSHING
   * - head change (dequeue write, link into the empty queue)
     - error
     - error
     - error
   * - walker selection
     - walking
     - error
     - error
   * - start on an empty queue
     - error
     - entry freed
     - error
   * - end read
     - error
     - closing
     - error
   * - QB or QA end write landed
     - error
     - error
     - freed when both have landed

A scan insertion for a queue without an entry creates a waiting entry, unless the list is full or
a dequeue of the queue is in flight. A credit, dequeue search or head change for a queue without an
entry is expected and does nothing.

The sizes are two queues, four chunks, two pending-flush entries, a return FIFO of two, one
dequeue in flight and one scan decision in flight. A chunk's timestamp and class are represented
by the chunk number and a generation bit that flips at every link, so that data left over from an
earlier link of the same chunk is told apart.

Pipeline model
--------------

``model/voq_pipeline.m`` runs the slice one clock edge per rule, with every unit acting in the
same cycle. The port inputs of a cycle (a link, a dequeue request, a credit, return port ready, and
whether the scanner finds the head past its age limit) are chosen freely. A read of an SRAM row
gives its data in the next cycle. A read of a row that is written in the same cycle gives undefined
data for the written fields.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Stages in the model
   * - Linker
     - first stage reads QA (or takes the forwarded tail and count), second stage writes the old
       tail's bank entry and QA, or QA and the QB head fields for an empty queue
   * - Dequeue fetch
     - list search and QA and QB read, head bank entry read, QA and QB write with the descriptor
   * - Age scanner
     - QB read of the next queue in turn, then the judgement and the list insertion
   * - Credit tracker
     - QB write when the port is free, otherwise the pending-credit bit, drained on free cycles
   * - Flush walker
     - selection, QA read, one returned chunk and one bank read per cycle, end QA read, last
       chunk and its entry, QB and QA end writes

Port sharing follows the specification: QA and QB reads go to dequeue fetch first, then linker,
walker start and walker end, and a unit that has lost three cycles in a row wins the next. QA and
QB writes go to dequeue fetch, then linker, then walker end, then the credit tracker. The model has
these stalls and bypasses and no others:

- The per-queue QA interlock holds a unit's QA read from another unit's QA read up to and
  including the cycle of its QA write.
- A link behind a link to the same queue takes the forwarded tail and count.
- A bank read of the entry that the linker writes in the same cycle is refused and held.
- The walk start's QA read waits on a dequeue in flight, as part of the interlock.
- An entry stays closing until both end writes have landed, and the QB write lands no later than
  the QA write.

The sizes are two queues, three chunks in banks 0 to 2 with one row each, one pending-flush entry,
a one-place return register and a loss limit of three.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check in both models
   * - Ownership
     - every chunk is in exactly one place, and a chunk leaves a queue only if it is queued there
   * - Data
     - a descriptor carries the timestamp and class of its own chunk, and every QA row, QB head
       field and bank entry of a queue that no unit is changing matches the reference
   * - Order
     - a chunk leaves its queue only from the head of the reference list, by dequeue or by walk
   * - Flush rule
     - the head that the walk starts on is the head that the scanner judged, and no credit arrived
       between the scanner's read and the walk's selection. The pipeline model also checks that no
       decision is inserted for a queue that has had a credit
   * - Deadlock
     - from every reachable state a state with no request, flush or return in flight can be
       reached, and no state is without a successor

The pipeline model also checks that a dequeue sees every link to its queue that was transferred
in an earlier cycle, as the interface page states.

Counterexamples and the rules they led to
-----------------------------------------

Each counterexample below was hit while the models were written, and each led to the rule beside
it.

.. list-table::
   :header-rows: 1
   :widths: 5 12 45 38

   * - ID
     - Model
     - Failing case
     - Rule
   * - C1
     - messages
     - The scanner reads queue A, a dequeue of A searches the list (no entry yet), the decision is
       inserted, and the dequeue's write then changes the head under a waiting entry that was
       judged on the dequeued chunk. Caught as an unexpected head change for a waiting entry.
     - The list refuses a scan decision for a queue while a dequeue of that queue is between its
       list search and its QA write, both cycles included. Cancelling the decision at the search
       as well was tried and changes nothing.
   * - C2
     - messages
     - A walk returns its last chunk, the chunk is taken at the return port and linked to queue B
       with another chunk behind it, and a link to the walked queue, whose QA tail still names
       the returned chunk, overwrites that chunk's bank entry. Queue B loses its second chunk.
     - The walker reads QA for the walk end before it hands its last chunk to the return path, and
       reads that chunk's entry in the cycle it hands it over. Links to the queue wait from the
       end read to the QA write, so no entry is read or written after its chunk has left.
   * - C3
     - messages
     - During a walk QA still counts the walked chunks, and a returned chunk linked again to the
       same queue before the walk end overflowed the count.
     - The count must reach twice the chunk range less one (1023 in a slice), so QA keeps its
       10-bit count.
   * - C4
     - pipeline
     - A link to A and a dequeue of B transfer in one cycle, a dequeue of A follows in the next.
       The B dequeue takes the QA read port, the link loses it, and in the following cycle the A
       dequeue is preferred over the older link and reads A as empty.
     - A dequeue's QA read of a queue waits while a link to that queue transferred in an earlier
       cycle waits in the linker's first stage.
   * - C5
     - pipeline
     - The scanner reads A one cycle before a dequeue of A searches the list and inserts its
       decision in the search cycle, so the search finds no entry. The dequeue changes the head,
       and the walker takes the entry, waits on the interlock and starts on the new head. With
       the descriptor port stalled, the same fault showed with the insertion in the cycle after
       the dequeue's QA read.
     - The rule of C1 at cycle level: the refusal window includes the dequeue's list search cycle
       and its QA write cycle.

What had to be decided
----------------------

- The head change of a dequeue spans its whole read-modify-write, from list search to QA write,
  and not only its write (C1, C5).
- A flush counts as started when the walker selects the entry. A credit after the selection is
  recorded but does not stop the walk.
- A credit is a credit at the cycle it arrives, whether its QB write lands at once or waits as a
  pending bit. The scanner samples the pending bit in its QB read cycle.
- A credit or a head change cancels a scan in flight from its QB read cycle on, together with the
  sticky bits that the scan would set, because a clear beats a set only in the same cycle.
- When the walker selects a waiting entry in the cycle that a credit or dequeue removes it, the
  removal wins and nothing is selected.
- A dequeue of an empty queue reads no bank entry, and neither does a dequeue of a one-chunk queue.
- The QA interlock includes the write cycle, because a read in that cycle would get undefined
  data from the macro.
- The walker takes the oldest waiting entry and runs one walk at a time.

Findings without a counterexample
---------------------------------

The pipeline model was run with an assertion in place of each of the following events. None was
reached in its 515,319 states, within the sizes and abstractions given below.

- The bank arbiter never refuses a read because the linker writes the same entry in that cycle.
  The QA interlock keeps a dequeue off a queue whose link is in flight, and the walker reads the
  last walked chunk's entry only after its walk-end QA read. In ``base`` the refusal path therefore
  cannot be exercised from the ports, and the testbench cannot cover it. The interface page's row
  for a link writing an entry that a dequeue or flush reads describes a case that does not occur.
- The walk start never waits on a dequeue in flight. With the rule of C1 a waiting entry and a
  dequeue in flight of the same queue do not exist together, and a removal beats the selection in
  the same cycle. The message model agrees, because a cover point for a selection during a dequeue
  was never reached there.
- A walk never starts on an empty queue. Every change that empties a queue (a dequeue or a walk
  end) also removes or blocks its waiting entry. The message model agrees.
- The walk end's QB write never lands after its QA write, even with that order rule removed,
  because every unit that takes the QB write port ahead of the walker takes the QA write port in
  the same cycle.

What the models leave out
-------------------------

- Time is abstract. A credit's QB field is recent or old, and a credit keeps its queue unstarved
  for the rest of a pipeline run. In the message model an event that ends every starvation window
  turns the fields old again. Ages and windows, their 16-bit wrap, the 0xFF00 rule and the time
  load are not modelled, and whether a head is past its age limit is chosen freely at each scan.
- The old-credit sticky bit is left out of the pipeline model. Under the abstract time it can only
  be set when the credit field is old with no pending credit, which already makes the queue
  starved.
- The descriptor port is always ready in the pipeline model, so a dequeue's read-modify-write
  takes exactly three cycles. With a stalled descriptor port the model ran past five minutes.
- Bank contention between dequeue fetch and walker needs four chunks in use and is not reached
  with three. Its holds delay the walk as a stalled return port does, which the model covers, and
  delay a dequeue as a stalled descriptor port does, which it does not. The ``eco1`` loss counter
  is therefore not modelled.
- At most two of link, dequeue and credit arrive in one cycle of the pipeline model.
- In both models a link is not held between the walker's selection and its first QA read, so a
  link in that window joins the flush. The rule that a chunk linked after a FLUSHING descriptor
  stays in its queue is left to the testbench.
- Rejected links, parity, drop reports, the return port credits, register
  writes, the aging enable (always on) and resets are left to the testbench.

Seeded faults
-------------

Each check except the pipeline model's liveness property was seen to fail on a fault put into a
copy of a model.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Model
     - Fault
     - Check that failed
   * - messages
     - a dequeue of a walking queue is served instead of FLUSHING
     - unexpected head change for a walking entry (6 steps)
   * - messages
     - as above, with the handler accepting that head change
     - the walk starts on a head other than the one judged (9 steps)
   * - messages
     - a dequeue writes the QB head fields unchanged
     - tables against the reference, QB head field (4 steps)
   * - messages
     - a link puts its chunk in front of the head
     - tables against the reference, head and order (2 steps)
   * - messages
     - a credit leaves a waiting entry in the list
     - flush of a queue credited after its scan (5 steps)
   * - messages
     - the list accepts a decision while a dequeue is in flight (C1)
     - unexpected head change for a waiting entry (7 steps)
   * - messages
     - links are not held between the walk-end read and the last chunk's return
     - tables against the reference (13 steps)
   * - messages
     - the walk-end QB write waits for the QA write, which waits for it
     - liveness, every flush and dequeue can finish
   * - pipeline
     - the QA interlock ends before the dequeue's write cycle
     - undefined QA data read by a link (7 cycles)
   * - pipeline
     - a credit does not cancel a scan judged in its cycle
     - flush of a queue credited after its scan (8 cycles)
   * - pipeline
     - the scanner ignores the pending-credit bit
     - credit time read before its write landed, undefined (5 cycles)
   * - pipeline
     - a head change in the scanner's read cycle does not cancel the scan
     - aged bit set from undefined data, walk start on an unjudged head (10 cycles)
   * - pipeline
     - the list accepts a decision while a dequeue is in flight (C5)
     - flush of a queue whose head changed after its scan (10 cycles)
   * - pipeline
     - a dequeue does not wait for an older link (C4)
     - dequeue overtakes an earlier link to its queue (6 cycles)
   * - pipeline
     - a link behind a link reads QA instead of taking the forwarded tail
     - undefined QA data read by the link (4 cycles)

The message model's faults were run at three chunks. A seeded deadlock in the pipeline model (the
same circular wait of the end writes) was stopped after six minutes in Rumur's liveness phase
without a verdict, so the pipeline model's liveness check has not been seen to fail.

Runs
----

Figures from ``make model`` with eight verifier threads, on a machine shared with other jobs, at
commit 6e46fa3, which added the models. Neither model has changed since. Both were run again with
four threads after the sign-off of both revisions (``make model MODEL_THREADS=4``) and gave the same
state bits, states and rules fired, reached every cover point and passed, in 51 and 209 seconds.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Model
     - State bits
     - States
     - Rules fired
     - Seconds
   * - ``voq_messages``
     - 216
     - 1,747,435
     - 10,892,952
     - 45
   * - ``voq_pipeline``
     - 261
     - 515,319
     - 15,162,041
     - 252

Both end with no error, every cover point reached and the liveness property proved. The pipeline
model is close to the five-minute limit. A larger size (four chunks, or the descriptor port
stalled at will) ran past it and was cut down as listed above.
