// Dequeue fetch behind the slice's flush test, fed the walker's queue number directly.
module dequeue_walk_queue_plain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  slice_id,
  input  logic        head_valid,
  input  logic [6:0]  head_queue,
  input  logic        head_waits,
  output logic        head_pop,
  input  logic        accept,
  output logic        room,
  input  logic        head_occupied,
  input  logic        head_aged,
  input  logic        walk_active,
  input  logic [6:0]  walk_queue,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]  walk_queue_free,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        remove,
  input  logic        link_read_busy,
  input  logic [6:0]  link_read_queue,
  input  logic        link_write_busy,
  input  logic [6:0]  link_write_queue,
  output logic        table_request,
  input  logic        table_issue,
  output logic        hold,
  input  logic [8:0]  qa_head,
  input  logic [9:0]  qa_count,
  input  logic [15:0] qb_head_age,
  input  logic [3:0]  qb_head_class,
  output logic        bank_request,
  output logic [8:0]  bank_chunk,
  input  logic        bank_grant,
  input  logic [30:0] bank_entry,
  output logic        read_busy,
  output logic [6:0]  read_queue,
  output logic        write_busy,
  output logic [6:0]  write_queue,
  output logic [8:0]  write_head,
  output logic [9:0]  write_count,
  output logic        write_head_fields,
  output logic [15:0] write_head_age,
  output logic [3:0]  write_head_class,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data
);

  logic head_flushing;

  assign head_flushing = walk_active && (walk_queue == head_queue);

  voq_dequeue u_dequeue (
    .*
  );

endmodule

// Dequeue fetch behind the slice's flush test, fed a free queue number while the walker is not active.
module dequeue_walk_queue_free (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  slice_id,
  input  logic        head_valid,
  input  logic [6:0]  head_queue,
  input  logic        head_waits,
  output logic        head_pop,
  input  logic        accept,
  output logic        room,
  input  logic        head_occupied,
  input  logic        head_aged,
  input  logic        walk_active,
  input  logic [6:0]  walk_queue,
  input  logic [6:0]  walk_queue_free,
  output logic        remove,
  input  logic        link_read_busy,
  input  logic [6:0]  link_read_queue,
  input  logic        link_write_busy,
  input  logic [6:0]  link_write_queue,
  output logic        table_request,
  input  logic        table_issue,
  output logic        hold,
  input  logic [8:0]  qa_head,
  input  logic [9:0]  qa_count,
  input  logic [15:0] qb_head_age,
  input  logic [3:0]  qb_head_class,
  output logic        bank_request,
  output logic [8:0]  bank_chunk,
  input  logic        bank_grant,
  input  logic [30:0] bank_entry,
  output logic        read_busy,
  output logic [6:0]  read_queue,
  output logic        write_busy,
  output logic [6:0]  write_queue,
  output logic [8:0]  write_head,
  output logic [9:0]  write_count,
  output logic        write_head_fields,
  output logic [15:0] write_head_age,
  output logic [3:0]  write_head_class,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data
);

  logic [6:0] walk_queue_fed;
  logic       head_flushing;

  assign walk_queue_fed = walk_active ? walk_queue : walk_queue_free;
  assign head_flushing = walk_active && (walk_queue_fed == head_queue);

  voq_dequeue u_dequeue (
    .*
  );

endmodule

// Dequeue fetch fed its bank read data directly, with the head fields seen only while it writes.
module dequeue_bank_entry_plain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  slice_id,
  input  logic        head_valid,
  input  logic [6:0]  head_queue,
  input  logic        head_waits,
  output logic        head_pop,
  input  logic        accept,
  output logic        room,
  input  logic        head_occupied,
  input  logic        head_aged,
  input  logic        head_flushing,
  output logic        remove,
  input  logic        link_read_busy,
  input  logic [6:0]  link_read_queue,
  input  logic        link_write_busy,
  input  logic [6:0]  link_write_queue,
  output logic        table_request,
  input  logic        table_issue,
  output logic        hold,
  input  logic [8:0]  qa_head,
  input  logic [9:0]  qa_count,
  input  logic [15:0] qb_head_age,
  input  logic [3:0]  qb_head_class,
  output logic        bank_request,
  output logic [8:0]  bank_chunk,
  input  logic        bank_grant,
  input  logic [30:0] bank_entry,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [30:0] bank_entry_free,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        read_busy,
  output logic [6:0]  read_queue,
  output logic        write_busy,
  output logic [6:0]  write_queue,
  output logic [8:0]  write_head_written,
  output logic [9:0]  write_count,
  output logic        write_head_fields,
  output logic [15:0] write_head_age_written,
  output logic [3:0]  write_head_class_written,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data
);

  logic [8:0]  write_head;
  logic [15:0] write_head_age;
  logic [3:0]  write_head_class;

  voq_dequeue u_dequeue (
    .*
  );

  // HEAD FIELDS PER GUARD
  assign write_head_written = write_busy ? write_head : 9'd0;
  assign write_head_age_written = write_busy ? write_head_age : 16'd0;
  assign write_head_class_written = write_busy ? write_head_class : 4'd0;

