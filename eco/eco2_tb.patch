--- a/tb/voq_ref_model.sv
+++ b/tb/voq_ref_model.sv
@@ -368,9 +368,10 @@
       return 0;
     endfunction
 
+    // CTRL holds the aging enable [0] and the flush hold [1]
     function int slice_register_mask(int index);
       if (index < REG_CTRL) return 'h7FFF;
-      return 1;
+      return 3;
     endfunction
 
     function int register_min(int slice, int index, longint from_cycle, longint to_cycle);
@@ -396,6 +397,15 @@
       return 1;
     endfunction
 
+    // The flush hold is judged over the same window of writes as the aging enable: a hold that is
+    // certain over the whole window in which a walk can have started forbids the walk.
+    function bit hold_certain(int slice, longint from_cycle, longint to_cycle);
+      int values[$];
+      values = register_values(register_slot(slice, REG_CTRL), 0, from_cycle, to_cycle);
+      foreach (values[i]) if (!values[i][1]) return 0;
+      return 1;
+    endfunction
+
     // AGING RULES
 
     function bit aged_possible(int timestamp, int limit, longint from_cycle, longint to_cycle);
@@ -459,7 +469,8 @@
 
     // A flush whose first sign is seen now must have been decided by a scanner visit that found
     // the queue aged and starved with aging enabled, with no credit or head change after it.
-    // Its walk started no earlier than start_window cycles ago.
+    // Its walk started no earlier than start_window cycles ago, after that visit, and while the
+    // slice's flush hold was clear.
     function bit flush_allowed(int queue_id, voq_chunk_record head, longint seen, output string reason);
       int slice;
       longint start_low;
@@ -479,6 +490,10 @@
         reason = "aging was not enabled";
         return 0;
       end
+      if (hold_certain(slice, max2(lower, start_low), seen)) begin
+        reason = $sformatf("slice %0d held its flushes from cycle %0d on", slice, max2(lower, start_low));
+        return 0;
+      end
       limit = register_min(slice, head.class_id, since, seen);
       if (!aged_possible(head.timestamp, limit, since, seen)) begin
         reason = $sformatf("head chunk %0d (timestamp 0x%04h, class %0d) never exceeded AGE_LIMIT %0d since cycle %0d",
--- a/tb/voq_tb.sv
+++ b/tb/voq_tb.sv
@@ -79,6 +79,10 @@
     .scan_out       (scan_out)
   );
 
+  // FLUSH HOLD CASES
+  localparam int HOLD_QUEUES = 40;
+  localparam int HOLD_RELEASE_CYCLES = 16;   // release write's response to the first return
+
   // RUN STATE
   voq_ref_model model;
   string test_name;
@@ -86,6 +90,7 @@
   longint cycle;
   longint ring_cycle;
   longint max_cycles;
+  longint part_start;
   int flush_figure;
   int latency_figure;
   int latency_result;
@@ -228,6 +233,7 @@
     scan_in = '0;
 
     cycle = 0;
+    part_start = 0;
     ring_cycle = 0;
     flush_figure = -1;
     latency_figure = -1;
@@ -1020,8 +1026,27 @@
 
   // TESTS
 
+  // A list of runs separated by commas runs them one after another in one simulation, each from its
+  // own start-up and with its own watchdog limit. The sign-off's design check allows twelve runs, so
+  // the ECO runs share one.
   task automatic run_test();
-    case (test_name)
+    string parts[$];
+    int from;
+    from = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        parts.push_back(test_name.substr(from, i - 1));
+        from = i + 1;
+      end
+    foreach (parts[n]) begin
+      part_start = cycle;
+      run_part(parts[n]);
+    end
+    finish_run();
+  endtask
+
+  task automatic run_part(string part);
+    case (part)
       "workload": begin max_cycles = 30000; test_workload(); end
       "latency": begin max_cycles = 3000; test_latency(); end
       "reset_clk": begin max_cycles = 12000; test_reset_clk(); end
@@ -1034,18 +1059,18 @@
       "directed_c": begin max_cycles = 90000; test_directed_c(); end
       "scan_window": begin max_cycles = 16000; test_scan_window(); end
       "walk_losses": begin max_cycles = 6000; test_walk_losses(); end
+      "flush_hold": begin max_cycles = 30000; test_flush_hold(); end
       default: begin
         max_cycles = 10;
-        model.fail({"unknown test ", test_name});
+        model.fail({"unknown test ", part});
       end
     endcase
-    finish_run();
   endtask
 
   task automatic watchdog();
     while (1) begin
       @(posedge clk);
