--- a/tb/voq_tb.sv
+++ b/tb/voq_tb.sv
@@ -1033,6 +1033,7 @@
       "directed_b": begin max_cycles = 30000; test_directed_b(); end
       "directed_c": begin max_cycles = 90000; test_directed_c(); end
       "scan_window": begin max_cycles = 16000; test_scan_window(); end
+      "walk_losses": begin max_cycles = 6000; test_walk_losses(); end
       default: begin
         max_cycles = 10;
         model.fail({"unknown test ", test_name});
@@ -2466,6 +2467,109 @@
     if (misses > 5) model.fail($sformatf("credit sweep: %0d queues off in all", misses));
   endtask
 
+  // A walk against a dequeue offered every cycle to the bank that it reads. The walked queue's first
+  // 16 chunks lie in bank 1, which nothing contends, so the dequeues reach the bank stage before the
+  // walk turns to its 12 chunks in bank 0. From then on the walk loses its bank four cycles in a row
+  // and wins the fifth, so consecutive returns of those chunks lie at most five cycles apart.
+  task automatic test_walk_losses();
+    int slice;
+    int walked;
+    int chunk;
+    bit contested[int];
+    int dequeued[$];
+    int turn;
+    int idle_cycles;
+    int gap;
+    int longest_gap;
+    int reads;
+    int span;
+    longint returns[$];
+    longint started;
+
+    start_up();
+    slice = 6;
+    walked = slice * 128 + 90;
+    set_time_base(2, 'h1000);
+    set_class(slice, 4, 1, 1);
+    set_class(slice, 0, 'h7FFF, 'h7FFF);
+    receiver_delay_min = 1;
+    receiver_delay_max = 2;
+
+    // Walked queue, aged and starved once aging is on
+    for (int i = 0; i < 28; i++) begin
+      chunk = take_bank_chunk(slice, (i < 16) ? 1 : 0);
+      if (chunk < 0) model.fail("bench ran out of free chunks for the walked queue");
+      if (i >= 16) contested[chunk] = 1;
+      link_fifo.push_back(make_link(walked, chunk, now_low() - 20, 4, 0));
+    end
+
+    // Eight young queues that hold the rest of bank 0
+    for (int k = 0; k < 8; k++) dequeued.push_back(slice * 128 + k);
+    for (int i = 0; i < 100; i++) begin
+      chunk = take_bank_chunk(slice, 0);
+      if (chunk < 0) model.fail("bench ran out of free chunks in bank 0");
+      else link_fifo.push_back(make_link(dequeued[i % 8], chunk, now_high(), 0, 0));
+    end
+    wait_links();
+    clock_cycles(20);
+    set_aging(slice, 1);
+
+    // Dequeues from the walk's first return on
+    started = cycle;
+    while (model.open_flush[walked] == null && cycle < started + 3000) @(negedge clk);
+    if (model.open_flush[walked] == null) model.fail("walked queue was never flushed");
+    idle_cycles = 0;
+    turn = 0;
+    started = cycle;
+    while (returns.size() < 12 && cycle < started + 400) begin
+      for (int tries = 0; tries < 8 && deq_fifo.size() < 2; tries++) begin
+        int queue_id;
+        queue_id = dequeued[turn % 8];
+        turn++;
+        if (model.present_count(queue_id) > model.outstanding_for(queue_id) + waiting_dequeues(queue_id))
+          dequeue(queue_id);
+      end
+      @(posedge clk);
+      for (int p = 0; p < RETURN_PORTS; p++)
+        if (ret_valid[p] && contested.exists(ret_chunk[12 * p +: 12])) returns.push_back(cycle);
+      if (returns.size() > 0 && !deq_req_valid) idle_cycles++;
+      @(negedge clk);
+    end
+
+    // Each return in bank 0 follows one read of the bank that the dequeues keep
+    longest_gap = 0;
+    for (int i = 1; i < returns.size(); i++) begin
+      gap = returns[i] - returns[i - 1];
+      if (gap > longest_gap) longest_gap = gap;
+    end
+    reads = returns.size() - 1;
+    span = (reads > 0) ? returns[$] - returns[0] : 0;
+    $display("BENCH INFO walk against dequeues: %0d reads in bank 0 over %0d cycles, longest gap %0d cycles",
+             reads, span, longest_gap);
+    if (returns.size() < 12)
+      model.fail($sformatf("walk returned %0d of its 12 chunks in bank 0 within 400 cycles", returns.size()));
+    else if (longest_gap > 5)
+      model.fail($sformatf("walk waited %0d cycles for a read against dequeues to its bank, more than five", longest_gap));
+    else if (longest_gap < 5)
+      model.fail($sformatf("walk never lost four cycles in a row to dequeues (longest gap %0d)", longest_gap));
+
+    // The scanner takes the queue tables at most once in eight cycles, which can give the walk an
+    // early read. Every other read follows four lost cycles, which bounds the span from below.
+    if (reads > 0 && reads + 4 * (reads - (span / 8 + 2)) > span)
+      model.fail($sformatf("walk made %0d reads in %0d cycles against dequeues to its bank", reads, span));
+    if (idle_cycles > 0) model.fail($sformatf("no dequeue offered in %0d cycles of the walk", idle_cycles));
+    set_aging(slice, 0);
+    drain(4000);
+    model.final_check(1);
+  endtask
+
+  function automatic int waiting_dequeues(int queue_id);
+    int count;
+    count = 0;
+    foreach (deq_fifo[i]) if (deq_fifo[i] == queue_id) count++;
+    return count;
+  endfunction
+
   // Same-entry collisions, dequeue against flush start, a dequeue every cycle, and the list cases
   // found by the protocol models
   task automatic test_directed_b();
