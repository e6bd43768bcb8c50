-- SIZES

const
  QUEUE_COUNT: 2;
  CHUNK_COUNT: 4;
  ENTRY_COUNT: 2;
  RETURN_DEPTH: 2;

type
  queue_t: scalarset(QUEUE_COUNT);
  chunk_t: scalarset(CHUNK_COUNT);
  count_t: 0..CHUNK_COUNT;
  position_t: 0..CHUNK_COUNT - 1;

  -- During a walk QA still counts the walked chunks, and a returned chunk may be linked to the same
  -- queue again before the walk ends, so the count needs twice the chunk range (10 bits in the slice).
  qa_count_t: 0..2 * CHUNK_COUNT - 1;
  slot_t: 0..ENTRY_COUNT - 1;
  fill_t: 0..ENTRY_COUNT;
  return_fill_t: 0..RETURN_DEPTH;

  -- A chunk's timestamp and class as linked, told apart from any earlier link of the same chunk
  stamp_t: record
    chunk: chunk_t;
    generation: boolean;
  end;

  place_t: enum { FREE, QUEUED, DESCRIBED, RETURNED };
  flush_state_t: enum { WAITING, WALKING, CLOSING };
  status_t: enum { OK, EMPTY, FLUSHING };
  credit_age_t: enum { RECENT, OLD };
  walker_phase_t: enum { IDLE, SELECTED, STEPPING, ENDING, LANDING };

  -- Messages that reach a pending-flush entry
  message_t: enum {
    INSERT,
    CREDIT,
    DEQUEUE_SEARCH,
    HEAD_CHANGE,
    SELECT,
    START_EMPTY,
    END_BEGIN,
    QA_LANDED,
    QB_LANDED
  };

  qa_row_t: record
    head: chunk_t;
    tail: chunk_t;
    count: qa_count_t;
  end;

  qb_row_t: record
    head_stamp: stamp_t;
    credit_age: credit_age_t;
  end;

  bank_entry_t: record
    next: chunk_t;
    next_stamp: stamp_t;
  end;

  entry_t: record
    state: flush_state_t;
    queue: queue_t;
    -- model only: the head the scanner judged, and whether a credit came after its read
    judged: stamp_t;
    credited: boolean;
  end;

  decision_t: record
    valid: boolean;
    queue: queue_t;
    judged: stamp_t;
    credited: boolean;
  end;

  dequeue_t: record
    valid: boolean;
    queue: queue_t;
  end;

  descriptor_t: record
    valid: boolean;
    status: status_t;
    queue: queue_t;
    chunk: chunk_t;
    stamp: stamp_t;
    count: count_t;
  end;

  walker_t: record
    phase: walker_phase_t;
    queue: queue_t;
    current: chunk_t;
    remaining: qa_count_t;
    snapshot: qa_count_t;
    last_next: chunk_t;
    last_stamp: stamp_t;
    end_count: qa_count_t;
    qa_landed: boolean;
    qb_landed: boolean;
  end;

  reference_t: record
    chunks: array [position_t] of chunk_t;
    length: count_t;
  end;

var
  -- TABLES
  qa: array [queue_t] of qa_row_t;
  qb: array [queue_t] of qb_row_t;
  bank: array [chunk_t] of bank_entry_t;
  occupied: array [queue_t] of boolean;

  -- UNITS AND MESSAGES IN FLIGHT
  entries: array [slot_t] of entry_t;
  entry_fill: fill_t;
  decision: decision_t;
  dequeue: dequeue_t;
  descriptor: descriptor_t;
  walker: walker_t;
  returns: array [0..RETURN_DEPTH - 1] of chunk_t;
  return_fill: return_fill_t;

  -- REFERENCE
  place: array [chunk_t] of place_t;
  generation: array [chunk_t] of boolean;
  reference: array [queue_t] of reference_t;

-- HELPERS

function stamp_of(c: chunk_t): stamp_t;
var s: stamp_t;
begin
  s.chunk := c;
  s.generation := generation[c];
  return s;
end;

function stamped(s: stamp_t; c: chunk_t): boolean;
begin
  return s.chunk = c & s.generation = generation[c];
end;

function find_entry(q: queue_t): fill_t;
begin
  for i: slot_t do
    if i < entry_fill then
      if entries[i].queue = q then
        return i;
      end;
    end;
  end;
  return ENTRY_COUNT;
end;

procedure remove_entry(i: slot_t);
begin
  for j: slot_t do
    if j >= i & j + 1 < entry_fill then
      entries[j] := entries[j + 1];
    end;
  end;
  entry_fill := entry_fill - 1;
  undefine entries[entry_fill];
end;

