// The flush walker as seen by each reader of its queue number, one copy of the number per guard.
module walker_queue_masked (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pick_valid,
  input  logic [4:0] pick_index,
  input  logic [6:0] pick_queue,
  output logic       start,
  output logic       free_entry,
  output logic [4:0] entry_index,
  input  logic       link_read_busy,
  input  logic [6:0] link_read_queue,
  input  logic       link_write_busy,
  input  logic [6:0] link_write_queue,
  input  logic       deq_read_busy,
  input  logic [6:0] deq_read_queue,
  input  logic       deq_write_busy,
  input  logic [6:0] deq_write_queue,
  output logic       table_request,
  input  logic       table_issue,
  input  logic       occupied,
  input  logic [8:0] qa_head,
  input  logic [9:0] qa_count,
  output logic       bank_request,
  output logic [8:0] bank_chunk,
  input  logic       bank_grant,
  input  logic [28:0] bank_entry,
  output logic       return_push,
  output logic [8:0] return_chunk,
  input  logic       return_room,
  output logic       report_request,
  output logic [8:0] report_chunk,
  output logic [9:0] report_count,
  input  logic       report_grant,
  output logic       active,
  output logic       owns,
  output logic [6:0] queue_owned,      // linker
  output logic [6:0] queue_active,     // dequeue flush test, queue state lookup
  output logic [6:0] queue_table,      // table read and write select
  output logic [6:0] queue_report,     // drop report
  output logic       table_write,
  output logic [8:0] write_head,
  output logic [9:0] write_count,
  output logic       write_head_fields,
  output logic [15:0] write_head_age,
  output logic [3:0] write_head_class
);

  logic [6:0] queue;

  voq_walker #(
    .INDEX_BITS (5)
  ) u_walker (
    .*
  );

  // QUEUE PER GUARD
  assign queue_owned = owns ? queue : 7'd0;
  assign queue_active = active ? queue : 7'd0;
  assign queue_table = (table_request || table_write) ? queue : 7'd0;
  assign queue_report = report_request ? queue : 7'd0;

endmodule

// The flush walker with each chunk output seen only while its request or push is asserted.
module walker_chunk_masked (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pick_valid,
  input  logic [4:0] pick_index,
  input  logic [6:0] pick_queue,
  output logic       start,
  output logic       free_entry,
  output logic [4:0] entry_index,
  input  logic       link_read_busy,
  input  logic [6:0] link_read_queue,
  input  logic       link_write_busy,
  input  logic [6:0] link_write_queue,
  input  logic       deq_read_busy,
  input  logic [6:0] deq_read_queue,
  input  logic       deq_write_busy,
  input  logic [6:0] deq_write_queue,
  output logic       table_request,
  input  logic       table_issue,
  input  logic       occupied,
  input  logic [8:0] qa_head,
  input  logic [9:0] qa_count,
  output logic       bank_request,
  output logic [8:0] bank_chunk_requested,
  input  logic       bank_grant,
  input  logic [28:0] bank_entry,
  output logic       return_push,
  output logic [8:0] return_chunk_pushed,
  input  logic       return_room,
  output logic       report_request,
  output logic [8:0] report_chunk,
  output logic [9:0] report_count,
  input  logic       report_grant,
  output logic       active,
  output logic       owns,
  output logic [6:0] queue,
  output logic       table_write,
  output logic [8:0] write_head,
  output logic [9:0] write_count,
  output logic       write_head_fields,
  output logic [15:0] write_head_age,
  output logic [3:0] write_head_class
);

  logic [8:0] bank_chunk;
  logic [8:0] return_chunk;

  voq_walker #(
    .INDEX_BITS (5)
  ) u_walker (
    .*
  );

  // CHUNKS PER GUARD
  assign bank_chunk_requested = bank_request ? bank_chunk : 9'd0;
  assign return_chunk_pushed = return_push ? return_chunk : 9'd0;

endmodule

// WALKER AS A READER

// The flush walker fed its occupied bit directly.
module walker_occupied_plain (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pick_valid,
  input  logic [4:0] pick_index,
  input  logic [6:0] pick_queue,
  output logic       start,
  output logic       free_entry,
  output logic [4:0] entry_index,
  input  logic       link_read_busy,
  input  logic [6:0] link_read_queue,
  input  logic       link_write_busy,
  input  logic [6:0] link_write_queue,
  input  logic       deq_read_busy,
  input  logic [6:0] deq_read_queue,
  input  logic       deq_write_busy,
  input  logic [6:0] deq_write_queue,
  output logic       table_request,
  input  logic       table_issue,
  input  logic       occupied,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       occupied_free,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0] qa_head,
  input  logic [9:0] qa_count,
  output logic       bank_request,
  output logic [8:0] bank_chunk,
  input  logic       bank_grant,
  input  logic [28:0] bank_entry,
  output logic       return_push,
  output logic [8:0] return_chunk,
  input  logic       return_room,
  output logic       report_request,
  output logic [8:0] report_chunk,
  output logic [9:0] report_count,
  input  logic       report_grant,
  output logic       active,
  output logic       owns,
  output logic [6:0] queue,
  output logic       table_write,
  output logic [8:0] write_head,
  output logic [9:0] write_count,
  output logic       write_head_fields,
  output logic [15:0] write_head_age,
  output logic [3:0] write_head_class
);

  voq_walker #(
    .INDEX_BITS (5)
  ) u_walker (
    .*
  );

