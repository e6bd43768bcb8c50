// Top level of the VOQ aging manager: eight slices and the units they share.
module voq_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [575:0] cell_in,
  output logic [575:0] cell_out,

  input  logic         link_valid,
  output logic         link_ready,
  input  logic [43:0]  link_data,

  input  logic         deq_req_valid,
  output logic         deq_req_ready,
  input  logic [9:0]   deq_req_queue,
  output logic         deq_desc_valid,
  input  logic         deq_desc_ready,
  output logic [63:0]  deq_desc_data,

  input  logic         credit_valid,
  input  logic [15:0]  credit_data,

  output logic [3:0]   ret_valid,
  output logic [47:0]  ret_chunk,
  input  logic [3:0]   ret_credit,

  output logic         drop_valid,
  input  logic         drop_ready,
  output logic [31:0]  drop_data,

  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 32 to 35 are read only once the top's chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  // Resets
  logic             clk_reset_sync_n;
  logic             ring_reset_n;
  logic [8:0]       reset_copies;
  logic [7:0]       slice_rst_n;
  logic             top_rst_n;

  // Link and dequeue steering
  logic             link_port_ready;
  logic [7:0]       link_slice_valid;
  logic [7:0]       link_slice_ready;
  logic [43:0]      link_slice_data;
  logic             deq_port_ready;
  logic             deq_accepted;
  logic [7:0]       deq_slice_valid;
  logic [7:0]       deq_slice_ready;
  logic [6:0]       deq_slice_queue;
  logic             link_hold;
  logic             link_accepted;
  logic             link_handover;
  logic [7:0]       link_main_target;
  logic [7:0]       link_skid_target;
  logic [6:0]       link_skid_queue;
  logic             deq_hold;
  logic             deq_handover;
  logic [7:0]       deq_main_target;
  logic [7:0]       deq_skid_target;
  logic [6:0]       deq_skid_queue;

  // Descriptors
  logic             desc_room;
  logic [7:0]       desc_slice_valid;
  logic [7:0]       desc_slice_ready;
  logic [7:0][63:0] desc_slice_data;

  // Credits, returns and drops
  logic [7:0]       credit_slice_valid;
  logic [7:0][6:0]  credit_slice_queue;
  logic [7:0]       ret_slice_valid;
  logic [7:0]       ret_slice_ready;
  logic [7:0][11:0] ret_slice_chunk;
  logic [3:0][3:0]  return_credits;
  logic [7:0]       drop_slice_valid;
  logic [7:0]       drop_slice_ready;
  logic [7:0][31:0] drop_slice_data;

  // Time base
  logic [15:0]      tick;
  logic             time_load;
  logic [15:0]      time_value;
  logic [15:0]      time_count;
  logic [7:0][15:0] slice_time;
  logic [7:0]       slice_time_load;

  // Register access
  logic             ring_request;
  logic [11:0]      ring_request_address;
  logic             ring_request_write;
  logic [15:0]      ring_request_wdata;
  logic             ring_acknowledge;
  logic [31:0]      ring_response_data;
  logic             ring_response_error;
  logic [7:0]       reg_slice_valid;
  logic             reg_write;
  logic [5:0]       reg_word;
  logic [15:0]      reg_wdata;
  logic [7:0]       reg_slice_ack;
  logic [7:0][15:0] reg_slice_rdata;
  logic             top_reg_valid;
  logic             top_reg_ack;
  logic [31:0]      top_reg_rdata;
  logic [7:0]       slice_init_done;
  logic             sweeps_done;

  // RESETS
  voq_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (clk_reset_sync_n)
  );

  voq_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_reset_n)
  );

  voq_reset_pipe #(
    .COPIES (9)
  ) u_reset_pipe (
    .clk          (clk),
    .reset_sync_n (clk_reset_sync_n),
    .reset_n      (reset_copies)
  );

  assign slice_rst_n = reset_copies[7:0];

  // The top's own registers take the reset at the first edge, a cycle ahead of the slices,
  // so that no top output stays valid into the reset. Release is the same cycle for all.
  assign top_rst_n = reset_copies[8] && clk_reset_sync_n;

  // CELL BUS
  voq_cell_bus #(
    .WIDTH (576)
  ) u_cell_bus (
    .clk      (clk),
    .cell_in  (cell_in),
    .cell_out (cell_out)
  );

  // STEERING
  voq_steer #(
    .WIDTH (44)
  ) u_link_steer (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .allow       (sweeps_done),
    .in_valid    (link_valid),
    .in_ready    (link_port_ready),
    .in_slice    (link_data[9:7]),
    .in_data     (link_data),
    .hold        (link_hold),
    .accepted    (link_accepted),
    .handover    (link_handover),
    .main_target (link_main_target),
    .skid_target (link_skid_target),
    .skid_queue  (link_skid_queue),
    .slice_valid (link_slice_valid),
    .slice_ready (link_slice_ready),
    .slice_data  (link_slice_data)
  );

  voq_steer #(
    .WIDTH (7)
  ) u_deq_steer (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .allow       (sweeps_done && desc_room),
    .in_valid    (deq_req_valid),
    .in_ready    (deq_port_ready),
    .in_slice    (deq_req_queue[9:7]),
    .in_data     (deq_req_queue[6:0]),
    .hold        (deq_hold),
    .accepted    (deq_accepted),
    .handover    (deq_handover),
    .main_target (deq_main_target),
    .skid_target (deq_skid_target),
    .skid_queue  (deq_skid_queue),
    .slice_valid (deq_slice_valid),
    .slice_ready (deq_slice_ready),
    .slice_data  (deq_slice_queue)
  );

  voq_port_order u_port_order (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .link_accepted    (link_accepted),
    .link_handover    (link_handover),
    .link_main_target (link_main_target),
    .link_main_queue  (link_slice_data[6:0]),
    .link_skid_target (link_skid_target),
    .link_skid_queue  (link_skid_queue),
    .link_hold        (link_hold),
    .deq_accepted     (deq_accepted),
    .deq_handover     (deq_handover),
    .deq_main_target  (deq_main_target),
    .deq_main_queue   (deq_slice_queue),
    .deq_skid_target  (deq_skid_target),
    .deq_skid_queue   (deq_skid_queue),
    .deq_hold         (deq_hold)
  );

  // Readies fall as soon as rst_n is asserted, ahead of the synchronous reset
  assign link_ready = link_port_ready && clk_reset_sync_n;
  assign deq_req_ready = deq_port_ready && clk_reset_sync_n;

  // DESCRIPTOR MERGE
  voq_desc_merge u_desc_merge (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .push        (deq_accepted),
    .push_slice  (deq_req_queue[9:7]),
    .room        (desc_room),
    .slice_valid (desc_slice_valid),
    .slice_ready (desc_slice_ready),
    .slice_data  (desc_slice_data),
    .port_valid  (deq_desc_valid),
    .port_ready  (deq_desc_ready),
    .port_data   (deq_desc_data)
  );

  // CREDIT FAN-OUT
  voq_credit_fanout u_credit_fanout (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .credit_valid (credit_valid),
    .credit_data  (credit_data),
    .slice_valid  (credit_slice_valid),
    .slice_queue  (credit_slice_queue)
  );

  // RETURN MERGE
  voq_return_merge #(
    .RETURN_CREDITS (8)
  ) u_return_merge (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .slice_valid (ret_slice_valid),
    .slice_ready (ret_slice_ready),
    .slice_chunk (ret_slice_chunk),
    .ret_valid   (ret_valid),
    .ret_chunk   (ret_chunk),
    .ret_credit  (ret_credit),
    .credits     (return_credits)
  );

  // DROP MERGE
  voq_drop_merge u_drop_merge (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .slice_valid (drop_slice_valid),
    .slice_ready (drop_slice_ready),
    .slice_data  (drop_slice_data),
    .port_valid  (drop_valid),
    .port_ready  (drop_ready),
    .port_data   (drop_data)
  );

  // TIME BASE
  voq_time_base u_time_base (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .scan_en    (scan_en),
    .tick       (tick),
    .load       (time_load),
    .load_value (time_value),
    .count      (time_count),
    .slice_time (slice_time),
    .slice_load (slice_time_load)
  );

  // RING NODE
  voq_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_data   (ring_out_data),
    .request         (ring_request),
    .request_address (ring_request_address),
    .request_write   (ring_request_write),
    .request_wdata   (ring_request_wdata),
    .acknowledge     (ring_acknowledge),
    .response_data   (ring_response_data),
    .response_error  (ring_response_error)
  );

  // REGISTER BUS
  voq_reg_bus u_reg_bus (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .request         (ring_request),
    .request_address (ring_request_address),
    .request_write   (ring_request_write),
    .request_wdata   (ring_request_wdata),
    .acknowledge     (ring_acknowledge),
    .response_data   (ring_response_data),
    .response_error  (ring_response_error),
    .slice_valid     (reg_slice_valid),
    .bus_write       (reg_write),
    .bus_word        (reg_word),
    .bus_wdata       (reg_wdata),
    .slice_ack       (reg_slice_ack),
    .slice_rdata     (reg_slice_rdata),
    .top_valid       (top_reg_valid),
    .top_ack         (top_reg_ack),
    .top_rdata       (top_reg_rdata)
  );

  voq_top_regs u_top_regs (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .access_valid    (top_reg_valid),
    .access_write    (reg_write),
    .access_word     (reg_word[1:0]),
    .access_wdata    (reg_wdata),
    .access_ack      (top_reg_ack),
    .access_rdata    (top_reg_rdata),
    .tick            (tick),
    .time_load       (time_load),
    .time_value      (time_value),
    .time_count      (time_count),
    .slice_init_done (slice_init_done),
    .sweeps_done     (sweeps_done),
    .return_credits  (return_credits)
  );

  // SLICES
  voq_slice u_slice_0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .slice_id     (3'd0),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .time_now     (slice_time[0]),
    .time_load    (slice_time_load[0]),
    .link_valid   (link_slice_valid[0]),
    .link_ready   (link_slice_ready[0]),
    .link_data    (link_slice_data),
    .deq_valid    (deq_slice_valid[0]),
    .deq_ready    (deq_slice_ready[0]),
    .deq_queue    (deq_slice_queue),
    .desc_valid   (desc_slice_valid[0]),
    .desc_ready   (desc_slice_ready[0]),
    .desc_data    (desc_slice_data[0]),
    .credit_valid (credit_slice_valid[0]),
    .credit_queue (credit_slice_queue[0]),
    .ret_valid    (ret_slice_valid[0]),
    .ret_ready    (ret_slice_ready[0]),
    .ret_chunk    (ret_slice_chunk[0]),
    .drop_valid   (drop_slice_valid[0]),
    .drop_ready   (drop_slice_ready[0]),
    .drop_data    (drop_slice_data[0]),
    .reg_valid    (reg_slice_valid[0]),
    .reg_write    (reg_write),
    .reg_addr     (reg_word),
    .reg_wdata    (reg_wdata[14:0]),
    .reg_ack      (reg_slice_ack[0]),
    .reg_rdata    (reg_slice_rdata[0]),
    .init_done    (slice_init_done[0])
  );

  voq_slice u_slice_1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .slice_id     (3'd1),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .time_now     (slice_time[1]),
    .time_load    (slice_time_load[1]),
    .link_valid   (link_slice_valid[1]),
    .link_ready   (link_slice_ready[1]),
    .link_data    (link_slice_data),
    .deq_valid    (deq_slice_valid[1]),
    .deq_ready    (deq_slice_ready[1]),
    .deq_queue    (deq_slice_queue),
    .desc_valid   (desc_slice_valid[1]),
    .desc_ready   (desc_slice_ready[1]),
    .desc_data    (desc_slice_data[1]),
    .credit_valid (credit_slice_valid[1]),
    .credit_queue (credit_slice_queue[1]),
    .ret_valid    (ret_slice_valid[1]),
    .ret_ready    (ret_slice_ready[1]),
    .ret_chunk    (ret_slice_chunk[1]),
    .drop_valid   (drop_slice_valid[1]),
    .drop_ready   (drop_slice_ready[1]),
    .drop_data    (drop_slice_data[1]),
    .reg_valid    (reg_slice_valid[1]),
    .reg_write    (reg_write),
    .reg_addr     (reg_word),
    .reg_wdata    (reg_wdata[14:0]),
    .reg_ack      (reg_slice_ack[1]),
    .reg_rdata    (reg_slice_rdata[1]),
    .init_done    (slice_init_done[1])
  );

  voq_slice u_slice_2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .slice_id     (3'd2),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .time_now     (slice_time[2]),
    .time_load    (slice_time_load[2]),
    .link_valid   (link_slice_valid[2]),
    .link_ready   (link_slice_ready[2]),
    .link_data    (link_slice_data),
    .deq_valid    (deq_slice_valid[2]),
    .deq_ready    (deq_slice_ready[2]),
    .deq_queue    (deq_slice_queue),
    .desc_valid   (desc_slice_valid[2]),
    .desc_ready   (desc_slice_ready[2]),
    .desc_data    (desc_slice_data[2]),
    .credit_valid (credit_slice_valid[2]),
    .credit_queue (credit_slice_queue[2]),
    .ret_valid    (ret_slice_valid[2]),
    .ret_ready    (ret_slice_ready[2]),
    .ret_chunk    (ret_slice_chunk[2]),
    .drop_valid   (drop_slice_valid[2]),
    .drop_ready   (drop_slice_ready[2]),
    .drop_data    (drop_slice_data[2]),
    .reg_valid    (reg_slice_valid[2]),
    .reg_write    (reg_write),
    .reg_addr     (reg_word),
    .reg_wdata    (reg_wdata[14:0]),
    .reg_ack      (reg_slice_ack[2]),
    .reg_rdata    (reg_slice_rdata[2]),
    .init_done    (slice_init_done[2])
  );

  voq_slice u_slice_3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .slice_id     (3'd3),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .time_now     (slice_time[3]),
    .time_load    (slice_time_load[3]),
    .link_valid   (link_slice_valid[3]),
    .link_ready   (link_slice_ready[3]),
    .link_data    (link_slice_data),
    .deq_valid    (deq_slice_valid[3]),
    .deq_ready    (deq_slice_ready[3]),
    .deq_queue    (deq_slice_queue),
    .desc_valid   (desc_slice_valid[3]),
    .desc_ready   (desc_slice_ready[3]),
    .desc_data    (desc_slice_data[3]),
    .credit_valid (credit_slice_valid[3]),
    .credit_queue (credit_slice_queue[3]),
    .ret_valid    (ret_slice_valid[3]),
    .ret_ready    (ret_slice_ready[3]),
    .ret_chunk    (ret_slice_chunk[3]),
    .drop_valid   (drop_slice_valid[3]),
    .drop_ready   (drop_slice_ready[3]),
    .drop_data    (drop_slice_data[3]),
    .reg_valid    (reg_slice_valid[3]),
    .reg_write    (reg_write),
    .reg_addr     (reg_word),
    .reg_wdata    (reg_wdata[14:0]),
    .reg_ack      (reg_slice_ack[3]),
    .reg_rdata    (reg_slice_rdata[3]),
    .init_done    (slice_init_done[3])
  );

  voq_slice u_slice_4 (
    .clk          (clk),
    .rst_n        (slice_rst_n[4]),
    .slice_id     (3'd4),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .time_now     (slice_time[4]),
    .time_load    (slice_time_load[4]),
    .link_valid   (link_slice_valid[4]),
    .link_ready   (link_slice_ready[4]),
    .link_data    (link_slice_data),
    .deq_valid    (deq_slice_valid[4]),
    .deq_ready    (deq_slice_ready[4]),
    .deq_queue    (deq_slice_queue),
    .desc_valid   (desc_slice_valid[4]),
    .desc_ready   (desc_slice_ready[4]),
    .desc_data    (desc_slice_data[4]),
    .credit_valid (credit_slice_valid[4]),
    .credit_queue (credit_slice_queue[4]),
    .ret_valid    (ret_slice_valid[4]),
    .ret_ready    (ret_slice_ready[4]),
    .ret_chunk    (ret_slice_chunk[4]),
    .drop_valid   (drop_slice_valid[4]),
    .drop_ready   (drop_slice_ready[4]),
    .drop_data    (drop_slice_data[4]),
    .reg_valid    (reg_slice_valid[4]),
    .reg_write    (reg_write),
    .reg_addr     (reg_word),
    .reg_wdata    (reg_wdata[14:0]),
    .reg_ack      (reg_slice_ack[4]),
    .reg_rdata    (reg_slice_rdata[4]),
    .init_done    (slice_init_done[4])
  );

  voq_slice u_slice_5 (
    .clk          (clk),
    .rst_n        (slice_rst_n[5]),
    .slice_id     (3'd5),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20]),
    .time_now     (slice_time[5]),
    .time_load    (slice_time_load[5]),
    .link_valid   (link_slice_valid[5]),
    .link_ready   (link_slice_ready[5]),
    .link_data    (link_slice_data),
    .deq_valid    (deq_slice_valid[5]),
    .deq_ready    (deq_slice_ready[5]),
    .deq_queue    (deq_slice_queue),
    .desc_valid   (desc_slice_valid[5]),
    .desc_ready   (desc_slice_ready[5]),
    .desc_data    (desc_slice_data[5]),
    .credit_valid (credit_slice_valid[5]),
    .credit_queue (credit_slice_queue[5]),
    .ret_valid    (ret_slice_valid[5]),
    .ret_ready    (ret_slice_ready[5]),
    .ret_chunk    (ret_slice_chunk[5]),
    .drop_valid   (drop_slice_valid[5]),
    .drop_ready   (drop_slice_ready[5]),
    .drop_data    (drop_slice_data[5]),
    .reg_valid    (reg_slice_valid[5]),
    .reg_write    (reg_write),
    .reg_addr     (reg_word),
    .reg_wdata    (reg_wdata[14:0]),
    .reg_ack      (reg_slice_ack[5]),
    .reg_rdata    (reg_slice_rdata[5]),
    .init_done    (slice_init_done[5])
  );

  voq_slice u_slice_6 (
    .clk          (clk),
    .rst_n        (slice_rst_n[6]),
    .slice_id     (3'd6),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (scan_out[27:24]),
    .time_now     (slice_time[6]),
    .time_load    (slice_time_load[6]),
    .link_valid   (link_slice_valid[6]),
    .link_ready   (link_slice_ready[6]),
    .link_data    (link_slice_data),
    .deq_valid    (deq_slice_valid[6]),
    .deq_ready    (deq_slice_ready[6]),
    .deq_queue    (deq_slice_queue),
    .desc_valid   (desc_slice_valid[6]),
    .desc_ready   (desc_slice_ready[6]),
    .desc_data    (desc_slice_data[6]),
    .credit_valid (credit_slice_valid[6]),
    .credit_queue (credit_slice_queue[6]),
    .ret_valid    (ret_slice_valid[6]),
    .ret_ready    (ret_slice_ready[6]),
    .ret_chunk    (ret_slice_chunk[6]),
    .drop_valid   (drop_slice_valid[6]),
    .drop_ready   (drop_slice_ready[6]),
    .drop_data    (drop_slice_data[6]),
    .reg_valid    (reg_slice_valid[6]),
    .reg_write    (reg_write),
    .reg_addr     (reg_word),
    .reg_wdata    (reg_wdata[14:0]),
    .reg_ack      (reg_slice_ack[6]),
    .reg_rdata    (reg_slice_rdata[6]),
    .init_done    (slice_init_done[6])
  );

  voq_slice u_slice_7 (
    .clk          (clk),
    .rst_n        (slice_rst_n[7]),
    .slice_id     (3'd7),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (scan_out[31:28]),
    .time_now     (slice_time[7]),
    .time_load    (slice_time_load[7]),
    .link_valid   (link_slice_valid[7]),
    .link_ready   (link_slice_ready[7]),
    .link_data    (link_slice_data),
    .deq_valid    (deq_slice_valid[7]),
    .deq_ready    (deq_slice_ready[7]),
    .deq_queue    (deq_slice_queue),
    .desc_valid   (desc_slice_valid[7]),
    .desc_ready   (desc_slice_ready[7]),
    .desc_data    (desc_slice_data[7]),
    .credit_valid (credit_slice_valid[7]),
    .credit_queue (credit_slice_queue[7]),
    .ret_valid    (ret_slice_valid[7]),
    .ret_ready    (ret_slice_ready[7]),
    .ret_chunk    (ret_slice_chunk[7]),
    .drop_valid   (drop_slice_valid[7]),
    .drop_ready   (drop_slice_ready[7]),
    .drop_data    (drop_slice_data[7]),
    .reg_valid    (reg_slice_valid[7]),
    .reg_write    (reg_write),
    .reg_addr     (reg_word),
    .reg_wdata    (reg_wdata[14:0]),
    .reg_ack      (reg_slice_ack[7]),
    .reg_rdata    (reg_slice_rdata[7]),
    .init_done    (slice_init_done[7])
  );

  // SCAN
  // The top's own chains are stitched after placement
  assign scan_out[35:32] = 4'b0000;

endmodule
