// The enqueue linker fed the walker's queue number directly.
module linker_walk_queue_plain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_valid,
  input  logic [43:0] head_data,
  input  logic        head_waits,
  output logic        head_pop,
  input  logic        head_occupied,
  output logic        reject_request,
  input  logic        reject_grant,
  input  logic        deq_read_busy,
  input  logic [6:0]  deq_read_queue,
  input  logic        deq_write_busy,
  input  logic [6:0]  deq_write_queue,
  input  logic        walk_owns,
  input  logic [6:0]  walk_queue,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]  walk_queue_free,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        table_request,
  input  logic        table_issue,
  input  logic [8:0]  qa_tail,
  input  logic [9:0]  qa_count,
  output logic        read_busy,
  output logic [6:0]  read_queue,
  output logic        write_busy,
  output logic [6:0]  write_queue,
  output logic        bank_write,
  output logic [8:0]  bank_chunk,
  output logic [30:0] bank_entry,
  output logic [8:0]  write_chunk,
  output logic [9:0]  write_count,
  output logic        write_head_fields,
  output logic [15:0] write_head_age,
  output logic [3:0]  write_head_class
);

  voq_linker u_linker (
    .*
  );

endmodule

// The enqueue linker fed a free queue number while the walker does not own its queue.
module linker_walk_queue_free (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_valid,
  input  logic [43:0] head_data,
  input  logic        head_waits,
  output logic        head_pop,
  input  logic        head_occupied,
  output logic        reject_request,
  input  logic        reject_grant,
  input  logic        deq_read_busy,
  input  logic [6:0]  deq_read_queue,
  input  logic        deq_write_busy,
  input  logic [6:0]  deq_write_queue,
  input  logic        walk_owns,
  input  logic [6:0]  walk_queue,
  input  logic [6:0]  walk_queue_free,
  output logic        table_request,
  input  logic        table_issue,
  input  logic [8:0]  qa_tail,
  input  logic [9:0]  qa_count,
  output logic        read_busy,
  output logic [6:0]  read_queue,
  output logic        write_busy,
  output logic [6:0]  write_queue,
  output logic        bank_write,
  output logic [8:0]  bank_chunk,
  output logic [30:0] bank_entry,
  output logic [8:0]  write_chunk,
  output logic [9:0]  write_count,
  output logic        write_head_fields,
  output logic [15:0] write_head_age,
  output logic [3:0]  write_head_class
);

  logic [6:0] walk_queue_fed;

  assign walk_queue_fed = walk_owns ? walk_queue : walk_queue_free;

  voq_linker u_linker (
    .*,
    .walk_queue        (walk_queue_fed)
  );

endmodule