procedure pop_reference(q: queue_t; c: chunk_t; p: place_t);
begin
  assert reference[q].length > 0 "chunk leaves an empty queue";
  assert reference[q].chunks[0] = c "chunk leaves its queue out of link order";
  assert place[c] = QUEUED "chunk leaves a queue it is not in";
  for i: position_t do
    if i + 1 < reference[q].length then
      reference[q].chunks[i] := reference[q].chunks[i + 1];
    end;
  end;
  reference[q].length := reference[q].length - 1;
  undefine reference[q].chunks[reference[q].length];
  place[c] := p;
end;

procedure cancel_decision(q: queue_t);
begin
  if decision.valid then
    if decision.queue = q then
      undefine decision;
      decision.valid := false;
    end;
  end;
end;

-- PENDING-FLUSH ENTRY

-- Every message that an entry can receive is handled here. A message that the entry's state does
-- not expect stops the check.
procedure deliver(q: queue_t; m: message_t);
var i: fill_t;
begin
  i := find_entry(q);

  if i = ENTRY_COUNT then
    switch m
    case INSERT:
      -- A dequeue in flight changes the head that the scanner judged, so its decision is refused.
      if entry_fill < ENTRY_COUNT & !(dequeue.valid & dequeue.queue = q) then
        entries[entry_fill].state := WAITING;
        entries[entry_fill].queue := q;
        entries[entry_fill].judged := decision.judged;
        entries[entry_fill].credited := decision.credited;
        entry_fill := entry_fill + 1;
      end;
    case CREDIT, DEQUEUE_SEARCH, HEAD_CHANGE:
    else
      error "message for a queue without an entry";
    end;
    return;
  end;

  switch entries[i].state
  case WAITING:
    switch m
    case CREDIT, DEQUEUE_SEARCH:
      remove_entry(i);
    case SELECT:
      entries[i].state := WALKING;
    else
      error "unexpected message for a waiting entry";
    end;
  case WALKING:
    switch m
    case CREDIT, DEQUEUE_SEARCH:
    case START_EMPTY:
      remove_entry(i);
    case END_BEGIN:
      entries[i].state := CLOSING;
    else
      error "unexpected message for a walking entry";
    end;
  case CLOSING:
    switch m
    case CREDIT, DEQUEUE_SEARCH:
    case QA_LANDED, QB_LANDED:
      if walker.qa_landed & walker.qb_landed then
        remove_entry(i);
      end;
    else
      error "unexpected message for a closing entry";
    end;
  end;
end;

-- START

startstate "reset"
begin
  undefine qa;
  undefine qb;
  undefine bank;
  undefine entries;
  undefine decision;
  undefine dequeue;
  undefine descriptor;
  undefine walker;
  undefine returns;
  undefine reference;
  for q: queue_t do
    qa[q].count := 0;
    qb[q].credit_age := OLD;
    occupied[q] := false;
    reference[q].length := 0;
  end;
  for c: chunk_t do
    place[c] := FREE;
    generation[c] := false;
  end;
  entry_fill := 0;
  return_fill := 0;
  decision.valid := false;
  dequeue.valid := false;
  descriptor.valid := false;
  walker.phase := IDLE;
end;

-- LINK

ruleset q: queue_t; c: chunk_t do
  rule "link"
    place[c] = FREE
    & !((walker.phase = ENDING | walker.phase = LANDING & !walker.qa_landed) & walker.queue = q)
  ==>
  begin
    generation[c] := !generation[c];

    if occupied[q] then
      bank[qa[q].tail].next := c;
      bank[qa[q].tail].next_stamp := stamp_of(c);
      qa[q].tail := c;
      qa[q].count := qa[q].count + 1;
    else
      deliver(q, HEAD_CHANGE);
      qa[q].head := c;
      qa[q].tail := c;
      qa[q].count := 1;
      qb[q].head_stamp := stamp_of(c);
      occupied[q] := true;
    end;

    place[c] := QUEUED;
    reference[q].chunks[reference[q].length] := c;
    reference[q].length := reference[q].length + 1;
  end;
end;

-- DEQUEUE

ruleset q: queue_t do
  rule "dequeue request"
    !dequeue.valid & !descriptor.valid
  ==>
  var i: fill_t;
  begin
    i := find_entry(q);
    if i != ENTRY_COUNT & entries[i].state != WAITING then
      descriptor.valid := true;
      descriptor.status := FLUSHING;
      descriptor.queue := q;
    elsif !occupied[q] then
      descriptor.valid := true;
      descriptor.status := EMPTY;
      descriptor.queue := q;
    else
      deliver(q, DEQUEUE_SEARCH);
      dequeue.valid := true;
      dequeue.queue := q;
    end;
  end;
end;

rule "dequeue write"
  dequeue.valid
