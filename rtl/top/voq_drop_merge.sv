// Drop merge of the eight slices' reports onto one port, round robin.
module voq_drop_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       slice_valid,
  output logic [7:0]       slice_ready,
  input  logic [7:0][31:0] slice_data,
  output logic             port_valid,
  input  logic             port_ready,
  output logic [31:0]      port_data
);

  logic [7:0]       grant;          // steers the transfer
  logic [7:0]       ready;          // a copy of grant that only the slices' ready pins load
  logic [2:0]       pointer;
  logic [2:0]       valid;          // entry 0 is the port register
  logic [2:0][31:0] data;

  logic             take;
  logic [31:0]      incoming;
  logic             pop;
  logic [2:0]       shifted;
  logic [2:0]       write;
  logic             room;
  logic [7:0]       grant_next;
  logic [2:0]       pointer_next;
  logic             found;
  logic [7:0]       upper;
  logic [7:0]       requests;
  logic [7:0]       below;
  logic [7:0]       first;
  logic             data_clk;

  // TRANSFER FROM THE GRANTED SLICE
  always_comb begin
    incoming = '0;
    for (int s = 0; s < 8; s++) begin
      if (grant[s]) begin
        incoming = incoming | slice_data[s];
      end
    end
  end

  assign take = |(grant & slice_valid);

  // QUEUE TOWARD THE PORT
  assign pop = valid[0] && port_ready;
  assign shifted = pop ? {1'b0, valid[2:1]} : valid;
  assign write[0] = take && !shifted[0];
  assign write[1] = take && shifted[0] && !shifted[1];
  assign write[2] = take && shifted[1];

  // ARBITRATION
  // A grant is given only when the queue has room for it and for the transfer already granted.
  // A slice granted again while its last report is taken may have no further report, which
  // costs a cycle and nothing else.
  assign room = !valid[2] && !(valid[1] && |grant);

  // The first valid slice from the pointer on, wrapping round: the lowest valid slice at or above the
  // pointer if there is one, else the lowest valid slice. Each slice's turn is found from a prefix OR
  // of the requests below it, so the search is a tree of gates rather than a chain of eight.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      upper[s] = 3'(s) >= pointer;
    end
    requests = (|(slice_valid & upper)) ? (slice_valid & upper) : slice_valid;
    found = |slice_valid;
    for (int s = 0; s < 8; s++) begin
      below[s] = |(requests & 8'((1 << s) - 1));
    end
    first = requests & ~below;
    grant_next = (room && found) ? first : 8'b0;
    pointer_next = pointer;
    if (room && found) begin
      pointer_next = 3'd0;
      for (int s = 0; s < 8; s++) begin
        pointer_next = pointer_next | (first[s] ? 3'(s + 1) : 3'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      ready <= '0;
      pointer <= '0;
      valid <= '0;
    end else begin
      grant <= grant_next;
      ready <= grant_next;
      pointer <= pointer_next;
      valid <= shifted | write;
    end
  end

  // ENTRIES
  voq_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (take || pop),
    .scan_en     (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (write[0]) begin
      data[0] <= incoming;
    end else if (pop) begin
      data[0] <= data[1];
    end
    if (write[1]) begin
      data[1] <= incoming;
    end else if (pop) begin
      data[1] <= data[2];
    end
    if (write[2]) begin
      data[2] <= incoming;
    end
  end

  assign slice_ready = ready;
  assign port_valid = valid[0];
  assign port_data = data[0];

endmodule
