// Drop reports of finished flushes and rejected links, in the order they are made.
module voq_drop_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  slice_id,
  // flush reports
  input  logic        flush_request,
  input  logic [6:0]  flush_queue,
  input  logic [8:0]  flush_chunk,
  input  logic [9:0]  flush_count,
  output logic        flush_grant,
  // rejected links
  input  logic        reject_request,
  input  logic [6:0]  reject_queue,
  input  logic [11:0] reject_chunk,
  output logic        reject_grant,
  // port
  output logic        drop_valid,
  input  logic        drop_ready,
  output logic [31:0] drop_data
);

  logic        room;
  logic [28:0] push_word;
  logic [28:0] head_word;
  logic [1:0]  count;

  // PUSH
  // The walker goes first, since it waits in its last state.
  assign room = (count != 2'd2);
  assign flush_grant = flush_request && room;
  assign reject_grant = reject_request && room && !flush_request;
  assign push_word = flush_request ? {flush_count, slice_id, flush_chunk, flush_queue} : {10'd0, reject_chunk, reject_queue};

  voq_fifo #(
    .WIDTH (29),
    .DEPTH (2)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (flush_grant || reject_grant),
    .push_data (push_word),
    .pop       (drop_valid && drop_ready),
    .head_data (head_word),
    .count     (count)
  );

  // PORT
  assign drop_valid = (count != 2'd0);
  assign drop_data = {head_word[28:7], slice_id, head_word[6:0]};

endmodule
