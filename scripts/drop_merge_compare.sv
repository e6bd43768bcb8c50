// DROP MERGE AGAINST ITS PRIOR RTL
// Drives the drop merge of the checkout (voq_drop_merge) and that of the prior RTL, renamed
// voq_drop_merge_prior, with the same random inputs, and compares every output in every cycle. The
// inputs are free, not held to the slices' handshake, so the two must agree on any input sequence.
// Request density and port readiness change every 1,000 cycles, so that single, sparse and full
// request sets all occur. The run fails on the first mismatch, and also where some pair of pointer
// and request set was never arbitrated with room in the queue, since the search was then not
// compared on every input it can see.
`timescale 1ns / 1ps
module drop_merge_compare;

  localparam int Cycles = 400_000;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [7:0]       slice_valid = '0;
  logic [7:0][31:0] slice_data = '0;
  logic             port_ready = 1'b0;

  logic [7:0]       ready_now, ready_prior;
  logic             valid_now, valid_prior;
  logic [31:0]      data_now, data_prior;

  voq_drop_merge u_now (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .slice_valid (slice_valid),
    .slice_ready (ready_now),
    .slice_data  (slice_data),
    .port_valid  (valid_now),
    .port_ready  (port_ready),
    .port_data   (data_now)
  );

  voq_drop_merge_prior u_prior (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .slice_valid (slice_valid),
    .slice_ready (ready_prior),
    .slice_data  (slice_data),
    .port_valid  (valid_prior),
    .port_ready  (port_ready),
    .port_data   (data_prior)
  );

  always #0.5 clk = ~clk;

  bit   seen [8][256];
  int   pairs;
  int   density;
  int   ready_percent;
  bit   mismatch;

  initial begin
    void'($urandom(1));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      if (cycle % 1000 == 0) begin
        density = $urandom_range(100, 1);
        ready_percent = $urandom_range(100, 0);
      end
      for (int s = 0; s < 8; s++) begin
        slice_valid[s] = $urandom_range(99, 0) < density;
        slice_data[s] = $urandom;
      end
      port_ready = $urandom_range(99, 0) < ready_percent;
      @(posedge clk);
      if (u_now.room) begin
        seen[u_now.pointer][slice_valid] = 1'b1;
      end
      @(negedge clk);
      if (ready_now !== ready_prior || valid_now !== valid_prior || (valid_now && data_now !== data_prior)) begin
        $display("DROP MERGE COMPARE FAIL: cycle %0d: ready %b against %b, valid %b against %b, data %h against %h",
                 cycle, ready_now, ready_prior, valid_now, valid_prior, data_now, data_prior);
        mismatch = 1'b1;
        break;
      end
    end
    pairs = 0;
    for (int p = 0; p < 8; p++) begin
      for (int r = 0; r < 256; r++) begin
        pairs += int'(seen[p][r]);
      end
    end
    if (mismatch) begin
      // the mismatch is the verdict
    end else if (pairs != 2048) begin
      $display("DROP MERGE COMPARE FAIL: %0d cycles equal, but only %0d of 2048 pointer and request pairs arbitrated with room",
               Cycles, pairs);
    end else begin
      $display("DROP MERGE COMPARE PASS: %0d cycles equal, 2048 of 2048 pointer and request pairs arbitrated with room",
               Cycles);
    end
    $finish;
  end

endmodule
