// Link and dequeue input buffers that keep the arrival order of requests to one queue.
module voq_request_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        open,
  input  logic        deq_room,
  // ports
  input  logic        link_valid,
  output logic        link_ready,
  input  logic [43:0] link_data,
  input  logic        deq_valid,
  output logic        deq_ready,
  input  logic [6:0]  deq_queue,
  // heads
  output logic        link_head_valid,
  output logic [43:0] link_head_data,
  output logic        link_head_waits,
  input  logic        link_pop,
  output logic        deq_head_valid,
  output logic [6:0]  deq_head_queue,
  output logic        deq_head_waits,
  input  logic        deq_pop
);

  logic [1:0]      link_full;
  logic            link_write_slot;
  logic            link_read_slot;
  logic [43:0]     link_words [2];
  logic [1:0]      deq_full;
  logic            deq_write_slot;
  logic            deq_read_slot;
  logic [6:0]      deq_words [2];
  logic [1:0][1:0] link_first;       // [link slot][dequeue slot]
  logic            link_push;
  logic            deq_push;

  // HANDSHAKES
  assign link_ready = open && !(&link_full);
  assign deq_ready = open && deq_room && !(&deq_full);
  assign link_push = link_valid && link_ready;
  assign deq_push = deq_valid && deq_ready;

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_full <= '0;
      link_write_slot <= 1'b0;
      link_read_slot <= 1'b0;
      deq_full <= '0;
      deq_write_slot <= 1'b0;
      deq_read_slot <= 1'b0;
    end else begin
      if (link_push) begin
        link_full[link_write_slot] <= 1'b1;
        link_write_slot <= !link_write_slot;
      end
      if (link_pop) begin
        link_full[link_read_slot] <= 1'b0;
        link_read_slot <= !link_read_slot;
      end
      if (deq_push) begin
        deq_full[deq_write_slot] <= 1'b1;
        deq_write_slot <= !deq_write_slot;
      end
      if (deq_pop) begin
        deq_full[deq_read_slot] <= 1'b0;
        deq_read_slot <= !deq_read_slot;
      end
    end
  end

  // STORAGE
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        link_clk;
    logic        deq_clk;
    logic [43:0] link_word;
    logic [6:0]  deq_word;

    voq_clock_gate u_link_gate (
      .clk       (clk),
      .enable    ((link_push && link_write_slot == 1'(s)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (link_clk)
    );

    voq_clock_gate u_deq_gate (
      .clk       (clk),
      .enable    ((deq_push && deq_write_slot == 1'(s)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (deq_clk)
    );

    always_ff @(posedge link_clk) begin
      if (!rst_n) begin
        link_word <= '0;
      end else begin
        link_word <= link_data;
      end
    end

    always_ff @(posedge deq_clk) begin
      if (!rst_n) begin
        deq_word <= '0;
      end else begin
        deq_word <= deq_queue;
      end
    end

    assign link_words[s] = link_word;
    assign deq_words[s] = deq_word;
  end

  // ARRIVAL ORDER
  // A link and a dequeue that arrive at the same edge count the dequeue as first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_first <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        for (int d = 0; d < 2; d++) begin
          if (link_push && link_write_slot == 1'(l)) begin
            link_first[l][d] <= 1'b0;
          end else if (deq_push && deq_write_slot == 1'(d)) begin
            link_first[l][d] <= link_full[l];
          end
        end
      end
    end
  end

  // HEADS
  assign link_head_valid = link_full[link_read_slot];
  assign link_head_data = link_words[link_read_slot];
  assign deq_head_valid = deq_full[deq_read_slot];
  assign deq_head_queue = deq_words[deq_read_slot];

  // Each head waits for an earlier request of the other kind to the same queue.
  always_comb begin
    deq_head_waits = 1'b0;
    link_head_waits = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (link_full[s] && link_first[s][deq_read_slot] && link_words[s][6:0] == deq_head_queue) begin
        deq_head_waits = 1'b1;
      end
      if (deq_full[s] && !link_first[link_read_slot][s] && deq_words[s] == link_head_data[6:0]) begin
        link_head_waits = 1'b1;
      end
    end
  end

endmodule