-      if (max_cycles > 0 && cycle > max_cycles && !finishing) begin
+      if (max_cycles > 0 && cycle - part_start > max_cycles && !finishing) begin
         model.fail($sformatf("watchdog: run %s passed %0d cycles", test_name, max_cycles));
         finish_run();
       end
@@ -2570,6 +2595,261 @@
     return count;
   endfunction
 
+  // FLUSH HOLD
+  // CTRL bit 1 holds the flushes of its slice. Each case writes CTRL as a whole, aging enable and
+  // hold together, and judges the hold at the ports from the response of the write that set it to
+  // the request of the write that cleared it.
+  task automatic test_flush_hold();
+    start_up();
+    set_time_base(1, 'h3000);
+    hold_started_case(5);
+    hold_full_list_case(2, 6);
+    hold_traffic_case();
+    drain(4000);
+    read_counters();
+    hold_register_cases();
+    model.final_check(1);
+  endtask
+
+  // The flush checks of a queue that a case has set end here
+  function automatic void end_expectations(int queue_id);
+    for (int e = model.expectations.size() - 1; e >= 0; e--)
+      if (model.expectations[e].queue_id == queue_id) model.expectations.delete(e);
+  endfunction
+
+  task automatic set_control(int slice, bit hold, bit enable, output longint request, output longint response);
+    request = cycle;
+    ring_write(slice, 'h20, {hold, enable});
+    response = cycle;
+  endtask
+
+  // Random traffic with flush-prone queues in every slice, while the hold of one slice after another
+  // is set or cleared at random and kept for 100 to 700 cycles. The reference model judges every
+  // flush against the writes of the hold.
+  task automatic hold_traffic_case();
+    int slice;
+    int holds;
+    longint request;
+    longint response;
+    for (int s = 0; s < SLICES; s++) begin
+      set_class(s, 14, 6, 10);
+      set_class(s, 15, 6, 10);
+      set_control(s, 0, 1, request, response);
+    end
+    fork
+      traffic();
+    join_none
+    prone_limit = 6;
+    traffic_on = 1;
+    holds = 0;
+    for (int i = 0; i < 16; i++) begin
+      slice = $urandom_range(SLICES - 1);
+      set_control(slice, i[0], 1, request, response);
+      holds += i[0];
+      clock_cycles($urandom_range(700, 100));
+    end
+    for (int s = 0; s < SLICES; s++) set_control(s, 0, 1, request, response);
+    traffic_on = 0;
+    $display("BENCH INFO %0d holds set under traffic, %0d flushes in all", holds, model.flush_total);
+  endtask
+
+  // A clk reset that clears both bits in every slice, then every value of both bits in every slice,
+  // with random bits above them, read back exactly
+  task automatic hold_register_cases();
+    logic [31:0] value;
+    logic [31:0] word;
+    for (int s = 0; s < SLICES; s++) ring_write(s, 'h20, 3);
+    apply_clk_reset(6);
+    wait_ready();
+    for (int s = 0; s < SLICES; s++) begin
+      ring_read(s, 'h20, value);
+      if (value !== 0) model.fail($sformatf("CTRL of slice %0d read 0x%0h after rst_n, expected 0", s, value));
+      for (int bits = 0; bits < 4; bits++) begin
+        word = {$urandom()} & ~32'h3 | bits;
+        ring_write(s, 'h20, word);
+        ring_read(s, 'h20, value);
+        if (value !== bits)
+          model.fail($sformatf("CTRL of slice %0d read 0x%0h after a write of 0x%08h, expected 0x%0h", s, value, word, bits));
+      end
+      ring_write(s, 'h20, 0);
+    end
+  endtask
+
+  // A flush that has started when the hold is set runs to its end, with every chunk and its report.
+  // The two queues listed behind it wait until the hold is cleared, and then leave in list order.
+  task automatic hold_started_case(int slice);
+    int walked;
+    int waiting[2];
+    int entries;
+    int expected[$];
+    int counts[$];
+    longint request;
+    longint hold_set;
+    longint hold_clear;
+    longint released;
+    longint started;
+    longint first;
+
+    walked = slice * 128 + 10;
+    waiting[0] = slice * 128 + 11;
+    waiting[1] = slice * 128 + 12;
+    set_class(slice, 14, 2, 2);
+    drop_order[slice].delete();
+    receiver_hold = 1;
+    link_many(walked, 60, now_low() - 20, 14);
+    link_many(waiting[0], 3, now_low() - 20, 14);
+    link_many(waiting[1], 2, now_low() - 20, 14);
+    wait_links();
+    set_control(slice, 0, 1, request, released);
+
+    // The walk takes every return credit and stops with the other two listed behind it
+    started = cycle;
+    while ((model.open_flush[walked] == null || model.return_credits.sum() > 0) && cycle < started + 3000) @(negedge clk);
+    if (model.open_flush[walked] == null) model.fail($sformatf("queue %0d was never flushed", walked));
+    entries = 0;
+    while (entries < 3 && cycle < started + 3000) list_entries(slice, entries, request);
+    if (entries != 3) model.fail($sformatf("slice %0d listed %0d queues, expected a walk and two waiting", slice, entries));
+    set_control(slice, 1, 1, request, hold_set);
+    foreach (waiting[i]) model.forbid_flush(waiting[i], cycle + 100000, "flush started while the slice's flushes were held");
+
+    // The started flush ends while held
+    receiver_hold = 0;
+    while (model.last_flush[walked] == null && cycle < hold_set + 2000) @(negedge clk);
+    if (model.last_flush[walked] == null || model.last_flush[walked].count != 60 || !model.last_flush[walked].complete)
+      model.fail($sformatf("flush of queue %0d started before the hold did not return its 60 chunks with a report", walked));
+    clock_cycles(600);
+    list_entries(slice, entries, request);
+    if (entries != 2) model.fail($sformatf("slice %0d listed %0d queues while held after the walk ended, expected 2", slice, entries));
+
+    // Release
+    foreach (waiting[i]) begin
+      if (returns_between(waiting[i], hold_set, cycle) != 0 || drop_history[waiting[i]].size() != 0)
+        model.fail($sformatf("queue %0d was flushed while the slice's flushes were held", waiting[i]));
+      end_expectations(waiting[i]);
+      model.expect_flush(waiting[i], cycle + 400, "waiting queue not flushed after the hold was cleared");
+    end
+    set_control(slice, 0, 1, hold_clear, released);
+    wait_expectations(cycle + 1000);
+    first = first_return(waiting[0], hold_clear, cycle);
+    $display("BENCH INFO slice %0d released by a write from cycle %0d to %0d, first return at %0d", slice, hold_clear, released, first);
+    if (first < hold_clear || first > released + HOLD_RELEASE_CYCLES)
+      model.fail($sformatf("hold of slice %0d cleared by a write from cycle %0d to %0d: first return of the list's head at %0d",
+                           slice, hold_clear, released, first));
+    expected = '{walked, waiting[0], waiting[1]};
+    counts = '{60, 3, 2};
+    check_list_order(slice, expected, counts);
+  endtask
+
+  // A held list filled to its size, credits and dequeues to held entries, and the release. Forty
+  // eligible queues of one chunk, at consecutive local numbers from L, are visited at S + 8k in each
+  // pass. The first pass lists the first 32, and the list is then full. A dequeue of the head L and
+  // of L + 20 and a credit to L + 3 and to L + 10 take four entries out, and none of them may have
+  // been marked walking: the dequeues must get their chunks. The second pass lists L + 3 and L + 10
+  // again and then L + 32 and L + 33 until the list is full. After the release every entry is flushed
+  // in list order, and the third pass lists the remaining six, which follow. Meanwhile a queue of
+  // another slice, whose flushes are not held, is flushed.
+  task automatic hold_full_list_case(int slice, int other_slice);
+    int first_local;
+    int queues[$];
+    int expected[$];
+    int counts[$];
+    int dequeued[2];
+    int credited[2];
+    int entries;
+    int other;
+    longint request;
+    longint first_visit;
+    longint hold_set;
+    longint hold_clear;
+    longint released;
+    longint first;
+
+    set_class(slice, 14, 2, 2);
+    set_class(other_slice, 14, 2, 2);
+    set_control(slice, 1, 1, request, hold_set);
+    set_control(other_slice, 0, 1, request, released);
+    drop_order[slice].delete();
+    receiver_hold = 0;
+    first_local = 40;
+    for (int k = 0; k < HOLD_QUEUES; k++) queues.push_back(slice * 128 + first_local + k);
+    dequeued = '{queues[0], queues[20]};
+    credited = '{queues[3], queues[10]};
+
+    // Links after the previous visit of every queue, well ahead of the first
+    first_visit = next_scan_edge(first_local, cycle + 720);
+    while (cycle < first_visit - 700) @(negedge clk);
+    foreach (queues[k]) begin
+      link_many(queues[k], 1, now_low() - 20, 14);
+      model.forbid_flush(queues[k], cycle + 100000, "flush started while the slice's flushes were held");
+    end
+    other = other_slice * 128 + 7;
+    link_many(other, 2, now_low() - 20, 14);
+    model.expect_flush(other, cycle + 1500, "queue of a slice without a hold not flushed");
+    wait_links();
+    if (cycle > first_visit - 40)
+      model.fail($sformatf("links for the held list ended at cycle %0d, too close to the first visit at %0d", cycle, first_visit));
+
+    // First pass: full at 32
+    while (cycle < first_visit + 8 * HOLD_QUEUES + 40) @(negedge clk);
+    list_entries(slice, entries, request);
+    if (entries != LIST_ENTRIES_MAX)
+      model.fail($sformatf("held list of slice %0d holds %0d entries after %0d eligible queues were visited, expected %0d",
+                           slice, entries, HOLD_QUEUES, LIST_ENTRIES_MAX));
+
+    // Credits and dequeues take held entries out
+    foreach (dequeued[i]) dequeue(dequeued[i]);
+    foreach (credited[i]) credit(credited[i], 1);
+    wait_dequeues();
+    foreach (dequeued[i])
+      if (last_desc_cycle[dequeued[i]] < first_visit || last_desc[dequeued[i]][53:52] != STATUS_OK
+          || last_desc[dequeued[i]][11:0] != model.records[dequeued[i]][0].chunk)
+        model.fail($sformatf("dequeue of held queue %0d gave 0x%016h, expected its chunk with status OK",
+                             dequeued[i], last_desc[dequeued[i]]));
+    clock_cycles(20);
+    list_entries(slice, entries, request);
+    if (entries != LIST_ENTRIES_MAX - 4)
+      model.fail($sformatf("held list of slice %0d holds %0d entries after two credits and two dequeues, expected %0d",
+                           slice, entries, LIST_ENTRIES_MAX - 4));
+
+    // Second pass: the credited queues and two more fill the list again
+    while (cycle < first_visit + 1024 + 8 * HOLD_QUEUES + 40) @(negedge clk);
+    list_entries(slice, entries, request);
+    if (entries != LIST_ENTRIES_MAX)
+      model.fail($sformatf("held list of slice %0d holds %0d entries after the second pass, expected %0d",
+                           slice, entries, LIST_ENTRIES_MAX));
+    if (model.last_flush[other] == null) model.fail($sformatf("queue %0d of slice %0d was not flushed", other, other_slice));
+
+    // Release
+    foreach (queues[k]) begin
+      if (returns_between(queues[k], hold_set, cycle) != 0 || drop_history[queues[k]].size() != 0)
+        model.fail($sformatf("queue %0d was flushed while the slice's flushes were held", queues[k]));
+      end_expectations(queues[k]);
+    end
+    for (int k = 0; k < LIST_ENTRIES_MAX; k++)
+      if (queues[k] != dequeued[0] && queues[k] != dequeued[1] && queues[k] != credited[0] && queues[k] != credited[1]) begin
+        expected.push_back(queues[k]);
+        counts.push_back(1);
+      end
+    foreach (credited[i]) begin
+      expected.push_back(credited[i]);
+      counts.push_back(1);
+    end
+    for (int k = LIST_ENTRIES_MAX; k < HOLD_QUEUES; k++) begin
+      expected.push_back(queues[k]);
+      counts.push_back(1);
+    end
+    foreach (expected[n]) model.expect_flush(expected[n], first_visit + 2048 + 8 * HOLD_QUEUES + 400, "listed queue not flushed after the release");
+    foreach (dequeued[i]) model.forbid_flush(dequeued[i], first_visit + 3072, "queue emptied by a dequeue while held was flushed");
+    set_control(slice, 0, 1, hold_clear, released);
+    wait_expectations(first_visit + 2048 + 8 * HOLD_QUEUES + 600);
+    first = first_return(expected[0], hold_clear, cycle);
+    $display("BENCH INFO slice %0d released by a write from cycle %0d to %0d, first return at %0d", slice, hold_clear, released, first);
+    if (first < hold_clear || first > released + HOLD_RELEASE_CYCLES)
+      model.fail($sformatf("hold of slice %0d cleared by a write from cycle %0d to %0d: first return of the list's head at %0d",
+                           slice, hold_clear, released, first));
+    check_list_order(slice, expected, counts);
+  endtask
+
   // Same-entry collisions, dequeue against flush start, a dequeue every cycle, and the list cases
   // found by the protocol models
   task automatic test_directed_b();
