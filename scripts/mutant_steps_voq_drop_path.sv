// Drop path fed the walker's queue number directly.
module drop_path_flush_queue_plain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  slice_id,
  input  logic        flush_request,
  input  logic [6:0]  flush_queue,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]  flush_queue_free,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]  flush_chunk,
  input  logic [9:0]  flush_count,
  output logic        flush_grant,
  input  logic        reject_request,
  input  logic [6:0]  reject_queue,
  input  logic [11:0] reject_chunk,
  output logic        reject_grant,
  output logic        drop_valid,
  input  logic        drop_ready,
  output logic [31:0] drop_data
);

  voq_drop_path u_drop_path (
    .*
  );

endmodule

// Drop path fed a free queue number while no flush report is requested.
module drop_path_flush_queue_free (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  slice_id,
  input  logic        flush_request,
  input  logic [6:0]  flush_queue,
  input  logic [6:0]  flush_queue_free,
  input  logic [8:0]  flush_chunk,
  input  logic [9:0]  flush_count,
  output logic        flush_grant,
  input  logic        reject_request,
  input  logic [6:0]  reject_queue,
  input  logic [11:0] reject_chunk,
  output logic        reject_grant,
  output logic        drop_valid,
  input  logic        drop_ready,
  output logic [31:0] drop_data
);

  logic [6:0] flush_queue_fed;

  assign flush_queue_fed = flush_request ? flush_queue : flush_queue_free;

  voq_drop_path u_drop_path (
    .*,
    .flush_queue    (flush_queue_fed)
  );

endmodule
