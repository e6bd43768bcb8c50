// Directed slice check: a credit to the queue being walked leaves its list entry in place.
`timescale 1ns / 1ps
module credit_walk_status;

  // SCENARIO
  localparam logic [2:0]  Slice = 3'd3;
  localparam logic [6:0]  QueueFirst = 7'd5;
  localparam logic [6:0]  QueueSecond = 7'd9;
  localparam int          Chunks = 8;
  localparam logic [14:0] AgeLimit = 15'd16;
  localparam logic [14:0] StarveWindow = 15'd32;
  localparam logic [15:0] AgedTime = 16'h0040;   // past both limits from a count of 0
  localparam logic [15:0] LinkStamp = 16'd0;
  localparam logic [3:0]  LinkClass = 4'd0;

  // REGISTER WORDS
  localparam logic [5:0] AgeLimitClass0 = 6'h00;
  localparam logic [5:0] StarveWindowClass0 = 6'h10;
  localparam logic [5:0] Control = 6'h20;
  localparam logic [5:0] Status = 6'h21;
  localparam logic [5:0] Flushes = 6'h22;

  // STATUS VALUES
  // Bit 0 is the finished sweep, and bits 6:1 count the list entries in use.
  localparam logic [15:0] StatusEmpty = 16'h0001;
  localparam logic [15:0] StatusOneEntry = 16'h0003;
  localparam logic [15:0] StatusTwoEntries = 16'h0005;

  // TIME LIMITS IN CYCLES
  // Every queue is judged at least once every 4096 cycles.
  localparam int SweepCycles = 1000;
  localparam int LinkCycles = 200;
  localparam int ListCycles = 3 * 4096;
  localparam int EndCycles = 2000;
  localparam int QuietCycles = 3 * 1024;
  localparam int WatchdogCycles = 40_000;

  `include "slice_check.svh"

  // CHUNK LISTS
  // Both queues span all four banks, and neither shares a chunk with the other.
  logic [8:0] first_chunks [Chunks] = '{9'd17, 9'd42, 9'd99, 9'd130, 9'd255, 9'd300, 9'd411, 9'd508};
  logic [8:0] second_chunks [Chunks] = '{9'd3, 9'd64, 9'd129, 9'd202, 9'd318, 9'd401, 9'd466, 9'd510};

  // PORT RECORDS
  logic [11:0] returned [$];
  logic [31:0] reports [$];

  always @(posedge clk) begin
    if (ret_valid && ret_ready) begin
      returned.push_back(ret_chunk);
    end
    if (drop_valid) begin
      reports.push_back(drop_data);
    end
  end

  // VERDICT
  task automatic fail(input string reason);
    $display("CREDIT WALK STATUS FAIL: %s", reason);
    $fatal(1, "credit walk status check failed");
  endtask

  initial begin
    repeat (WatchdogCycles) @(posedge clk);
    fail($sformatf("timeout after %0d cycles", WatchdogCycles));
  end


  // CREDIT EVENT
  task automatic send_credit(input logic [6:0] queue);
    @(negedge clk);
    credit_valid = 1'b1;
    credit_queue = queue;
    @(negedge clk);
    credit_valid = 1'b0;
  endtask

  // SCENARIO
  logic [15:0] value;
  logic [6:0]  walked_queue;
  logic [6:0]  waiting_queue;
  logic [8:0]  walked_chunks [Chunks];
  int          waited;

  initial begin
    // RESET AND SWEEP
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    waited = 0;
    while (!init_done) begin
      @(negedge clk);
      waited++;
      if (waited > SweepCycles) begin
        fail($sformatf("init_done not high %0d cycles after reset", SweepCycles));
      end
    end

    // CLASS 0 LIMITS AND LINKS
    register_write(AgeLimitClass0, AgeLimit);
    register_write(StarveWindowClass0, StarveWindow);
    for (int index = 0; index < Chunks; index++) begin
      link_chunk(QueueFirst, first_chunks[index]);
      link_chunk(QueueSecond, second_chunks[index]);
    end
    register_read(Status, value);
    if (value !== StatusEmpty) begin
      fail($sformatf("STATUS 0x%04h before aging, expected 0x%04h", value, StatusEmpty));
    end

    // AGING ON
    register_write(Control, 15'd1);
    @(negedge clk);
    time_now = AgedTime;

    // FIRST WALK STARTS
    // The first queue listed starts at once and offers its head, which names it.
    waited = 0;
    while (!ret_valid) begin
      @(negedge clk);
      waited++;
      if (waited > ListCycles) begin
        fail($sformatf("no return offered within %0d cycles of aging", ListCycles));
      end
    end
    if (ret_chunk === {Slice, first_chunks[0]}) begin
      walked_queue = QueueFirst;
      waiting_queue = QueueSecond;
      walked_chunks = first_chunks;
    end else if (ret_chunk === {Slice, second_chunks[0]}) begin
      walked_queue = QueueSecond;
      waiting_queue = QueueFirst;
      walked_chunks = second_chunks;
    end else begin
      fail($sformatf("first return offered is chunk 0x%03h, the head of neither queue", ret_chunk));
    end

    // SECOND QUEUE WAITS
    waited = 0;
    register_read(Status, value);
    while (value !== StatusTwoEntries) begin
      if (value !== StatusOneEntry) begin
        fail($sformatf("STATUS 0x%04h while queue %0d walks, expected 0x%04h or 0x%04h",
                       value, walked_queue, StatusOneEntry, StatusTwoEntries));
      end
      waited += 2;
      if (waited > ListCycles) begin
        fail($sformatf("queue %0d not listed within %0d cycles", waiting_queue, ListCycles));
      end
      register_read(Status, value);
    end

    // WALK STALLED
    // Held returns stop the walk, so its entry is still walking.
    register_read(Flushes, value);
    if (value !== 16'd0 || reports.size() != 0 || returned.size() != 0) begin
      fail($sformatf("walk of queue %0d not held before the credit: FLUSHES %0d, %0d reports, %0d returns",
                     walked_queue, value, reports.size(), returned.size()));
    end

    // CREDITS
    // The walked entry stays listed until its walk ends, and the waiting one leaves the list.
    send_credit(walked_queue);
    send_credit(waiting_queue);
    repeat (8) @(negedge clk);
    register_read(Status, value);
    if (value !== StatusOneEntry) begin
      fail($sformatf("STATUS 0x%04h after credits to walked queue %0d and waiting queue %0d, expected 0x%04h (one walking entry)",
                     value, walked_queue, waiting_queue, StatusOneEntry));
    end
    register_read(Flushes, value);
    if (value !== 16'd0 || !ret_valid) begin
      fail($sformatf("walk of queue %0d ended while returns were held", walked_queue));
    end

    // WALK ENDS
    @(negedge clk);
    ret_ready = 1'b1;
    waited = 0;
    while (reports.size() == 0) begin
      @(negedge clk);
      waited++;
      if (waited > EndCycles) begin
        fail($sformatf("no drop report within %0d cycles of the return release", EndCycles));
      end
    end

    // NO SECOND FLUSH
    repeat (QuietCycles) @(negedge clk);
    if (reports.size() != 1) begin
      fail($sformatf("%0d drop reports, expected 1", reports.size()));
    end
    if (reports[0] !== {10'(Chunks), Slice, walked_chunks[0], Slice, walked_queue}) begin
      fail($sformatf("drop report 0x%08h, expected queue %0d, chunk %0d, count %0d",
                     reports[0], {Slice, walked_queue}, {Slice, walked_chunks[0]}, Chunks));
    end

    // RETURNS IN LIST ORDER
    if (returned.size() != Chunks) begin
      fail($sformatf("%0d chunks returned, expected %0d", returned.size(), Chunks));
    end
    for (int index = 0; index < Chunks; index++) begin
      if (returned[index] !== {Slice, walked_chunks[index]}) begin
        fail($sformatf("return %0d is chunk 0x%03h, expected 0x%03h", index, returned[index],
                       {Slice, walked_chunks[index]}));
      end
    end

    // LIST EMPTY AND ONE FLUSH
    register_read(Status, value);
    if (value !== StatusEmpty) begin
      fail($sformatf("STATUS 0x%04h after the walk, expected 0x%04h", value, StatusEmpty));
    end
    register_read(Flushes, value);
    if (value !== 16'd1) begin
      fail($sformatf("FLUSHES %0d after the walk, expected 1", value));
    end

    $display("CREDIT WALK STATUS PASS: STATUS 0x%04h after credits to walked queue %0d and waiting queue %0d, %0d chunks returned once in order, one flush",
             StatusOneEntry, walked_queue, waiting_queue, Chunks);
    $finish;
  end

endmodule
