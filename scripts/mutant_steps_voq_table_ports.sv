// Table ports and table QA fed the walker's queue number directly.
module table_ports_walk_queue_plain (
  input  logic        scan_en,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] time_now,
  input  logic        hold,
  input  logic        deq_request,
  input  logic [6:0]  deq_queue,
  output logic        deq_issue,
  input  logic        link_request,
  input  logic [6:0]  link_queue,
  output logic        link_issue,
  input  logic        walk_request,
  input  logic [6:0]  walk_queue,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]  walk_queue_free,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        walk_issue,
  input  logic        scan_request,
  input  logic [6:0]  scan_queue,
  output logic        scan_issue,
  input  logic        sweep_write,
  input  logic [6:0]  sweep_row,
  input  logic        link_write,
  input  logic [6:0]  link_write_queue,
  input  logic [8:0]  link_chunk,
  input  logic [9:0]  link_count,
  input  logic        link_head_fields,
  input  logic [15:0] link_head_age,
  input  logic [3:0]  link_head_class,
  input  logic        deq_write,
  input  logic [6:0]  deq_write_queue,
  input  logic [8:0]  deq_head,
  input  logic [9:0]  deq_count,
  input  logic        deq_head_fields,
  input  logic [15:0] deq_head_age,
  input  logic [3:0]  deq_head_class,
  input  logic        walk_write,
  input  logic [8:0]  walk_head,
  input  logic [9:0]  walk_count,
  input  logic        walk_head_fields,
  input  logic [15:0] walk_head_age,
  input  logic [3:0]  walk_head_class,
  output logic        head_write,
  input  logic        credit_write,
  input  logic [6:0]  credit_queue,
  output logic        head_change,
  output logic        occupied_set,
  output logic        occupied_clear,
  output logic [6:0]  change_queue,
  output logic [27:0] qa_read_data,
  output logic        qb_read,
  output logic        qb_read_request,
  output logic [6:0]  qb_read_address,
  output logic        qb_write,
  output logic [6:0]  qb_write_address,
  output logic [35:0] qb_write_data,
  output logic [35:0] qb_write_mask
);

  logic        qa_read;
  logic        qa_read_request;
  logic [6:0]  qa_read_address;
  logic        qa_write;
  logic [6:0]  qa_write_address;
  logic [27:0] qa_write_data;
  logic [27:0] qa_write_mask;

  voq_table_ports u_table_ports (
    .*,
    .walk_write_queue (walk_queue)
  );

  voq_sram_2p #(
    .WIDTH (28)
  ) u_qa (
    .clk               (clk),
    .scan_en           (scan_en),
    .read_enable       (qa_read),
    .read_clock_enable (qa_read_request),
    .read_address      (qa_read_address),
    .read_data         (qa_read_data),
    .write_enable      (qa_write),
    .write_address     (qa_write_address),
    .write_data        (qa_write_data),
    .write_mask        (qa_write_mask)
  );

endmodule

// Table ports and table QA fed a free queue number while the walker neither reads nor writes a table.
module table_ports_walk_queue_free (
  input  logic        scan_en,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] time_now,
  input  logic        hold,
  input  logic        deq_request,
  input  logic [6:0]  deq_queue,
  output logic        deq_issue,
  input  logic        link_request,
  input  logic [6:0]  link_queue,
  output logic        link_issue,
  input  logic        walk_request,
  input  logic [6:0]  walk_queue,
  input  logic [6:0]  walk_queue_free,
  output logic        walk_issue,
  input  logic        scan_request,
  input  logic [6:0]  scan_queue,
  output logic        scan_issue,
  input  logic        sweep_write,
  input  logic [6:0]  sweep_row,
  input  logic        link_write,
  input  logic [6:0]  link_write_queue,
  input  logic [8:0]  link_chunk,
  input  logic [9:0]  link_count,
  input  logic        link_head_fields,
  input  logic [15:0] link_head_age,
  input  logic [3:0]  link_head_class,
  input  logic        deq_write,
  input  logic [6:0]  deq_write_queue,
  input  logic [8:0]  deq_head,
  input  logic [9:0]  deq_count,
  input  logic        deq_head_fields,
  input  logic [15:0] deq_head_age,
  input  logic [3:0]  deq_head_class,
  input  logic        walk_write,
  input  logic [8:0]  walk_head,
  input  logic [9:0]  walk_count,
  input  logic        walk_head_fields,
  input  logic [15:0] walk_head_age,
  input  logic [3:0]  walk_head_class,
  output logic        head_write,
  input  logic        credit_write,
  input  logic [6:0]  credit_queue,
  output logic        head_change,
  output logic        occupied_set,
  output logic        occupied_clear,
  output logic [6:0]  change_queue,
  output logic [27:0] qa_read_data,
  output logic        qb_read,
  output logic        qb_read_request,
  output logic [6:0]  qb_read_address,
  output logic        qb_write,
  output logic [6:0]  qb_write_address,
  output logic [35:0] qb_write_data,
  output logic [35:0] qb_write_mask
);

  logic [6:0]  walk_queue_fed;
  logic        qa_read;
  logic        qa_read_request;
  logic [6:0]  qa_read_address;
  logic        qa_write;
  logic [6:0]  qa_write_address;
  logic [27:0] qa_write_data;
  logic [27:0] qa_write_mask;

  assign walk_queue_fed = (walk_request || walk_write) ? walk_queue : walk_queue_free;

  voq_table_ports u_table_ports (
    .*,
    .walk_queue       (walk_queue_fed),
    .walk_write_queue (walk_queue_fed)
  );

  voq_sram_2p #(
    .WIDTH (28)
  ) u_qa (
    .clk               (clk),
    .scan_en           (scan_en),
    .read_enable       (qa_read),
    .read_clock_enable (qa_read_request),
    .read_address      (qa_read_address),
    .read_data         (qa_read_data),
    .write_enable      (qa_write),
    .write_address     (qa_write_address),
    .write_data        (qa_write_data),
    .write_mask        (qa_write_mask)
  );

