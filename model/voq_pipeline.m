-- SIZES

-- Three chunks sit in banks 0 to 2, one row each. Bank 3 stays empty.
const
  QUEUE_COUNT: 2;
  CHUNK_COUNT: 3;
  LOSS_LIMIT: 3;

type
  queue_t: scalarset(QUEUE_COUNT);
  chunk_t: scalarset(CHUNK_COUNT);
  count_t: 0..CHUNK_COUNT;
  position_t: 0..CHUNK_COUNT - 1;
  qa_count_t: 0..2 * CHUNK_COUNT - 1;
  loss_t: 0..LOSS_LIMIT;
  ahead_t: 0..2;

  place_t: enum { FREE, LINKING, QUEUED, DESCRIBED, RETURNED };
  flush_state_t: enum { WAITING, WALKING, CLOSING };
  status_t: enum { OK, EMPTY, FLUSHING };
  credit_age_t: enum { RECENT, OLD };
  walker_phase_t: enum { IDLE, START, FIRST, STEP, END_READ, LAST, END_WRITE };

  -- A chunk's timestamp and class are represented by the chunk's own number.
  qa_row_t: record
    head: chunk_t;
    tail: chunk_t;
    count: qa_count_t;
  end;

  qb_row_t: record
    head_stamp: chunk_t;
    credit_age: credit_age_t;
  end;

  bank_entry_t: record
    next: chunk_t;
    next_stamp: chunk_t;
  end;

  entry_t: record
    valid: boolean;
    state: flush_state_t;
    queue: queue_t;
    judged: chunk_t;
    credited: boolean;
  end;

  link_stage_t: record
    valid: boolean;
    queue: queue_t;
    chunk: chunk_t;
    row: qa_row_t;
    into_empty: boolean;
    loss: loss_t;
  end;

  dequeue_stage_t: record
    valid: boolean;
    queue: queue_t;
    status: status_t;
    row: qa_row_t;
    head_stamp: chunk_t;
    entry: bank_entry_t;
    behind_link: boolean;
    links_ahead: ahead_t;
  end;

  descriptor_t: record
    valid: boolean;
    status: status_t;
    chunk: chunk_t;
  end;

  scan_stage_t: record
    valid: boolean;
    queue: queue_t;
    cancelled: boolean;
    occupied: boolean;
    pending: boolean;
    row: qb_row_t;
  end;

  walker_t: record
    phase: walker_phase_t;
    queue: queue_t;
    row: qa_row_t;
    occupied: boolean;
    current: chunk_t;
    snapshot: qa_count_t;
    remaining: qa_count_t;
    end_count: qa_count_t;
    entry: bank_entry_t;
    qa_landed: boolean;
    qb_landed: boolean;
    loss: loss_t;
  end;

  return_t: record
    valid: boolean;
    chunk: chunk_t;
  end;

  reference_t: record
    chunks: array [position_t] of chunk_t;
    length: count_t;
  end;

  slice_t: record
    -- tables
    qa: array [queue_t] of qa_row_t;
    qb: array [queue_t] of qb_row_t;
    bank: array [chunk_t] of bank_entry_t;
    occupied: array [queue_t] of boolean;
    aged: array [queue_t] of boolean;
    pending_credit: array [queue_t] of boolean;
    entry: entry_t;

    -- pipelines
    link1: link_stage_t;
    link2: link_stage_t;
    deq1: dequeue_stage_t;
    deq2: dequeue_stage_t;
    deq3: dequeue_stage_t;
    descriptor: descriptor_t;
    scan_pointer: queue_t;
    scan_loss: loss_t;
    scan2: scan_stage_t;
    walker: walker_t;
    ret: return_t;

    -- reference
    place: array [chunk_t] of place_t;
    reference: array [queue_t] of reference_t;
    recent_credit: array [queue_t] of boolean;
    aged_for: array [queue_t] of chunk_t;
  end;

var
  s: slice_t;

-- REFERENCE

