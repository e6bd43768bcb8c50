// One slice of the VOQ aging manager: 128 queues and 512 chunks.
module voq_slice #(
  parameter int PENDING_FLUSH_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slice_id,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  input  logic [15:0] time_now,
  input  logic        time_load,
  input  logic        link_valid,
  output logic        link_ready,
  input  logic [43:0] link_data,
  input  logic        deq_valid,
  output logic        deq_ready,
  input  logic [6:0]  deq_queue,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data,
  input  logic        credit_valid,
  input  logic [6:0]  credit_queue,
  output logic        ret_valid,
  input  logic        ret_ready,
  output logic [11:0] ret_chunk,
  output logic        drop_valid,
  input  logic        drop_ready,
  output logic [31:0] drop_data,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [14:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  output logic        init_done
);

  localparam int INDEX_BITS = $clog2(PENDING_FLUSH_ENTRIES);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // TIME BASE REGISTER
  logic [15:0] now;
  logic        now_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
      now_loaded <= 1'b0;
    end else begin
      now <= time_now;
      now_loaded <= time_load;
    end
  end

  // NETS
  logic        link_head_valid;
  logic [43:0] link_head_data;
  logic        link_head_waits;
  logic        link_pop;
  logic        link_occupied;
  logic        link_reject_request;
  logic        link_reject_grant;
  logic        link_table_request;
  logic        link_table_issue;
  logic        link_read_busy;
  logic [6:0]  link_read_queue;
  logic        link_write_busy;
  logic [6:0]  link_write_queue;
  logic        link_bank_write;
  logic [8:0]  link_bank_chunk;
  logic [30:0] link_bank_entry;
  logic [8:0]  link_write_chunk;
  logic [9:0]  link_write_count;
  logic        link_head_fields;
  logic [15:0] link_head_age;
  logic [3:0]  link_head_class;

  logic        deq_head_valid;
  logic [6:0]  deq_head_queue;
  logic        deq_head_waits;
  logic        deq_pop;
  logic        deq_room;
  logic        deq_occupied;
  logic        deq_aged;
  logic        deq_flushing;
  logic        deq_remove;
  logic        deq_table_request;
  logic        deq_table_issue;
  logic        deq_hold;
  logic        deq_bank_request;
  logic [8:0]  deq_bank_chunk;
  logic        deq_bank_grant;
  logic [30:0] deq_bank_entry;
  logic        deq_read_busy;
  logic [6:0]  deq_read_queue;
  logic        deq_write_busy;
  logic [6:0]  deq_write_queue;
  logic [8:0]  deq_write_head;
  logic [9:0]  deq_write_count;
  logic        deq_head_fields;
  logic [15:0] deq_head_age;
  logic [3:0]  deq_head_class;

  logic                  pick_valid;
  logic [INDEX_BITS-1:0] pick_index;
  logic [6:0]            pick_queue;
  logic                  walk_start;
  logic                  walk_free;
  logic [INDEX_BITS-1:0] walk_entry_index;
  logic                  walk_table_request;
  logic                  walk_table_issue;
  logic                  walk_occupied;
  logic                  walk_bank_request;
  logic [8:0]            walk_bank_chunk;
  logic                  walk_bank_grant;
  logic [28:0]           walk_bank_entry;
  logic                  walk_return_push;
  logic [8:0]            walk_return_chunk;
  logic                  walk_report_request;
  logic [8:0]            walk_report_chunk;
  logic [9:0]            walk_report_count;
  logic                  walk_report_grant;
  logic                  walk_active;
  logic                  walk_owns;
  logic [6:0]            walk_queue;
  logic                  walk_write;
  logic [8:0]            walk_write_head;
  logic [9:0]            walk_write_count;
  logic                  walk_head_fields;
  logic [15:0]           walk_head_age;
  logic [3:0]            walk_head_class;

  logic        scan_table_request;
  logic        scan_table_issue;
  logic [6:0]  scan_queue;
  logic        scan_occupied;
  logic [6:0]  judge_queue;
  logic [3:0]  judge_class;
  logic [14:0] age_limit;
  logic [14:0] starve_window;
  logic        scan_pending;
  logic        judge_aged;
  logic        judge_old_credit;
  logic        aging_enable;
  logic        listed;
  logic        list_full;
  logic        set_aged;
  logic        set_old_credit;
  logic        list_insert;
  logic [5:0]  entries_in_use;

  logic        credit_event;
  logic [6:0]  credit_event_queue;
  logic        credit_write;
  logic [6:0]  credit_write_queue;

  logic        sweep_write;
  logic [6:0]  sweep_row;
  logic        head_write;
  logic        head_change;
  logic        occupied_set;
  logic        occupied_clear;
  logic [6:0]  change_queue;

  logic        qa_read;
  logic        qa_read_request;
  logic [6:0]  qa_read_address;
  logic [27:0] qa_read_data;
  logic        qa_write;
  logic [6:0]  qa_write_address;
  logic [27:0] qa_write_data;
  logic [27:0] qa_write_mask;
  logic        qb_read;
  logic        qb_read_request;
  logic [6:0]  qb_read_address;
  logic [35:0] qb_read_data;
  logic        qb_write;
  logic [6:0]  qb_write_address;
  logic [35:0] qb_write_data;
  logic [35:0] qb_write_mask;

  logic [3:0]   bank_read;
  logic [3:0]   bank_read_request;
  logic [27:0]  bank_address;
  logic [123:0] bank_data;

  logic [8:0]  return_head;
  logic [2:0]  return_count;

  // INPUT BUFFERS
  voq_request_buffer u_request_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .open            (init_done),
    .deq_room        (deq_room),
    .link_valid      (link_valid),
    .link_ready      (link_ready),
    .link_data       (link_data),
    .deq_valid       (deq_valid),
    .deq_ready       (deq_ready),
    .deq_queue       (deq_queue),
    .link_head_valid (link_head_valid),
    .link_head_data  (link_head_data),
    .link_head_waits (link_head_waits),
    .link_pop        (link_pop),
    .deq_head_valid  (deq_head_valid),
    .deq_head_queue  (deq_head_queue),
    .deq_head_waits  (deq_head_waits),
    .deq_pop         (deq_pop)
  );

  // ENQUEUE LINKER
  voq_linker u_linker (
    .clk               (clk),
    .rst_n             (rst_n),
    .head_valid        (link_head_valid),
    .head_data         (link_head_data),
    .head_waits        (link_head_waits),
    .head_pop          (link_pop),
    .head_occupied     (link_occupied),
    .reject_request    (link_reject_request),
    .reject_grant      (link_reject_grant),
    .deq_read_busy     (deq_read_busy),
    .deq_read_queue    (deq_read_queue),
    .deq_write_busy    (deq_write_busy),
    .deq_write_queue   (deq_write_queue),
    .walk_owns         (walk_owns),
    .walk_queue        (walk_queue),
    .table_request     (link_table_request),
    .table_issue       (link_table_issue),
    .qa_tail           (qa_read_data[17:9]),
    .qa_count          (qa_read_data[27:18]),
    .read_busy         (link_read_busy),
    .read_queue        (link_read_queue),
    .write_busy        (link_write_busy),
    .write_queue       (link_write_queue),
    .bank_write        (link_bank_write),
    .bank_chunk        (link_bank_chunk),
    .bank_entry        (link_bank_entry),
    .write_chunk       (link_write_chunk),
    .write_count       (link_write_count),
    .write_head_fields (link_head_fields),
    .write_head_age    (link_head_age),
    .write_head_class  (link_head_class)
  );

  // DEQUEUE FETCH
  assign deq_flushing = walk_active && (walk_queue == deq_head_queue);

  voq_dequeue u_dequeue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .slice_id          (slice_id),
    .head_valid        (deq_head_valid),
    .head_queue        (deq_head_queue),
    .head_waits        (deq_head_waits),
    .head_pop          (deq_pop),
    .accept            (deq_valid && deq_ready),
    .room              (deq_room),
    .head_occupied     (deq_occupied),
    .head_aged         (deq_aged),
    .head_flushing     (deq_flushing),
    .remove            (deq_remove),
    .link_read_busy    (link_read_busy),
    .link_read_queue   (link_read_queue),
    .link_write_busy   (link_write_busy),
    .link_write_queue  (link_write_queue),
    .table_request     (deq_table_request),
    .table_issue       (deq_table_issue),
    .hold              (deq_hold),
    .qa_head           (qa_read_data[8:0]),
    .qa_count          (qa_read_data[27:18]),
    .qb_head_age       (qb_read_data[31:16]),
    .qb_head_class     (qb_read_data[35:32]),
    .bank_request      (deq_bank_request),
    .bank_chunk        (deq_bank_chunk),
    .bank_grant        (deq_bank_grant),
    .bank_entry        (deq_bank_entry),
    .read_busy         (deq_read_busy),
    .read_queue        (deq_read_queue),
    .write_busy        (deq_write_busy),
    .write_queue       (deq_write_queue),
    .write_head        (deq_write_head),
    .write_count       (deq_write_count),
    .write_head_fields (deq_head_fields),
    .write_head_age    (deq_head_age),
    .write_head_class  (deq_head_class),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data)
  );

  // FLUSH WALKER
  voq_walker #(
    .INDEX_BITS (INDEX_BITS)
  ) u_walker (
    .clk               (clk),
    .rst_n             (rst_n),
    .pick_valid        (pick_valid),
    .pick_index        (pick_index),
    .pick_queue        (pick_queue),
    .start             (walk_start),
    .free_entry        (walk_free),
    .entry_index       (walk_entry_index),
    .link_read_busy    (link_read_busy),
    .link_read_queue   (link_read_queue),
    .link_write_busy   (link_write_busy),
    .link_write_queue  (link_write_queue),
    .deq_read_busy     (deq_read_busy),
    .deq_read_queue    (deq_read_queue),
    .deq_write_busy    (deq_write_busy),
    .deq_write_queue   (deq_write_queue),
    .table_request     (walk_table_request),
    .table_issue       (walk_table_issue),
    .occupied          (walk_occupied),
    .qa_head           (qa_read_data[8:0]),
    .qa_count          (qa_read_data[27:18]),
    .bank_request      (walk_bank_request),
    .bank_chunk        (walk_bank_chunk),
    .bank_grant        (walk_bank_grant),
    .bank_entry        (walk_bank_entry),
    .return_push       (walk_return_push),
    .return_chunk      (walk_return_chunk),
    .return_room       (return_count != 3'd4),
    .report_request    (walk_report_request),
    .report_chunk      (walk_report_chunk),
    .report_count      (walk_report_count),
    .report_grant      (walk_report_grant),
    .active            (walk_active),
    .owns              (walk_owns),
    .queue             (walk_queue),
    .table_write       (walk_write),
    .write_head        (walk_write_head),
    .write_count       (walk_write_count),
    .write_head_fields (walk_head_fields),
    .write_head_age    (walk_head_age),
    .write_head_class  (walk_head_class)
  );

  // PENDING-FLUSH LIST
  voq_flush_list #(
    .ENTRIES (PENDING_FLUSH_ENTRIES)
  ) u_flush_list (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .insert        (list_insert),
    .insert_queue  (judge_queue),
    .listed        (listed),
    .full          (list_full),
    .deq_remove    (deq_remove),
    .deq_queue     (deq_head_queue),
    .credit_remove (credit_event),
    .credit_queue  (credit_event_queue),
    .pick_valid    (pick_valid),
    .pick_index    (pick_index),
    .pick_queue    (pick_queue),
    .start         (walk_start),
    .free_entry    (walk_free),
    .free_index    (walk_entry_index),
    .in_use        (entries_in_use)
  );

  // AGE SCANNER
  voq_scanner u_scanner (
    .clk               (clk),
    .rst_n             (rst_n),
    .init_done         (init_done),
    .table_request     (scan_table_request),
    .table_issue       (scan_table_issue),
    .scan_queue        (scan_queue),
    .scan_occupied     (scan_occupied),
    .qb_credit_time    (qb_read_data[15:0]),
    .qb_head_age       (qb_read_data[31:16]),
    .qb_head_class     (qb_read_data[35:32]),
    .time_now          (now),
    .time_load         (now_loaded),
    .credit_valid      (credit_event),
    .credit_queue      (credit_event_queue),
    .head_change       (head_change),
    .head_change_queue (change_queue),
    .deq_head_valid    (deq_head_valid),
    .deq_head_queue    (deq_head_queue),
    .deq_read_busy     (deq_read_busy),
    .deq_read_queue    (deq_read_queue),
    .judge_queue       (judge_queue),
    .judge_class       (judge_class),
    .age_limit         (age_limit),
    .starve_window     (starve_window),
    .pending_credit    (scan_pending),
    .aged              (judge_aged),
    .old_credit        (judge_old_credit),
    .aging_enable      (aging_enable),
    .listed            (listed),
    .full              (list_full),
    .set_aged          (set_aged),
    .set_old_credit    (set_old_credit),
    .insert            (list_insert)
  );

  // CREDIT TRACKER
  voq_credit u_credit (
    .clk            (clk),
    .rst_n          (rst_n),
    .credit_valid   (credit_valid),
    .credit_queue   (credit_queue),
    .time_load      (now_loaded),
    .event_valid    (credit_event),
    .event_queue    (credit_event_queue),
    .port_busy      (head_write),
    .write          (credit_write),
    .write_queue    (credit_write_queue),
    .lookup_queue   (scan_queue),
    .lookup_pending (scan_pending)
  );

  // QUEUE STATE
  voq_queue_state u_queue_state (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_change      (head_change),
    .occupied_set     (occupied_set),
    .occupied_clear   (occupied_clear),
    .change_queue     (change_queue),
    .set_aged         (set_aged),
    .set_old_credit   (set_old_credit),
    .judge_queue      (judge_queue),
    .judge_aged       (judge_aged),
    .judge_old_credit (judge_old_credit),
    .scan_queue       (scan_queue),
    .scan_occupied    (scan_occupied),
    .credit_valid     (credit_event),
    .credit_queue     (credit_event_queue),
    .deq_queue        (deq_head_queue),
    .deq_occupied     (deq_occupied),
    .deq_aged         (deq_aged),
    .link_queue       (link_head_data[6:0]),
    .link_occupied    (link_occupied),
    .walk_queue       (walk_queue),
    .walk_occupied    (walk_occupied)
  );

  // QUEUE TABLES
  voq_table_init u_table_init (
    .clk         (clk),
    .rst_n       (rst_n),
    .sweep_write (sweep_write),
    .sweep_row   (sweep_row),
    .init_done   (init_done)
  );

  voq_table_ports u_table_ports (
    .clk              (clk),
    .rst_n            (rst_n),
    .time_now         (now),
    .hold             (deq_hold),
    .deq_request      (deq_table_request),
    .deq_queue        (deq_head_queue),
    .deq_issue        (deq_table_issue),
    .link_request     (link_table_request),
    .link_queue       (link_head_data[6:0]),
    .link_issue       (link_table_issue),
    .walk_request     (walk_table_request),
    .walk_queue       (walk_queue),
    .walk_issue       (walk_table_issue),
    .scan_request     (scan_table_request),
    .scan_queue       (scan_queue),
    .scan_issue       (scan_table_issue),
    .sweep_write      (sweep_write),
    .sweep_row        (sweep_row),
    .link_write       (link_write_busy),
    .link_write_queue (link_write_queue),
    .link_chunk       (link_write_chunk),
    .link_count       (link_write_count),
    .link_head_fields (link_head_fields),
    .link_head_age    (link_head_age),
    .link_head_class  (link_head_class),
    .deq_write        (deq_write_busy),
    .deq_write_queue  (deq_write_queue),
    .deq_head         (deq_write_head),
    .deq_count        (deq_write_count),
    .deq_head_fields  (deq_head_fields),
    .deq_head_age     (deq_head_age),
    .deq_head_class   (deq_head_class),
    .walk_write       (walk_write),
    .walk_write_queue (walk_queue),
    .walk_head        (walk_write_head),
    .walk_count       (walk_write_count),
    .walk_head_fields (walk_head_fields),
    .walk_head_age    (walk_head_age),
    .walk_head_class  (walk_head_class),
    .head_write       (head_write),
    .credit_write     (credit_write),
    .credit_queue     (credit_write_queue),
    .head_change      (head_change),
    .occupied_set     (occupied_set),
    .occupied_clear   (occupied_clear),
    .change_queue     (change_queue),
    .qa_read          (qa_read),
    .qa_read_request  (qa_read_request),
    .qa_read_address  (qa_read_address),
    .qa_write         (qa_write),
    .qa_write_address (qa_write_address),
    .qa_write_data    (qa_write_data),
    .qa_write_mask    (qa_write_mask),
    .qb_read          (qb_read),
    .qb_read_request  (qb_read_request),
    .qb_read_address  (qb_read_address),
    .qb_write         (qb_write),
    .qb_write_address (qb_write_address),
    .qb_write_data    (qb_write_data),
    .qb_write_mask    (qb_write_mask)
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

  voq_sram_2p #(
    .WIDTH (36)
  ) u_qb (
    .clk               (clk),
    .scan_en           (scan_en),
    .read_enable       (qb_read),
    .read_clock_enable (qb_read_request),
    .read_address      (qb_read_address),
    .read_data         (qb_read_data),
    .write_enable      (qb_write),
    .write_address     (qb_write_address),
    .write_data        (qb_write_data),
    .write_mask        (qb_write_mask)
  );

  // CHUNK BANKS
  voq_bank_arbiter u_bank_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .deq_request  (deq_bank_request),
    .deq_chunk    (deq_bank_chunk),
    .deq_grant    (deq_bank_grant),
    .deq_entry    (deq_bank_entry),
    .walk_request (walk_bank_request),
    .walk_chunk   (walk_bank_chunk),
    .walk_grant   (walk_bank_grant),
    .walk_entry   (walk_bank_entry),
    .link_write   (link_bank_write),
    .link_chunk   (link_bank_chunk),
    .bank_read    (bank_read),
    .bank_address (bank_address),
    .bank_data    (bank_data)
  );

  // BANK READ CLOCKS
  // A bank's read clock runs whenever the dequeue or the walk asks for that bank, whether or not the
  // arbiter grants it, so that the gate's enable leaves out the grant.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read_request[b] = (deq_bank_request && deq_bank_chunk[1:0] == 2'(b))
                          || (walk_bank_request && walk_bank_chunk[1:0] == 2'(b));
    end
  end

  voq_sram_2p #(
    .WIDTH (31)
  ) u_bank0 (
    .clk               (clk),
    .scan_en           (scan_en),
    .read_enable       (bank_read[0]),
    .read_clock_enable (bank_read_request[0]),
    .read_address      (bank_address[6:0]),
    .read_data         (bank_data[30:0]),
    .write_enable      (link_bank_write && link_bank_chunk[1:0] == 2'd0),
    .write_address     (link_bank_chunk[8:2]),
    .write_data        (link_bank_entry),
    .write_mask        ({31{1'b1}})
  );

  voq_sram_2p #(
    .WIDTH (31)
  ) u_bank1 (
    .clk               (clk),
    .scan_en           (scan_en),
    .read_enable       (bank_read[1]),
    .read_clock_enable (bank_read_request[1]),
    .read_address      (bank_address[13:7]),
    .read_data         (bank_data[61:31]),
    .write_enable      (link_bank_write && link_bank_chunk[1:0] == 2'd1),
    .write_address     (link_bank_chunk[8:2]),
    .write_data        (link_bank_entry),
    .write_mask        ({31{1'b1}})
  );

  voq_sram_2p #(
    .WIDTH (31)
  ) u_bank2 (
    .clk               (clk),
    .scan_en           (scan_en),
    .read_enable       (bank_read[2]),
    .read_clock_enable (bank_read_request[2]),
    .read_address      (bank_address[20:14]),
    .read_data         (bank_data[92:62]),
    .write_enable      (link_bank_write && link_bank_chunk[1:0] == 2'd2),
    .write_address     (link_bank_chunk[8:2]),
    .write_data        (link_bank_entry),
    .write_mask        ({31{1'b1}})
  );

  voq_sram_2p #(
    .WIDTH (31)
  ) u_bank3 (
    .clk               (clk),
    .scan_en           (scan_en),
    .read_enable       (bank_read[3]),
    .read_clock_enable (bank_read_request[3]),
    .read_address      (bank_address[27:21]),
    .read_data         (bank_data[123:93]),
    .write_enable      (link_bank_write && link_bank_chunk[1:0] == 2'd3),
    .write_address     (link_bank_chunk[8:2]),
    .write_data        (link_bank_entry),
    .write_mask        ({31{1'b1}})
  );

  // RETURN FIFO
  voq_fifo #(
    .WIDTH (9),
    .DEPTH (4)
  ) u_return_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (walk_return_push),
    .push_data (walk_return_chunk),
    .pop       (ret_valid && ret_ready),
    .head_data (return_head),
    .count     (return_count)
  );

  assign ret_valid = (return_count != 3'd0);
  assign ret_chunk = {slice_id, return_head};

  // DROP REPORTS
  voq_drop_path u_drop_path (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .slice_id       (slice_id),
    .flush_request  (walk_report_request),
    .flush_queue    (walk_queue),
    .flush_chunk    (walk_report_chunk),
    .flush_count    (walk_report_count),
    .flush_grant    (walk_report_grant),
    .reject_request (link_reject_request),
    .reject_queue   (link_head_data[6:0]),
    .reject_chunk   (link_head_data[21:10]),
    .reject_grant   (link_reject_grant),
    .drop_valid     (drop_valid),
    .drop_ready     (drop_ready),
    .drop_data      (drop_data)
  );

  // REGISTERS
  voq_slice_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .judge_class    (judge_class),
    .age_limit      (age_limit),
    .starve_window  (starve_window),
    .aging_enable   (aging_enable),
    .init_done      (init_done),
    .entries_in_use (entries_in_use),
    .flush_done     (walk_report_grant),
    .link_rejected  (link_reject_grant)
  );

endmodule