endmodule

// Table ports fed the dequeue's head fields directly.
module table_ports_deq_head_plain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] time_now,
  input  logic        hold,
  input  logic        deq_request,
  input  logic [6:0]  deq_queue,
  output logic        deq_issue,
  input  logic        link_request,
  input  logic [6:0]  link_queue,
  output logic        link_issue,
  input  logic        walk_request,
  input  logic [6:0]  walk_queue,
  output logic        walk_issue,
  input  logic        scan_request,
  input  logic [6:0]  scan_queue,
  output logic        scan_issue,
  input  logic        sweep_write,
  input  logic [6:0]  sweep_row,
  input  logic        link_write,
  input  logic [6:0]  link_write_queue,
  input  logic [8:0]  link_chunk,
  input  logic [9:0]  link_count,
  input  logic        link_head_fields,
  input  logic [15:0] link_head_age,
  input  logic [3:0]  link_head_class,
  input  logic        deq_write,
  input  logic [6:0]  deq_write_queue,
  input  logic [8:0]  deq_head,
  input  logic [9:0]  deq_count,
  input  logic        deq_head_fields,
  input  logic [15:0] deq_head_age,
  input  logic [3:0]  deq_head_class,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  deq_head_free,
  input  logic [15:0] deq_head_age_free,
  input  logic [3:0]  deq_head_class_free,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        walk_write,
  input  logic [6:0]  walk_write_queue,
  input  logic [8:0]  walk_head,
  input  logic [9:0]  walk_count,
  input  logic        walk_head_fields,
  input  logic [15:0] walk_head_age,
  input  logic [3:0]  walk_head_class,
  output logic        head_write,
  input  logic        credit_write,
  input  logic [6:0]  credit_queue,
  output logic        head_change,
  output logic        occupied_set,
  output logic        occupied_clear,
  output logic [6:0]  change_queue,
  output logic        qa_read,
  output logic        qa_read_request,
  output logic [6:0]  qa_read_address,
  output logic        qa_write,
  output logic [6:0]  qa_write_address,
  output logic [27:0] qa_write_data,
  output logic [27:0] qa_write_mask,
  output logic        qb_read,
  output logic        qb_read_request,
  output logic [6:0]  qb_read_address,
  output logic        qb_write,
  output logic [6:0]  qb_write_address,
  output logic [35:0] qb_write_data,
  output logic [35:0] qb_write_mask
);

  voq_table_ports u_table_ports (
    .*
  );

endmodule

// Table ports fed free head fields while the dequeue does not write.
module table_ports_deq_head_free (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] time_now,
  input  logic        hold,
  input  logic        deq_request,
  input  logic [6:0]  deq_queue,
  output logic        deq_issue,
  input  logic        link_request,
  input  logic [6:0]  link_queue,
  output logic        link_issue,
  input  logic        walk_request,
  input  logic [6:0]  walk_queue,
  output logic        walk_issue,
  input  logic        scan_request,
  input  logic [6:0]  scan_queue,
  output logic        scan_issue,
  input  logic        sweep_write,
  input  logic [6:0]  sweep_row,
  input  logic        link_write,
  input  logic [6:0]  link_write_queue,
  input  logic [8:0]  link_chunk,
  input  logic [9:0]  link_count,
  input  logic        link_head_fields,
  input  logic [15:0] link_head_age,
  input  logic [3:0]  link_head_class,
  input  logic        deq_write,
  input  logic [6:0]  deq_write_queue,
  input  logic [8:0]  deq_head,
  input  logic [9:0]  deq_count,
  input  logic        deq_head_fields,
  input  logic [15:0] deq_head_age,
  input  logic [3:0]  deq_head_class,
  input  logic [8:0]  deq_head_free,
  input  logic [15:0] deq_head_age_free,
  input  logic [3:0]  deq_head_class_free,
  input  logic        walk_write,
  input  logic [6:0]  walk_write_queue,
  input  logic [8:0]  walk_head,
  input  logic [9:0]  walk_count,
  input  logic        walk_head_fields,
  input  logic [15:0] walk_head_age,
  input  logic [3:0]  walk_head_class,
  output logic        head_write,
  input  logic        credit_write,
  input  logic [6:0]  credit_queue,
  output logic        head_change,
  output logic        occupied_set,
  output logic        occupied_clear,
  output logic [6:0]  change_queue,
  output logic        qa_read,
  output logic        qa_read_request,
  output logic [6:0]  qa_read_address,
  output logic        qa_write,
  output logic [6:0]  qa_write_address,
  output logic [27:0] qa_write_data,
  output logic [27:0] qa_write_mask,
  output logic        qb_read,
  output logic        qb_read_request,
  output logic [6:0]  qb_read_address,
  output logic        qb_write,
  output logic [6:0]  qb_write_address,
  output logic [35:0] qb_write_data,
  output logic [35:0] qb_write_mask
);

  logic [8:0]  deq_head_fed;
  logic [15:0] deq_head_age_fed;
  logic [3:0]  deq_head_class_fed;

  assign deq_head_fed = deq_write ? deq_head : deq_head_free;
  assign deq_head_age_fed = deq_write ? deq_head_age : deq_head_age_free;
  assign deq_head_class_fed = deq_write ? deq_head_class : deq_head_class_free;

  voq_table_ports u_table_ports (
    .*,
    .deq_head         (deq_head_fed),
    .deq_head_age     (deq_head_age_fed),
    .deq_head_class   (deq_head_class_fed)
  );

endmodule