procedure pop_reference(var t: slice_t; q: queue_t; c: chunk_t; p: place_t);
begin
  assert t.reference[q].length > 0 "chunk leaves an empty queue";
  assert t.reference[q].chunks[0] = c "chunk leaves its queue out of link order";
  assert t.place[c] = QUEUED "chunk leaves a queue it is not in";
  for i: position_t do
    if i + 1 < t.reference[q].length then
      t.reference[q].chunks[i] := t.reference[q].chunks[i + 1];
    end;
  end;
  t.reference[q].length := t.reference[q].length - 1;
  undefine t.reference[q].chunks[t.reference[q].length];
  t.place[c] := p;
end;

procedure push_reference(var t: slice_t; q: queue_t; c: chunk_t);
begin
  assert t.place[c] = LINKING "link of a chunk that is not in the linker";
  t.reference[q].chunks[t.reference[q].length] := c;
  t.reference[q].length := t.reference[q].length + 1;
  t.place[c] := QUEUED;
end;

-- QA READ-MODIFY-WRITE INTERLOCK

-- True while a unit other than the linker has read QA for queue q and not yet written it, up to and
-- including the cycle of the write.
function dequeue_or_walk_busy(q: queue_t): boolean;
begin
  if s.deq2.valid then
    if s.deq2.status = OK & s.deq2.queue = q then return true; end;
  end;
  if s.deq3.valid then
    if s.deq3.status = OK & s.deq3.queue = q then return true; end;
  end;
  if s.walker.phase = LAST | s.walker.phase = END_WRITE & !s.walker.qa_landed then
    if s.walker.queue = q then return true; end;
  end;
  return false;
end;

function link_busy(q: queue_t): boolean;
begin
  if s.link2.valid then
    if s.link2.queue = q then return true; end;
  end;
  return false;
end;

function links_to(q: queue_t): ahead_t;
var n: ahead_t;
begin
  n := 0;
  if s.link1.valid then
    if s.link1.queue = q then n := n + 1; end;
  end;
  if s.link2.valid then
    if s.link2.queue = q then n := n + 1; end;
  end;
  return n;
end;

function has_entry(q: queue_t): boolean;
begin
  if s.entry.valid then
    return s.entry.queue = q;
  end;
  return false;
end;

function dequeue_in_flight(q: queue_t): boolean;
begin
  if s.deq2.valid then
    if s.deq2.status = OK & s.deq2.queue = q then return true; end;
  end;
  if s.deq3.valid then
    if s.deq3.status = OK & s.deq3.queue = q then return true; end;
  end;
  return false;
end;

-- START

startstate "reset"
begin
  undefine s;
  for q: queue_t do
    s.qa[q].count := 0;
    s.qb[q].credit_age := OLD;
    s.occupied[q] := false;
    s.aged[q] := false;
    s.pending_credit[q] := false;
    s.reference[q].length := 0;
    s.recent_credit[q] := false;
  end;
  for c: chunk_t do
    s.place[c] := FREE;
  end;
  for q: queue_t do
    s.scan_pointer := q;
  end;
  s.entry.valid := false;
  s.link1.valid := false;
  s.link2.valid := false;
  s.link1.loss := 0;
  s.deq1.valid := false;
  s.deq2.valid := false;
  s.deq3.valid := false;
  s.descriptor.valid := false;
  s.scan_loss := 0;
  s.scan2.valid := false;
  s.walker.phase := IDLE;
  s.walker.loss := 0;
  s.ret.valid := false;
end;

-- CLOCK CYCLE

-- One call is one clock edge. The descriptor port is always ready.
procedure clock(
  link_on: boolean; link_queue: queue_t; link_chunk: chunk_t;
  deq_on: boolean; deq_queue: queue_t;
  credit_on: boolean; credit_queue: queue_t;
  ret_ready: boolean;
  aged_now: boolean);