==>
var
  q: queue_t;
  head: chunk_t;
  count: qa_count_t;
begin
  q := dequeue.queue;
  head := qa[q].head;
  count := qa[q].count;

  descriptor.valid := true;
  descriptor.status := OK;
  descriptor.queue := q;
  descriptor.chunk := head;
  descriptor.stamp := qb[q].head_stamp;
  descriptor.count := count - 1;
  assert stamped(qb[q].head_stamp, head) "descriptor carries another chunk's timestamp";

  if count = 1 then
    undefine qa[q].head;
    undefine qa[q].tail;
    undefine qb[q].head_stamp;
    occupied[q] := false;
  else
    qa[q].head := bank[head].next;
    qb[q].head_stamp := bank[head].next_stamp;
  end;
  qa[q].count := count - 1;
  undefine bank[head];

  cancel_decision(q);
  deliver(q, HEAD_CHANGE);
  pop_reference(q, head, DESCRIBED);
  assert descriptor.count = reference[q].length "descriptor count differs from the queue";

  undefine dequeue;
  dequeue.valid := false;
end;

rule "descriptor taken"
  descriptor.valid
==>
begin
  if descriptor.status = OK then
    assert place[descriptor.chunk] = DESCRIBED "descriptor for a chunk not dequeued";
    place[descriptor.chunk] := FREE;
  end;
  undefine descriptor;
  descriptor.valid := false;
end;

-- CREDIT

ruleset q: queue_t do
  rule "credit"
    true
  ==>
  var i: fill_t;
  begin
    if decision.valid then
      if decision.queue = q then
        decision.credited := true;
      end;
    end;
    i := find_entry(q);
    if i != ENTRY_COUNT then
      if entries[i].state = WAITING then
        entries[i].credited := true;
      end;
    end;

    qb[q].credit_age := RECENT;
    cancel_decision(q);
    deliver(q, CREDIT);
  end;
end;

-- Time passes beyond every starvation window
rule "window elapses"
  exists q: queue_t do qb[q].credit_age = RECENT endexists
==>
begin
  for q: queue_t do
    qb[q].credit_age := OLD;
  end;
end;

-- AGE SCANNER

ruleset q: queue_t do
  rule "scan read"
    !decision.valid
    & occupied[q]
    & qb[q].credit_age = OLD
    & find_entry(q) = ENTRY_COUNT
  ==>
  begin
    decision.valid := true;
    decision.queue := q;
    decision.judged := qb[q].head_stamp;
    decision.credited := false;
  end;
end;

rule "scan insert"
  decision.valid
==>
begin
  deliver(decision.queue, INSERT);
  undefine decision;
  decision.valid := false;
end;

-- FLUSH WALKER

rule "walk select"
  walker.phase = IDLE
  & exists i: slot_t do i < entry_fill & entries[i].state = WAITING endexists
==>
var
  q: queue_t;
  found: boolean;
begin
  found := false;
  for i: slot_t do
    if !found & i < entry_fill then
      if entries[i].state = WAITING then
        q := entries[i].queue;
        found := true;
      end;
    end;
  end;
  assert !entries[find_entry(q)].credited "flush of a queue credited after its scan";
  deliver(q, SELECT);
  walker.phase := SELECTED;
  walker.queue := q;
end;

rule "walk start"
  walker.phase = SELECTED
  & !(dequeue.valid & dequeue.queue = walker.queue)
==>
var
  q: queue_t;
  i: fill_t;
begin
  q := walker.queue;
  i := find_entry(q);
  if !occupied[q] then
    deliver(q, START_EMPTY);
    undefine walker;
    walker.phase := IDLE;
  else
    assert stamped(entries[i].judged, qa[q].head) "flush of a queue whose head changed after its scan";
    walker.phase := STEPPING;
    walker.current := qa[q].head;
    walker.snapshot := qa[q].count;
    walker.remaining := qa[q].count;
  end;
end;

-- Each step hands one chunk to the return FIFO and reads its entry in the same step. An entry is
-- never read after its chunk has been returned, because the chunk may be linked again at once.
rule "walk step"
  walker.phase = STEPPING
  & walker.remaining > 1
  & return_fill < RETURN_DEPTH
==>
var c: chunk_t;
begin
  c := walker.current;
  pop_reference(walker.queue, c, RETURNED);
  returns[return_fill] := c;
  return_fill := return_fill + 1;
  walker.current := bank[c].next;
  undefine bank[c];
  walker.remaining := walker.remaining - 1;
end;

-- The walk end reads QA before the last chunk is returned. Links to the queue then wait until the
-- QA write, so no link writes the last chunk's entry after the chunk has left.
rule "walk end read"
  walker.phase = STEPPING
  & walker.remaining = 1