endmodule

// Dequeue fetch fed free bank read data in every cycle that does not follow its own grant.
module dequeue_bank_entry_free (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  slice_id,
  input  logic        head_valid,
  input  logic [6:0]  head_queue,
  input  logic        head_waits,
  output logic        head_pop,
  input  logic        accept,
  output logic        room,
  input  logic        head_occupied,
  input  logic        head_aged,
  input  logic        head_flushing,
  output logic        remove,
  input  logic        link_read_busy,
  input  logic [6:0]  link_read_queue,
  input  logic        link_write_busy,
  input  logic [6:0]  link_write_queue,
  output logic        table_request,
  input  logic        table_issue,
  output logic        hold,
  input  logic [8:0]  qa_head,
  input  logic [9:0]  qa_count,
  input  logic [15:0] qb_head_age,
  input  logic [3:0]  qb_head_class,
  output logic        bank_request,
  output logic [8:0]  bank_chunk,
  input  logic        bank_grant,
  input  logic [30:0] bank_entry,
  input  logic [30:0] bank_entry_free,
  output logic        read_busy,
  output logic [6:0]  read_queue,
  output logic        write_busy,
  output logic [6:0]  write_queue,
  output logic [8:0]  write_head_written,
  output logic [9:0]  write_count,
  output logic        write_head_fields,
  output logic [15:0] write_head_age_written,
  output logic [3:0]  write_head_class_written,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data
);

  logic        granted;            // the bank read was granted at the last edge
  logic [30:0] bank_entry_fed;
  logic [8:0]  write_head;
  logic [15:0] write_head_age;
  logic [3:0]  write_head_class;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= 1'b0;
    end else begin
      granted <= bank_grant;
    end
  end

  assign bank_entry_fed = granted ? bank_entry : bank_entry_free;

  voq_dequeue u_dequeue (
    .*,
    .bank_entry        (bank_entry_fed)
  );

  // HEAD FIELDS PER GUARD
  assign write_head_written = write_busy ? write_head : 9'd0;
  assign write_head_age_written = write_busy ? write_head_age : 16'd0;
  assign write_head_class_written = write_busy ? write_head_class : 4'd0;

endmodule

// Dequeue unit as the slice's descriptor port shows it, its data masked by its valid.
module dequeue_desc_data_masked (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  slice_id,
  input  logic        head_valid,
  input  logic [6:0]  head_queue,
  input  logic        head_waits,
  output logic        head_pop,
  input  logic        accept,
  output logic        room,
  input  logic        head_occupied,
  input  logic        head_aged,
  input  logic        head_flushing,
  output logic        remove,
  input  logic        link_read_busy,
  input  logic [6:0]  link_read_queue,
  input  logic        link_write_busy,
  input  logic [6:0]  link_write_queue,
  output logic        table_request,
  input  logic        table_issue,
  output logic        hold,
  input  logic [8:0]  qa_head,
  input  logic [9:0]  qa_count,
  input  logic [15:0] qb_head_age,
  input  logic [3:0]  qb_head_class,
  output logic        bank_request,
  output logic [8:0]  bank_chunk,
  input  logic        bank_grant,
  input  logic [30:0] bank_entry,
  output logic        read_busy,
  output logic [6:0]  read_queue,
  output logic        write_busy,
  output logic [6:0]  write_queue,
  output logic [8:0]  write_head,
  output logic [9:0]  write_count,
  output logic        write_head_fields,
  output logic [15:0] write_head_age,
  output logic [3:0]  write_head_class,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data_valid
);

  logic [63:0] desc_data;

  voq_dequeue u_dequeue (
    .*
  );

  assign desc_data_valid = desc_valid ? desc_data : 64'd0;

endmodule