var
  o: slice_t;
  q: queue_t;
  c: chunk_t;

  ret_free: boolean;
  deq3_done: boolean;
  deq3_write: boolean;
  link2_done: boolean;
  link2_bank_write: boolean;
  walker_qb_write: boolean;
  walker_qa_write: boolean;
  qb_port_busy: boolean;
  credit_write: boolean;
  drain: boolean;
  drain_queue: queue_t;

  deq2_read: boolean;
  deq2_advance: boolean;
  walker_read: boolean;
  walker_address: chunk_t;
  deq2_grant: boolean;
  walker_grant: boolean;

  deq1_status: status_t;
  deq1_ready: boolean;
  deq1_go: boolean;
  link1_forward: boolean;
  link1_request: boolean;
  link1_go: boolean;
  start_request: boolean;
  start_go: boolean;
  end_request: boolean;
  end_go: boolean;
  scan_go: boolean;
  other_starved: boolean;

  head_change: array [queue_t] of boolean;
  qa_written: array [queue_t] of boolean;
  dequeue_busy: array [queue_t] of boolean;
  removed: boolean;
  starved: boolean;
  aged: boolean;
  ahead: ahead_t;
begin
  o := s;

  -- RETURN PORT READY

  ret_free := !o.ret.valid | ret_ready;

  -- WRITE PORTS

  -- QA and QB writes: dequeue first, then linker, then walker end. The credit tracker takes the QB
  -- write port only when it is free.
  deq3_done := o.deq3.valid;
  deq3_write := deq3_done & o.deq3.status = OK;

  link2_done := o.link2.valid & !deq3_write;
  link2_bank_write := link2_done & !o.link2.into_empty;

  walker_qb_write := false;
  walker_qa_write := false;
  if o.walker.phase = END_WRITE then
    if !o.walker.qb_landed then
      walker_qb_write := !deq3_write & !(link2_done & o.link2.into_empty);
    end;
    if !o.walker.qa_landed & (o.walker.qb_landed | walker_qb_write) then
      walker_qa_write := !deq3_write & !link2_done;
    end;
  end;

  qb_port_busy := deq3_write | link2_done & o.link2.into_empty | walker_qb_write;
  credit_write := credit_on & !qb_port_busy;
  drain := false;
  if !qb_port_busy & !credit_on then
    for p: queue_t do
      if o.pending_credit[p] & (p = o.scan_pointer | !o.pending_credit[o.scan_pointer]) then
        drain := true;
        drain_queue := p;
      end;
    end;
  end;

  -- BANK READS

  deq2_advance := false;
  deq2_read := false;
  if o.deq2.valid & (!o.deq3.valid | deq3_done) then
    if o.deq2.status = OK & o.deq2.row.count > 1 then
      deq2_read := true;
    else
      deq2_advance := true;
    end;
  end;

  walker_read := false;
  if o.walker.phase = FIRST then
    walker_read := o.walker.occupied & o.walker.row.count > 1 & ret_free;
    if walker_read then
      walker_address := o.walker.row.head;
    end;
  elsif o.walker.phase = STEP then
    walker_read := ret_free;
    walker_address := o.walker.current;
  elsif o.walker.phase = LAST then
    walker_read := o.walker.end_count > o.walker.snapshot & ret_free;
    walker_address := o.walker.current;
  end;

  deq2_grant := deq2_read;
  walker_grant := walker_read;

  -- A read of the entry that the linker writes in this cycle is refused and held.
  if link2_bank_write then
    if deq2_grant then
      if o.deq2.row.head = o.link2.row.tail then
        deq2_grant := false;
      end;
    end;
    if walker_grant then
      if walker_address = o.link2.row.tail then
        walker_grant := false;
      end;
    end;
  end;

  if deq2_grant then
    deq2_advance := true;
  end;

  -- QA AND QB READS

  -- A dequeue also waits while a link to its queue that was transferred earlier waits for its QA
  -- read, so that it sees every link transferred before it.
  deq1_ready := false;
  if o.deq1.valid & (!o.deq2.valid | deq2_advance) then
    deq1_ready := !dequeue_or_walk_busy(o.deq1.queue) & !link_busy(o.deq1.queue)
                  & !o.deq1.behind_link;
  end;
  if deq1_ready then
    if has_entry(o.deq1.queue) & o.entry.state != WAITING then
      deq1_status := FLUSHING;
    elsif !o.occupied[o.deq1.queue] then
      deq1_status := EMPTY;
    else
      deq1_status := OK;
    end;
  end;

  link1_forward := false;
  link1_request := false;
  if o.link1.valid & (!o.link2.valid | link2_done) then
    if link_busy(o.link1.queue) then
      link1_forward := true;
    else
      link1_request := !dequeue_or_walk_busy(o.link1.queue);
    end;
  end;

  start_request := false;
  if o.walker.phase = START then
    start_request := !dequeue_or_walk_busy(o.walker.queue) & !link_busy(o.walker.queue);
  end;

  end_request := false;
  if o.walker.phase = END_READ then
    end_request := !dequeue_or_walk_busy(o.walker.queue) & !link_busy(o.walker.queue);
  end;

  other_starved := link1_request & o.link1.loss = LOSS_LIMIT
                   | (start_request | end_request) & o.walker.loss = LOSS_LIMIT;

  deq1_go := false;
  if deq1_ready then
    if deq1_status = OK then
      deq1_go := !other_starved & o.scan_loss != LOSS_LIMIT;
    else
      deq1_go := true;
    end;
  end;

  link1_go := false;
  start_go := false;
  end_go := false;
  if !(deq1_go & deq1_status = OK) then
    if link1_request & (o.link1.loss = LOSS_LIMIT | !other_starved) then
      link1_go := true;
    elsif start_request then
      start_go := true;
    elsif end_request then
      end_go := true;
    end;
  end;
  if link1_forward then
    link1_go := true;
  end;

  scan_go := !(deq1_go & deq1_status = OK);

  -- HEAD CHANGES THIS CYCLE

  for p: queue_t do
    head_change[p] := false;
    qa_written[p] := false;
    dequeue_busy[p] := dequeue_in_flight(p);
  end;
  if deq1_go & deq1_status = OK then
    dequeue_busy[o.deq1.queue] := true;
  end;
  if deq3_write then
    qa_written[o.deq3.queue] := true;
  end;
  if link2_done then
    qa_written[o.link2.queue] := true;
  end;
  if walker_qa_write then
    qa_written[o.walker.queue] := true;
  end;
  if deq3_write then
    head_change[o.deq3.queue] := true;
  end;
  if walker_qa_write then
    head_change[o.walker.queue] := true;
  end;

  -- TABLE WRITES

  if deq3_write then
    q := o.deq3.queue;
    c := o.deq3.row.head;
    if o.deq3.row.count = 1 then
      undefine s.qa[q].head;
      undefine s.qa[q].tail;
      undefine s.qb[q].head_stamp;
      s.occupied[q] := false;
    else
      s.qa[q].head := o.deq3.entry.next;
      s.qb[q].head_stamp := o.deq3.entry.next_stamp;
    end;
    s.qa[q].count := o.deq3.row.count - 1;
    s.aged[q] := false;
    undefine s.aged_for[q];
    undefine s.bank[c];
  end;

  if link2_done then
    q := o.link2.queue;
    c := o.link2.chunk;
    if o.link2.into_empty then
      s.qa[q].head := c;
      s.qa[q].tail := c;
      s.qa[q].count := 1;
      s.qb[q].head_stamp := c;
      s.occupied[q] := true;
      s.aged[q] := false;
      undefine s.aged_for[q];
    else
      s.bank[o.link2.row.tail].next := c;
      s.bank[o.link2.row.tail].next_stamp := c;
      s.qa[q].tail := c;
      s.qa[q].count := o.link2.row.count + 1;
    end;
    push_reference(s, q, c);
  end;

  if walker_qb_write then
    q := o.walker.queue;
    if o.walker.end_count > o.walker.snapshot then
      s.qb[q].head_stamp := o.walker.entry.next_stamp;
    else
      undefine s.qb[q].head_stamp;
    end;
    s.walker.qb_landed := true;
  end;

  if walker_qa_write then
    q := o.walker.queue;
    if o.walker.end_count > o.walker.snapshot then
      s.qa[q].head := o.walker.entry.next;
    else
      undefine s.qa[q].head;
      undefine s.qa[q].tail;
      s.occupied[q] := false;
    end;
    s.qa[q].count := o.walker.end_count - o.walker.snapshot;
    s.aged[q] := false;
    undefine s.aged_for[q];
    s.walker.qa_landed := true;
  end;

  -- CREDIT TRACKER

  if credit_on then
    q := credit_queue;
    s.recent_credit[q] := true;
    if credit_write then
      s.qb[q].credit_age := RECENT;
    else
      s.pending_credit[q] := true;
    end;
  end;

  if drain then
    s.qb[drain_queue].credit_age := RECENT;
    s.pending_credit[drain_queue] := false;
  end;

  -- DESCRIPTOR PORT

  if o.descriptor.valid then
    if o.descriptor.status = OK then
      assert s.place[o.descriptor.chunk] = DESCRIBED "descriptor for a chunk not dequeued";
      s.place[o.descriptor.chunk] := FREE;
    end;
    undefine s.descriptor;
    s.descriptor.valid := false;
  end;

  if deq3_done then
    s.descriptor.valid := true;
    s.descriptor.status := o.deq3.status;
    if o.deq3.status = OK then
      q := o.deq3.queue;
      c := o.deq3.row.head;
      s.descriptor.chunk := c;
      assert o.deq3.head_stamp = c "descriptor carries another chunk's timestamp";
      pop_reference(s, q, c, DESCRIBED);
      assert o.deq3.row.count - 1 = s.reference[q].length "descriptor count differs from the queue";
      if o.deq3.row.count > 1 then
        assert o.deq3.entry.next = s.reference[q].chunks[0] "descriptor names the wrong next chunk";
      end;
    end;
  end;

  -- DEQUEUE FETCH

  if deq3_done then
    undefine s.deq3;
    s.deq3.valid := false;
  end;

  if o.deq2.valid & deq2_advance then
    s.deq3 := o.deq2;
    if deq2_grant then
      s.deq3.entry := o.bank[o.deq2.row.head];
    end;
    undefine s.deq2;
    s.deq2.valid := false;
  end;

  if deq1_go then
    q := o.deq1.queue;
    assert o.deq1.links_ahead = 0 "dequeue overtakes an earlier link to its queue";
    s.deq2 := o.deq1;
    s.deq2.status := deq1_status;
    if deq1_status = OK then
      s.deq2.row := o.qa[q];
      undefine s.deq2.row.tail;
      s.deq2.head_stamp := o.qb[q].head_stamp;
      if qa_written[q] then
        undefine s.deq2.row;
      end;
    end;
    undefine s.deq2.links_ahead;
    undefine s.deq2.behind_link;
    undefine s.deq1;
    s.deq1.valid := false;
  end;

  if s.deq1.valid & link1_go then
    s.deq1.behind_link := false;
  end;

  if s.deq1.valid & link2_done then
    if o.link2.queue = s.deq1.queue & s.deq1.links_ahead > 0 then
      s.deq1.links_ahead := s.deq1.links_ahead - 1;
    end;
  end;

  if deq_on & !s.deq1.valid then
    ahead := links_to(deq_queue);
    if link2_done then
      if o.link2.queue = deq_queue then
        ahead := ahead - 1;
      end;
    end;
    s.deq1.valid := true;
    s.deq1.queue := deq_queue;
    s.deq1.behind_link := o.link1.valid & !link1_go & o.link1.queue = deq_queue;
    s.deq1.links_ahead := ahead;
  end;

  -- ENQUEUE LINKER

  if link2_done then
    undefine s.link2;
    s.link2.valid := false;
  end;

  if link1_go then
    q := o.link1.queue;
    s.link2 := o.link1;
    undefine s.link2.loss;
    if link1_forward then
      s.link2.row.tail := o.link2.chunk;
      if o.link2.into_empty then
        s.link2.row.count := 1;
      else
        s.link2.row.count := o.link2.row.count + 1;
      end;
      s.link2.into_empty := false;
    elsif o.occupied[q] then
      s.link2.row := o.qa[q];
      undefine s.link2.row.head;
      if qa_written[q] then
        undefine s.link2.row;
      end;
      s.link2.into_empty := false;
    else
      s.link2.into_empty := true;
    end;
    undefine s.link1;
    s.link1.valid := false;
    s.link1.loss := 0;
  elsif link1_request then
    s.link1.loss := o.link1.loss + 1;
  else
    s.link1.loss := 0;
  end;

  if link_on & !s.link1.valid then
    s.place[link_chunk] := LINKING;
    s.link1.valid := true;
    s.link1.queue := link_queue;
    s.link1.chunk := link_chunk;
    s.link1.loss := 0;
  end;

  -- PENDING-FLUSH LIST

  removed := false;
  if o.entry.valid & o.entry.state = WAITING then
    if credit_on then
      if credit_queue = o.entry.queue then removed := true; end;
    end;
    if deq1_go then
      if o.deq1.queue = o.entry.queue then removed := true; end;
    end;
  end;
  if removed then
    undefine s.entry;
    s.entry.valid := false;
  end;

  -- AGE SCANNER

  if o.scan2.valid then
    q := o.scan2.queue;
    if !(o.scan2.cancelled | head_change[q] | credit_on & credit_queue = q) then
      if o.scan2.pending then
        starved := false;
      else
        starved := o.scan2.row.credit_age = OLD;
      end;
      aged := false;
      if o.scan2.occupied then
        aged := o.aged[q] | aged_now;
        if aged_now then
          s.aged[q] := true;
          if isundefined(o.scan2.row.head_stamp) then
            undefine s.aged_for[q];
          else
            s.aged_for[q] := o.scan2.row.head_stamp;
          end;
        end;
      end;
      -- A dequeue between its list search and its QA write changes the head that was judged, so
      -- the list refuses the decision.
      if aged & starved & !o.entry.valid & !dequeue_busy[q] then
        assert !o.recent_credit[q] "flush decision for a queue that has had a credit";
        s.entry.valid := true;
        s.entry.state := WAITING;
        s.entry.queue := q;
        if isundefined(s.aged_for[q]) then
          undefine s.entry.judged;
        else
          s.entry.judged := s.aged_for[q];
        end;
        s.entry.credited := false;
      end;
    end;
  end;

  undefine s.scan2;
  s.scan2.valid := false;
  if scan_go then
    q := o.scan_pointer;
    s.scan2.valid := true;
    s.scan2.queue := q;
    s.scan2.occupied := o.occupied[q];
    s.scan2.pending := o.pending_credit[q];
    s.scan2.row := o.qb[q];
    if o.pending_credit[q] then
      undefine s.scan2.row.credit_age;
    end;
    if deq3_write & o.deq3.queue = q | link2_done & o.link2.into_empty & o.link2.queue = q
       | walker_qb_write & o.walker.queue = q then
      undefine s.scan2.row.head_stamp;
    end;
    if credit_write & credit_queue = q | drain & drain_queue = q then
      undefine s.scan2.row.credit_age;
    end;
    s.scan2.cancelled := head_change[q] | credit_on & credit_queue = q;
    for p: queue_t do
      if p != q then
        s.scan_pointer := p;
      end;
    end;
    s.scan_loss := 0;
  else
    s.scan_loss := o.scan_loss + 1;
  end;

  if credit_on then
    if s.entry.valid then
      if s.entry.queue = credit_queue & s.entry.state = WAITING then
        s.entry.credited := true;
      end;
    end;
  end;

  -- RETURN PORT

  if o.ret.valid & ret_ready then
    assert o.place[o.ret.chunk] = RETURNED "return of a chunk not flushed";
    s.place[o.ret.chunk] := FREE;
    undefine s.ret;
    s.ret.valid := false;
  end;

  -- FLUSH WALKER

  switch o.walker.phase
  case IDLE:
    if o.entry.valid & o.entry.state = WAITING & !removed then
      s.entry.state := WALKING;
      s.walker.phase := START;
      s.walker.queue := o.entry.queue;
      s.walker.loss := 0;
    end;

  case START:
    if start_go then
      q := o.walker.queue;
      s.walker.phase := FIRST;
      s.walker.row := o.qa[q];
      if qa_written[q] then
        undefine s.walker.row;
      end;
      s.walker.occupied := o.occupied[q];
      s.walker.loss := 0;
    elsif start_request then
      s.walker.loss := o.walker.loss + 1;
    else
      s.walker.loss := 0;
    end;

  case FIRST:
    q := o.walker.queue;
    if !o.walker.occupied then
      undefine s.entry;
      s.entry.valid := false;
      undefine s.walker;
      s.walker.phase := IDLE;
      s.walker.loss := 0;
    else
      assert o.entry.judged = o.walker.row.head "flush of a queue whose head changed after its scan";
      assert !o.entry.credited "flush of a queue credited after its scan";
      undefine s.walker.row;
      undefine s.walker.occupied;
      s.walker.snapshot := o.walker.row.count;
      s.walker.current := o.walker.row.head;
      s.walker.remaining := o.walker.row.count;
      if o.walker.row.count = 1 then
        s.walker.phase := END_READ;
      elsif walker_grant then
        pop_reference(s, q, o.walker.row.head, RETURNED);
        s.ret.valid := true;
        s.ret.chunk := o.walker.row.head;
        s.walker.current := o.bank[o.walker.row.head].next;
        undefine s.bank[o.walker.row.head];
        s.walker.remaining := o.walker.row.count - 1;
        if o.walker.row.count = 2 then
          s.walker.phase := END_READ;
        else
          s.walker.phase := STEP;
        end;
      else
        s.walker.phase := STEP;
      end;
    end;

  case STEP:
    if walker_grant then
      q := o.walker.queue;
      c := o.walker.current;
      pop_reference(s, q, c, RETURNED);
      s.ret.valid := true;
      s.ret.chunk := c;
      s.walker.current := o.bank[c].next;
      undefine s.bank[c];
      s.walker.remaining := o.walker.remaining - 1;
      if o.walker.remaining = 2 then
        s.walker.phase := END_READ;
      end;
    end;

  -- The walk end reads QA before the last chunk is returned, and reads that chunk's entry after
  -- the QA read, so that every link behind it has written it and no later link can.
  case END_READ:
    if end_go then
      s.entry.state := CLOSING;
      assert !qa_written[o.walker.queue] "walk end reads a QA row in the cycle it is written";
      s.walker.end_count := o.qa[o.walker.queue].count;
      s.walker.phase := LAST;
      s.walker.loss := 0;
    elsif end_request then
      s.walker.loss := o.walker.loss + 1;
    else
      s.walker.loss := 0;
    end;

  case LAST:
    if walker_grant | !walker_read & ret_free then
      q := o.walker.queue;
      c := o.walker.current;
      pop_reference(s, q, c, RETURNED);
      s.ret.valid := true;
      s.ret.chunk := c;
      if walker_grant then
        s.walker.entry := o.bank[c];
      end;
      undefine s.bank[c];
      s.walker.qa_landed := false;
      s.walker.qb_landed := false;
      s.walker.phase := END_WRITE;
    end;

  case END_WRITE:
    if (o.walker.qb_landed | walker_qb_write) & (o.walker.qa_landed | walker_qa_write) then
      undefine s.entry;
      s.entry.valid := false;
      undefine s.walker;
      s.walker.phase := IDLE;
      s.walker.loss := 0;
    end;
  end;