==>
var q: queue_t;
begin
  q := walker.queue;
  deliver(q, END_BEGIN);
  walker.end_count := qa[q].count - walker.snapshot;
  walker.phase := ENDING;
end;

rule "walk last step"
  walker.phase = ENDING
  & return_fill < RETURN_DEPTH
==>
var c: chunk_t;
begin
  c := walker.current;
  pop_reference(walker.queue, c, RETURNED);
  returns[return_fill] := c;
  return_fill := return_fill + 1;
  if walker.end_count > 0 then
    walker.last_next := bank[c].next;
    walker.last_stamp := bank[c].next_stamp;
  end;
  undefine bank[c];
  walker.qa_landed := false;
  walker.qb_landed := false;
  walker.phase := LANDING;
end;

rule "walk end QB write"
  walker.phase = LANDING & !walker.qb_landed
==>
var q: queue_t;
begin
  q := walker.queue;
  if walker.end_count > 0 then
    qb[q].head_stamp := walker.last_stamp;
  else
    undefine qb[q].head_stamp;
  end;
  walker.qb_landed := true;
  deliver(q, QB_LANDED);
end;

rule "walk end QA write"
  walker.phase = LANDING & !walker.qa_landed & walker.qb_landed
==>
var q: queue_t;
begin
  q := walker.queue;
  if walker.end_count > 0 then
    qa[q].head := walker.last_next;
  else
    undefine qa[q].head;
    undefine qa[q].tail;
    occupied[q] := false;
  end;
  qa[q].count := walker.end_count;
  walker.qa_landed := true;
  deliver(q, QA_LANDED);
  cancel_decision(q);

  undefine walker;
  walker.phase := IDLE;
end;

rule "return taken"
  return_fill > 0
==>
begin
  assert place[returns[0]] = RETURNED "return of a chunk not flushed";
  place[returns[0]] := FREE;
  for i: 0..RETURN_DEPTH - 2 do
    if i + 1 < return_fill then
      returns[i] := returns[i + 1];
    end;
  end;
  return_fill := return_fill - 1;
  undefine returns[return_fill];
end;

-- OWNERSHIP

invariant "every chunk is in exactly one place"
  forall c: chunk_t do
    (place[c] = QUEUED) =
      (exists q: queue_t do exists i: position_t do
         i < reference[q].length & reference[q].chunks[i] = c endexists endexists)
    & (place[c] = RETURNED) =
      (exists i: 0..RETURN_DEPTH - 1 do i < return_fill & returns[i] = c endexists)
    & (place[c] = DESCRIBED) =
      (descriptor.valid & descriptor.status = OK & descriptor.chunk = c)
  endforall;

invariant "no chunk twice in one place"
  forall q: queue_t do forall i: position_t do forall j: position_t do
    (i < j & j < reference[q].length) -> reference[q].chunks[i] != reference[q].chunks[j]
  endforall endforall endforall
  & forall i: 0..RETURN_DEPTH - 1 do forall j: 0..RETURN_DEPTH - 1 do
    (i < j & j < return_fill) -> returns[i] != returns[j]
  endforall endforall;

-- TABLES AGAINST THE REFERENCE

-- A queue that no dequeue or walk is changing holds exactly its reference list.
invariant "tables match the reference"
  forall q: queue_t do
    (!(dequeue.valid & dequeue.queue = q) & !(walker.phase != IDLE & walker.queue = q))
    ->
    (occupied[q] = (reference[q].length > 0)
     & qa[q].count = reference[q].length
     & (reference[q].length > 0 ->
          qa[q].head = reference[q].chunks[0]
          & qa[q].tail = reference[q].chunks[reference[q].length - 1]
          & stamped(qb[q].head_stamp, reference[q].chunks[0]))
     & forall i: position_t do
         i + 1 < reference[q].length ->
           bank[reference[q].chunks[i]].next = reference[q].chunks[i + 1]
           & stamped(bank[reference[q].chunks[i]].next_stamp, reference[q].chunks[i + 1])
       endforall)
  endforall;

-- PROGRESS

liveness "every flush and dequeue can finish"
  entry_fill = 0 & !decision.valid & !dequeue.valid & !descriptor.valid
  & walker.phase = IDLE & return_fill = 0;

cover "scan decision in flight against a dequeue in flight"
  decision.valid & dequeue.valid & decision.queue = dequeue.queue;

cover "link behind the last walked chunk during the walk"
  walker.phase = LANDING & walker.end_count > 0;

cover "credit to a walking queue"
  walker.phase = STEPPING & qb[walker.queue].credit_age = RECENT;

cover "both entries waiting"
  entry_fill = ENTRY_COUNT & entries[0].state = WAITING & entries[1].state = WAITING;
