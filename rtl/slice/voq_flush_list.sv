// Pending-flush list: queues judged for a flush, walked oldest first.
module voq_flush_list #(
  parameter int ENTRIES = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  // scanner
  input  logic                       insert,
  input  logic [6:0]                 insert_queue,
  output logic                       listed,
  output logic                       full,
  // removals of waiting entries
  input  logic                       deq_remove,
  input  logic [6:0]                 deq_queue,
  input  logic                       credit_remove,
  input  logic [6:0]                 credit_queue,
  // walker
  output logic                       pick_valid,
  output logic [$clog2(ENTRIES)-1:0] pick_index,
  output logic [6:0]                 pick_queue,
  input  logic                       start,
  input  logic                       free_entry,
  input  logic [$clog2(ENTRIES)-1:0] free_index,
  // status
  output logic [5:0]                 in_use
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  logic [ENTRIES-1:0]              valid;
  logic [ENTRIES-1:0]              walking;
  logic [6:0]                      queues [ENTRIES];
  logic [ENTRIES-1:0][ENTRIES-1:0] earlier;   // [i][j]: entry i was inserted before entry j
  logic [PAIRS-1:0]                first_of_pair;
  logic [ENTRIES-1:0]              waiting;
  logic [ENTRIES-1:0]              removed;
  logic [ENTRIES-1:0]              oldest;
  logic [ENTRIES-1:0]              inserted;
  logic                            order_clk;

  // FREE ENTRY FOR INSERTION
  always_comb begin
    inserted = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        inserted = '0;
        inserted[i] = insert;
      end
    end
  end

  // SEARCHES
  // A credit or a dequeue removes a waiting entry of its queue, and the walker may not take it then.
  always_comb begin
    listed = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      removed[i] = valid[i] && !walking[i] && ((deq_remove && queues[i] == deq_queue) || (credit_remove && queues[i] == credit_queue));
      waiting[i] = valid[i] && !walking[i] && !removed[i];
      if (valid[i] && queues[i] == insert_queue) begin
        listed = 1'b1;
      end
    end
  end

  assign full = &valid;

  // OLDEST WAITING ENTRY
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = waiting[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (waiting[j] && earlier[j][i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    pick_index = '0;
    pick_queue = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (oldest[i]) begin
        pick_index = pick_index | INDEX_BITS'(i);
        pick_queue = pick_queue | queues[i];
      end
    end
  end

  assign pick_valid = |oldest;

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      walking <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (inserted[i]) begin
          valid[i] <= 1'b1;
          walking[i] <= 1'b0;
        end else if (removed[i] || (free_entry && free_index == INDEX_BITS'(i))) begin
          valid[i] <= 1'b0;
          walking[i] <= 1'b0;
        end else if (start && oldest[i]) begin
          walking[i] <= 1'b1;
        end
      end
    end
  end

  // QUEUE NUMBERS
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic       entry_clk;
    logic [6:0] entry_queue;

    voq_clock_gate u_gate (
      .clk       (clk),
      .enable    (inserted[e] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry_queue <= '0;
      end else begin
        entry_queue <= insert_queue;
      end
    end

    assign queues[e] = entry_queue;
  end

  // INSERTION ORDER
  // Only the upper triangle is stored, since the lower one is its complement.
  voq_clock_gate u_order_gate (
    .clk       (clk),
    .enable    (insert || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (order_clk)
  );

  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_column
      if (i < j) begin : g_stored
        localparam int PAIR = i * ENTRIES - (i * (i + 1)) / 2 + j - i - 1;

        always_ff @(posedge order_clk) begin
          if (!rst_n) begin
            first_of_pair[PAIR] <= 1'b0;
          end else if (inserted[j]) begin
            first_of_pair[PAIR] <= 1'b1;
          end else if (inserted[i]) begin
            first_of_pair[PAIR] <= 1'b0;
          end
        end

        assign earlier[i][j] = first_of_pair[PAIR];
        assign earlier[j][i] = !first_of_pair[PAIR];
      end else if (i == j) begin : g_self
        assign earlier[i][j] = 1'b0;
      end
    end
  end

  // ENTRIES IN USE
  always_comb begin
    in_use = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      in_use = in_use + 6'(valid[i]);
    end
  end

endmodule