end;

function choices_allowed(ret_ready: boolean; aged_now: boolean): boolean;
begin
  return (!ret_ready | s.ret.valid) & (!aged_now | s.scan2.valid & s.scan2.occupied);
end;

-- Every combination of at most two of link, dequeue and credit in a cycle. A port without a
-- transfer passes its queue and chunk fields undefined.
ruleset ret_ready: boolean; aged_now: boolean do

  rule "no request"
    choices_allowed(ret_ready, aged_now)
  ==>
  var none_queue: queue_t; none_chunk: chunk_t;
  begin
    clock(false, none_queue, none_chunk, false, none_queue, false, none_queue, ret_ready, aged_now);
  end;

  ruleset lq: queue_t; lc: chunk_t do
    rule "link"
      s.place[lc] = FREE & choices_allowed(ret_ready, aged_now)
    ==>
    var none_queue: queue_t;
    begin
      clock(true, lq, lc, false, none_queue, false, none_queue, ret_ready, aged_now);
    end;
  end;

  ruleset dq: queue_t do
    rule "dequeue"
      choices_allowed(ret_ready, aged_now)
    ==>
    var none_queue: queue_t; none_chunk: chunk_t;
    begin
      clock(false, none_queue, none_chunk, true, dq, false, none_queue, ret_ready, aged_now);
    end;
  end;

  ruleset cq: queue_t do
    rule "credit"
      choices_allowed(ret_ready, aged_now)
    ==>
    var none_queue: queue_t; none_chunk: chunk_t;
    begin
      clock(false, none_queue, none_chunk, false, none_queue, true, cq, ret_ready, aged_now);
    end;
  end;

  ruleset lq: queue_t; lc: chunk_t; dq: queue_t do
    rule "link and dequeue"
      s.place[lc] = FREE & choices_allowed(ret_ready, aged_now)
    ==>
    var none_queue: queue_t;
    begin
      clock(true, lq, lc, true, dq, false, none_queue, ret_ready, aged_now);
    end;
  end;

  ruleset lq: queue_t; lc: chunk_t; cq: queue_t do
    rule "link and credit"
      s.place[lc] = FREE & choices_allowed(ret_ready, aged_now)
    ==>
    var none_queue: queue_t;
    begin
      clock(true, lq, lc, false, none_queue, true, cq, ret_ready, aged_now);
    end;
  end;

  ruleset dq: queue_t; cq: queue_t do
    rule "dequeue and credit"
      choices_allowed(ret_ready, aged_now)
    ==>
    var none_queue: queue_t; none_chunk: chunk_t;
    begin
      clock(false, none_queue, none_chunk, true, dq, true, cq, ret_ready, aged_now);
    end;
  end;

