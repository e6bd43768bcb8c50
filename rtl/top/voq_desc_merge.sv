// Descriptor merge that returns the slices' descriptors in request order.
module voq_desc_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,          // request accepted at the port
  input  logic [2:0]       push_slice,
  output logic             room,          // a request may be accepted in the next cycle
  input  logic [7:0]       slice_valid,
  output logic [7:0]       slice_ready,
  input  logic [7:0][63:0] slice_data,
  output logic             port_valid,
  input  logic             port_ready,
  output logic [63:0]      port_data
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][2:0] order;
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [3:0]            order_count;
  logic [3:0]            outstanding;   // accepted requests whose descriptor has not left the port
  logic [7:0]            ready;
  logic                  output_valid;
  logic [63:0]           output_data;
  logic                  skid_valid;
  logic [63:0]           skid_data;

  logic                  pop;
  logic                  delivered;
  logic [63:0]           incoming;
  logic [3:0]            outstanding_next;
  logic [3:0]            remaining;
  logic [2:0]            head_next;
  logic                  output_free;
  logic                  output_load;
  logic                  skid_load;
  logic                  output_valid_next;
  logic                  skid_valid_next;
  logic                  order_clk;
  logic                  output_clk;
  logic                  skid_clk;

  // ORDER FIFO
  assign pop = |(slice_valid & ready);
  assign delivered = output_valid && port_ready;
  assign outstanding_next = outstanding + {3'b000, push} - {3'b000, delivered};
  assign room = outstanding_next != 4'(DEPTH);

  // A request pushed into an empty FIFO is offered from the next cycle on, well before its descriptor
  assign remaining = order_count - {3'b000, pop};
  assign head_next = order[read_pointer + {2'b00, pop}];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      order_count <= '0;
      outstanding <= '0;
    end else begin
      write_pointer <= write_pointer + {2'b00, push};
      read_pointer <= read_pointer + {2'b00, pop};
      order_count <= order_count + {3'b000, push} - {3'b000, pop};
      outstanding <= outstanding_next;
    end
  end

  voq_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (push),
    .scan_en     (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    order[write_pointer] <= push_slice;
  end

  // SLICE SELECT
  always_comb begin
    incoming = '0;
    for (int s = 0; s < 8; s++) begin
      if (ready[s]) begin
        incoming = incoming | slice_data[s];
      end
    end
  end

  // OUTPUT REGISTER AND SKID
  assign output_free = !output_valid || port_ready;
  assign output_load = output_free && (skid_valid || pop);
  assign skid_load = !output_free && pop;

  always_comb begin
    output_valid_next = output_valid;
    skid_valid_next = skid_valid;
    if (output_free) begin
      output_valid_next = skid_valid || pop;
      skid_valid_next = 1'b0;
    end else if (pop) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= '0;
    end else begin
      output_valid <= output_valid_next;
      skid_valid <= skid_valid_next;
      for (int s = 0; s < 8; s++) begin
        ready[s] <= (remaining != 4'd0) && (head_next == 3'(s)) && !skid_valid_next;
      end
    end
  end

  voq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .scan_en     (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data <= skid_valid ? skid_data : incoming;
  end

  voq_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .scan_en     (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= incoming;
  end

  assign slice_ready = ready;
  assign port_valid = output_valid;
  assign port_data = output_data;

endmodule