endmodule

// The flush walker fed a free occupied bit while it is not active.
module walker_occupied_free (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pick_valid,
  input  logic [4:0] pick_index,
  input  logic [6:0] pick_queue,
  output logic       start,
  output logic       free_entry,
  output logic [4:0] entry_index,
  input  logic       link_read_busy,
  input  logic [6:0] link_read_queue,
  input  logic       link_write_busy,
  input  logic [6:0] link_write_queue,
  input  logic       deq_read_busy,
  input  logic [6:0] deq_read_queue,
  input  logic       deq_write_busy,
  input  logic [6:0] deq_write_queue,
  output logic       table_request,
  input  logic       table_issue,
  input  logic       occupied,
  input  logic       occupied_free,
  input  logic [8:0] qa_head,
  input  logic [9:0] qa_count,
  output logic       bank_request,
  output logic [8:0] bank_chunk,
  input  logic       bank_grant,
  input  logic [28:0] bank_entry,
  output logic       return_push,
  output logic [8:0] return_chunk,
  input  logic       return_room,
  output logic       report_request,
  output logic [8:0] report_chunk,
  output logic [9:0] report_count,
  input  logic       report_grant,
  output logic       active,
  output logic       owns,
  output logic [6:0] queue,
  output logic       table_write,
  output logic [8:0] write_head,
  output logic [9:0] write_count,
  output logic       write_head_fields,
  output logic [15:0] write_head_age,
  output logic [3:0] write_head_class
);

  logic occupied_fed;

  // The select comes from the walker's state register, so the loop through it is not combinational.
  assign occupied_fed = active ? occupied : occupied_free;

  voq_walker #(
    .INDEX_BITS (5)
  ) u_walker (
    .*,
    .occupied          (occupied_fed)
  );

endmodule

// The flush walker fed its bank read data directly.
module walker_bank_entry_plain (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pick_valid,
  input  logic [4:0] pick_index,
  input  logic [6:0] pick_queue,
  output logic       start,
  output logic       free_entry,
  output logic [4:0] entry_index,
  input  logic       link_read_busy,
  input  logic [6:0] link_read_queue,
  input  logic       link_write_busy,
  input  logic [6:0] link_write_queue,
  input  logic       deq_read_busy,
  input  logic [6:0] deq_read_queue,
  input  logic       deq_write_busy,
  input  logic [6:0] deq_write_queue,
  output logic       table_request,
  input  logic       table_issue,
  input  logic       occupied,
  input  logic [8:0] qa_head,
  input  logic [9:0] qa_count,
  output logic       bank_request,
  output logic [8:0] bank_chunk,
  input  logic       bank_grant,
  input  logic [28:0] bank_entry,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [28:0] bank_entry_free,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic       return_push,
  output logic [8:0] return_chunk,
  input  logic       return_room,
  output logic       report_request,
  output logic [8:0] report_chunk,
  output logic [9:0] report_count,
  input  logic       report_grant,
  output logic       active,
  output logic       owns,
  output logic [6:0] queue,
  output logic       table_write,
  output logic [8:0] write_head,
  output logic [9:0] write_count,
  output logic       write_head_fields,
  output logic [15:0] write_head_age,
  output logic [3:0] write_head_class
);

  voq_walker #(
    .INDEX_BITS (5)
  ) u_walker (
    .*
  );

endmodule

// The flush walker fed free bank read data in every cycle that does not follow its own grant.
module walker_bank_entry_free (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pick_valid,
  input  logic [4:0] pick_index,
  input  logic [6:0] pick_queue,
  output logic       start,
  output logic       free_entry,
  output logic [4:0] entry_index,
  input  logic       link_read_busy,
  input  logic [6:0] link_read_queue,
  input  logic       link_write_busy,
  input  logic [6:0] link_write_queue,
  input  logic       deq_read_busy,
  input  logic [6:0] deq_read_queue,
  input  logic       deq_write_busy,
  input  logic [6:0] deq_write_queue,
  output logic       table_request,
  input  logic       table_issue,
  input  logic       occupied,
  input  logic [8:0] qa_head,
  input  logic [9:0] qa_count,
  output logic       bank_request,
  output logic [8:0] bank_chunk,
  input  logic       bank_grant,
  input  logic [28:0] bank_entry,
  input  logic [28:0] bank_entry_free,
  output logic       return_push,
  output logic [8:0] return_chunk,
  input  logic       return_room,
  output logic       report_request,
  output logic [8:0] report_chunk,
  output logic [9:0] report_count,
  input  logic       report_grant,
  output logic       active,
  output logic       owns,
  output logic [6:0] queue,
  output logic       table_write,
  output logic [8:0] write_head,
  output logic [9:0] write_count,
  output logic       write_head_fields,
  output logic [15:0] write_head_age,
  output logic [3:0] write_head_class
);

  logic        granted;            // the walk's bank read was granted at the last edge
  logic [28:0] bank_entry_fed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= 1'b0;
    end else begin
      granted <= bank_grant;
    end
  end

  assign bank_entry_fed = granted ? bank_entry : bank_entry_free;

  voq_walker #(
    .INDEX_BITS (5)
  ) u_walker (
    .*,
    .bank_entry        (bank_entry_fed)
  );

endmodule
