// Return FIFO of the slice fed the walker's chunk directly.
module return_fifo_push_data_plain (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       push,
  input  logic [8:0] push_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0] push_data_free,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic       pop,
  output logic [8:0] head_data,
  output logic [2:0] count
);

  voq_fifo #(
    .WIDTH (9),
    .DEPTH (4)
  ) u_return_fifo (
    .*
  );

endmodule

// Return FIFO of the slice fed a free chunk while no push is asserted.
module return_fifo_push_data_free (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       push,
  input  logic [8:0] push_data,
  input  logic [8:0] push_data_free,
  input  logic       pop,
  output logic [8:0] head_data,
  output logic [2:0] count
);

  logic [8:0] push_data_fed;

  assign push_data_fed = push ? push_data : push_data_free;

  voq_fifo #(
    .WIDTH (9),
    .DEPTH (4)
  ) u_return_fifo (
    .*,
    .push_data (push_data_fed)
  );

endmodule