end;

-- OWNERSHIP

invariant "every chunk is in exactly one place"
  forall c: chunk_t do
    (s.place[c] = LINKING) =
      (s.link1.valid & s.link1.chunk = c | s.link2.valid & s.link2.chunk = c)
    & (s.place[c] = QUEUED) =
      (exists q: queue_t do exists i: position_t do
         i < s.reference[q].length & s.reference[q].chunks[i] = c endexists endexists)
    & (s.place[c] = RETURNED) = (s.ret.valid & s.ret.chunk = c)
    & (s.place[c] = DESCRIBED) =
      (s.descriptor.valid & s.descriptor.status = OK & s.descriptor.chunk = c)
  endforall;

-- TABLES AGAINST THE REFERENCE

invariant "tables match the reference"
  forall q: queue_t do
    !((s.walker.phase != IDLE & s.walker.phase != START) & s.walker.queue = q)
    ->
    (s.occupied[q] = (s.reference[q].length > 0)
     & s.qa[q].count = s.reference[q].length
     & (s.reference[q].length > 0 ->
          s.qa[q].head = s.reference[q].chunks[0]
          & s.qa[q].tail = s.reference[q].chunks[s.reference[q].length - 1]
          & s.qb[q].head_stamp = s.reference[q].chunks[0])
     & forall i: position_t do
         i + 1 < s.reference[q].length ->
           s.bank[s.reference[q].chunks[i]].next = s.reference[q].chunks[i + 1]
           & s.bank[s.reference[q].chunks[i]].next_stamp = s.reference[q].chunks[i + 1]
       endforall)
  endforall;

-- PROGRESS

liveness "every flush and dequeue can finish"
  !s.link1.valid & !s.link2.valid & !s.deq1.valid & !s.deq2.valid & !s.deq3.valid
  & !s.descriptor.valid & !s.entry.valid & s.walker.phase = IDLE & !s.ret.valid;

cover "link behind a link to one queue"
  s.link1.valid & s.link2.valid & s.link1.queue = s.link2.queue;

cover "walk with a link behind its last chunk"
  s.walker.phase = END_WRITE & s.walker.end_count > s.walker.snapshot;

cover "credit left pending"
  exists q: queue_t do s.pending_credit[q] endexists;

cover "walk of three chunks"
  s.walker.phase = STEP;

cover "dequeue behind an older link to its queue"
  s.deq1.valid & s.deq1.behind_link;
