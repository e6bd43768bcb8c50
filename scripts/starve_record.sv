// Directed slice check: a starve of 0x8000 seen while a queue is empty still flushes it after the wrap.
`timescale 1ns / 1ps
module starve_record;

  // SCENARIO
  localparam logic [2:0]  Slice = 3'd6;
  localparam int          Queues = 3;
  localparam logic [3:0]  Class = 4'd5;
  localparam logic [14:0] AgeLimit = 15'h0040;
  localparam logic [14:0] StarveWindow = 15'h1000;
  localparam int          TimeStep = 4;                // units per cycle while the count runs
  localparam int          CreditTime = 'h10100;        // credits to the control queues, after the wrap
  localparam int          LinkTime = 'h10200;          // count held here from the links on
  localparam logic [15:0] ChunkStamp = 16'h0100;       // 0x100 units old at the links
  localparam int          ReleaseTime = 'h11400;       // past every control queue's window
  localparam logic [15:0] LinkStamp = ChunkStamp;
  localparam logic [3:0]  LinkClass = Class;

  // REGISTER WORDS
  localparam logic [5:0] AgeLimitWord = 6'h00 + 6'(Class);
  localparam logic [5:0] StarveWindowWord = 6'h10 + 6'(Class);
  localparam logic [5:0] Control = 6'h20;
  localparam logic [5:0] Status = 6'h21;
  localparam logic [5:0] Flushes = 6'h22;
  localparam logic [15:0] StatusEmpty = 16'h0001;

  // TIME LIMITS IN CYCLES
  // Every queue is judged at least once every 4096 cycles. The judgement that meets a link's head
  // change is cancelled, so the next visit lists the queue, and a one-chunk walk ends long before
  // 256 more cycles have passed.
  localparam int PassCycles = 4096;
  localparam int FlushCycles = 2 * PassCycles + 256;
  localparam int SweepCycles = 1000;
  localparam int LinkCycles = 200;
  localparam int WatchdogCycles = 60_000;

  `include "slice_check.svh"

  // QUEUES AND CHUNKS
  // The starved queues keep their record, and the control queues get a credit after it was set.
  logic [6:0] starved_queues [Queues] = '{7'd0, 7'd45, 7'd127};
  logic [8:0] starved_chunks [Queues] = '{9'd7, 9'd200, 9'd511};
  logic [6:0] control_queues [Queues] = '{7'd1, 7'd64, 7'd126};
  logic [8:0] control_chunks [Queues] = '{9'd12, 9'd300, 9'd401};

  // PORT RECORDS
  int          cycle = 0;
  logic [11:0] returned [$];
  logic [31:0] reports [$];
  int          report_cycles [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ret_valid) begin
      returned.push_back(ret_chunk);
    end
    if (drop_valid) begin
      reports.push_back(drop_data);
      report_cycles.push_back(cycle);
    end
  end

  // VERDICT
  task automatic fail(input string reason);
    $display("STARVE RECORD FAIL: %s", reason);
    $fatal(1, "starve record check failed");
  endtask

  initial begin
    repeat (WatchdogCycles) @(posedge clk);
    $display("STARVE RECORD FAIL: timeout after %0d cycles", WatchdogCycles);
    $fatal(1, "starve record check timed out");
  end

  // TIME COUNT
  // The count runs TimeStep units per cycle up to the target and is then held. The slice takes
  // time_now as a 16-bit count, so the wrap past 0xFFFF is the port's own.
  int count = 0;

  task automatic run_count(input int target);
    while (count < target) begin
      @(negedge clk);
      count = (count + TimeStep > target) ? target : count + TimeStep;
      time_now = count[15:0];
    end
  endtask

  // CREDIT EVENT
  task automatic send_credit(input logic [6:0] queue);
    @(negedge clk);
    credit_valid = 1'b1;
    credit_queue = queue;
    @(negedge clk);
    credit_valid = 1'b0;
  endtask

  // REPORT LOOKUP
  function automatic int report_of(input logic [6:0] queue);
    for (int index = 0; index < reports.size(); index++) begin
      if (reports[index][9:0] === {Slice, queue}) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic int count_returns(input logic [8:0] chunk);
    int seen;
    seen = 0;
    foreach (returned[index]) begin
      if (returned[index] === {Slice, chunk}) begin
        seen++;
      end
    end
    return seen;
  endfunction

  task automatic check_flush(input logic [6:0] queue, input logic [8:0] chunk);
    int index;
    index = report_of(queue);
    if (reports[index] !== {10'd1, Slice, chunk, Slice, queue}) begin
      fail($sformatf("drop report 0x%08h for queue %0d, expected chunk %0d and count 1",
                     reports[index], queue, chunk));
    end
    if (count_returns(chunk) != 1) begin
      fail($sformatf("chunk %0d of queue %0d returned %0d times, expected once", chunk, queue,
                     count_returns(chunk)));
    end
  endtask

  // SCENARIO
  logic [15:0] value;
  int          waited;
  int          link_cycle;
  int          release_cycle;
  int          slowest;

  initial begin
    ret_ready = 1'b1;

    // The count must stay in the upper half for two passes, so that every queue is seen there.
    if ('h8000 / TimeStep < 2 * PassCycles) begin
      fail($sformatf("a step of %0d units leaves the upper half of the count in under two scanner passes", TimeStep));
    end

    // RESET AND SWEEP
    // The sweep writes every credit time as 0, the count at that point.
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

    // CLASS LIMITS AND AGING ON
    register_write(AgeLimitWord, AgeLimit);
    register_write(StarveWindowWord, StarveWindow);
    register_write(Control, 15'd1);

    // COUNT THROUGH THE UPPER HALF AND THE WRAP
    // Every queue is empty and uncredited, so its starve passes 0x8000 and wraps back to small values.
    run_count(CreditTime);
    if (reports.size() != 0 || returned.size() != 0) begin
      fail($sformatf("%0d reports and %0d returns before any link", reports.size(), returned.size()));
    end

    // CONTROL CREDITS
    for (int index = 0; index < Queues; index++) begin
      send_credit(control_queues[index]);
    end
    run_count(LinkTime);

    // AGED LINKS
    // At the held count every starve is below the window, and every head is 0x100 units old.
    for (int index = 0; index < Queues; index++) begin
      link_chunk(starved_queues[index], starved_chunks[index]);
      link_chunk(control_queues[index], control_chunks[index]);
    end
    link_cycle = cycle;

    // STARVED QUEUES FLUSHED
    // The control queues must stay for the same cycles, or flushes happen without the record.
    while (cycle - link_cycle < FlushCycles) begin
      @(negedge clk);
      for (int index = 0; index < Queues; index++) begin
        if (report_of(control_queues[index]) >= 0) begin
          fail($sformatf("credited queue %0d flushed %0d cycles after the links, inside its window",
                         control_queues[index], report_cycles[report_of(control_queues[index])] - link_cycle));
        end
      end
    end
    slowest = 0;
    for (int index = 0; index < Queues; index++) begin
      if (report_of(starved_queues[index]) < 0) begin
        fail($sformatf("queue %0d, empty and uncredited through a starve of 0x8000 and the wrap, not flushed within %0d cycles of the links",
                       starved_queues[index], FlushCycles));
      end
      check_flush(starved_queues[index], starved_chunks[index]);
      if (report_cycles[report_of(starved_queues[index])] - link_cycle > slowest) begin
        slowest = report_cycles[report_of(starved_queues[index])] - link_cycle;
      end
    end
    if (returned.size() != Queues || reports.size() != Queues) begin
      fail($sformatf("%0d returns and %0d reports after the links, expected %0d of each",
                     returned.size(), reports.size(), Queues));
    end

    // CONTROL QUEUES PAST THEIR WINDOW
    // Their chunks are aged too, so they go once the starve since their credit passes the window.
    run_count(ReleaseTime);
    release_cycle = cycle;
    while (reports.size() < 2 * Queues) begin
      @(negedge clk);
      if (cycle - release_cycle > FlushCycles) begin
        fail($sformatf("%0d of %0d control queues flushed within %0d cycles of passing their window",
                       reports.size() - Queues, Queues, FlushCycles));
      end
    end
    repeat (64) @(negedge clk);
    for (int index = 0; index < Queues; index++) begin
      if (report_of(control_queues[index]) < 0) begin
        fail($sformatf("control queue %0d not flushed past its window", control_queues[index]));
      end
      check_flush(control_queues[index], control_chunks[index]);
    end
    if (returned.size() != 2 * Queues || reports.size() != 2 * Queues) begin
      fail($sformatf("%0d returns and %0d reports in all, expected %0d of each",
                     returned.size(), reports.size(), 2 * Queues));
    end

    // LIST EMPTY AND FLUSH COUNT
    register_read(Status, value);
    if (value !== StatusEmpty) begin
      fail($sformatf("STATUS 0x%04h at the end, expected 0x%04h", value, StatusEmpty));
    end
    register_read(Flushes, value);
    if (value !== 16'(2 * Queues)) begin
      fail($sformatf("FLUSHES %0d at the end, expected %0d", value, 2 * Queues));
    end

    $display("STARVE RECORD PASS: queues %0d, %0d, %0d of slice %0d flushed after a starve of 0x8000 and the wrap while empty, the last %0d cycles after the links (bound %0d); credited queues %0d, %0d, %0d kept for those cycles and flushed past their window",
             starved_queues[0], starved_queues[1], starved_queues[2], Slice, slowest, FlushCycles,
             control_queues[0], control_queues[1], control_queues[2]);
    $finish;
  end

endmodule
