`include "tb/voq_sram_fault.svh"

package voq_ref_model_pkg;

  localparam int QUEUES = 1024;
  localparam int SLICES = 8;
  localparam int CHUNKS = 4096;
  localparam int RETURN_PORTS = 4;
  localparam int RETURN_CREDITS = 8;
  localparam int DEQUEUE_DEPTH = 8;
  localparam int SWEEP_CYCLES = 128;
  localparam int LIST_ENTRIES_MAX = 32;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // Internal latencies that the interface page leaves open. The model takes each as an upper
  // bound and widens its checks by it, so that a later internal arrival is never an error.
  localparam longint CREDIT_LATENCY = 8;
  localparam longint LINK_LATENCY = 8;
  localparam longint TIME_LATENCY = 8;
  localparam longint CLOSE_LATENCY = 16;
  localparam longint REJECT_LATENCY = 16;

  localparam int STATUS_OK = 0;
  localparam int STATUS_EMPTY = 1;
  localparam int STATUS_FLUSHING = 2;
  localparam int STATUS_PARITY = 3;

  localparam int PRESENT = 0;
  localparam int DEQUEUED = 1;
  localparam int RETURNED = 2;

  localparam int REG_CTRL = 'h20;
  localparam int TICK_SLOT = 1000;
  localparam int REG_STATUS = 'h21;
  localparam int REG_FLUSHES = 'h22;
  localparam int REG_REJECTS = 'h23;

  typedef int integer_list_t[$];

  class voq_chunk_record;
    int chunk;
    int queue_id;
    int timestamp;
    int class_id;
    int index;
    longint link_cycle;
    int state;
    bit must_flush;
    longint depart_cycle;
  endclass

  class voq_flush_record;
    int queue_id;
    int slice;
    int first_index;
    int next_index;
    int returned;
    int count;
    bit reported;
    bit complete;
    longint first_seen;
    longint last_seen;
    longint last_return;
    longint start_low;
    longint wait_sequence;
  endclass

  class voq_dequeue_request;
    longint order_number;
    int queue_id;
    longint accept;
  endclass

  class voq_time_anchor;
    longint value;
    longint request;
    longint response;
    longint tick;
  endclass

  class voq_register_write;
    int slot;
    longint request;
    longint response;
    int value;
    bit lost;
  endclass

  class voq_ring_frame;
    bit [31:0] header;
    bit [31:0] data;
    longint header_cycle;
    bit local_access;
    bit mapped;
    int target;
    int register_index;
    bit write;
    voq_register_write write_entry;
    voq_time_anchor anchor;
  endclass

  class voq_reject;
    int queue_id;
    int chunk;
    longint cycle;
  endclass

  class voq_flush_wait;
    int queue_id;
    longint accept;
    longint deadline;
  endclass

  class voq_flush_expectation;
    int queue_id;
    longint from_cycle;
    longint until_cycle;
    bit required;
    bit satisfied;
    string note;
  endclass

  class voq_ref_model;

    int errors;
    int error_limit;
    int trace_queue;
    longint cycle;
    longint start_window;
    bit in_reset;
    longint release_cycle;

    // QUEUES AND CHUNKS
    voq_chunk_record records[QUEUES][$];
    voq_chunk_record owner[CHUNKS];
    voq_dequeue_request outstanding[$];
    longint dequeue_sequence;

    // FLUSHES
    voq_flush_record open_flush[QUEUES];
    voq_flush_record last_flush[QUEUES];
    voq_flush_record slice_flushes[SLICES][$];
    voq_flush_record start_checks[$];
    voq_flush_wait flushing_waits[$];
    voq_flush_expectation expectations[$];
    int flushes_done[SLICES];
    longint done_cycles[SLICES][$];
    int flushes_started[SLICES];
    int flush_total;
    longint slice_activity[SLICES];

    // REJECTED LINKS
    voq_reject expected_rejects[SLICES][$];
    longint reject_cycles[SLICES][$];

    // CREDITS AND TIME
    longint credit_cycles[QUEUES][$];
    voq_time_anchor anchors[$];

    // REGISTERS
    voq_register_write register_writes[$];
    voq_ring_frame node_frames[$];

    // RETURN PORTS
    int return_credits[RETURN_PORTS];
    longint return_activity;

    // BANK ENTRIES WRITTEN WITH A FAULT
    // Kept across rst_n, as the SRAMs keep their data.
    bit entry_corrupt[CHUNKS];
    int entry_flip[CHUNKS];

    function new();
      errors = 0;
      error_limit = 30;
      trace_queue = -1;
      cycle = 0;
      start_window = 300;
      in_reset = 1;
      release_cycle = 0;
      dequeue_sequence = 0;
      flush_total = 0;
      return_activity = 0;
      foreach (owner[c]) begin
        owner[c] = null;
        entry_corrupt[c] = 0;
        entry_flip[c] = 0;
      end
      foreach (open_flush[q]) begin
        open_flush[q] = null;
        last_flush[q] = null;
      end
      for (int s = 0; s < SLICES; s++) begin
        flushes_done[s] = 0;
        flushes_started[s] = 0;
        slice_activity[s] = 0;
      end
      for (int p = 0; p < RETURN_PORTS; p++) return_credits[p] = RETURN_CREDITS;
    endfunction

    function void trace(int queue_id, string message);
      if (queue_id == trace_queue || trace_queue == -3) $display("BENCH TRACE cycle %0d queue %0d: %s", cycle, queue_id, message);
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit) $display("BENCH ERROR cycle %0d: %s", cycle, message);
    endfunction

    // ARITHMETIC

    static function longint max2(longint a, longint b);
      return (a > b) ? a : b;
    endfunction

    static function longint min2(longint a, longint b);
      return (a < b) ? a : b;
    endfunction

    // Largest age over a run of counts, with differences of 0xFF00 or more read as 0
    static function longint max_age(longint low, longint high, longint timestamp);
      longint span;
      longint first;
      longint last;
      longint wrapped;
      span = high - low;
      if (span >= 65535) return 'hFEFF;
      first = (low - timestamp) & 'hFFFF;
      last = first + span;
      if (last <= 65535) begin
        if (first <= 'hFEFF && last >= 'hFEFF) return 'hFEFF;
        if (last < 'hFF00) return last;
        return 0;
      end
      if (first <= 'hFEFF) return 'hFEFF;
      wrapped = last - 65536;
      return (wrapped >= 'hFEFF) ? 'hFEFF : wrapped;
    endfunction

    // RESETS

    function void reset_assert(longint now_cycle);
      in_reset = 1;
      for (int q = 0; q < QUEUES; q++) begin
        records[q].delete();
        credit_cycles[q].delete();
        open_flush[q] = null;
        last_flush[q] = null;
      end
      foreach (owner[c]) owner[c] = null;
      outstanding.delete();
      start_checks.delete();
      flushing_waits.delete();
      expectations.delete();
      for (int s = 0; s < SLICES; s++) begin
        slice_flushes[s].delete();
        expected_rejects[s].delete();
        reject_cycles[s].delete();
        done_cycles[s].delete();
        flushes_done[s] = 0;
        flushes_started[s] = 0;
      end
      for (int i = register_writes.size() - 1; i >= 0; i--)
        if (register_writes[i].response != NEVER || register_writes[i].lost) register_writes.delete(i);
      anchors.delete();
      for (int p = 0; p < RETURN_PORTS; p++) return_credits[p] = RETURN_CREDITS;
    endfunction

    function void reset_release(longint now_cycle);
      voq_time_anchor anchor;
      in_reset = 0;
      release_cycle = now_cycle;
      anchor = new();
      anchor.value = 0;
      anchor.request = now_cycle;
      anchor.response = now_cycle + 4;
      anchor.tick = 900;
      anchors.push_back(anchor);

      // A ring access held across the reset is performed on the reset state
      foreach (register_writes[i])
        if (register_writes[i].request < now_cycle) register_writes[i].request = now_cycle;
    endfunction

    // TIME BASE

    function void anchor_bounds(voq_time_anchor anchor, longint at, output longint low, output longint high);
      longint late;
      longint early;
      late = at - anchor.response - TIME_LATENCY;
      early = at - anchor.request;
      low = anchor.value + ((late > 0) ? late / anchor.tick : 0);
      high = anchor.value + ((early > 0) ? early / anchor.tick : 0) + 1;
    endfunction

    // Runs of counts that a slice may see between two cycles, one per time base load
    function void now_ranges(longint from_cycle, longint to_cycle, ref longint lows[$], ref longint highs[$]);
      longint span_end;
      longint first;
      longint last;
      longint low;
      longint high;
      longint unused;
      lows.delete();
      highs.delete();
      foreach (anchors[k]) begin
        span_end = (k + 1 < anchors.size()) ? anchors[k + 1].response + TIME_LATENCY : NEVER;
        first = max2(from_cycle, anchors[k].request);
        last = min2(to_cycle, span_end);
        if (first <= last) begin
          anchor_bounds(anchors[k], first, low, unused);
          anchor_bounds(anchors[k], last, unused, high);
          lows.push_back(low);
          highs.push_back(high);
        end
      end
    endfunction

    function longint now_low(longint at);
      longint lows[$];
      longint highs[$];
      now_ranges(at, at, lows, highs);
      if (lows.size() == 0) return 0;
      return lows[lows.size() - 1] & 'hFFFF;
    endfunction

    function longint now_high(longint at);
      longint lows[$];
      longint highs[$];
      now_ranges(at, at, lows, highs);
      if (highs.size() == 0) return 0;
      return highs[highs.size() - 1] & 'hFFFF;
    endfunction

    function longint current_tick();
      int values[$];
      values = register_values(TICK_SLOT, 900, cycle, cycle);
      return (values[values.size() - 1] == 0) ? 1 : values[values.size() - 1];
    endfunction

    // REGISTER HISTORY

    function integer_list_t register_values(int slot, int reset_value, longint from_cycle, longint to_cycle);
      int values[$];
      int later[$];
      voq_register_write entry;
      values.push_back(reset_value);
      foreach (register_writes[i]) begin
        entry = register_writes[i];
        if (entry.slot != slot) continue;
        if (entry.lost && entry.request < from_cycle) values.push_back(entry.value);
        else if (!entry.lost && entry.response < from_cycle) begin
          values.delete();
          values.push_back(entry.value);
        end
        else if (entry.request <= to_cycle) later.push_back(entry.value);
      end
      foreach (later[i]) values.push_back(later[i]);
      return values;
    endfunction

    static function int register_slot(int slice, int index);
      return slice * (REG_CTRL + 1) + index;
    endfunction

    function int slice_register_reset(int index);
      if (index < REG_CTRL) return 'h7FFF;
      return 0;
    endfunction

    function int slice_register_mask(int index);
      if (index < REG_CTRL) return 'h7FFF;
      return 1;
    endfunction

    function int register_min(int slice, int index, longint from_cycle, longint to_cycle);
      int values[$];
      int result;
      values = register_values(register_slot(slice, index), slice_register_reset(index), from_cycle, to_cycle);
      result = values[0];
      foreach (values[i]) if (values[i] < result) result = values[i];
      return result;
    endfunction

    function bit enable_possible(int slice, longint from_cycle, longint to_cycle);
      int values[$];
      values = register_values(register_slot(slice, REG_CTRL), 0, from_cycle, to_cycle);
      foreach (values[i]) if (values[i][0]) return 1;
      return 0;
    endfunction

    function bit enable_certain(int slice, longint from_cycle, longint to_cycle);
      int values[$];
      values = register_values(register_slot(slice, REG_CTRL), 0, from_cycle, to_cycle);
      foreach (values[i]) if (!values[i][0]) return 0;
      return 1;
    endfunction

    // AGING RULES

    function bit aged_possible(int timestamp, int limit, longint from_cycle, longint to_cycle);
      longint lows[$];
      longint highs[$];
      now_ranges(from_cycle, to_cycle, lows, highs);
      foreach (lows[i]) if (max_age(lows[i], highs[i], timestamp) > limit) return 1;
      return 0;
    endfunction

    // Latest credit that certainly reached the slice by a given cycle, with the lowest count
    // that the slice can have stored for it. A time base load counts as a credit on every queue.
    function void last_credit(int queue_id, longint by_cycle, output longint credit_cycle, output longint credit_low);
      longint lows[$];
      longint highs[$];
      credit_cycle = -1;
      credit_low = 0;
      for (int i = credit_cycles[queue_id].size() - 1; i >= 0; i--)
        if (credit_cycles[queue_id][i] <= by_cycle) begin
          credit_cycle = credit_cycles[queue_id][i];
          break;
        end
      for (int k = anchors.size() - 1; k >= 0; k--)
        if (anchors[k].response <= by_cycle) begin
          if (anchors[k].response >= credit_cycle) begin
            credit_cycle = anchors[k].response;
            credit_low = anchors[k].value;
            return;
          end
          break;
        end
      if (credit_cycle < 0) return;
      now_ranges(credit_cycle, credit_cycle, lows, highs);
      credit_low = lows[lows.size() - 1];
    endfunction

    function bit starved_possible(longint credit_cycle, longint credit_low, longint at_cycle, int window);
      longint lows[$];
      longint highs[$];
      longint elapsed;
      foreach (anchors[k])
        if (anchors[k].request > credit_cycle && anchors[k].request <= at_cycle) return 1;
      now_ranges(at_cycle, at_cycle, lows, highs);
      elapsed = highs[highs.size() - 1] - credit_low;
      if (elapsed >= 'h8000) return 1;
      return elapsed > window;
    endfunction

    // Earliest cycle at which a record can have become its queue's head
    function longint head_since(voq_chunk_record record);
      longint since;
      voq_chunk_record previous;
      since = max2(record.link_cycle, release_cycle);
      if (record.index == 0) return since;
      previous = records[record.queue_id][record.index - 1];
      if (previous.state != PRESENT) return max2(since, previous.depart_cycle);
      foreach (outstanding[i])
        if (outstanding[i].queue_id == record.queue_id) return max2(since, outstanding[i].accept);
      return max2(since, cycle);
    endfunction

    // A flush whose first sign is seen now must have been decided by a scanner visit that found
    // the queue aged and starved with aging enabled, with no credit or head change after it.
    // Its walk started no earlier than start_window cycles ago.
    function bit flush_allowed(int queue_id, voq_chunk_record head, longint seen, output string reason);
      int slice;
      longint start_low;
      longint since;
      longint credit_cycle;
      longint credit_low;
      longint lower;
      int limit;
      int window;
      slice = queue_id >> 7;
      start_low = seen - start_window;
      since = head_since(head);
      last_credit(queue_id, start_low - CREDIT_LATENCY, credit_cycle, credit_low);
      lower = max2(since, credit_cycle);
      reason = "";
      if (!enable_possible(slice, lower, seen)) begin
        reason = "aging was not enabled";
        return 0;
      end
      limit = register_min(slice, head.class_id, since, seen);
      if (!aged_possible(head.timestamp, limit, since, seen)) begin
        reason = $sformatf("head chunk %0d (timestamp 0x%04h, class %0d) never exceeded AGE_LIMIT %0d since cycle %0d",
                           head.chunk, head.timestamp, head.class_id, limit, since);
        return 0;
      end
      window = register_min(slice, 'h10 + head.class_id, lower, seen);
      if (credit_cycle >= 0 && !starved_possible(credit_cycle, credit_low, seen, window)) begin
        reason = $sformatf("credit at cycle %0d (count >= 0x%04h) leaves no starve above window %0d",
                           credit_cycle, credit_low & 'hFFFF, window);
        return 0;
      end
      return 1;
    endfunction

    // LINKS

    function void link(longint now_cycle, bit [43:0] data);
      int queue_id;
      int chunk;
      bit parity_bad;
      voq_chunk_record record;
      voq_reject reject;
      queue_id = data[9:0];
      chunk = data[21:10];
      parity_bad = (^data[21:0] != data[42]) || (^data[41:22] != data[43]);
      if (parity_bad || chunk[11:9] != queue_id[9:7]) begin
        reject = new();
        reject.queue_id = queue_id;
        reject.chunk = chunk;
        reject.cycle = now_cycle;
        expected_rejects[queue_id >> 7].push_back(reject);
        reject_cycles[queue_id >> 7].push_back(now_cycle);
        return;
      end
      if (owner[chunk] != null) begin
        fail($sformatf("chunk %0d linked to queue %0d while still in queue %0d", chunk, queue_id, owner[chunk].queue_id));
        return;
      end
      record = new();
      record.chunk = chunk;
      record.queue_id = queue_id;
      record.timestamp = data[37:22];
      record.class_id = data[41:38];
      record.index = records[queue_id].size();
      record.link_cycle = now_cycle;
      record.state = PRESENT;
      record.must_flush = 0;
      record.depart_cycle = 0;
      records[queue_id].push_back(record);
      owner[chunk] = record;
      trace(queue_id, $sformatf("link chunk %0d index %0d", chunk, record.index));

      // The link writes the bank entry of the chunk that it follows
      if (record.index > 0 && records[queue_id][record.index - 1].state == PRESENT)
        entry_corrupt[records[queue_id][record.index - 1].chunk] = 0;
    endfunction

    // The bank entry of a chunk was written with the bits of flip inverted. A dequeue that reads it
    // gets PARITY where a parity group holds an odd number of them, and the new head takes its
    // timestamp and class as read.
    function void corrupt_entry(int chunk, int flip);
      if (flip[8:0] != 0) begin
        fail($sformatf("entry of chunk %0d: the model follows no corrupted next pointer", chunk));
        return;
      end
      entry_corrupt[chunk] = 1;
      entry_flip[chunk] = flip;
      if (owner[chunk] != null) trace(owner[chunk].queue_id, $sformatf("entry of chunk %0d written with flip 0x%08h", chunk, flip));
    endfunction

    static function bit parity_fails(int flip);
      return (^flip[8:0] ^ flip[29]) || (^flip[28:9] ^ flip[30]);
    endfunction

    function void credit(longint now_cycle, bit [15:0] data);
      if (data[15:10] == 0) return;
      credit_cycles[data[9:0]].push_back(now_cycle);
      trace(data[9:0], "credit");
    endfunction

    // DEQUEUE

    function void dequeue_request(longint now_cycle, int queue_id);
      voq_dequeue_request request;
      if (outstanding.size() >= DEQUEUE_DEPTH)
        fail($sformatf("dequeue request accepted with %0d already outstanding", outstanding.size()));
      request = new();
      request.order_number = dequeue_sequence++;
      request.queue_id = queue_id;
      request.accept = now_cycle;
      outstanding.push_back(request);
      trace(queue_id, "dequeue request");
    endfunction

    function int linked_before(int queue_id, longint at);
      int count;
      count = records[queue_id].size();
      while (count > 0 && records[queue_id][count - 1].link_cycle >= at) count--;
      return count;
    endfunction

    function void descriptor(longint now_cycle, bit [63:0] data);
      voq_dequeue_request request;
      voq_chunk_record record;
      int queue_id;
      int chunk;
      int status;
      int linked;
      int expected_next;
      int expected_status;
      bit more;
      longint since;
      string text;
      if (outstanding.size() == 0) begin
        fail($sformatf("descriptor 0x%016h with no request outstanding", data));
        return;
      end
      request = outstanding.pop_front();
      queue_id = request.queue_id;
      chunk = data[11:0];
      status = data[53:52];
      text = $sformatf("descriptor 0x%016h for queue %0d requested at cycle %0d", data, queue_id, request.accept);
      trace(queue_id, $sformatf("descriptor status %0d chunk %0d count %0d next %0d", status, chunk, data[51:42], data[62:54]));
      if (data[21:12] != queue_id) fail($sformatf("%s: queue field %0d", text, data[21:12]));
      linked = linked_before(queue_id, request.accept);
      slice_activity[queue_id >> 7] = now_cycle;

      if (status == STATUS_OK || status == STATUS_PARITY) begin
        record = owner[chunk];
        if (record == null || record.queue_id != queue_id || record.index >= linked || record.must_flush) begin
          fail($sformatf("%s: chunk %0d is not a chunk of the queue at the request (%0d linked before it)",
                         text, chunk, linked));
          check_start_waits(request.order_number);
          return;
        end

        // A queue of one chunk has no successor entry to check
        more = (record.index + 1 < linked);
        expected_status = (more && entry_corrupt[chunk] && parity_fails(entry_flip[chunk])) ? STATUS_PARITY : STATUS_OK;
        if (status != expected_status)
          fail($sformatf("%s: status %0d, expected %0d (%0s)", text, status, expected_status,
                         !entry_corrupt[chunk] ? "entry written without a fault"
                         : (more ? "entry written with a fault" : "queue of one chunk")));
        for (int j = 0; j < record.index; j++)
          if (records[queue_id][j].state == PRESENT) records[queue_id][j].must_flush = 1;
        if (data[51:42] != linked - record.index - 1)
          fail($sformatf("%s: count %0d, expected %0d", text, data[51:42], linked - record.index - 1));
        expected_next = (record.index + 1 < linked) ? (records[queue_id][record.index + 1].chunk & 'h1FF) : 0;
        if (data[62:54] != expected_next)
          fail($sformatf("%s: next %0d, expected %0d", text, data[62:54], expected_next));
        if (data[37:22] != record.timestamp || data[41:38] != record.class_id)
          fail($sformatf("%s: timestamp 0x%04h class %0d, linked as 0x%04h class %0d", text,
                         data[37:22], data[41:38], record.timestamp, record.class_id));
        since = head_since(record);
        if (data[63] && !aged_possible(record.timestamp,
                                       register_min(queue_id >> 7, record.class_id, since, now_cycle),
                                       since, request.accept + CREDIT_LATENCY))
          fail($sformatf("%s: aged bit set but the head never exceeded its age limit", text));
        record.state = DEQUEUED;
        record.depart_cycle = request.accept;
        owner[chunk] = null;
        if (more && entry_corrupt[chunk]) begin
          records[queue_id][record.index + 1].timestamp ^= entry_flip[chunk][24:9];
          records[queue_id][record.index + 1].class_id ^= entry_flip[chunk][28:25];
        end
      end
      else begin
        if (data[11:0] != 0 || data[51:22] != 0 || data[63:54] != 0)
          fail($sformatf("%s: status %0d with fields not 0", text, status));
        if (status == STATUS_EMPTY) begin
          for (int j = 0; j < linked; j++)
            if (records[queue_id][j].state == PRESENT) records[queue_id][j].must_flush = 1;
        end
        else flushing_check(queue_id, request.accept, now_cycle);
      end
      check_start_waits(request.order_number);
    endfunction

    function void flushing_check(int queue_id, longint accept, longint now_cycle);
      voq_flush_wait flush_wait;
      if (open_flush[queue_id] != null && open_flush[queue_id].start_low <= now_cycle) return;
      if (last_flush[queue_id] != null && last_flush[queue_id].last_seen + CLOSE_LATENCY >= accept
          && last_flush[queue_id].start_low <= now_cycle) return;
      flush_wait = new();
      flush_wait.queue_id = queue_id;
      flush_wait.accept = accept;
      flush_wait.deadline = now_cycle + start_window;
      flushing_waits.push_back(flush_wait);
    endfunction

    function void check_start_waits(longint order_number);
      voq_flush_record flush;
      for (int i = start_checks.size() - 1; i >= 0; i--) begin
        flush = start_checks[i];
        if (flush.wait_sequence == order_number) begin
          for (int j = 0; j < flush.first_index; j++)
            if (records[flush.queue_id][j].state == PRESENT)
              fail($sformatf("flush of queue %0d began at chunk %0d while chunk %0d ahead of it stayed in the queue",
                             flush.queue_id, records[flush.queue_id][flush.first_index].chunk, records[flush.queue_id][j].chunk));
          start_checks.delete(i);
        end
      end
    endfunction

    // FLUSHES

    function voq_flush_record start_flush(int queue_id, int index, longint now_cycle);
      voq_flush_record flush;
      int slice;
      int ahead;
      int pending;
      longint last_sequence;
      string reason;
      slice = queue_id >> 7;
      flush = new();
      flush.queue_id = queue_id;
      flush.slice = slice;
      flush.first_index = index;
      flush.next_index = index;
      flush.returned = 0;
      flush.count = -1;
      flush.reported = 0;
      flush.complete = 0;
      flush.first_seen = now_cycle;
      flush.last_seen = now_cycle;
      flush.last_return = -1;
      flush.start_low = now_cycle - start_window;
      flush.wait_sequence = -1;

      ahead = 0;
      for (int j = 0; j < index; j++)
        if (records[queue_id][j].state == PRESENT) begin
          if (records[queue_id][j].must_flush)
            fail($sformatf("flush of queue %0d began at chunk %0d, behind chunk %0d that an earlier flush had to return",
                           queue_id, records[queue_id][index].chunk, records[queue_id][j].chunk));
          ahead++;
        end
      pending = 0;
      last_sequence = -1;
      foreach (outstanding[i])
        if (outstanding[i].queue_id == queue_id) begin
          pending++;
          last_sequence = outstanding[i].order_number;
        end
      if (ahead > pending)
        fail($sformatf("flush of queue %0d began at chunk %0d with %0d older chunks still queued",
                       queue_id, records[queue_id][index].chunk, ahead));
      else if (ahead > 0) begin
        flush.wait_sequence = last_sequence;
        start_checks.push_back(flush);
      end

      if (!flush_allowed(queue_id, records[queue_id][index], now_cycle, reason))
        fail($sformatf("flush of queue %0d (first seen at cycle %0d) not allowed by the aging rules: %s",
                       queue_id, now_cycle, reason));

      foreach (expectations[i])
        if (expectations[i].queue_id == queue_id && now_cycle >= expectations[i].from_cycle
            && now_cycle <= expectations[i].until_cycle) begin
          if (expectations[i].required) expectations[i].satisfied = 1;
          else fail($sformatf("flush of queue %0d seen at cycle %0d: %s", queue_id, now_cycle, expectations[i].note));
        end

      for (int i = flushing_waits.size() - 1; i >= 0; i--)
        if (flushing_waits[i].queue_id == queue_id) flushing_waits.delete(i);

      open_flush[queue_id] = flush;
      slice_flushes[slice].push_back(flush);
      flushes_started[slice]++;
      flush_total++;
      return flush;
    endfunction

    function void complete_flush(voq_flush_record flush, longint now_cycle);
      if (!flush.reported || flush.returned != flush.count) return;
      flush.complete = 1;
      flush.last_seen = now_cycle;
      open_flush[flush.queue_id] = null;
      last_flush[flush.queue_id] = flush;
      flushes_done[flush.slice]++;
      done_cycles[flush.slice].push_back(now_cycle);
      while (slice_flushes[flush.slice].size() > 0 && slice_flushes[flush.slice][0].reported)
        void'(slice_flushes[flush.slice].pop_front());
    endfunction

    function void return_chunk(voq_chunk_record record, longint now_cycle);
      voq_flush_record flush;
      int queue_id;
      queue_id = record.queue_id;
      trace(queue_id, $sformatf("return chunk %0d index %0d", record.chunk, record.index));
      flush = open_flush[queue_id];
      if (flush != null && flush.count >= 0 && flush.returned >= flush.count) flush = null;
      if (flush == null) flush = start_flush(queue_id, record.index, now_cycle);
      else if (record.index != flush.next_index)
        fail($sformatf("flush of queue %0d returned chunk %0d out of list order (expected chunk %0d)", queue_id,
                       record.chunk, (flush.next_index < records[queue_id].size()) ? records[queue_id][flush.next_index].chunk : -1));
      if (flush.count >= 0 && record.index >= flush.first_index + flush.count)
        fail($sformatf("flush of queue %0d returned chunk %0d beyond its count %0d", queue_id, record.chunk, flush.count));
      record.state = RETURNED;
      record.depart_cycle = flush.start_low;
      record.must_flush = 0;
      owner[record.chunk] = null;
      flush.returned++;
      flush.next_index = record.index + 1;
      flush.last_seen = now_cycle;
      flush.last_return = now_cycle;
      slice_activity[flush.slice] = now_cycle;
      complete_flush(flush, now_cycle);
    endfunction

    function void returns(longint now_cycle, bit [3:0] valid, bit [47:0] chunks);
      voq_chunk_record seen[$];
      voq_chunk_record record;
      int chunk;
      if (valid == 0) return;
      return_activity = now_cycle;
      for (int p = 0; p < RETURN_PORTS; p++)
        if (valid[p]) begin
          if (return_credits[p] == 0) fail($sformatf("return port %0d sent chunk %0d without a credit", p, chunks[12 * p +: 12]));
          else return_credits[p]--;
          chunk = chunks[12 * p +: 12];
          record = owner[chunk];
          if (record == null) fail($sformatf("return port %0d sent chunk %0d, which is in no queue", p, chunk));
          else seen.push_back(record);
        end
      for (int i = 1; i < seen.size(); i++)
        for (int j = i; j > 0; j--)
          if (seen[j].queue_id * 65536 + seen[j].index < seen[j - 1].queue_id * 65536 + seen[j - 1].index) begin
            record = seen[j];
            seen[j] = seen[j - 1];
            seen[j - 1] = record;
          end
      foreach (seen[i]) return_chunk(seen[i], now_cycle);
    endfunction

    function void return_credit_pulse(int port);
      return_activity = cycle;
      if (return_credits[port] < RETURN_CREDITS) return_credits[port]++;
    endfunction

    function void drop_report(longint now_cycle, bit [31:0] data);
      int queue_id;
      int chunk;
      int count;
      int slice;
      int upper;
      int lower;
      bit found;
      voq_flush_record flush;
      voq_chunk_record record;
      queue_id = data[9:0];
      chunk = data[21:10];
      count = data[31:22];
      slice = queue_id >> 7;
      trace(queue_id, $sformatf("drop report chunk %0d count %0d", chunk, count));
      slice_activity[slice] = now_cycle;

      if (count == 0) begin
        if (expected_rejects[slice].size() > 0 && expected_rejects[slice][0].queue_id == queue_id
            && expected_rejects[slice][0].chunk == chunk) begin
          void'(expected_rejects[slice].pop_front());
          return;
        end
        found = 0;
        for (int i = 0; i < expected_rejects[slice].size(); i++)
          if (expected_rejects[slice][i].queue_id == queue_id && expected_rejects[slice][i].chunk == chunk) found = 1;
        if (found) fail($sformatf("reject report 0x%08h out of the slice's link order", data));
        else fail($sformatf("reject report 0x%08h for no rejected link", data));
        return;
      end

      flush = open_flush[queue_id];
      if (flush != null && flush.reported) begin
        fail($sformatf("second drop report 0x%08h for one flush of queue %0d", data, queue_id));
        return;
      end
      if (flush == null) begin
        record = owner[chunk];
        if (record == null || record.queue_id != queue_id) begin
          fail($sformatf("drop report 0x%08h: chunk %0d is not queued in queue %0d", data, chunk, queue_id));
          return;
        end
        flush = start_flush(queue_id, record.index, now_cycle);
      end
      if (records[queue_id][flush.first_index].chunk != chunk)
        fail($sformatf("drop report 0x%08h: first chunk %0d, the flush began with %0d", data, chunk,
                       records[queue_id][flush.first_index].chunk));
      for (int i = 0; i < slice_flushes[slice].size(); i++) begin
        if (slice_flushes[slice][i] == flush) break;
        if (!slice_flushes[slice][i].reported)
          fail($sformatf("drop report for queue %0d ahead of the earlier flush of queue %0d", queue_id,
                         slice_flushes[slice][i].queue_id));
      end
      flush.reported = 1;
      flush.count = count;
      if (count < flush.returned) fail($sformatf("drop report count %0d below the %0d chunks returned", count, flush.returned));

      // Snapshot: chunks linked once the flush was seen are not in it, chunks certainly
      // queued previous its earliest start are
      upper = 0;
      lower = 0;
      for (int j = flush.first_index; j < records[queue_id].size(); j++) begin
        if (records[queue_id][j].link_cycle >= flush.first_seen) break;
        if (records[queue_id][j].state == DEQUEUED) break;
        upper++;
      end
      for (int j = flush.first_index; j < records[queue_id].size(); j++) begin
        if (records[queue_id][j].link_cycle + LINK_LATENCY > flush.start_low) break;
        lower++;
      end
      if (count > upper)
        fail($sformatf("drop report 0x%08h: count %0d, but only %0d chunks could be in the snapshot", data, count, upper));
      if (count < lower)
        fail($sformatf("drop report 0x%08h: count %0d, but %0d chunks were queued previous the walk", data, count, lower));
      complete_flush(flush, now_cycle);
    endfunction

    // EXPECTATIONS FROM DIRECTED CASES

    function void expect_flush(int queue_id, longint until_cycle, string note);
      voq_flush_expectation expectation;
      expectation = new();
      expectation.queue_id = queue_id;
      expectation.from_cycle = cycle;
      expectation.until_cycle = until_cycle;
      expectation.required = 1;
      expectation.satisfied = 0;
      expectation.note = note;
      expectations.push_back(expectation);
    endfunction

    function void forbid_flush(int queue_id, longint until_cycle, string note);
      voq_flush_expectation expectation;
      expectation = new();
      expectation.queue_id = queue_id;
      expectation.from_cycle = cycle;
      expectation.until_cycle = until_cycle;
      expectation.required = 0;
      expectation.satisfied = 0;
      expectation.note = note;
      expectations.push_back(expectation);
    endfunction

    function void tick(longint now_cycle);
      cycle = now_cycle;
      for (int i = flushing_waits.size() - 1; i >= 0; i--)
        if (flushing_waits[i].deadline < now_cycle) begin
          fail($sformatf("dequeue of queue %0d at cycle %0d got FLUSHING, but no flush of it was seen",
                         flushing_waits[i].queue_id, flushing_waits[i].accept));
          flushing_waits.delete(i);
        end
      for (int i = expectations.size() - 1; i >= 0; i--)
        if (expectations[i].until_cycle < now_cycle) begin
          if (expectations[i].required && !expectations[i].satisfied)
            fail($sformatf("no flush of queue %0d by cycle %0d: %s", expectations[i].queue_id,
                           expectations[i].until_cycle, expectations[i].note));
          expectations.delete(i);
        end
    endfunction

    // REGISTER RING

    function void ring_header(longint now_cycle);
      if (node_frames.size() != 0) fail("ring node took a frame while it still held one");
    endfunction

    function void ring_frame_in(bit [31:0] header, bit [31:0] data, longint header_cycle);
      voq_ring_frame frame;
      voq_register_write entry;
      frame = new();
      frame.header = header;
      frame.data = data;
      frame.header_cycle = header_cycle;
      frame.local_access = !header[31] && header[29:26] == 0;
      frame.write = header[30];
      frame.target = header[11:8];
      frame.register_index = header[7:0];
      frame.mapped = (frame.target <= 7 && frame.register_index <= REG_REJECTS)
                     || (frame.target == 8 && frame.register_index <= 3);
      frame.write_entry = null;
      frame.anchor = null;
      if (frame.local_access && frame.write && frame.mapped) begin
        entry = new();
        entry.request = header_cycle;
        entry.response = NEVER;
        entry.lost = 0;
        if (frame.target <= 7 && frame.register_index <= REG_CTRL) begin
          entry.value = data & slice_register_mask(frame.register_index);
          entry.slot = register_slot(frame.target, frame.register_index);
          register_writes.push_back(entry);
          frame.write_entry = entry;
        end
        else if (frame.target == 8 && frame.register_index == 0) begin
          entry.value = data[15:0];
          entry.slot = TICK_SLOT;
          register_writes.push_back(entry);
          frame.write_entry = entry;
        end
        else if (frame.target == 8 && frame.register_index == 1) begin
          frame.anchor = new();
          frame.anchor.value = data[15:0];
          frame.anchor.request = header_cycle;
          frame.anchor.response = NEVER;
          frame.anchor.tick = current_tick();
          anchors.push_back(frame.anchor);
        end
      end
      node_frames.push_back(frame);
    endfunction

    // Checks a frame leaving the node and gives back its tag and data word
    function void ring_frame_out(bit [31:0] header, bit [31:0] data, longint now_cycle,
                                 output bit local_access, output int tag, output bit [31:0] value, output bit error);
      voq_ring_frame frame;
      bit [31:0] expected;
      local_access = 0;
      tag = header[25:13];
      value = data;
      error = header[12];
      if (node_frames.size() == 0) begin
        fail($sformatf("ring frame 0x%08h 0x%08h left the node, which held none", header, data));
        return;
      end
      frame = node_frames.pop_front();
      local_access = frame.local_access;
      if (!frame.local_access) begin
        expected = frame.header;
        if (!frame.header[31]) expected[29:26] = frame.header[29:26] - 1;
        if (header != expected || data != frame.data)
          fail($sformatf("ring frame 0x%08h 0x%08h forwarded as 0x%08h 0x%08h", frame.header, frame.data, header, data));
        return;
      end
      if (!header[31] || header[30] != frame.write || header[25:13] != frame.header[25:13]
          || header[11:0] != frame.header[11:0] || header[12] != !frame.mapped)
        fail($sformatf("ring response 0x%08h to request 0x%08h: fields differ (error expected %0d)",
                       header, frame.header, !frame.mapped));
      if (frame.write_entry != null) frame.write_entry.response = now_cycle;
      if (frame.anchor != null) frame.anchor.response = now_cycle;
      if (frame.write) begin
        if (data != frame.data && !(frame.mapped && frame.target <= 7 && frame.register_index <= REG_CTRL
                                    && data == (frame.data & slice_register_mask(frame.register_index))))
          fail($sformatf("ring write response 0x%08h carries 0x%08h, written 0x%08h", header, data, frame.data));
      end
      else check_read(frame, data, now_cycle);
    endfunction

    function void ring_reset();
      foreach (node_frames[i]) begin
        if (node_frames[i].write_entry != null && node_frames[i].write_entry.response == NEVER)
          node_frames[i].write_entry.lost = 1;
        if (node_frames[i].anchor != null && node_frames[i].anchor.response == NEVER)
          fail("a time base load was held across a ring reset; the bench does not allow for it");
      end
      node_frames.delete();
    endfunction

    function void check_read(voq_ring_frame frame, bit [31:0] value, longint now_cycle);
      int values[$];
      longint lows[$];
      longint highs[$];
      longint request;
      bit found;
      int lower;
      int upper;
      string text;
      request = max2(frame.header_cycle, release_cycle);
      text = $sformatf("read of target %0d register 0x%02h (request at cycle %0d) gave 0x%08h",
                       frame.target, frame.register_index, frame.header_cycle, value);
      if (!frame.mapped) begin
        if (value != 0) fail($sformatf("%s, expected 0 for an unmapped address", text));
        return;
      end
      if (frame.target == 8) begin
        case (frame.register_index)
          0: begin
            values = register_values(TICK_SLOT, 900, request, now_cycle);
            found = 0;
            foreach (values[i]) if (value == values[i]) found = 1;
            if (!found) fail($sformatf("%s, TICK expected one of %0s", text, list_text(values)));
          end
          1: begin
            now_ranges(request, now_cycle, lows, highs);
            found = 0;
            foreach (lows[i])
              if (value[31:16] == 0 && ((value - lows[i]) & 'hFFFF) <= highs[i] - lows[i]) found = 1;
            if (!found) fail($sformatf("%s, TIME outside the counts the time base can hold", text));
          end
          2: begin
            if (value[31:9] != 0 || value[8] != &value[7:0]) fail($sformatf("%s, malformed STATUS", text));
            if (request >= release_cycle + 2 * SWEEP_CYCLES + 40 && value != 'h1FF)
              fail($sformatf("%s, sweeps should be finished", text));
            if (now_cycle < release_cycle + SWEEP_CYCLES && value != 0)
              fail($sformatf("%s, sweeps cannot be finished yet", text));
          end
          default: begin
            if (value[31:16] != 0) fail($sformatf("%s, bits above RET_CREDIT", text));
            for (int p = 0; p < RETURN_PORTS; p++)
              if (value[4 * p +: 4] > RETURN_CREDITS) fail($sformatf("%s, port %0d holds more than 8 credits", text, p));
            if (return_activity + 4 < request)
              for (int p = 0; p < RETURN_PORTS; p++)
                if (value[4 * p +: 4] != return_credits[p])
                  fail($sformatf("%s, port %0d should hold %0d credits", text, p, return_credits[p]));
          end
        endcase
        return;
      end
      if (frame.register_index <= REG_CTRL) begin
        values = register_values(register_slot(frame.target, frame.register_index),
                        slice_register_reset(frame.register_index), request, now_cycle);
        found = 0;
        foreach (values[i]) if (value == values[i]) found = 1;
        if (!found) fail($sformatf("%s, expected one of %0s", text, list_text(values)));
        return;
      end
      case (frame.register_index)
        REG_STATUS: begin
          if (value[31:7] != 0 || value[6:1] > LIST_ENTRIES_MAX) fail($sformatf("%s, malformed STATUS", text));
          if (request >= release_cycle + 2 * SWEEP_CYCLES + 40 && !value[0])
            fail($sformatf("%s, sweep should be finished", text));
          if (now_cycle < release_cycle + SWEEP_CYCLES && value[0])
            fail($sformatf("%s, sweep cannot be finished yet", text));
        end
        REG_FLUSHES: begin
          if (value[31:16] != 0) fail($sformatf("%s, bits above FLUSHES", text));
          lower = 0;
          for (int i = 0; i < done_cycles[frame.target].size(); i++)
            if (done_cycles[frame.target][i] + CLOSE_LATENCY <= request) lower++;
          if (value < lower % 65536)
            fail($sformatf("%s, below the %0d flushes seen complete", text, lower));
          if (slice_activity[frame.target] + 200 < request && open_count(frame.target) == 0
              && value != flushes_done[frame.target] % 65536)
            fail($sformatf("%s, expected %0d flushes", text, flushes_done[frame.target]));
        end
        default: begin
          if (value[31:16] != 0) fail($sformatf("%s, bits above REJECTS", text));
          lower = 0;
          upper = 0;
          for (int i = 0; i < reject_cycles[frame.target].size(); i++) begin
            if (reject_cycles[frame.target][i] + REJECT_LATENCY <= request) lower++;
            if (reject_cycles[frame.target][i] <= now_cycle) upper++;
          end
          if (value < lower % 65536 || value > upper % 65536)
            fail($sformatf("%s, expected %0d to %0d rejects", text, lower, upper));
        end
      endcase
    endfunction

    static function string list_text(int values[$]);
      string text;
      text = "";
      foreach (values[i]) text = {text, (i == 0) ? "" : " ", $sformatf("0x%0h", values[i])};
      return text;
    endfunction

    function int open_count(int slice);
      int count;
      count = 0;
      foreach (open_flush[q]) if (open_flush[q] != null && (q >> 7) == slice) count++;
      return count;
    endfunction

    // QUERIES FOR THE STIMULUS

    function int present_count(int queue_id);
      int count;
      count = 0;
      for (int j = 0; j < records[queue_id].size(); j++) if (records[queue_id][j].state == PRESENT && !records[queue_id][j].must_flush) count++;
      return count;
    endfunction

    function int outstanding_for(int queue_id);
      int count;
      count = 0;
      foreach (outstanding[i]) if (outstanding[i].queue_id == queue_id) count++;
      return count;
    endfunction

    function int open_flushes();
      int count;
      count = 0;
      foreach (open_flush[q]) if (open_flush[q] != null) count++;
      return count;
    endfunction

    function int total_present();
      int count;
      count = 0;
      foreach (owner[c]) if (owner[c] != null) count++;
      return count;
    endfunction

    function int head_chunk(int queue_id);
      for (int j = 0; j < records[queue_id].size(); j++) if (records[queue_id][j].state == PRESENT) return records[queue_id][j].chunk;
      return -1;
    endfunction

    // END OF RUN

    function void final_check(bit drained);
      int left;
      if (outstanding.size() != 0) fail($sformatf("%0d dequeue requests without a descriptor", outstanding.size()));
      foreach (open_flush[q])
        if (open_flush[q] != null)
          fail($sformatf("flush of queue %0d unfinished: %0d of %0d chunks returned, report %0s", q,
                         open_flush[q].returned, open_flush[q].count, open_flush[q].reported ? "seen" : "missing"));
      foreach (flushing_waits[i])
        fail($sformatf("dequeue of queue %0d got FLUSHING, but no flush of it was seen", flushing_waits[i].queue_id));
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < expected_rejects[s].size(); i++)
          fail($sformatf("no drop report for the rejected link of chunk %0d to queue %0d at cycle %0d",
                         expected_rejects[s][i].chunk, expected_rejects[s][i].queue_id, expected_rejects[s][i].cycle));
      foreach (expectations[i])
        if (expectations[i].required && !expectations[i].satisfied)
          fail($sformatf("no flush of queue %0d: %s", expectations[i].queue_id, expectations[i].note));
      left = 0;
      foreach (owner[c])
        if (owner[c] != null && (drained || owner[c].must_flush)) begin
          left++;
          if (left <= 10)
            fail($sformatf("chunk %0d of queue %0d (linked at cycle %0d) never left%0s", c, owner[c].queue_id,
                           owner[c].link_cycle, owner[c].must_flush ? " though a later dequeue went past it" : ""));
        end
    endfunction

  endclass

endpackage
