// Two-entry buffer of one slice's chunk returns, with a registered ready toward the slice.
module voq_return_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [11:0] in_chunk,
  output logic        out_valid,
  input  logic        out_take,
  output logic [11:0] out_chunk
);

  logic [1:0]       valid;          // entry 0 is the head
  logic [1:0][11:0] chunk;
  logic             ready;

  logic             push;
  logic [1:0]       shifted;
  logic [1:0]       valid_next;
  logic [1:0]       write;
  logic             data_clk;

  assign push = in_valid && ready;

  // OCCUPANCY
  assign shifted = out_take ? {1'b0, valid[1]} : valid;
  assign write[0] = push && !shifted[0];
  assign write[1] = push && shifted[0];
  assign valid_next = shifted | write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      ready <= 1'b0;
    end else begin
      valid <= valid_next;
      ready <= !valid_next[1];
    end
  end

  // ENTRIES
  voq_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (push || out_take),
    .scan_en     (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (write[0]) begin
      chunk[0] <= in_chunk;
    end else if (out_take) begin
      chunk[0] <= chunk[1];
    end
    if (write[1]) begin
      chunk[1] <= in_chunk;
    end
  end

  assign in_ready = ready;
  assign out_valid = valid[0];
  assign out_chunk = chunk[0];

endmodule
