`timescale 1ns/1ps

module voq_tb;

  import voq_ref_model_pkg::*;

  // CLOCKS AND RESETS
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  real clk_period;
  real ring_period;

  // PORTS
  logic [575:0] cell_in;
  wire  [575:0] cell_out;
  logic         link_valid;
  wire          link_ready;
  logic [43:0]  link_data;
  logic         deq_req_valid;
  wire          deq_req_ready;
  logic [9:0]   deq_req_queue;
  wire          deq_desc_valid;
  logic         deq_desc_ready;
  wire  [63:0]  deq_desc_data;
  logic         credit_valid;
  logic [15:0]  credit_data;
  wire  [3:0]   ret_valid;
  wire  [47:0]  ret_chunk;
  logic [3:0]   ret_credit;
  wire          drop_valid;
  logic         drop_ready;
  wire  [31:0]  drop_data;
  logic         ring_in_valid;
  wire          ring_in_ready;
  logic [31:0]  ring_in_data;
  wire          ring_out_valid;
  logic         ring_out_ready;
  wire  [31:0]  ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [35:0]  scan_in;
  wire  [35:0]  scan_out;

  voq_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cell_in        (cell_in),
    .cell_out       (cell_out),
    .link_valid     (link_valid),
    .link_ready     (link_ready),
    .link_data      (link_data),
    .deq_req_valid  (deq_req_valid),
    .deq_req_ready  (deq_req_ready),
    .deq_req_queue  (deq_req_queue),
    .deq_desc_valid (deq_desc_valid),
    .deq_desc_ready (deq_desc_ready),
    .deq_desc_data  (deq_desc_data),
    .credit_valid   (credit_valid),
    .credit_data    (credit_data),
    .ret_valid      (ret_valid),
    .ret_chunk      (ret_chunk),
    .ret_credit     (ret_credit),
    .drop_valid     (drop_valid),
    .drop_ready     (drop_ready),
    .drop_data      (drop_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN STATE
  voq_ref_model model;
  string test_name;
  int seed;
  longint cycle;
  longint ring_cycle;
  longint max_cycles;
  int flush_figure;
  int latency_figure;
  int latency_result;
  int latency_minimum;
  bit finishing;

  // STIMULUS QUEUES
  logic [43:0] link_fifo[$];
  int deq_fifo[$];
  logic [15:0] credit_fifo[$];
  bit link_taken;
  bit deq_taken;
  bit link_gate;
  bit deq_gate;
  bit reserved[CHUNKS];

  // PORTS ON THE RECEIVING SIDE
  int desc_ready_percent;
  int drop_ready_percent;
  int ring_out_ready_percent;
  bit receiver_hold;
  int receiver_delay_min;
  int receiver_delay_max;
  longint pulse_due[RETURN_PORTS][$];
  int extra_pulses[RETURN_PORTS];

  // MONITOR STATE
  bit clk_reset_seen;
  longint reset_assert_cycle;
  longint reset_release_cycle;
  longint ready_cycle;
  bit outputs_settled;
  int settle_edges;
  logic [575:0] cell_history[2];
  int cell_samples;
  bit desc_held;
  logic [63:0] desc_last;
  bit drop_held;
  logic [31:0] drop_last;
  longint latency_accepts[$];
  bit latency_front_seen;
  int link_stall;
  int link_stall_max;
  longint last_link_cycle;

  // RING STATE
  typedef struct {
    logic [31:0] header;
    logic [31:0] data;
    bit local_access;
  } ring_frame_t;
  ring_frame_t ring_tx[$];
  int ring_tx_word;
  bit ring_taken;
  bit ring_gate;
  bit ring_abort;
  int ring_in_word;
  logic [31:0] ring_in_header;
  longint ring_in_header_cycle;
  int ring_out_word;
  logic [31:0] ring_out_header;
  bit ring_reset_seen;
  bit ring_settled;
  longint ring_release_cycle;
  longint ring_data_cycle;
  longint ring_first_take;
  bit ring_out_held;
  logic [31:0] ring_out_last;
  int tag_next;
  bit response_seen[8192];
  bit response_lost[8192];
  logic [31:0] response_value[8192];
  bit response_error[8192];
  int ring_pending_tags[$];
  int ring_forwarded;
  bit ring_background;

  // TRAFFIC GENERATOR
  bit traffic_on;
  int link_percent;
  int deq_percent;
  int credit_percent;
  int prone_percent;
  bit prone_allowed;
  int measure_slice;
  int prone_limit;
  int traffic_slices;
  bit credit_loop_on;
  bit link_loop_on;
  bit traffic_quiet;

  // PORT RECORDS FOR DIRECTED CHECKS
  longint return_cycles[QUEUES][$];
  longint deq_accepts[QUEUES][$];
  logic [63:0] last_desc[QUEUES];
  longint last_desc_cycle[QUEUES];
  int flushing_due[QUEUES];
  int drop_order[SLICES][$];
  int walk_end_offsets[longint];
  int trial_queues[$];
  longint trial_scans[$];
  bit ring_judged;
  bit ring_powered;
  int trial_offsets[$];
  int trial_kinds[$];
  int trial_next;
  int credit_trials[8];
  int credit_flushed[8];
  int credit_aged[8];
  logic [63:0] desc_history[QUEUES][$];
  logic [31:0] drop_history[QUEUES][$];
  bit relinked[int];
  int relink_class;
  int decision_trials[11];
  int decision_flushed[11];
  int decision_aged[11];
  int last_chunk_links[int];

  // SETUP
  initial begin
    clk = 0;
    ring_clk = 0;
    rst_n = 0;
    ring_rst_n = 0;
    cell_in = '0;
    link_valid = 0;
    link_data = '0;
    deq_req_valid = 0;
    deq_req_queue = '0;
    deq_desc_ready = 1;
    credit_valid = 0;
    credit_data = '0;
    ret_credit = '0;
    drop_ready = 1;
    ring_in_valid = 0;
    ring_in_data = '0;
    ring_out_ready = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;

    cycle = 0;
    ring_cycle = 0;
    flush_figure = -1;
    latency_figure = -1;
    latency_result = -1;
    latency_minimum = 1000;
    finishing = 0;
    link_taken = 0;
    deq_taken = 0;
    link_gate = 1;
    deq_gate = 1;
    foreach (reserved[c]) reserved[c] = 0;
    desc_ready_percent = 100;
    drop_ready_percent = 100;
    ring_out_ready_percent = 100;
    receiver_hold = 0;
    receiver_delay_min = 1;
    receiver_delay_max = 4;
    for (int p = 0; p < RETURN_PORTS; p++) extra_pulses[p] = 0;
    clk_reset_seen = 0;
    reset_assert_cycle = 0;
    reset_release_cycle = 0;
    ready_cycle = -1;
    outputs_settled = 0;
    settle_edges = 0;
    cell_samples = 0;
    desc_held = 0;
    drop_held = 0;
    latency_front_seen = 0;
    link_stall = 0;
    link_stall_max = 0;
    last_link_cycle = 0;
    ring_tx_word = 0;
    ring_taken = 0;
    ring_gate = 1;
    ring_abort = 0;
    ring_in_word = 0;
    ring_out_word = 0;
    ring_reset_seen = 0;
    ring_settled = 0;
    ring_release_cycle = 0;
    ring_data_cycle = -1;
    ring_first_take = -1;
    ring_out_held = 0;
    tag_next = 1;
    foreach (response_seen[t]) begin
      response_seen[t] = 0;
      response_lost[t] = 0;
      response_error[t] = 0;
      response_value[t] = 0;
    end
    ring_forwarded = 0;
    ring_background = 0;
    traffic_on = 0;
    link_percent = 40;
    deq_percent = 30;
    credit_percent = 30;
    prone_percent = 25;
    prone_allowed = 1;
    measure_slice = -1;
    prone_limit = 6;
    traffic_slices = 8;
    traffic_quiet = 0;

    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.1111;
    if (!$value$plusargs("ring_period_ns=%f", ring_period)) ring_period = 4.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    model = new();
    if (!$value$plusargs("trace=%d", model.trace_queue)) model.trace_queue = -1;
    if (!$value$plusargs("error_limit=%d", model.error_limit)) model.error_limit = 30;

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(ring_period * 0.37);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
      run_test();
      watchdog();
    join_none
  end

  // CLOCK DOMAIN DRIVERS

  always @(negedge clk) begin
    #(clk_period * 0.1);
    drive_clk_inputs();
  end

  task automatic drive_clk_inputs();
    if (link_taken) begin
      void'(link_fifo.pop_front());
      link_taken = 0;
      link_valid = 0;
    end
    if (!link_valid && link_gate && link_fifo.size() > 0) begin
      link_valid = 1;
      link_data = link_fifo[0];
    end

    if (deq_taken) begin
      void'(deq_fifo.pop_front());
      deq_taken = 0;
      deq_req_valid = 0;
    end
    if (!deq_req_valid && deq_gate && deq_fifo.size() > 0) begin
      deq_req_valid = 1;
      deq_req_queue = deq_fifo[0];
    end

    if (credit_fifo.size() > 0) begin
      credit_valid = 1;
      credit_data = credit_fifo.pop_front();
    end
    else credit_valid = 0;

    for (int p = 0; p < RETURN_PORTS; p++) begin
      ret_credit[p] = 0;
      if (extra_pulses[p] > 0) begin
        ret_credit[p] = 1;
        extra_pulses[p]--;
      end
      else if (!receiver_hold && pulse_due[p].size() > 0 && pulse_due[p][0] <= cycle) begin
        ret_credit[p] = 1;
        void'(pulse_due[p].pop_front());
      end
    end

    deq_desc_ready = ($urandom_range(99) < desc_ready_percent);
    drop_ready = ($urandom_range(99) < drop_ready_percent);
    for (int w = 0; w < 18; w++) cell_in[32 * w +: 32] = $urandom();
  endtask

  // CLOCK DOMAIN MONITOR

  always @(posedge clk) begin
    cycle = cycle + 1;
    model.cycle = cycle;
    check_known();
    check_cell_bus();

    if (!rst_n) begin
      if (!clk_reset_seen) begin
        clk_reset_seen = 1;
        reset_assert_cycle = cycle;
        model.reset_assert(cycle);
        latency_accepts.delete();
        latency_front_seen = 0;
        desc_held = 0;
        drop_held = 0;
      end
      settle_edges++;
      if (settle_edges >= 2) outputs_settled = 1;
      if (link_ready) model.fail("link_ready high while rst_n is asserted");
      if (deq_req_ready) model.fail("deq_req_ready high while rst_n is asserted");
      // Output registers reset on the first edge of the reset, so a transfer there is taken as lost
      if (cycle > reset_assert_cycle) begin
        if (deq_desc_valid && deq_desc_ready) model.fail("descriptor transferred while rst_n is asserted");
        if (drop_valid && drop_ready) model.fail("drop report transferred while rst_n is asserted");
        if (ret_valid != 0) model.fail("chunk returned while rst_n is asserted");
      end
      else if ((deq_desc_valid && deq_desc_ready) || (drop_valid && drop_ready) || ret_valid != 0)
        $display("BENCH INFO cycle %0d: output transfer on the edge that rst_n was asserted before", cycle);
      for (int p = 0; p < RETURN_PORTS; p++)
        if (ret_valid[p]) pulse_due[p].push_back(cycle + $urandom_range(receiver_delay_max, receiver_delay_min));
      if (link_valid && link_ready) link_taken = 1;
      if (deq_req_valid && deq_req_ready) deq_taken = 1;
    end
    else begin
      if (clk_reset_seen) begin
        clk_reset_seen = 0;
        reset_release_cycle = cycle;
        ready_cycle = -1;
        model.reset_release(cycle);
      end
      if (ready_cycle < 0 && (link_ready || deq_req_ready)) begin
        ready_cycle = cycle;
        if (cycle < reset_release_cycle + SWEEP_CYCLES)
          model.fail($sformatf("ready rose %0d cycles after rst_n, before a 128-cycle table sweep could finish",
                               cycle - reset_release_cycle));
      end
      if (ready_cycle < 0 && cycle == reset_release_cycle + 400)
        model.fail("link_ready and deq_req_ready still low 400 cycles after rst_n");
      if (ready_cycle >= 0 && link_ready != deq_req_ready && cycle == ready_cycle)
        model.fail("link_ready and deq_req_ready rose in different cycles after the sweep");
      monitor_transfers();
    end
    model.tick(cycle);
  end

  task automatic monitor_transfers();
    // Inputs
    if (link_valid && link_ready) begin
      model.link(cycle, link_data);
      reserved[link_data[21:10]] = 0;
      link_taken = 1;
      last_link_cycle = cycle;
    end
    if (link_valid && !link_ready) begin
      link_stall++;
      if (link_stall > link_stall_max) link_stall_max = link_stall;
    end
    else link_stall = 0;
    if (credit_valid) model.credit(cycle, credit_data);
    if (deq_req_valid && deq_req_ready) begin
      model.dequeue_request(cycle, deq_req_queue);
      latency_accepts.push_back(cycle);
      deq_accepts[deq_req_queue].push_back(cycle);
      deq_taken = 1;
    end

    // Outputs
    if (deq_desc_valid && latency_accepts.size() > 0 && !latency_front_seen) begin
      latency_front_seen = 1;
      if (cycle - 1 - latency_accepts[0] > latency_figure) latency_figure = cycle - 1 - latency_accepts[0];
      if (cycle - 1 - latency_accepts[0] < latency_minimum) latency_minimum = cycle - 1 - latency_accepts[0];
    end
    if (desc_held && (!deq_desc_valid || deq_desc_data != desc_last))
      model.fail($sformatf("descriptor 0x%016h withdrawn or changed before its transfer", desc_last));
    if (deq_desc_valid && deq_desc_ready) begin
      note_descriptor(deq_desc_data);
      model.descriptor(cycle, deq_desc_data);
      if (latency_accepts.size() > 0) void'(latency_accepts.pop_front());
      latency_front_seen = 0;
    end
    desc_held = deq_desc_valid && !deq_desc_ready;
    desc_last = deq_desc_data;

    for (int p = 0; p < RETURN_PORTS; p++)
      if (ret_valid[p]) begin
        pulse_due[p].push_back(cycle + $urandom_range(receiver_delay_max, receiver_delay_min));
        if (model.owner[ret_chunk[12 * p +: 12]] != null)
          return_cycles[model.owner[ret_chunk[12 * p +: 12]].queue_id].push_back(cycle);
      end
    relink_returns();
    model.returns(cycle, ret_valid, ret_chunk);
    for (int p = 0; p < RETURN_PORTS; p++)
      if (ret_credit[p]) model.return_credit_pulse(p);

    if (drop_held && (!drop_valid || drop_data != drop_last))
      model.fail($sformatf("drop report 0x%08h withdrawn or changed before its transfer", drop_last));
    if (drop_valid && drop_ready) begin
      if (drop_data[31:22] != 0) drop_order[drop_data[9:7]].push_back(drop_data[9:0]);
      drop_history[drop_data[9:0]].push_back(drop_data);
      model.drop_report(cycle, drop_data);
    end
    drop_held = drop_valid && !drop_ready;
    drop_last = drop_data;
  endtask

  // Last descriptor of each queue, and dequeues that must find their queue's flush walking or closing
  function automatic void note_descriptor(logic [63:0] data);
    int queue_id;
    queue_id = data[21:12];
    last_desc[queue_id] = data;
    last_desc_cycle[queue_id] = cycle;
    desc_history[queue_id].push_back(data);
    if (flushing_due[queue_id] > 0) begin
      flushing_due[queue_id]--;
      if (data[53:52] != STATUS_FLUSHING)
        model.fail($sformatf("dequeue of queue %0d during its walk got status %0d, not FLUSHING", queue_id, data[53:52]));
    end
  endfunction

  // Returned chunks of a relinked queue are linked back to it at the next edge, in list order
  function automatic void relink_returns();
    voq_chunk_record returned[$];
    voq_chunk_record record;
    for (int p = 0; p < RETURN_PORTS; p++)
      if (ret_valid[p]) begin
        record = model.owner[ret_chunk[12 * p +: 12]];
        if (record != null && relinked.exists(record.queue_id)) begin
          returned.push_back(record);
          for (int i = returned.size() - 1; i > 0 && returned[i].index < returned[i - 1].index; i--) begin
            record = returned[i];
            returned[i] = returned[i - 1];
            returned[i - 1] = record;
          end
        end
      end
    foreach (returned[i]) begin
      reserved[returned[i].chunk] = 1;
      link_fifo.push_back(make_link(returned[i].queue_id, returned[i].chunk, now_high(), relink_class, 0));
    end
  endfunction

  task automatic check_cell_bus();
    if (cell_samples >= 2 && cell_out !== cell_history[1])
      model.fail("cell_out differs from cell_in of two cycles earlier");
    cell_history[1] = cell_history[0];
    cell_history[0] = cell_in;
    if (cell_samples < 2) cell_samples++;
  endtask

  // Control outputs may be unknown only until each reset has acted once
  task automatic check_known();
    if (outputs_settled) begin
      if ($isunknown({link_ready, deq_req_ready, deq_desc_valid, ret_valid, drop_valid}))
        model.fail("unknown value on a clk control output");
      if (deq_desc_valid === 1'b1 && $isunknown(deq_desc_data)) model.fail("unknown descriptor data");
      if (drop_valid === 1'b1 && $isunknown(drop_data)) model.fail("unknown drop report data");
      for (int p = 0; p < RETURN_PORTS; p++)
        if (ret_valid[p] === 1'b1 && $isunknown(ret_chunk[12 * p +: 12])) model.fail("unknown returned chunk");
    end
  endtask

  // RING DOMAIN

  always @(negedge ring_clk) begin
    #(ring_period * 0.05);
    drive_ring_inputs();
  end

  task automatic drive_ring_inputs();
    if (ring_abort) begin
      if (ring_tx_word == 1) void'(ring_tx.pop_front());
      ring_tx_word = 0;
      ring_abort = 0;
      ring_taken = 0;
      ring_in_valid = 0;
    end
    if (ring_taken) begin
      ring_taken = 0;
      ring_in_valid = 0;
      if (ring_tx_word == 0) ring_tx_word = 1;
      else begin
        void'(ring_tx.pop_front());
        ring_tx_word = 0;
      end
    end
    if (!ring_in_valid && ring_tx.size() > 0 && (ring_gate || ring_tx_word == 1)) begin
      ring_in_valid = 1;
      ring_in_data = (ring_tx_word == 0) ? ring_tx[0].header : ring_tx[0].data;
    end
    ring_out_ready = ($urandom_range(99) < ring_out_ready_percent);
  endtask

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      // A reset held from time 0 acts at the first edge, so outputs are judged from the second
      ring_judged = ring_reset_seen || ring_powered;
      if (!ring_reset_seen) begin
        ring_reset_seen = 1;
        model.ring_reset();
        foreach (ring_pending_tags[i]) response_lost[ring_pending_tags[i]] = 1;
        ring_pending_tags.delete();
        if (ring_in_word == 1) ring_abort = 1;
        ring_in_word = 0;
        ring_out_word = 0;
        ring_out_held = 0;
      end
      ring_settled = 1;
      if (ring_judged && ring_in_ready) model.fail("ring_in_ready high while ring_rst_n is asserted");
      if (ring_judged && ring_out_valid && ring_out_ready) model.fail("ring frame word sent while ring_rst_n is asserted");
    end
    else begin
      if (ring_reset_seen) begin
        ring_reset_seen = 0;
        ring_powered = 1;
        ring_release_cycle = ring_cycle;
        ring_first_take = -1;
      end
      if (ring_settled && $isunknown({ring_in_ready, ring_out_valid})) model.fail("unknown value on a ring control output");
      if (ring_in_valid && ring_in_ready) begin
        ring_taken = 1;
        if (ring_first_take < 0) ring_first_take = ring_cycle;
        if (ring_in_word == 0) begin
          model.ring_header(cycle);
          ring_in_header = ring_in_data;
          ring_in_header_cycle = cycle;
          ring_in_word = 1;
        end
        else begin
          model.ring_frame_in(ring_in_header, ring_in_data, ring_in_header_cycle);
          if (!ring_in_header[31] && ring_in_header[29:26] == 0) begin
            ring_pending_tags.push_back(ring_in_header[25:13]);
            ring_data_cycle = cycle;
          end
          ring_in_word = 0;
        end
      end
      if (ring_out_held && (!ring_out_valid || ring_out_data != ring_out_last))
        model.fail($sformatf("ring output word 0x%08h withdrawn or changed before its transfer", ring_out_last));
      if (ring_out_valid && ring_out_ready) begin
        if (ring_out_word == 0) begin
          ring_out_header = ring_out_data;
          ring_out_word = 1;
        end
        else begin
          ring_frame_done(ring_out_header, ring_out_data);
          ring_out_word = 0;
        end
      end
      ring_out_held = ring_out_valid && !ring_out_ready;
      ring_out_last = ring_out_data;
    end
  end

  task automatic ring_frame_done(logic [31:0] header, logic [31:0] data);
    bit local_access;
    int tag;
    bit [31:0] value;
    bit error;
    model.ring_frame_out(header, data, cycle, local_access, tag, value, error);
    if (!local_access) begin
      ring_forwarded++;
      return;
    end
    response_value[tag] = value;
    response_error[tag] = error;
    response_seen[tag] = 1;
    foreach (ring_pending_tags[i])
      if (ring_pending_tags[i] == tag) begin
        ring_pending_tags.delete(i);
        break;
      end
  endtask

  // RING ACCESS TASKS

  task automatic ring_access(input bit write, input int target, input int index, input logic [31:0] data,
                             output logic [31:0] value, output bit lost);
    ring_frame_t frame;
    int tag;
    longint started;
    tag = tag_next;
    tag_next = (tag_next == 8191) ? 1 : tag_next + 1;
    response_seen[tag] = 0;
    response_lost[tag] = 0;
    frame.header = {1'b0, write, 4'd0, tag[12:0], 1'b0, target[3:0], index[7:0]};
    frame.data = data;
    frame.local_access = 1;
    ring_tx.push_back(frame);
    started = ring_cycle;
    while (!response_seen[tag] && !response_lost[tag]) begin
      @(posedge ring_clk);
      if (!response_lost[tag] && frame_dropped(tag)) response_lost[tag] = 1;
      if (ring_cycle > started + 3000) begin
        model.fail($sformatf("no ring response to tag %0d after 3000 ring cycles", tag));
        response_lost[tag] = 1;
      end
    end
    value = response_value[tag];
    lost = !response_seen[tag];
  endtask

  // A frame still waiting in the bench when ring_rst_n cut it is lost too
  function automatic bit frame_dropped(int tag);
    foreach (ring_tx[i]) if (ring_tx[i].header[25:13] == tag) return 0;
    foreach (ring_pending_tags[i]) if (ring_pending_tags[i] == tag) return 0;
    if (ring_in_word == 1 && ring_in_header[25:13] == tag) return 0;
    return !response_seen[tag];
  endfunction

  task automatic ring_write(int target, int index, logic [31:0] data);
    logic [31:0] value;
    bit lost;
    ring_access(1, target, index, data, value, lost);
    if (lost) model.fail($sformatf("ring write to target %0d register 0x%02h lost without a ring reset", target, index));
  endtask

  task automatic ring_read(input int target, input int index, output logic [31:0] value);
    bit lost;
    ring_access(0, target, index, $urandom(), value, lost);
    if (lost) model.fail($sformatf("ring read of target %0d register 0x%02h lost without a ring reset", target, index));
  endtask

  task automatic ring_send_raw(logic [31:0] header, logic [31:0] data);
    ring_frame_t frame;
    frame.header = header;
    frame.data = data;
    frame.local_access = 0;
    ring_tx.push_back(frame);
  endtask

  task automatic set_time_base(int tick, int value);
    ring_write(8, 0, tick);
    ring_write(8, 1, value);
  endtask

  task automatic set_class(int slice, int class_id, int limit, int window);
    ring_write(slice, class_id, limit);
    ring_write(slice, 'h10 + class_id, window);
  endtask

  task automatic set_aging(int slice, bit enable);
    ring_write(slice, 'h20, enable);
  endtask

  task automatic list_entries(input int slice, output int entries, output longint request);
    logic [31:0] value;
    request = cycle;
    ring_read(slice, 'h21, value);
    entries = value[6:1];
  endtask

  // CLOCK DOMAIN STIMULUS TASKS

  task automatic clock_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic logic [43:0] make_link(int queue_id, int chunk, int timestamp, int class_id, int flip);
    logic [43:0] data;
    data[9:0] = queue_id;
    data[21:10] = chunk;
    data[37:22] = timestamp;
    data[41:38] = class_id;
    data[42] = ^data[21:0] ^ flip[0];
    data[43] = ^data[41:22] ^ flip[1];
    return data;
  endfunction

  // Reserves a chunk that is in no queue and not yet on its way
  function automatic bit claim_chunk(int chunk);
    if (model.owner[chunk] != null || reserved[chunk]) return 0;
    reserved[chunk] = 1;
    return 1;
  endfunction

  function automatic int take_chunk(int slice);
    int start;
    start = $urandom_range(511);
    for (int i = 0; i < 512; i++)
      if (claim_chunk(slice * 512 + ((start + i) % 512))) return slice * 512 + ((start + i) % 512);
    return -1;
  endfunction

  // A free chunk of one bank of a slice
  function automatic int take_bank_chunk(int slice, int bank);
    for (int row = 0; row < 128; row++)
      if (claim_chunk(slice * 512 + row * 4 + bank)) return slice * 512 + row * 4 + bank;
    return -1;
  endfunction

  function automatic int link_chunk(int queue_id, int timestamp, int class_id);
    int chunk;
    chunk = take_chunk(queue_id >> 7);
    if (chunk < 0) return -1;
    link_fifo.push_back(make_link(queue_id, chunk, timestamp & 'hFFFF, class_id, 0));
    return chunk;
  endfunction

  task automatic link_many(int queue_id, int count, int timestamp, int class_id);
    int chunk;
    for (int i = 0; i < count; i++) begin
      chunk = link_chunk(queue_id, timestamp, class_id);
      if (chunk < 0) model.fail($sformatf("bench ran out of free chunks for queue %0d", queue_id));
    end
  endtask

  function automatic void dequeue(int queue_id);
    deq_fifo.push_back(queue_id);
  endfunction

  function automatic void credit(int queue_id, int count);
    credit_fifo.push_back({count[5:0], queue_id[9:0]});
  endfunction

  function automatic int now_low();
    return model.now_low(cycle);
  endfunction

  function automatic int now_high();
    return model.now_high(cycle);
  endfunction

  task automatic wait_links();
    while (link_fifo.size() > 0) @(negedge clk);
  endtask

  task automatic wait_dequeues();
    while (deq_fifo.size() > 0 || model.outstanding.size() > 0) @(negedge clk);
  endtask

  task automatic wait_flushes();
    while (model.open_flushes() > 0) @(negedge clk);
  endtask

  task automatic wait_idle();
    wait_links();
    wait_dequeues();
    while (credit_fifo.size() > 0) @(negedge clk);
    wait_flushes();
  endtask

  // Pulses that a receiver still owes are all sent
  task automatic wait_receiver();
    bit busy;
    do begin
      @(negedge clk);
      busy = 0;
      for (int p = 0; p < RETURN_PORTS; p++) if (pulse_due[p].size() > 0) busy = 1;
    end while (busy);
  endtask

  task automatic apply_clk_reset(int length);
    @(negedge clk);
    rst_n = 0;
    clock_cycles(length);
    rst_n = 1;
  endtask

  task automatic wait_ready();
    while (!(link_ready && deq_req_ready)) @(negedge clk);
  endtask

  // SCANNER SCHEDULE
  // Edges count as the monitor's cycles, so R is ready_cycle and a transfer made at edge E is seen
  // with cycle equal to E.

  function automatic longint scan_edge(int local_queue, longint pass);
    return ready_cycle - 1 + 8 * local_queue + 1024 * pass;
  endfunction

  // First edge of the eight-cycle grid of reads at or after the given edge
  function automatic longint next_grid_edge(longint earliest);
    return ready_cycle - 1 + 8 * ((earliest - ready_cycle + 8) / 8);
  endfunction

  function automatic longint next_scan_edge(int local_queue, longint earliest);
    longint pass;
    pass = 0;
    while (scan_edge(local_queue, pass) < earliest) pass++;
    return scan_edge(local_queue, pass);
  endfunction

  // Returns to the falling edge before the given edge, so that a transfer queued now is made there
  task automatic at_edge(longint target);
    if (cycle >= target) model.fail($sformatf("bench reached edge %0d only at cycle %0d", target, cycle));
    while (cycle < target - 1) @(negedge clk);
  endtask

  task automatic credit_at(int queue_id, longint target);
    at_edge(target);
    if (credit_fifo.size() > 0) model.fail($sformatf("credit port busy at edge %0d", target));
    credit(queue_id, 1);
    @(negedge clk);
    if (model.credit_cycles[queue_id].size() == 0 || model.credit_cycles[queue_id][$] != target)
      model.fail($sformatf("credit to queue %0d not transferred at edge %0d", queue_id, target));
  endtask

  function automatic int returns_between(int queue_id, longint from_edge, longint to_edge);
    int count;
    count = 0;
    foreach (return_cycles[queue_id][i])
      if (return_cycles[queue_id][i] >= from_edge && return_cycles[queue_id][i] <= to_edge) count++;
    return count;
  endfunction

  function automatic longint first_return(int queue_id, longint from_edge, longint to_edge);
    foreach (return_cycles[queue_id][i])
      if (return_cycles[queue_id][i] >= from_edge && return_cycles[queue_id][i] <= to_edge) return return_cycles[queue_id][i];
    return -1;
  endfunction

  task automatic start_up();
    ring_rst_n = 0;
    rst_n = 0;
    clock_cycles(8);
    ring_rst_n = 1;
    rst_n = 1;
    wait_ready();
  endtask

  // Dequeues every queue that still holds chunks, until the model holds none
  task automatic drain(int limit);
    longint started;
    int left;
    started = cycle;
    desc_ready_percent = 100;
    drop_ready_percent = 100;
    receiver_hold = 0;
    wait_links();
    do begin
      left = 0;
      for (int q = 0; q < QUEUES; q++) begin
        int count;
        count = model.present_count(q) - model.outstanding_for(q);
        for (int i = 0; i < count; i++) begin
          dequeue(q);
          left++;
        end
        while (deq_fifo.size() > 16) @(negedge clk);
      end
      wait_dequeues();
      if (left == 0) begin
        wait_flushes();
        clock_cycles(20);
        for (int q = 0; q < QUEUES; q++) if (model.present_count(q) > 0) left++;
      end
      else clock_cycles(4);
    end while (left > 0 && cycle < started + limit);
    wait_flushes();
    wait_receiver();
  endtask

  task automatic read_counters();
    logic [31:0] value;
    clock_cycles(250);
    for (int s = 0; s < SLICES; s++) begin
      ring_read(s, 'h22, value);
      ring_read(s, 'h23, value);
    end
    ring_read(8, 3, value);
  endtask

  // TRAFFIC GENERATOR

  function automatic bit prone_queue(int local_queue);
    return local_queue >= 120;
  endfunction

  task automatic traffic();
    int slice;
    int local_queue;
    int queue_id;
    int class_id;
    int timestamp;
    int chunk;
    int count;
    while (1) begin
      @(negedge clk);
      if (!traffic_on) continue;

      if (link_fifo.size() < 3 && $urandom_range(99) < link_percent) begin
        slice = $urandom_range(traffic_slices - 1);
        if (traffic_quiet && slice == measure_slice) slice = (slice + 1) % traffic_slices;
        if (prone_allowed && slice != measure_slice && $urandom_range(99) < prone_percent) begin
          local_queue = 120 + $urandom_range(3);
          class_id = 14 + (local_queue & 1);
          timestamp = now_low() - prone_limit - 4 - $urandom_range(20);
        end
        else begin
          local_queue = $urandom_range(15);
          class_id = $urandom_range(11);
          timestamp = now_high() - $urandom_range(2);
        end
        queue_id = slice * 128 + local_queue;
        chunk = link_chunk(queue_id, timestamp, class_id);
      end

      if (!traffic_quiet && deq_fifo.size() < 2 && $urandom_range(99) < deq_percent) begin
        slice = $urandom_range(traffic_slices - 1);
        if (slice != measure_slice) begin
          local_queue = ($urandom_range(99) < 15) ? 120 + $urandom_range(3) : $urandom_range(15);
          queue_id = slice * 128 + local_queue;
          if (model.present_count(queue_id) > model.outstanding_for(queue_id) || $urandom_range(99) < 10) dequeue(queue_id);
        end
      end

      if (!traffic_quiet && $urandom_range(99) < credit_percent) begin
        slice = $urandom_range(traffic_slices - 1);
        count = ($urandom_range(99) < 10) ? 0 : $urandom_range(63, 1);
        if ($urandom_range(99) < 3 && slice != measure_slice) credit(slice * 128 + 120 + $urandom_range(3), count);
        else credit(slice * 128 + $urandom_range(15), count);
      end
    end
  endtask

  task automatic ring_traffic();
    logic [31:0] value;
    int choice;
    while (1) begin
      @(negedge clk);
      if (!ring_background) continue;
      choice = $urandom_range(5);
      case (choice)
        0: ring_read(8, 1, value);
        1: ring_read(8, 2, value);
        2: ring_read($urandom_range(7), 'h21, value);
        3: ring_read($urandom_range(7), 'h23, value);
        4: ring_read($urandom_range(7), $urandom_range(15), value);
        default: ring_send_raw({1'b0, 1'b0, 4'($urandom_range(15, 1)), 13'($urandom()), 1'b0, 12'($urandom())}, $urandom());
      endcase
      clock_cycles($urandom_range(60, 10));
    end
  endtask

  task automatic configure_prone(int slices, int tick, int limit, int window);
    set_time_base(tick, 'h2000 + $urandom_range('h1000));
    for (int s = 0; s < slices; s++) begin
      set_class(s, 14, limit, window);
      set_class(s, 15, limit, window);
      set_aging(s, 1);
    end
  endtask

  // TESTS

  task automatic run_test();
    case (test_name)
      "workload": begin max_cycles = 30000; test_workload(); end
      "latency": begin max_cycles = 3000; test_latency(); end
      "reset_clk": begin max_cycles = 12000; test_reset_clk(); end
      "reset_ring": begin max_cycles = 12000; test_reset_ring(); end
      "stress": begin max_cycles = 20000; test_stress(); end
      "ring": begin max_cycles = 40000; test_ring(); end
      "errors": begin max_cycles = 20000; test_errors(); end
      "directed_a": begin max_cycles = 80000; test_directed_a(); end
      "directed_b": begin max_cycles = 30000; test_directed_b(); end
      "directed_c": begin max_cycles = 90000; test_directed_c(); end
      "scan_window": begin max_cycles = 16000; test_scan_window(); end
      default: begin
        max_cycles = 10;
        model.fail({"unknown test ", test_name});
      end
    endcase
    finish_run();
  endtask

  task automatic watchdog();
    while (1) begin
      @(posedge clk);
      if (max_cycles > 0 && cycle > max_cycles && !finishing) begin
        model.fail($sformatf("watchdog: run %s passed %0d cycles", test_name, max_cycles));
        finish_run();
      end
    end
  endtask

  task automatic finish_run();
    finishing = 1;
    $display("BENCH INFO run %s seed %0d: %0d cycles, %0d flushes, %0d frames forwarded, longest link stall %0d",
             test_name, seed, cycle, model.flush_total, ring_forwarded, link_stall_max);
    if (test_name == "workload") begin
      if (flush_figure >= 0) $display("FIGURE flush_cycles %0d", flush_figure);
      else model.fail("no flush was measured for the flush_cycles figure");
    end
    if (test_name == "latency") begin
      if (latency_result >= 0) $display("FIGURE dequeue_latency %0d", latency_result);
      else model.fail("no dequeue was measured for the dequeue_latency figure");
    end
    if (model.errors == 0) begin
      $display("BENCH PASS");
      $finish(0);
    end
    else begin
      $display("BENCH FAIL: %0d errors", model.errors);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  // Sustained mixed traffic with aging and flushes, and the flush figure
  task automatic test_workload();
    int trial_slices[3];
    start_up();
    fork
      traffic();
      ring_traffic();
    join_none
    receiver_delay_min = 1;
    receiver_delay_max = 6;
    desc_ready_percent = 85;
    drop_ready_percent = 80;
    ring_out_ready_percent = 80;
    prone_limit = 6;
    set_time_base(1, 'h2000 + $urandom_range('h1000));
    traffic_on = 1;
    for (int s = 0; s < SLICES; s++) begin
      set_class(s, 13, 0, 0);
      set_class(s, 14, 6, 10);
      set_class(s, 15, 6, 10);
      set_aging(s, 1);
    end
    ring_background = 1;
    clock_cycles(2500);

    trial_slices[0] = $urandom_range(7);
    trial_slices[1] = (trial_slices[0] + 3) % 8;
    trial_slices[2] = (trial_slices[0] + 5) % 8;
    foreach (trial_slices[i]) measure_flush(trial_slices[i]);

    clock_cycles(1000);
    traffic_on = 0;
    ring_background = 0;
    drain(6000);
    read_counters();
    model.final_check(1);
  endtask

  // One flush of a 32-chunk queue with a dequeue to its slice every 8 cycles. The queue is local
  // queue 127, read by the scanner at S. Credits reach it at every edge up to S - 5, so the last one
  // takes effect after edge S - 1 and removes any list entry of the queue made before. The queue
  // is then aged and starved at S, since its class allows an age and a starve of 0. The figure counts
  // from edge S - 2, one edge earlier than needed, to the edge at which the last chunk transfers at
  // a return port. Dequeues transfer
  // at S - 64 + 8i, so their table reads fall at S + 2 + 8i, apart from the scanner's reads and from
  // the walk's start at S + 3.
  task automatic measure_flush(int slice);
    int queue_id;
    int figure;
    int dequeues;
    int local_queue;
    longint scan;
    longint target;
    longint first;
    voq_flush_record flush;

    queue_id = slice * 128 + 127;
    ring_background = 0;
    prone_allowed = 0;
    measure_slice = slice;
    for (int s = 0; s < SLICES; s++)
      for (int q = 120; q < 124; q++)
        for (int i = model.present_count(s * 128 + q); i > 0; i--) dequeue(s * 128 + q);
    wait_dequeues();
    wait_flushes();
    for (int i = 0; i < 24; i++) void'(link_chunk(slice * 128 + $urandom_range(15), now_high(), $urandom_range(11)));
    wait_links();
    clock_cycles(50);
    wait_flushes();
    wait_receiver();

    // Only links to other slices go on
    traffic_quiet = 1;
    while (credit_fifo.size() > 0 || deq_fifo.size() > 0) @(negedge clk);
    scan = next_scan_edge(127, cycle + 160);
    fork
      begin
        while (cycle <= scan - 6) begin
          credit(queue_id, 1);
          @(negedge clk);
        end
      end
      begin
        clock_cycles(2);
        for (int i = 0; i < 32; i++) void'(link_chunk(queue_id, now_low() - 20, 13));
        wait_links();
      end
      begin
        target = scan - 64;
        while (model.last_flush[queue_id] == null && target < scan + 400) begin
          at_edge(target);
          local_queue = $urandom_range(15);
          for (int i = 0; i < 16; i++)
            if (model.present_count(slice * 128 + (local_queue + i) % 16) > model.outstanding_for(slice * 128 + (local_queue + i) % 16)) begin
              local_queue = (local_queue + i) % 16;
              break;
            end
          dequeue(slice * 128 + local_queue);
          target += 8;
        end
      end
    join
    wait_flushes();
    flush = model.last_flush[queue_id];

    if (model.credit_cycles[queue_id].size() == 0 || model.credit_cycles[queue_id][$] != scan - 5)
      model.fail($sformatf("last credit to measured queue %0d not transferred at S - 5 = %0d", queue_id, scan - 5));
    first = first_return(queue_id, 0, scan + 1000);
    if (flush == null || flush.count != 32)
      model.fail($sformatf("measured queue %0d was not flushed as one 32-chunk flush", queue_id));
    else if (first != scan + 8)
      model.fail($sformatf("measured queue %0d read at S = %0d: first chunk returned at edge %0d, the schedule gives S + 8",
                           queue_id, scan, first));
    else begin
      dequeues = 0;
      for (int q = slice * 128; q < slice * 128 + 16; q++)
        foreach (deq_accepts[q][i])
          if (deq_accepts[q][i] >= scan - 64 && deq_accepts[q][i] <= flush.last_return) begin
            dequeues++;
            if ((deq_accepts[q][i] - scan) % 8 != 0)
              model.fail($sformatf("dequeue of queue %0d at edge %0d, off the 8-cycle phase of S = %0d", q, deq_accepts[q][i], scan));
          end
      if (dequeues < (flush.last_return - scan + 64) / 8)
        model.fail($sformatf("only %0d dequeues to slice %0d from S - 64 to the last return", dequeues, slice));
      figure = flush.last_return - (scan - 2);
      $display("BENCH INFO flush of queue %0d: S %0d, last credit %0d, first return %0d, last return %0d, %0d dequeues, %0d cycles",
               queue_id, scan, scan - 5, first, flush.last_return, dequeues, figure);
      if (figure > flush_figure) flush_figure = figure;
    end
    traffic_quiet = 0;
    measure_slice = -1;
    prone_allowed = 1;
    ring_background = 1;
  endtask

  // Dequeue latency with nothing contending
  task automatic test_latency();
    int queues[$];
    start_up();
    for (int s = 0; s < SLICES; s++) begin
      queues.push_back(s * 128 + $urandom_range(127));
      link_many(queues[queues.size() - 1], 3, now_high(), $urandom_range(15));
      wait_links();
      clock_cycles(4);
    end
    clock_cycles(20);
    latency_figure = -1;
    latency_minimum = 1000;
    for (int i = 0; i < 32; i++) begin
      if (i % 4 == 3) dequeue($urandom_range(1023));
      else dequeue(queues[i % SLICES]);
      wait_dequeues();
      clock_cycles(12);
    end
    latency_result = latency_figure;
    $display("BENCH INFO dequeue latency from %0d to %0d cycles", latency_minimum, latency_figure);
    if (latency_figure > 6) model.fail($sformatf("dequeue latency %0d above 6 cycles", latency_figure));
    drain(2000);
    model.final_check(1);
  endtask

  // Clock reset alone in mid-traffic, then the start-up procedure
  task automatic test_reset_clk();
    logic [31:0] value;
    int ingress_at_reset;
    longint reset_cycle;
    int old_queues[$];
    int credited[$];
    int first_queue;

    start_up();
    fork
      traffic();
    join_none
    receiver_delay_min = 20;
    receiver_delay_max = 60;
    desc_ready_percent = 90;
    drop_ready_percent = 90;
    prone_limit = 6;
    set_time_base(8, 'h3000);
    traffic_on = 1;
    for (int s = 0; s < 4; s++) begin
      set_class(s, 14, 6, 10);
      set_class(s, 15, 6, 10);
      set_aging(s, 1);
    end

    // Every register of slice 6 away from its reset value, read back after the reset. The limits
    // stay far above any age that the traffic makes.
    for (int r = 0; r < 'h20; r++) ring_write(6, r, 'h4000 + $urandom_range('h3FFE));
    set_aging(6, 1);
    clock_cycles(900);
    for (int q = 0; q < QUEUES && old_queues.size() < 8; q++)
      if (model.present_count(q) > 0) old_queues.push_back(q);

    // A register write held across the reset: the clk side cannot have taken it one cycle
    // after its data word, since the request crosses through two synchronizer flops
    ring_data_cycle = -1;
    fork
      ring_write(1, 3, 'h123);
    join_none
    while (ring_data_cycle < 0) @(posedge clk);
    @(negedge clk);
    ingress_at_reset = (now_low() + now_high()) / 2;
    reset_cycle = cycle;
    rst_n = 0;
    traffic_on = 0;
    for (int i = 0; i < 10; i++) begin
      credit($urandom_range(1023), $urandom_range(63, 1));
      clock_cycles(2);
    end

    // First accesses wait at the ports through the sweep
    first_queue = 2 * 128 + 77;
    void'(link_chunk(first_queue, ingress_at_reset, 0));
    dequeue(first_queue);
    rst_n = 1;
    clock_cycles(3);
    for (int p = 0; p < RETURN_PORTS; p++) extra_pulses[p] = 3;
    fork
      begin
        while (ready_cycle < 0) begin
          credit($urandom_range(1023), $urandom_range(63, 1));
          @(negedge clk);
        end
      end
    join
    ring_read(8, 1, value);
    if (last_link_cycle < ready_cycle) model.fail("no link transferred in the first cycle after ready returned");
    foreach (old_queues[i]) dequeue(old_queues[i]);
    wait_dequeues();

    ring_read(1, 3, value);
    if (value != 'h123) model.fail($sformatf("AGE_LIMIT[3] of slice 1 reads 0x%0h after the reset, the held write was 0x123", value));
    ring_read(8, 2, value);
    for (int r = 0; r <= 'h20; r++) ring_read(6, r, value);

    // Start-up procedure: TICK, credited queues, TIME, limits, owed credits, enables
    ring_write(8, 0, 8);
    for (int k = 0; k < 4; k++) begin
      credited.push_back(4 * 128 + k);
      void'(link_chunk(4 * 128 + k, ingress_at_reset + (cycle - reset_cycle) / 8 - 40, 13));
    end
    credit_loop_on = 1;
    fork
      while (credit_loop_on) begin
        foreach (credited[i]) credit(credited[i], 1);
        clock_cycles(32);
      end
    join_none
    clock_cycles(40);
    ring_write(8, 1, ingress_at_reset + (cycle - reset_cycle) / 8);
    for (int s = 0; s < 5; s++) begin
      set_class(s, 13, 6, 10);
      set_class(s, 14, 6, 10);
      set_class(s, 15, 6, 10);
    end
    wait_receiver();
    clock_cycles(10);
    ring_read(8, 3, value);
    if (value != 'h8888) model.fail($sformatf("RET_CREDIT reads 0x%04h once every owed pulse is back", value));
    for (int s = 0; s < 5; s++) set_aging(s, 1);
    traffic_on = 1;
    clock_cycles(1500);
    traffic_on = 0;
    credit_loop_on = 0;
    drain(6000);
    read_counters();
    model.final_check(1);
  endtask

  // Ring reset alone in mid-traffic, at three points of a local access
  task automatic test_reset_ring();
    logic [31:0] value;
    bit lost;
    longint release_ring;
    int target;

    start_up();
    fork
      traffic();
    join_none
    configure_prone(4, 8, 6, 10);
    traffic_on = 1;
    for (int phase = 0; phase < 3; phase++) begin
      clock_cycles(300);
      for (int i = 0; i < 3; i++)
        ring_send_raw({1'b0, 1'b0, 4'($urandom_range(15, 1)), 13'($urandom()), 1'b0, 12'($urandom())}, $urandom());
      target = phase + 1;
      ring_data_cycle = -1;
      fork
        ring_access(1, target, 5, 'h100 + phase, value, lost);
      join_none
      @(posedge ring_clk);
      while (ring_tx.size() > 1 || ring_in_word == 0 && ring_tx.size() == 1) @(posedge ring_clk);
      if (phase >= 1) while (ring_data_cycle < 0) @(posedge ring_clk);
      if (phase == 2) begin
        ring_out_ready_percent = 0;
        for (int i = 0; i < 60 && !ring_out_valid; i++) @(posedge ring_clk);
      end
      @(negedge ring_clk);
      ring_rst_n = 0;
      repeat (4) @(negedge ring_clk);
      ring_rst_n = 1;
      release_ring = ring_cycle;
      ring_out_ready_percent = 100;
      ring_read(target, 5, value);
      if (ring_first_take < 0 || ring_first_take > release_ring + 4)
        model.fail($sformatf("ring node took its first frame %0d ring cycles after ring_rst_n", ring_first_take - release_ring));
      ring_write(target, 5, 'h200 + phase);
      ring_read(target, 5, value);
    end
    traffic_on = 0;
    drain(6000);
    read_counters();
    model.final_check(1);
  endtask

  // Full pending-flush list, exhausted return credits, stalled drop and descriptor ports
  task automatic test_stress();
    int entries;
    longint request;
    longint release_cycle;
    int eligible[$];
    int expected[$];
    int held[$];
    int orders[SLICES][$];
    int counts[SLICES][$];
    int walked_checks;

    start_up();
    model.start_window = 200000;
    set_time_base(4, 'h1000);
    for (int s = 0; s < SLICES; s++) begin
      set_class(s, 14, 2, 2);
      set_class(s, 15, 2, 2);
    end
    for (int k = 0; k < 10; k++) link_many(5 * 128 + k, 2, now_high(), 1);
    wait_links();

    // First fill: the list is walked in the scanner's order of visits
    receiver_hold = 1;
    drop_ready_percent = 0;
    desc_ready_percent = 0;
    set_aging(3, 1);
    take_return_credits(3 * 128 + 100);
    for (int k = 0; k < 10; k++) dequeue(5 * 128 + k);
    for (int s = 0; s < SLICES; s++) if (s != 3) set_aging(s, 1);
    held.push_back(3 * 128 + 100);
    held.push_back(3 * 128 + 101);
    for (int k = 0; k < 10; k++) held.push_back(5 * 128 + k);
    for (int s = 0; s < SLICES; s++) drop_order[s].delete();
    fill_list(eligible, held, 1);
    $display("BENCH INFO %0d dequeues outstanding with the descriptor port stalled", model.outstanding.size());

    // A link to the queue that is being walked stays behind its flush
    link_many(eligible[0], 2, now_high(), 1);
    clock_cycles(100);
    receiver_hold = 0;
    desc_ready_percent = 100;
    drop_ready_percent = 70;
    wait_expectations(cycle + 6000);
    for (int s = 0; s < SLICES; s++) begin
      if (s == 3) begin
        orders[s].push_back(3 * 128 + 100);
        counts[s].push_back(40);
      end
      foreach (eligible[p])
        if (s == 2 || !(s == 3 && p == LIST_ENTRIES_MAX - 1)) begin
          orders[s].push_back(s * 128 + eligible[p] % 128);
          counts[s].push_back((s == 2 || p == 0) ? 10 : 1);
        end
      check_list_order(s, orders[s], counts[s]);
    end

    // Second fill on other queues. Credits take waiting queues out of the list, and the scanner
    // lists them again behind the others at their next visits: first every queue at a list
    // position with bit 2 clear, a pass later every one with bit 4 clear. Many pairs of list
    // entries then leave in the reverse order of their first fill.
    receiver_hold = 1;
    take_return_credits(3 * 128 + 101);
    fill_list(expected, eligible, 0);
    eligible = expected;
    for (int p = 1; p < LIST_ENTRIES_MAX; p++) if (!p[2]) credit(eligible[p], 1);
    clock_cycles(1024);
    for (int p = 1; p < LIST_ENTRIES_MAX; p++) if (!p[4]) credit(eligible[p], 1);
    clock_cycles(1024);
    list_entries(2, entries, request);
    if (entries != LIST_ENTRIES_MAX)
      model.fail($sformatf("pending-flush list held %0d entries after the credited queues were listed again", entries));
    expected.delete();
    expected.push_back(eligible[0]);
    for (int p = 1; p < LIST_ENTRIES_MAX; p++) if (p[2] && p[4]) expected.push_back(eligible[p]);
    for (int p = 1; p < LIST_ENTRIES_MAX; p++) if (!p[2] && p[4]) expected.push_back(eligible[p]);
    for (int p = 1; p < LIST_ENTRIES_MAX; p++) if (!p[4]) expected.push_back(eligible[p]);

    // Slow return credits keep each walk going for many cycles. Each queue that starts to return
    // gets a dequeue, which must see its flush, and a credit and a link, which the flush leaves alone.
    release_cycle = cycle;
    walked_checks = 0;
    receiver_delay_min = 150;
    receiver_delay_max = 250;
    receiver_hold = 0;
    fork
      begin
        bit touched[int];
        while (touched.size() < eligible.size() && cycle < release_cycle + 8000) begin
          @(negedge clk);
          foreach (eligible[k])
            if (!touched.exists(eligible[k]) && returns_between(eligible[k], release_cycle, cycle) > 0) begin
              touched[eligible[k]] = 1;
              walked_checks++;
              flushing_due[eligible[k]]++;
              dequeue(eligible[k]);
              credit(eligible[k], 1);
              void'(link_chunk(eligible[k], now_high(), 1));
            end
        end
      end
    join
    wait_expectations(release_cycle + 12000);
    $display("BENCH INFO %0d walks of the second fill checked with a dequeue", walked_checks);
    counts[2].delete();
    foreach (expected[n]) counts[2].push_back(10);
    check_list_order(2, expected, counts[2]);
    receiver_delay_min = 1;
    receiver_delay_max = 4;
    drain(6000);
    read_counters();
    model.final_check(1);
  endtask

  // A 40-chunk flush in slice 3 takes every return credit and then waits
  task automatic take_return_credits(int queue_id);
    longint started;
    link_many(queue_id, 40, now_low() - 20, 14);
    model.expect_flush(queue_id, cycle + 20000, "eligible queue never flushed after the stall");
    started = cycle;
    while (model.return_credits.sum() > 0 && cycle < started + 3000) @(negedge clk);
    if (model.return_credits.sum() > 0) model.fail($sformatf("the flush of queue %0d did not take every return credit", queue_id));
  endtask

  // Slice 2 lists 32 queues of ten chunks in the order of the scanner's visits, avoiding the local
  // queues given. The first one walks and waits for return credits, the others wait behind it. With
  // every_slice set, the other slices list queues of the same local numbers, ten chunks in the first
  // and one in each of the rest. Slice 3 lists one fewer, since its credit-taking flush holds an entry.
  // Links start 800 edges before the first visit, after the previous visit of every listed queue.
  task automatic fill_list(ref int listed[$], input int avoided[$], input bit every_slice);
    longint first_visit;
    int first_local;
    int entries;
    int queue_id;
    longint request;
    bit clash;
    first_visit = next_grid_edge(cycle + 800);
    do begin
      first_local = (first_visit - scan_edge(0, 0)) / 8 % 128;
      clash = 0;
      foreach (avoided[i])
        if ((avoided[i] % 128 - first_local + 128) % 128 < LIST_ENTRIES_MAX) clash = 1;
      if (clash) first_visit += 8;
    end while (clash);
    while (cycle < first_visit - 800) @(negedge clk);
    listed.delete();
    for (int p = 0; p < LIST_ENTRIES_MAX; p++) begin
      listed.push_back(2 * 128 + (first_local + p) % 128);
      for (int s = 0; s < SLICES; s++)
        if (s == 2 || (every_slice && !(s == 3 && p == LIST_ENTRIES_MAX - 1))) begin
          queue_id = s * 128 + (first_local + p) % 128;
          link_many(queue_id, (s == 2 || p == 0) ? 10 : 1, now_low() - 20, 14 + (p & 1));
          model.expect_flush(queue_id, first_visit + 20000, "eligible queue never flushed after the stall");
        end
    end
    wait_links();
    if (cycle > first_visit - 20)
      model.fail($sformatf("links for the list ended at cycle %0d, too close to the first visit at %0d", cycle, first_visit));
    while (cycle < first_visit + 8 * LIST_ENTRIES_MAX + 40) @(negedge clk);
    for (int s = 0; s < SLICES; s++)
      if (s == 2 || every_slice) begin
        list_entries(s, entries, request);
        if (entries != LIST_ENTRIES_MAX)
          model.fail($sformatf("pending-flush list of slice %0d held %0d entries after 32 eligible queues were visited",
                               s, entries));
      end
  endtask

  // Every expected flush has begun, and every open flush has ended
  task automatic wait_expectations(longint limit);
    bit open;
    do begin
      clock_cycles(50);
      open = model.open_flushes() > 0;
      foreach (model.expectations[i]) if (model.expectations[i].required && !model.expectations[i].satisfied) open = 1;
    end while (open && cycle < limit);
  endtask

  // Flushes of a slice leave in list order, each with all of its chunks
  function automatic void check_list_order(int slice, int expected[$], int chunks[$]);
    string text;
    text = "";
    foreach (drop_order[slice][n]) text = {text, $sformatf(" %0d", drop_order[slice][n] % 128)};
    $display("BENCH INFO slice %0d flushed local queues in the order%0s", slice, text);
    foreach (expected[n])
      if (n >= drop_order[slice].size() || drop_order[slice][n] != expected[n]) begin
        model.fail($sformatf("flush %0d of slice %0d was queue %0d, expected queue %0d in list order", n, slice,
                             (n < drop_order[slice].size()) ? drop_order[slice][n] : -1, expected[n]));
        break;
      end
    foreach (expected[n])
      if (model.last_flush[expected[n]] == null || model.last_flush[expected[n]].count != chunks[n])
        model.fail($sformatf("queue %0d was not flushed as one flush of its %0d chunks", expected[n], chunks[n]));
    drop_order[slice].delete();
  endfunction

  // Every register, unmapped addresses, forwarding and tags
  task automatic test_ring();
    logic [31:0] value;
    int sent;
    int unmapped_targets[$];
    int slice_extra[$];
    int top_extra[$];
    int reset_slice;

    start_up();
    ring_out_ready_percent = 70;
    ring_read(8, 0, value);
    ring_read(8, 1, value);
    ring_read(8, 2, value);
    ring_read(8, 3, value);
    ring_write(8, 0, 'hABCD_1234);
    ring_read(8, 0, value);
    ring_write(8, 0, 0);
    ring_write(8, 1, 'h0100);
    clock_cycles(100);
    ring_read(8, 1, value);
    ring_write(8, 0, 900);
    ring_write(8, 1, 'hFFFF_0000 + $urandom_range('hFFFF));
    ring_read(8, 1, value);
    ring_write(8, 2, $urandom());
    ring_write(8, 3, $urandom());
    ring_read(8, 2, value);
    ring_read(8, 3, value);

    // Reset values of one slice, before any write
    reset_slice = $urandom_range(7);
    for (int r = 0; r <= 'h23; r++) ring_read(reset_slice, r, value);

    for (int s = 0; s < SLICES; s++) begin
      for (int r = 0; r <= 'h20; r++) ring_write(s, r, $urandom());
      for (int r = 'h21; r <= 'h23; r++) ring_write(s, r, $urandom());
      for (int r = 0; r <= 'h23; r++) ring_read(s, r, value);
      ring_write(s, 'h20, 0);
      ring_read(s, 'h20, value);
    end

    unmapped_targets = '{9, 10, 11, 12, 13, 14, 15};
    slice_extra = '{'h24, 'h25, 'h30, 'h7F, 'h80, 'hFF};
    top_extra = '{4, 5, 'h10, 'h21, 'hFF};
    foreach (unmapped_targets[i]) begin
      ring_read(unmapped_targets[i], $urandom_range(255), value);
      ring_write(unmapped_targets[i], $urandom_range(255), $urandom());
    end
    foreach (slice_extra[i]) begin
      ring_read($urandom_range(7), slice_extra[i], value);
      ring_write($urandom_range(7), slice_extra[i], $urandom());
    end
    foreach (top_extra[i]) begin
      ring_read(8, top_extra[i], value);
      ring_write(8, top_extra[i], $urandom());
    end
    ring_read(3, 0, value);
    ring_read(8, 0, value);

    sent = ring_forwarded;
    for (int i = 0; i < 60; i++) begin
      case ($urandom_range(3))
        0: ring_send_raw({1'b0, 1'($urandom()), 4'($urandom_range(15, 1)), 13'($urandom()), 1'b0, 12'($urandom())}, $urandom());
        1: ring_send_raw({1'b1, 1'($urandom()), 4'($urandom()), 13'($urandom()), 1'($urandom()), 12'($urandom())}, $urandom());
        2: ring_send_raw({1'b0, 1'b0, 4'd1, 13'($urandom()), 1'b0, 4'd8, 8'd0}, $urandom());
        default: ring_read($urandom_range(8), $urandom_range(3), value);
      endcase
    end
    ring_read(8, 2, value);
    clock_cycles(200);
    $display("BENCH INFO ring forwarded %0d frames", ring_forwarded - sent);
    model.final_check(0);
  endtask

  // Parity errors, misrouted chunks and bank entries with bad parity
  task automatic test_errors();
    int queue_id;
    int chunk;
    int kind;
    int other;
    logic [31:0] value;

    start_up();
    drop_ready_percent = 60;
    for (int i = 0; i < 90; i++) begin
      queue_id = $urandom_range(7) * 128 + $urandom_range(5);
      kind = $urandom_range(5);
      other = ((queue_id >> 7) + $urandom_range(7, 1)) % 8;
      case (kind)
        0, 1, 2, 3: begin
          chunk = take_chunk(queue_id >> 7);
          link_fifo.push_back(make_link(queue_id, chunk, now_high(), $urandom_range(15), kind));
        end
        4: begin
          chunk = take_chunk(other);
          link_fifo.push_back(make_link(queue_id, chunk, now_high(), $urandom_range(15), 0));
        end
        default: begin
          chunk = -1;
          for (int q = other * 128; q < other * 128 + 6; q++)
            if (chunk < 0 && model.present_count(q) > 0) chunk = model.head_chunk(q);
          if (chunk < 0) chunk = take_chunk(other);
          link_fifo.push_back(make_link(queue_id, chunk, now_high(), $urandom_range(15), $urandom_range(3)));
        end
      endcase
      if ($urandom_range(3) == 0) dequeue(queue_id);
      if ($urandom_range(3) == 0) @(negedge clk);
    end
    wait_links();
    clock_cycles(100);
    drain(4000);
    report_pairs();
    link_parity_cases();
    bank_parity_cases();
    walk_parity_cases();
    read_counters();
    model.final_check(1);
  endtask

  // Two rejected links of one slice wait together behind a stalled drop port, and nothing else is
  // reported. Both reports must leave once the port is ready again.
  task automatic report_pairs();
    int chunk;
    for (int s = 0; s < SLICES; s++) begin
      drop_ready_percent = 0;
      for (int i = 0; i < 2; i++) begin
        chunk = take_chunk(s);
        link_fifo.push_back(make_link(s * 128 + i, chunk, now_high(), 0, 1));
      end
      wait_links();
      clock_cycles(12);
      drop_ready_percent = 100;
      clock_cycles(60);
      if (model.expected_rejects[s].size() > 0)
        model.fail($sformatf("%0d of two reports of slice %0d still held 60 cycles after the drop port was ready again",
                             model.expected_rejects[s].size(), s));
    end
  endtask

  // In every slice, links with bit 42, bit 43 or both wrong between two good links of one queue.
  // Each gives its own report, the queue keeps the good chunks alone, and REJECTS counts three.
  task automatic link_parity_cases();
    int queue_id;
    int good[2];
    int bad[3];
    int first_drop;
    int first_desc;
    logic [31:0] counted[SLICES];
    logic [31:0] value;
    logic [31:0] report;
    logic [63:0] data;

    for (int s = 0; s < SLICES; s++) ring_read(s, REG_REJECTS, counted[s]);
    for (int s = 0; s < SLICES; s++) begin
      queue_id = s * 128 + 10;
      first_drop = drop_history[queue_id].size();
      first_desc = desc_history[queue_id].size();
      good[0] = link_chunk(queue_id, now_high(), 3);
      for (int flip = 1; flip <= 3; flip++) begin
        bad[flip - 1] = take_chunk(s);
        link_fifo.push_back(make_link(queue_id, bad[flip - 1], now_high(), 5, flip));
      end
      good[1] = link_chunk(queue_id, now_high(), 7);
      wait_links();
      for (int i = 0; i < 3; i++) dequeue(queue_id);
      wait_dequeues();
      clock_cycles(20);

      if (drop_history[queue_id].size() != first_drop + 3)
        model.fail($sformatf("links to queue %0d with bad parity gave %0d reports, expected 3", queue_id,
                             drop_history[queue_id].size() - first_drop));
      else
        for (int i = 0; i < 3; i++) begin
          report = drop_history[queue_id][first_drop + i];
          if (report[21:10] != bad[i] || report[31:22] != 0)
            model.fail($sformatf("link of chunk %0d to queue %0d with parity flip %0d: report 0x%08h", bad[i],
                                 queue_id, i + 1, report));
        end
      if (desc_history[queue_id].size() != first_desc + 3) begin
        model.fail($sformatf("queue %0d: %0d descriptors, expected 3", queue_id, desc_history[queue_id].size() - first_desc));
        continue;
      end
      data = desc_history[queue_id][first_desc];
      if (data[53:52] != STATUS_OK || data[11:0] != good[0] || data[51:42] != 1 || data[62:54] != good[1][8:0])
        model.fail($sformatf("queue %0d after rejected links: descriptor 0x%016h, expected chunk %0d count 1 next %0d",
                             queue_id, data, good[0], good[1][8:0]));
      data = desc_history[queue_id][first_desc + 1];
      if (data[53:52] != STATUS_OK || data[11:0] != good[1] || data[51:42] != 0)
        model.fail($sformatf("queue %0d after rejected links: descriptor 0x%016h, expected chunk %0d count 0",
                             queue_id, data, good[1]));
      if (desc_history[queue_id][first_desc + 2][53:52] != STATUS_EMPTY)
        model.fail($sformatf("queue %0d after rejected links: third descriptor 0x%016h, expected EMPTY", queue_id,
                             desc_history[queue_id][first_desc + 2]));
    end
    for (int s = 0; s < SLICES; s++) begin
      ring_read(s, REG_REJECTS, value);
      if (value[15:0] != 16'(counted[s] + 3))
        model.fail($sformatf("REJECTS of slice %0d went from %0d to %0d, expected three more", s, counted[s], value));
    end
  endtask

  // Links the chunk behind the tail of its queue while the SRAM model's write fault is armed for the
  // tail's bank entry, which the link writes, and returns whether the fault was applied.
  task automatic link_faulty(input int queue_id, input int tail, input int chunk, input int timestamp, input int class_id,
                             input int flip, output bit applied);
    int count;
    logic [30:0] entry;
    entry = {^{4'(class_id), 16'(timestamp)}, ^9'(chunk), 4'(class_id), 16'(timestamp), 9'(chunk)};
    wait_links();
    count = voq_sram_fault::applied;
    voq_sram_fault::row = tail[8:2];
    voq_sram_fault::mask = 64'h7FFF_FFFF;
    voq_sram_fault::data = 64'(entry);
    voq_sram_fault::flip = 64'(flip);
    voq_sram_fault::armed = 1;
    link_fifo.push_back(make_link(queue_id, chunk, timestamp, class_id, 0));
    wait_links();
    for (int i = 0; i < 30 && voq_sram_fault::applied == count; i++) @(negedge clk);
    voq_sram_fault::armed = 0;
    applied = (voq_sram_fault::applied == count + 1);
    if (applied) model.corrupt_entry(tail, flip);
    else
      model.fail($sformatf("write fault on the bank entry of chunk %0d (queue %0d) applied %0d times, not once (0 without the bench's SRAM model)",
                           tail, queue_id, voq_sram_fault::applied - count));
  endtask

  // Three-chunk queues in every slice whose head entry holds bad parity: in the next pointer group,
  // in the timestamp and class group by one data bit, and in both. Each dequeue of the head gives
  // PARITY and the queue goes on as read. The head chunk is then linked alone, and dequeued as OK
  // with its entry still bad, then linked with a successor, which rewrites the entry.
  task automatic bank_parity_cases();
    int queue_id;
    int chunks[3][3];
    int stamps[3][3];
    int classes[3];
    int flips[3];
    int first_desc[3];
    int first_drop[3];
    int single;
    int successor;
    bit applied;
    logic [31:0] counted[SLICES][2];
    logic [31:0] value;
    logic [63:0] data;
    logic [63:0] expected;

    for (int s = 0; s < SLICES; s++) begin
      ring_read(s, REG_FLUSHES, counted[s][0]);
      ring_read(s, REG_REJECTS, counted[s][1]);
    end
    for (int s = 0; s < SLICES; s++) begin
      flips[0] = 1 << 29;
      flips[1] = 1 << (9 + $urandom_range(19));
      flips[2] = (1 << 29) | (1 << 30);
      classes = '{2, 4, 6};
      for (int k = 0; k < 3; k++) begin
        queue_id = s * 128 + 20 + k;
        first_desc[k] = desc_history[queue_id].size();
        first_drop[k] = drop_history[queue_id].size();
        for (int i = 0; i < 3; i++) begin
          chunks[k][i] = take_bank_chunk(s, (s + k + i) % 4);
          stamps[k][i] = (now_high() - 1 - i) & 'hFFFF;
        end
        link_fifo.push_back(make_link(queue_id, chunks[k][0], stamps[k][0], classes[k], 0));
        link_faulty(queue_id, chunks[k][0], chunks[k][1], stamps[k][1], classes[k] + 1, flips[k], applied);
        link_fifo.push_back(make_link(queue_id, chunks[k][2], stamps[k][2], classes[k] + 1, 0));
        wait_links();
        if (!applied) continue;
        for (int i = 0; i < 4; i++) dequeue(queue_id);
      end
      wait_dequeues();
      clock_cycles(20);

      // PARITY on the head, then the successors as the entry gave them
      for (int k = 0; k < 3; k++) begin
        queue_id = s * 128 + 20 + k;
        if (desc_history[queue_id].size() != first_desc[k] + 4) begin
          model.fail($sformatf("queue %0d with a bad entry: %0d descriptors, expected 4", queue_id,
                               desc_history[queue_id].size() - first_desc[k]));
          continue;
        end
        for (int i = 0; i < 4; i++) begin
          data = desc_history[queue_id][first_desc[k] + i];
          expected = '0;
          expected[21:12] = queue_id;
          if (i < 3) begin
            expected[11:0] = chunks[k][i];
            expected[37:22] = stamps[k][i];
            expected[41:38] = classes[k] + ((i > 0) ? 1 : 0);
            if (i == 1) begin
              expected[37:22] ^= flips[k][24:9];
              expected[41:38] ^= flips[k][28:25];
            end
            expected[51:42] = 2 - i;
            expected[53:52] = (i == 0) ? STATUS_PARITY : STATUS_OK;
            expected[62:54] = (i < 2) ? chunks[k][i + 1][8:0] : 0;
          end
          else expected[53:52] = STATUS_EMPTY;
          if (data != expected)
            model.fail($sformatf("queue %0d, entry of chunk %0d written with flip 0x%08h: descriptor %0d 0x%016h, expected 0x%016h",
                                 queue_id, chunks[k][0], flips[k], i, data, expected));
        end
        if (drop_history[queue_id].size() != first_drop[k])
          model.fail($sformatf("queue %0d: drop report 0x%08h after a PARITY dequeue", queue_id,
                               drop_history[queue_id][first_drop[k]]));
      end

      // The bad entry is not checked for a queue of one chunk, and a successor's link rewrites it
      queue_id = s * 128 + 23;
      single = chunks[0][0];
      first_desc[0] = desc_history[queue_id].size();
      reserved[single] = 1;
      link_fifo.push_back(make_link(queue_id, single, stamps[0][0], 9, 0));
      wait_links();
      dequeue(queue_id);
      wait_dequeues();
      reserved[single] = 1;
      link_fifo.push_back(make_link(queue_id, single, stamps[0][0], 9, 0));
      successor = link_chunk(queue_id, stamps[0][1], 10);
      wait_links();
      dequeue(queue_id);
      dequeue(queue_id);
      wait_dequeues();
      if (desc_history[queue_id].size() != first_desc[0] + 3)
        model.fail($sformatf("queue %0d: %0d descriptors, expected 3", queue_id, desc_history[queue_id].size() - first_desc[0]));
      else begin
        data = desc_history[queue_id][first_desc[0]];
        if (data[53:52] != STATUS_OK || data[11:0] != single || data[51:42] != 0 || data[62:54] != 0)
          model.fail($sformatf("queue %0d of chunk %0d alone, with a bad entry: descriptor 0x%016h, expected OK count 0",
                               queue_id, single, data));
        data = desc_history[queue_id][first_desc[0] + 1];
        if (data[53:52] != STATUS_OK || data[11:0] != single || data[51:42] != 1 || data[62:54] != successor[8:0])
          model.fail($sformatf("queue %0d, entry of chunk %0d written again: descriptor 0x%016h, expected OK count 1 next %0d",
                               queue_id, single, data, successor[8:0]));
      end
    end

    // No register counts a PARITY dequeue
    clock_cycles(30);
    for (int s = 0; s < SLICES; s++) begin
      ring_read(s, REG_FLUSHES, value);
      if (value != counted[s][0]) model.fail($sformatf("FLUSHES of slice %0d went from %0d to %0d", s, counted[s][0], value));
      ring_read(s, REG_REJECTS, value);
      if (value != counted[s][1]) model.fail($sformatf("REJECTS of slice %0d went from %0d to %0d", s, counted[s][1], value));
      ring_read(s, REG_STATUS, value);
      if (value != 1) model.fail($sformatf("STATUS of slice %0d reads 0x%0h, expected the sweep bit alone", s, value));
    end
  endtask

  // The walker does not check parity. In every slice an aged queue of three chunks, whose head entry
  // holds bad parity, is flushed as any other: all three in list order and one report.
  task automatic walk_parity_cases();
    int queue_id;
    int chunks[SLICES][3];
    int first_drop[SLICES];
    bit applied;
    longint started;
    logic [31:0] report;

    started = cycle;
    for (int s = 0; s < SLICES; s++) begin
      queue_id = s * 128 + 24;
      first_drop[s] = drop_history[queue_id].size();
      for (int i = 0; i < 3; i++) chunks[s][i] = take_bank_chunk(s, (s + i) % 4);
      link_fifo.push_back(make_link(queue_id, chunks[s][0], now_low() - 20, 12, 0));
      link_faulty(queue_id, chunks[s][0], chunks[s][1], now_low() - 20, 12, (s % 2 == 0) ? (1 << 29) : (1 << 30), applied);
      link_fifo.push_back(make_link(queue_id, chunks[s][2], now_low() - 20, 12, 0));
    end
    wait_links();
    for (int s = 0; s < SLICES; s++)
      model.expect_flush(s * 128 + 24, cycle + 3000, "aged queue whose head entry has bad parity was not flushed");
    for (int s = 0; s < SLICES; s++) begin
      set_class(s, 12, 0, 0);
      set_aging(s, 1);
    end
    wait_expectations(cycle + 3100);
    wait_flushes();
    for (int s = 0; s < SLICES; s++) set_aging(s, 0);

    for (int s = 0; s < SLICES; s++) begin
      queue_id = s * 128 + 24;
      if (returns_between(queue_id, started, cycle) != 3 || drop_history[queue_id].size() != first_drop[s] + 1)
        model.fail($sformatf("queue %0d with a bad head entry: %0d returns and %0d reports, expected 3 and 1", queue_id,
                             returns_between(queue_id, started, cycle), drop_history[queue_id].size() - first_drop[s]));
      else begin
        report = drop_history[queue_id][first_drop[s]];
        if (report[21:10] != chunks[s][0] || report[31:22] != 3)
          model.fail($sformatf("queue %0d with a bad head entry: drop report 0x%08h, expected chunk %0d count 3", queue_id,
                               report, chunks[s][0]));
      end
    end
  endtask

  // Drained idle queues under aging, then links across the ends of walks
  task automatic test_directed_a();
    int queue_id;
    longint load_guard;

    start_up();

    // At the reset TICK every queue is still reached within 4096 cycles
    ring_write(8, 1, 'h0100);
    load_guard = cycle;
    set_class(1, 0, 0, 0);
    set_aging(1, 1);
    void'(link_chunk(1 * 128 + 64, now_low() - 3, 0));
    wait_links();
    model.expect_flush(1 * 128 + 64, cycle + 2 * 900 + 4096 + 200,
                       "aged and starved queue not reached by the scanner within 4096 cycles at TICK 900");
    while (model.last_flush[1 * 128 + 64] == null && cycle < load_guard + 2 * 900 + 4096 + 300) @(negedge clk);
    set_aging(1, 0);
    set_time_base(4, 'h1000);

    // Idle queues emptied by dequeues are never flushed
    set_class(3, 1, 2, 2);
    for (int k = 0; k < 100; k++) void'(link_chunk(3 * 128 + k, now_high(), 1));
    wait_links();
    for (int k = 0; k < 100; k++) dequeue(3 * 128 + k);
    wait_dequeues();
    set_aging(3, 1);
    clock_cycles(700);

    // One-chunk queues dequeued at every delay after they become eligible
    for (int d = 0; d < 28; d++) begin
      queue_id = 3 * 128 + 100 + d;
      void'(link_chunk(queue_id, now_low() - 20, 1));
      wait_links();
      clock_cycles(d * 5);
      dequeue(queue_id);
      wait_dequeues();
    end
    clock_cycles(300);
    set_aging(3, 0);

    // Links across the ends of walks that start at known edges
    drain(2000);
    schedule_trials(0);
    drain(6000);
    last_chunk_cases();
    drain(2000);

    // Credits beside QB head writes, walk starts under table load, and time base loads
    credit_write_cases();
    drain(2000);
    start_load_cases();
    drain(2000);
    load_jump_cases();
    drain(4000);
    model.final_check(1);
  endtask

  // Trials on eligible queues around their scanner reads, 16 in each slice. With credits set, each
  // queue gets one credit at an edge from S - 6 to S + 1 around its read at S. Otherwise each gets
  // one link at an edge from S - 2 to S + 13, across its walk's end, and four more queues in the
  // slice get a credit about 400 edges before their reads. Local queue numbers take every bit pattern in bits 0 to 6.
  task automatic schedule_trials(bit credits);
    longint base;
    int local_queue;
    string text;
    aging_setup('h2000, 9, 1100, 520, 1200, base);
    $display("BENCH INFO scanner schedule from R = %0d, trials read from edge %0d", ready_cycle, base);
    walk_end_offsets.delete();
    for (int i = 0; i < 8; i++) begin
      credit_trials[i] = 0;
      credit_flushed[i] = 0;
      credit_aged[i] = 0;
    end
    trial_queues.delete();
    trial_scans.delete();
    trial_offsets.delete();
    trial_kinds.delete();
    for (int s = 0; s < SLICES; s++)
      for (int j = 0; j < 16; j++) begin
        local_queue = 8 * j + 2 * (s % 4) + (j % 2);
        trial_queues.push_back(s * 128 + local_queue);
        trial_scans.push_back(base + 8 * local_queue);
        trial_offsets.push_back(credits ? (j + s) % 8 - 6 : (j + 4 * s + 2 * (s / 4)) % 16 - 2);
        trial_kinds.push_back(credits ? 0 : 1);

        // Next to every fourth link trial, a queue credited long before its read
        if (!credits && j % 4 == 1) begin
          local_queue = 8 * j + 2 * (s % 4) + 1 - (j % 2);
          trial_queues.push_back(s * 128 + local_queue);
          trial_scans.push_back(base + 8 * local_queue);
          trial_offsets.push_back(-400 + s / 4);
          trial_kinds.push_back(2);
        end
      end

    // Each process takes the next trial when it starts
    trial_next = 0;
    for (int i = 0; i < trial_queues.size(); i++)
      fork
        begin
          int index;
          index = trial_next;
          trial_next++;
          case (trial_kinds[index])
            0: credit_trial(trial_queues[index], trial_scans[index], trial_offsets[index]);
            1: walk_end_trial(trial_queues[index], trial_scans[index], trial_offsets[index]);
            default: early_credit_trial(trial_queues[index], trial_scans[index], trial_offsets[index]);
          endcase
        end
      join_none
    wait fork;

    if (credits)
      for (int i = 0; i < 8; i++)
        $display("BENCH INFO credits at %0s: %0d trials, %0d flushed at that visit, %0d marked aged by it",
                 edge_text(i - 6), credit_trials[i], credit_flushed[i], credit_aged[i]);
    else begin
      text = "";
      foreach (walk_end_offsets[offset]) text = {text, $sformatf(" %0s:%0d", edge_text(offset), walk_end_offsets[offset])};
      $display("BENCH INFO links during walks, edge and trials:%0s", text);
    end
  endtask

  // TICK 1 from a loaded count, and in every slice aging on with one class of age limit 2. The base is
  // the first read of local queue 0 from the later of two edges, after the start and after the load.
  task automatic aging_setup(int count, int class_id, int window, int lead, int settle, output longint base);
    longint load_cycle;
    set_time_base(1, count);
    load_cycle = cycle;
    for (int s = 0; s < SLICES; s++) begin
      set_class(s, class_id, 2, window);
      set_aging(s, 1);
    end
    base = next_scan_edge(0, model.max2(cycle + lead, load_cycle + settle));
  endtask

  // Concurrent calls of an automatic task share its string variables in Verilator, so the trials
  // build their messages here when they need them.
  function automatic string trial_text(int queue_id, longint scan, string action, longint offset);
    return $sformatf("queue %0d read at S = %0d, %0s at %0s", queue_id, scan, action, edge_text(offset));
  endfunction

  function automatic string edge_text(longint offset);
    if (offset == 0) return "S";
    if (offset < 0) return $sformatf("S - %0d", -offset);
    return $sformatf("S + %0d", offset);
  endfunction

  // The queue is eligible at S: linked after its previous visit with a head past its age limit and
  // no credit since the time base load, over 1100 units before. A credit at S - 4 or earlier is seen
  // by the judgement, which marks the queue aged but not starved. One at S - 3 to S - 1 cancels it.
  // One at S removes the entry that the judgement writes at S + 2 before the walk starts at S + 3,
  // and one at S + 1 or later finds the walk started. Each credit is stored, so the visit at S + 1024
  // finds the queue within its window, and the visit at S + 2048 flushes it.
  task automatic credit_trial(int queue_id, longint scan, int offset);
    int chunks;
    int returned;
    longint first;
    bit aged_expected;
    bit walked;
    walked = (offset >= 1);
    chunks = walked ? 10 : 2;
    at_edge(scan - 480);
    link_many(queue_id, chunks, now_low() - 20, 9);
    credit_at(queue_id, scan + offset);

    // A dequeue while the walk runs, or one that shows the aged bit
    if (walked) begin
      at_edge(scan + 5);
      flushing_due[queue_id]++;
      dequeue(queue_id);
      at_edge(scan + 30);
      void'(link_chunk(queue_id, now_low() - 20, 9));
    end
    else begin
      at_edge(scan + 36);
      dequeue(queue_id);
    end
    at_edge(scan + 2048 + 100);

    // This visit
    returned = returns_between(queue_id, scan, scan + 1000);
    first = first_return(queue_id, scan, scan + 1000);
    credit_trials[offset + 6]++;
    if (returned > 0) credit_flushed[offset + 6]++;
    if (last_desc[queue_id][63]) credit_aged[offset + 6]++;
    if (walked && (returned != chunks || first != scan + 8))
      model.fail($sformatf("%0s: %0d of %0d chunks returned, first at edge %0d, expected every chunk from S + 8",
                           trial_text(queue_id, scan, "credit", offset), returned, chunks, first));
    if (!walked && returned != 0)
      model.fail($sformatf("%0s: flushed from edge %0d, expected no flush", trial_text(queue_id, scan, "credit", offset),
                           first));
    aged_expected = (offset < -3 || offset == 0);
    if (!walked && (last_desc_cycle[queue_id] < scan + 36 || last_desc[queue_id][53:52] != STATUS_OK))
      model.fail($sformatf("%0s: no OK descriptor for the dequeue at S + 36", trial_text(queue_id, scan, "credit", offset)));
    else if (!walked && last_desc[queue_id][63] != aged_expected)
      model.fail($sformatf("%0s: descriptor aged bit %0d, expected %0d", trial_text(queue_id, scan, "credit", offset),
                           last_desc[queue_id][63], aged_expected));

    // The next two visits
    if (returns_between(queue_id, scan + 1001, scan + 2047) != 0)
      model.fail($sformatf("%0s: flushed at edge %0d, within the window of the stored credit",
                           trial_text(queue_id, scan, "credit", offset), first_return(queue_id, scan + 1001, scan + 2047)));
    returned = returns_between(queue_id, scan + 2048, scan + 2148);
    first = first_return(queue_id, scan + 2048, scan + 2148);
    if (returned != 1 || first != scan + 2056)
      model.fail($sformatf("%0s: %0d chunks returned after the visit at S + 2048, first at edge %0d, expected one at S + 2056",
                           trial_text(queue_id, scan, "credit", offset), returned, first));
  endtask

  // A credit well before the read at S leaves the queue within its window there, and the visit at
  // S + 1024 finds it past the window and flushes it.
  task automatic early_credit_trial(int queue_id, longint scan, int offset);
    int returned;
    longint first;
    at_edge(scan - 480);
    link_many(queue_id, 2, now_low() - 20, 9);
    credit_at(queue_id, scan + offset);
    at_edge(scan + 1024 + 100);
    if (returns_between(queue_id, scan, scan + 1023) != 0)
      model.fail($sformatf("%0s: flushed at edge %0d, within the window of the credit", trial_text(queue_id, scan, "credit", offset),
                           first_return(queue_id, scan, scan + 1023)));
    returned = returns_between(queue_id, scan + 1024, scan + 1124);
    first = first_return(queue_id, scan + 1024, scan + 1124);
    if (returned != 2 || first != scan + 1032)
      model.fail($sformatf("%0s: %0d chunks returned after the visit at S + 1024, first at edge %0d, expected two from S + 1032",
                           trial_text(queue_id, scan, "credit", offset), returned, first));
  endtask

  // A link that reaches the queue while its six chunks are walked stays in the queue, and the walk's
  // end writes leave it as the head. The dequeue at S + 40 must find it. A link before S + 4 may
  // hold the walk's start, or join its snapshot.
  task automatic walk_end_trial(int queue_id, longint scan, int offset);
    longint link_edge;
    longint first;
    int returned;
    int earlier;
    earlier = model.records[queue_id].size();
    at_edge(scan - 480);
    link_many(queue_id, 6, now_low() - 20, 9);
    at_edge(scan + offset);
    void'(link_chunk(queue_id, now_high(), 10));
    while (model.records[queue_id].size() < earlier + 7 && cycle < scan + 30) @(negedge clk);
    link_edge = (model.records[queue_id].size() == earlier + 7) ? model.records[queue_id][earlier + 6].link_cycle : scan + 30;
    at_edge(scan + 40);
    dequeue(queue_id);
    at_edge(scan + 300);

    walk_end_offsets[link_edge - scan]++;
    returned = returns_between(queue_id, scan, scan + 299);
    first = first_return(queue_id, scan, scan + 299);
    if (link_edge >= scan + 4 && (returned != 6 || first != scan + 8))
      model.fail($sformatf("%0s: %0d chunks returned, first at edge %0d, expected six from S + 8",
                           trial_text(queue_id, scan, "link", link_edge - scan), returned, first));
    if (link_edge < scan + 4 && (returned < 6 || returned > 7 || first < scan + 8))
      model.fail($sformatf("%0s: %0d chunks returned, first at edge %0d, expected six or seven from S + 8 on",
                           trial_text(queue_id, scan, "link", link_edge - scan), returned, first));
  endtask

  // Classes of the protocol cases. Old heads of AGED_CLASS are aged and starved at their next visit,
  // and heads of YOUNG_CLASS never age within a run.
  localparam int AGED_CLASS = 12;
  localparam int YOUNG_CLASS = 11;

  // A credit at S - 6 to S - 4 is seen by the judgement at S, also when links into empty queues of the
  // slice just before it hold the QB write port, so that the credit waits as a pending bit and is
  // written around the scanner's read. Each trial queue holds two chunks past their age limit, and
  // its last credit before this one is the time base load, more than its window earlier. None may be
  // flushed at S.
  task automatic credit_write_cases();
    longint base;
    int trials;
    aging_setup('h3000, 9, 1100, 520, 1200, base);
    trials = 27;
    trial_next = 0;
    for (int i = 0; i < trials; i++)
      fork
        begin
          int index;
          index = trial_next;
          trial_next++;
          credit_write_trial(index, base + 8 * (4 * index + 1));
        end
      join_none
    wait fork;
    for (int s = 0; s < SLICES; s++) set_aging(s, 0);
  endtask

  task automatic credit_write_trial(int index, longint scan);
    int slice;
    int queue_id;
    int empty_queues[3];
    int credit_offset;
    int links;
    int link_offset;
    longint last;
    slice = index % SLICES;
    queue_id = slice * 128 + 4 * index + 1;
    empty_queues[0] = slice * 128 + 4 * index;
    empty_queues[1] = slice * 128 + 4 * index + 2;
    empty_queues[2] = slice * 128 + 4 * index + 3;
    credit_offset = 4 + index % 3;
    links = 1 + (index / 3) % 3;
    link_offset = credit_offset + index / 9;
    at_edge(scan - 400);
    link_many(queue_id, 2, now_low() - 20, 9);

    // Links from S - link_offset on, the credit at S - credit_offset
    last = model.max2(scan - link_offset + links - 1, scan - credit_offset);
    for (longint e = scan - link_offset; e <= last; e++) begin
      at_edge(e);
      if (e - (scan - link_offset) < links) begin
        if (link_fifo.size() > (link_taken ? 1 : 0)) model.fail($sformatf("link port busy at edge %0d", e));
        void'(link_chunk(empty_queues[e - (scan - link_offset)], now_high(), YOUNG_CLASS));
      end
      if (e == scan - credit_offset) begin
        if (credit_fifo.size() > 0) model.fail($sformatf("credit port busy at edge %0d", e));
        credit(queue_id, 1);
      end
    end
    model.forbid_flush(queue_id, scan + 1000,
                       $sformatf("queue read at S = %0d flushed, though credited at S - %0d beside %0d %0s into empty queues from S - %0d",
                                 scan, credit_offset, links, links > 1 ? "links" : "link", link_offset));
    at_edge(scan + 8);
    if (model.credit_cycles[queue_id].size() == 0 || model.credit_cycles[queue_id][$] != scan - credit_offset)
      model.fail($sformatf("credit to queue %0d not transferred at edge %0d", queue_id, scan - credit_offset));
    for (int b = 0; b < links; b++)
      if (model.records[empty_queues[b]].size() == 0
          || model.records[empty_queues[b]][$].link_cycle != scan - link_offset + b)
        model.fail($sformatf("link to queue %0d not transferred at edge %0d", empty_queues[b], scan - link_offset + b));
    at_edge(scan + 1000);
    if (returns_between(queue_id, scan, scan + 1000) != 0)
      model.fail($sformatf("queue %0d read at S = %0d: flushed from edge %0d, though credited at S - %0d", queue_id, scan,
                           first_return(queue_id, scan, scan + 1000), credit_offset));
  endtask

  // A flush that starts while dequeues of and links to six other queues of the slice keep QA busy.
  // The queue itself is dequeued at S + 1 or S + 2 and a chunk is linked to it one edge later. Where
  // the dequeue finds the flush begun (FLUSHING), the link comes after the start, so the flush takes
  // the three chunks of its snapshot and the linked chunk stays in the queue.
  int start_load_flushing;

  task automatic start_load_cases();
    longint base;
    start_load_flushing = 0;
    for (int round = 0; round < 4; round++) begin
      aging_setup('h5000 + 'h1000 * round, 9, 1100, 700, 1200, base);
      trial_next = 0;
      for (int s = 0; s < SLICES; s++)
        fork
          begin
            int index;
            index = trial_next;
            trial_next++;
            start_load_trial(index, round, base + 8 * (12 * index + 2));
          end
        join_none
      wait fork;
      for (int s = 0; s < SLICES; s++) set_aging(s, 0);
      drain(2000);
    end
    $display("BENCH INFO walk starts under table load: %0d dequeues found the flush begun", start_load_flushing);
  endtask

  task automatic start_load_trial(int slice, int round, longint scan);
    int queue_id;
    int others[6];
    int lead;
    int deq_offset;
    int late_chunk;
    longint accept;
    longint late_link;
    longint last;
    int count;
    queue_id = slice * 128 + 12 * slice + 2;
    for (int j = 0; j < 6; j++) others[j] = slice * 128 + (12 * slice + 42 + j) % 128;
    lead = (slice + round) % 5 - 2;
    deq_offset = 1 + (slice + round) % 2;
    late_chunk = -1;
    at_edge(scan - 600);
    link_many(queue_id, 3, now_low() - 20, 9);
    for (int j = 0; j < 6; j++) link_many(others[j], 3, now_high(), YOUNG_CLASS);

    // Table load from S + lead, the dequeue at S + deq_offset and the link one edge later
    last = model.max2(scan + lead + 9, scan + deq_offset + 1);
    for (longint e = scan + model.min2(lead, deq_offset); e <= last; e++) begin
      at_edge(e);
      if (e >= scan + lead && e <= scan + lead + 9) begin
        if ((e - scan - lead) % 2 == 1) dequeue(others[(e - scan - lead) % 6]);
        else void'(link_chunk(others[(e - scan - lead) % 6], now_high(), YOUNG_CLASS));
      end
      if (e == scan + deq_offset) dequeue(queue_id);
      if (e == scan + deq_offset + 1) late_chunk = link_chunk(queue_id, now_high(), YOUNG_CLASS);
    end
    at_edge(scan + 300);

    accept = deq_accepts[queue_id].size() > 0 ? deq_accepts[queue_id][$] : -1;
    late_link = -1;
    foreach (model.records[queue_id][i])
      if (model.records[queue_id][i].chunk == late_chunk) late_link = model.records[queue_id][i].link_cycle;
    if (accept < scan || last_desc_cycle[queue_id] < accept || late_link < 0) begin
      model.fail($sformatf("queue %0d read at S = %0d: dequeue or late link missing", queue_id, scan));
      return;
    end
    if (last_desc[queue_id][53:52] != STATUS_FLUSHING || late_link <= accept) return;
    start_load_flushing++;
    count = drop_history[queue_id].size() > 0 ? drop_history[queue_id][$][31:22] : 0;
    if (count != 3 || model.owner[late_chunk] == null || model.owner[late_chunk].queue_id != queue_id)
      model.fail($sformatf("queue %0d read at S = %0d: dequeue at edge %0d got FLUSHING, yet the chunk linked at edge %0d %0s (flush of %0d, snapshot 3)",
                           queue_id, scan, accept, late_link,
                           model.owner[late_chunk] == null ? "was returned by the flush" : "stayed", count));
  endtask

  // Time base loads that jump the count 0x1000 to 0x1FFF ahead, forty of them at random moments.
  // Every queue holds a chunk past its age limit with a window of 0x800, and each load sets the last
  // credit time of every queue to the new count, so no queue may be flushed.
  task automatic load_jump_cases();
    int count;
    set_time_base(900, 'h1000);
    count = 'h1000;
    for (int s = 0; s < SLICES; s++) begin
      set_class(s, 13, 0, 'h800);
      set_aging(s, 1);
    end
    for (int q = 0; q < QUEUES; q++) void'(link_chunk(q, now_low() - 20, 13));
    wait_links();
    for (int q = 0; q < QUEUES; q++) model.forbid_flush(q, cycle + 30000, "queue flushed after a time base load, which sets every queue's last credit time");
    for (int k = 0; k < 40; k++) begin
      count = (count + 'h1000 + $urandom_range('hFFF)) & 'hFFFF;
      ring_write(8, 1, count);
      clock_cycles($urandom_range(400, 50));
    end
    clock_cycles(1200);
    for (int s = 0; s < SLICES; s++) set_aging(s, 0);
  endtask

  // A link at a chosen edge, on a link port that holds nothing else
  task automatic link_at(int queue_id, int chunk, int timestamp, int class_id, longint target);
    at_edge(target);
    if (link_fifo.size() > (link_taken ? 1 : 0))
      model.fail($sformatf("link port busy at edge %0d, queue %0d", target, queue_id));
    reserved[chunk] = 1;
    link_fifo.push_back(make_link(queue_id, chunk, timestamp & 'hFFFF, class_id, 0));
    @(negedge clk);
    if (model.records[queue_id].size() == 0 || model.records[queue_id][$].chunk != chunk
        || model.records[queue_id][$].link_cycle != target)
      model.fail($sformatf("link of chunk %0d to queue %0d not transferred at edge %0d", chunk, queue_id, target));
  endtask

  // A walk's last chunk linked again at once. A queue holds one aged chunk X, which its walk returns
  // at r = S + 8. X is linked to another queue of the slice at r + 1 with Y behind it at r + 2, and
  // Z is linked to the walked queue at an edge from r - 3 to r + 6. The two links to the other
  // queue move one edge later where Z takes their edge.
  task automatic last_chunk_cases();
    longint base;
    int local_queue;
    int trials;
    string text;
    for (int s = 0; s < SLICES; s++) begin
      set_class(s, AGED_CLASS, 2, 2);
      set_aging(s, 1);
    end
    base = next_scan_edge(0, cycle + 600);
    last_chunk_links.delete();
    trials = 20;
    trial_queues.delete();
    trial_scans.delete();
    trial_offsets.delete();
    for (int i = 0; i < trials; i++) begin
      local_queue = 2 * i + 1;
      trial_queues.push_back((i % SLICES) * 128 + local_queue);
      trial_scans.push_back(base + 8 * local_queue);
      trial_offsets.push_back(i % 10 - 3);
    end
    trial_next = 0;
    for (int i = 0; i < trials; i++)
      fork
        begin
          int index;
          index = trial_next;
          trial_next++;
          last_chunk_trial(trial_queues[index], trial_queues[index] + 64, trial_scans[index], trial_offsets[index]);
        end
      join_none
    wait fork;
    text = "";
    for (int offset = -3; offset <= 6; offset++)
      if (last_chunk_links.exists(offset)) text = {text, $sformatf(" %0s:%0d", edge_text(offset + 8), last_chunk_links[offset])};
    $display("BENCH INFO last chunk linked again, edges of the link to the walked queue and trials:%0s", text);
  endtask

  task automatic last_chunk_trial(int queue_id, int other_queue, longint scan, int offset);
    int slice;
    int walked_chunk;
    int second_chunk;
    int late_chunk;
    int stamps[3];
    longint returned_at;
    longint first;
    int first_walked;
    int first_other;
    int first_drop;
    logic [63:0] data;
    logic [31:0] report;

    slice = queue_id >> 7;
    returned_at = scan + 8;
    first_walked = desc_history[queue_id].size();
    first_other = desc_history[other_queue].size();
    first_drop = drop_history[queue_id].size();
    at_edge(scan - 480);
    walked_chunk = link_chunk(queue_id, now_low() - 20, AGED_CLASS);
    while (model.owner[walked_chunk] == null && cycle < scan - 400) @(negedge clk);
    reserved[walked_chunk] = 1;
    second_chunk = take_chunk(slice);
    late_chunk = take_chunk(slice);
    stamps[0] = now_high() - 1;
    stamps[1] = now_high() - 2;
    stamps[2] = now_high() - 3;

    // Links around the return of X. Y and Z take classes of their own, so that each descriptor shows
    // which bank entry or QB row its timestamp and class came from.
    if (offset <= 1) link_at(queue_id, late_chunk, stamps[2], 13, returned_at + offset);
    at_edge(returned_at + 1 + ((offset == 1) ? 1 : 0));
    if (model.owner[walked_chunk] != null || return_cycles[queue_id].size() == 0
        || return_cycles[queue_id][$] != returned_at) begin
      model.fail($sformatf("%0s: chunk %0d not returned at r = S + 8", trial_text(queue_id, scan, "link", offset + 8),
                           walked_chunk));
      return;
    end
    link_at(other_queue, walked_chunk, stamps[0], YOUNG_CLASS, returned_at + 1 + ((offset == 1) ? 1 : 0));
    if (offset == 2) link_at(queue_id, late_chunk, stamps[2], 13, returned_at + 2);
    link_at(other_queue, second_chunk, stamps[1], 10, returned_at + 2 + ((offset == 1 || offset == 2) ? 1 : 0));
    if (offset >= 3) link_at(queue_id, late_chunk, stamps[2], 13, returned_at + offset);
    last_chunk_links[offset]++;

    at_edge(scan + 40);
    dequeue(other_queue);
    dequeue(other_queue);
    dequeue(queue_id);
    at_edge(scan + 120);

    // One flush of X alone, reported once
    first = first_return(queue_id, scan, scan + 119);
    if (returns_between(queue_id, scan, scan + 119) != 1 || first != returned_at)
      model.fail($sformatf("%0s: %0d chunks returned, first at edge %0d, expected X alone at S + 8",
                           trial_text(queue_id, scan, "link", offset + 8), returns_between(queue_id, scan, scan + 119), first));
    if (drop_history[queue_id].size() != first_drop + 1)
      model.fail($sformatf("%0s: %0d drop reports, expected one", trial_text(queue_id, scan, "link", offset + 8),
                           drop_history[queue_id].size() - first_drop));
    else begin
      report = drop_history[queue_id][first_drop];
      if (report[9:0] != queue_id || report[21:10] != walked_chunk || report[31:22] != 1)
        model.fail($sformatf("%0s: drop report 0x%08h, expected queue %0d chunk %0d count 1",
                             trial_text(queue_id, scan, "link", offset + 8), report, queue_id, walked_chunk));
    end

    // X then Y from the other queue, Z from the walked one
    if (desc_history[other_queue].size() != first_other + 2 || desc_history[queue_id].size() != first_walked + 1) begin
      model.fail($sformatf("%0s: descriptors missing", trial_text(queue_id, scan, "link", offset + 8)));
      return;
    end
    data = desc_history[other_queue][first_other];
    if (data[53:52] != STATUS_OK || data[11:0] != walked_chunk || data[51:42] != 1 || data[62:54] != second_chunk[8:0]
        || data[37:22] != stamps[0][15:0] || data[41:38] != YOUNG_CLASS)
      model.fail($sformatf("%0s: first descriptor of queue %0d 0x%016h, expected chunk %0d count 1 next %0d",
                           trial_text(queue_id, scan, "link", offset + 8), other_queue, data, walked_chunk, second_chunk[8:0]));
    data = desc_history[other_queue][first_other + 1];
    if (data[53:52] != STATUS_OK || data[11:0] != second_chunk || data[51:42] != 0 || data[37:22] != stamps[1][15:0]
        || data[41:38] != 10)
      model.fail($sformatf("%0s: second descriptor of queue %0d 0x%016h, expected chunk %0d with its timestamp and class",
                           trial_text(queue_id, scan, "link", offset + 8), other_queue, data, second_chunk));
    data = desc_history[queue_id][first_walked];
    if (data[53:52] != STATUS_OK || data[11:0] != late_chunk || data[51:42] != 0 || data[37:22] != stamps[2][15:0]
        || data[41:38] != 13)
      model.fail($sformatf("%0s: descriptor 0x%016h, expected chunk %0d count 0",
                           trial_text(queue_id, scan, "link", offset + 8), data, late_chunk));
  endtask

  // Credits at each edge around the scanner's read of an eligible queue
  task automatic test_scan_window();
    start_up();
    schedule_trials(1);
    drain(3000);
    credit_sweep();
    drain(2000);
    model.final_check(1);
  endtask

  // Every queue gets one chunk past its age limit, linked 600 edges before the scanner's read at S
  // and credited at the edge after the link, so that the credit meets the link's QB head write.
  // The last credit before that lies over 1,000 units back, beyond the window. The read at S must
  // therefore find the queue aged but not starved, and a dequeue from S + 300 on must get the chunk
  // with the aged bit set. Links and credits take one edge each, dequeues seven edges in eight.
  task automatic credit_sweep();
    longint base;
    longint first;
    int queue_id;
    int chunk;
    int index;
    int dequeued;
    int misses;
    int chunks[QUEUES];
    int first_desc[QUEUES];
    longint dequeue_edge[QUEUES];
    logic [63:0] data;

    aging_setup('h3000, 8, 1000, 700, 1700, base);
    first = base - 600;
    foreach (first_desc[q]) first_desc[q] = desc_history[q].size();

    // The queue of link edge first + i is local queue i / 8 of slice i % 8. A dequeue reads QB two
    // edges after its transfer, so it keeps off the edges two before a scanner read.
    dequeued = 0;
    for (longint target = first; dequeued < QUEUES; target++) begin
      at_edge(target);
      index = target - 1 - first;
      if (index >= 0 && index < QUEUES) credit((index % 8) * 128 + index / 8, 1);
      index = target - first;
      if (index < QUEUES) begin
        queue_id = (index % 8) * 128 + index / 8;
        chunk = take_chunk(index % 8);
        chunks[queue_id] = chunk;
        link_fifo.push_back(make_link(queue_id, chunk, now_low() - 20, 8, 0));
      end
      if (target >= first + 900 && (target + 2 - base) % 8 != 0) begin
        queue_id = (dequeued % 8) * 128 + dequeued / 8;
        dequeue(queue_id);
        dequeue_edge[queue_id] = target;
        dequeued++;
      end
    end
    wait_dequeues();

    misses = 0;
    for (int i = 0; i < QUEUES; i++) begin
      queue_id = (i % 8) * 128 + i / 8;
      if (model.records[queue_id].size() == 0 || model.records[queue_id][$].link_cycle != first + i
          || model.credit_cycles[queue_id].size() == 0 || model.credit_cycles[queue_id][$] != first + i + 1
          || deq_accepts[queue_id].size() == 0 || deq_accepts[queue_id][$] != dequeue_edge[queue_id]) begin
        misses++;
        if (misses <= 5) model.fail($sformatf("credit sweep: link, credit or dequeue of queue %0d off its edge", queue_id));
        continue;
      end
      if (desc_history[queue_id].size() != first_desc[queue_id] + 1) begin
        misses++;
        if (misses <= 5)
          model.fail($sformatf("credit sweep: %0d descriptors for queue %0d, expected one",
                               desc_history[queue_id].size() - first_desc[queue_id], queue_id));
        continue;
      end
      data = desc_history[queue_id][first_desc[queue_id]];
      if (data[53:52] != STATUS_OK || data[11:0] != chunks[queue_id] || !data[63]) begin
        misses++;
        if (misses <= 5)
          model.fail($sformatf({"credit sweep: queue %0d credited at edge %0d and read at S = %0d gave 0x%016h, ",
                                "expected chunk %0d with the aged bit"},
                               queue_id, first + i + 1, base + 8 * (i / 8), data, chunks[queue_id]));
      end
    end
    $display("BENCH INFO credit sweep: %0d queues read from S = %0d, dequeued up to S + %0d, %0d off", QUEUES, base,
             dequeue_edge[QUEUES - 1] - (base + 8 * 127), misses);
    if (misses > 5) model.fail($sformatf("credit sweep: %0d queues off in all", misses));
  endtask

  // Same-entry collisions, dequeue against flush start, a dequeue every cycle, and the list cases
  // found by the protocol models
  task automatic test_directed_b();
    int queue_id;
    int flushed_queue;
    longint storm_start;
    int flushing_before;

    start_up();
    set_time_base(2, 'h1000);

    // A link writing the old tail's entry while a dequeue reads it, at each relative cycle
    for (int d = -3; d <= 3; d++) begin
      for (int depth = 1; depth <= 2; depth++) begin
        queue_id = (d + 3) * 2 + depth;
        link_many(queue_id, depth, now_high(), depth);
        wait_links();
        clock_cycles(6);
        for (int step = (d < 0) ? d : 0; step <= ((d > depth - 1) ? d : depth - 1); step++) begin
          if (step == d) void'(link_chunk(queue_id, now_high(), 5));
          if (step == 0) dequeue(queue_id);
          if (step == 1 && depth == 2) dequeue(queue_id);
          @(negedge clk);
        end
        wait_links();
        wait_dequeues();
        for (int i = model.present_count(queue_id); i > 0; i--) dequeue(queue_id);
        wait_dequeues();
      end
    end

    // Dequeues of queues that the scanner flushes, at varied spacing, long enough to span a scanner pass
    for (int s = 1; s < 5; s++) begin
      set_class(s, 3, 1, 1);
      set_aging(s, 1);
    end
    for (int round = 0; round < 3; round++) begin
      for (int s = 1; s < 5; s++) begin
        automatic int queue_number = s * 128 + 20 + round;
        automatic int spacing = 9 + (s * 3 + round) % 9;
        fork
          flush_race(queue_number, spacing);
        join_none
      end
      wait fork;
    end

    // A dequeue every cycle to one slice, with links and a flush pending there
    for (int k = 0; k < 8; k++) link_many(5 * 128 + k, 8, now_high(), 0);
    flushed_queue = 5 * 128 + 100;
    set_class(5, 4, 1, 1);
    link_many(flushed_queue, 20, now_low() - 20, 4);
    wait_links();
    link_stall_max = 0;
    storm_start = cycle;
    set_aging(5, 1);
    model.expect_flush(flushed_queue, cycle + 4600, "flush pending under a dequeue every cycle");
    while ((model.last_flush[flushed_queue] == null || cycle < storm_start + 1500) && cycle < storm_start + 4800) begin
      @(negedge clk);
      if (deq_fifo.size() < 2) dequeue(5 * 128 + $urandom_range(7));
      if (link_fifo.size() < 2) void'(link_chunk(5 * 128 + $urandom_range(7), now_high(), 0));
    end
    $display("BENCH INFO dequeue storm: longest link stall %0d cycles, flush seen at cycle %0d of the storm",
             link_stall_max, (model.last_flush[flushed_queue] != null) ? model.last_flush[flushed_queue].first_seen - storm_start : -1);
    if (link_stall_max > 1000) model.fail($sformatf("link_ready stayed low %0d cycles under a dequeue storm", link_stall_max));
    set_aging(5, 0);
    drain(6000);
    link_storms();

    // Cases of the protocol models' counterexamples
    overtake_cases();
    decision_cases();
    drain(4000);
    relink_case(6 * 128 + 30, 20);
    relink_case(7 * 128 + 90, 512);
    drain(4000);
    model.final_check(1);
  endtask

  // Links to one slice against a dequeue offered there in every cycle, slice by slice. The dequeues
  // take four queues in turn, so none waits for another and each asks for QA, and the links go to
  // four other queues. The linker must still win QA at least once in four cycles.
  task automatic link_storms();
    int base;
    int turn;
    int links;
    int dequeues;
    int queue_id;
    longint start;
    longint stop;
    for (int s = 0; s < SLICES; s++) begin
      base = s * 128 + 40;
      for (int k = 0; k < 4; k++) link_many(base + k, 40, now_high(), 0);
      wait_links();
      clock_cycles(10);
      turn = 0;
      start = cycle + 20;
      stop = start + 120;
      while (cycle < stop) begin
        if (deq_fifo.size() < 2) begin
          dequeue(base + turn % 4);
          turn++;
        end
        if (link_fifo.size() < 2) void'(link_chunk(base + 8 + turn % 4, now_high(), 0));
        @(negedge clk);
      end
      links = 0;
      dequeues = 0;
      for (int k = 0; k < 4; k++) begin
        foreach (model.records[base + 8 + k][i])
          if (model.records[base + 8 + k][i].link_cycle > start && model.records[base + 8 + k][i].link_cycle <= stop) links++;
        foreach (deq_accepts[base + k][i])
          if (deq_accepts[base + k][i] > start && deq_accepts[base + k][i] <= stop) dequeues++;
      end
      $display("BENCH INFO links against dequeues to slice %0d: %0d links and %0d dequeues in 120 cycles", s, links, dequeues);
      if (dequeues < 80) model.fail($sformatf("only %0d dequeues to slice %0d in 120 cycles of its link storm", dequeues, s));
      if (links < 28) model.fail($sformatf("only %0d links to slice %0d in 120 cycles against a dequeue every cycle", links, s));
      wait_links();
      for (int k = 0; k < 12; k++) begin
        queue_id = base + k;
        for (int i = model.present_count(queue_id) - model.outstanding_for(queue_id); i > 0; i--) dequeue(queue_id);
      end
      wait_dequeues();
    end
  endtask

  task automatic flush_race(int queue_id, int spacing);
    longint started;
    link_many(queue_id, 100, now_low() - 20, 3);
    started = cycle;
    while ((model.present_count(queue_id) > 0 || model.open_flush[queue_id] != null
            || link_fifo.size() > 0) && cycle < started + 3000) begin
      dequeue(queue_id);
      clock_cycles(spacing);
    end
  endtask

  // A dequeue right behind a link to its empty queue. The link transfers at edge t together with a
  // dequeue of another queue of the slice, further dequeues of that queue follow at t + 1 on, and the
  // dequeue of the linked queue comes right after them. It must get the linked chunk.
  task automatic overtake_cases();
    int slice;
    int linked_queue;
    int other_queue;
    int other_chunks;
    int chunk;
    int first_other;
    int first_linked;
    longint start;
    logic [63:0] data;
    for (int between = 0; between < 4; between++)
      for (int full = 0; full < 2; full++) begin
        slice = 2 * between + full;
        linked_queue = slice * 128 + 33 + 17 * between + 2 * full;
        other_queue = slice * 128 + 104 - 3 * between;
        other_chunks = full ? between + 1 : 1;
        link_many(other_queue, other_chunks, now_high(), YOUNG_CLASS);
        wait_links();
        clock_cycles(8);
        first_other = desc_history[other_queue].size();
        first_linked = desc_history[linked_queue].size();
        start = cycle + 2;
        at_edge(start);
        chunk = link_chunk(linked_queue, now_high(), YOUNG_CLASS);
        for (int i = 0; i <= between; i++) dequeue(other_queue);
        dequeue(linked_queue);
        wait_links();
        wait_dequeues();

        // Transfers at the planned edges
        if (model.records[linked_queue].size() == 0 || model.records[linked_queue][$].link_cycle != start)
          model.fail($sformatf("overtake case of queue %0d: link not transferred at edge %0d", linked_queue, start));
        if (deq_accepts[linked_queue].size() == 0 || deq_accepts[linked_queue][$] != start + between + 1)
          model.fail($sformatf("overtake case of queue %0d: dequeue not transferred at edge %0d", linked_queue,
                               start + between + 1));
        for (int i = 0; i <= between; i++)
          if (deq_accepts[other_queue][deq_accepts[other_queue].size() - 1 - between + i] != start + i)
            model.fail($sformatf("overtake case of queue %0d: dequeue %0d of queue %0d not transferred at edge %0d",
                                 linked_queue, i, other_queue, start + i));

        // The other queue gives its chunks in turn, then EMPTY
        if (desc_history[other_queue].size() != first_other + between + 1)
          model.fail($sformatf("overtake case of queue %0d: %0d descriptors for queue %0d, expected %0d", linked_queue,
                               desc_history[other_queue].size() - first_other, other_queue, between + 1));
        else
          for (int i = 0; i <= between; i++) begin
            data = desc_history[other_queue][first_other + i];
            if (i < other_chunks && (data[53:52] != STATUS_OK || data[51:42] != other_chunks - 1 - i))
              model.fail($sformatf("overtake case of queue %0d: dequeue %0d of queue %0d gave 0x%016h, expected OK, count %0d",
                                   linked_queue, i, other_queue, data, other_chunks - 1 - i));
            if (i >= other_chunks && data[53:52] != STATUS_EMPTY)
              model.fail($sformatf("overtake case of queue %0d: dequeue %0d of queue %0d gave 0x%016h, expected EMPTY",
                                   linked_queue, i, other_queue, data));
          end

        // The linked queue gives its chunk
        if (desc_history[linked_queue].size() != first_linked + 1)
          model.fail($sformatf("overtake case of queue %0d: no descriptor", linked_queue));
        else begin
          data = desc_history[linked_queue][first_linked];
          if (data[53:52] != STATUS_OK || data[11:0] != chunk || data[51:42] != 0 || data[62:54] != 0)
            model.fail($sformatf({"overtake case of queue %0d: link at edge %0d, dequeue at %0d after %0d of queue %0d ",
                                  "gave 0x%016h (status %0d), expected OK chunk %0d count 0"},
                                 linked_queue, start, start + between + 1, between + 1, other_queue, data, data[53:52], chunk));
        end
      end
    $display("BENCH INFO overtake cases: 8 dequeues right behind a link to their empty queue");
  endtask

  // Scan decisions against a dequeue of the judged queue. Each queue holds an old chunk X of
  // AGED_CLASS and two young chunks Y and Z behind it, and is aged and starved when the scanner reads
  // it at S. One dequeue transfers at an edge from S - 6 to S + 4, two trials for each edge and two
  // more at S - 4, whose QA write lands in the cycle of the scanner's read. Trial queues of one slice
  // are read 256 edges apart, and those of all slices 16 apart, so no other dequeue of the slice
  // meets the read.
  task automatic decision_cases();
    longint base;
    int local_queue;
    int slice;
    for (int s = 0; s < SLICES; s++) begin
      set_class(s, AGED_CLASS, 2, 2);
      set_aging(s, 1);
    end
    base = next_scan_edge(0, cycle + 600);
    trial_queues.delete();
    trial_scans.delete();
    trial_offsets.delete();
    for (int i = 0; i < 11; i++) begin
      decision_trials[i] = 0;
      decision_flushed[i] = 0;
      decision_aged[i] = 0;
    end
    for (int i = 0; i < 24; i++) begin
      slice = i % SLICES;
      local_queue = 32 * (i / SLICES) + 2 * slice + 1;
      trial_queues.push_back(slice * 128 + local_queue);
      trial_scans.push_back(base + 8 * local_queue);
      trial_offsets.push_back((i < 22) ? i % 11 - 6 : -4);
    end
    trial_next = 0;
    for (int i = 0; i < trial_queues.size(); i++)
      fork
        begin
          int index;
          index = trial_next;
          trial_next++;
          decision_trial(trial_queues[index], trial_scans[index], trial_offsets[index]);
        end
      join_none
    wait fork;
    for (int i = 0; i < 11; i++)
      $display("BENCH INFO dequeue at %0s: %0d trials, %0d flushed, %0d gave X with the aged bit",
               edge_text(i - 6), decision_trials[i], decision_flushed[i], decision_aged[i]);
  endtask

  // Whichever reads the queue first goes first. The dequeue reads QA at its edge + 2 and the walk
  // starts at S + 3, with the dequeue first on the QA port, so a dequeue at S + 1 or earlier gets X
  // and one at S + 2 or later gets FLUSHING. After a dequeue that got X the head is young, so the
  // queue is never flushed, and the dequeues at S + 37 and S + 1124 get Y and Z with the aged bit
  // clear. A dequeue whose reads come no later than S cannot see the judgement, so X's aged bit is
  // clear too. After FLUSHING, the flush returns X, Y and Z and reports them once.
  task automatic decision_trial(int queue_id, longint scan, int offset);
    int chunks[3];
    int first_desc;
    int first_drop;
    int returned;
    bit walked;
    logic [63:0] data;
    logic [31:0] report;

    walked = (offset >= 2);
    first_desc = desc_history[queue_id].size();
    first_drop = drop_history[queue_id].size();
    at_edge(scan - 480);
    chunks[0] = link_chunk(queue_id, now_low() - 20, AGED_CLASS);
    chunks[1] = link_chunk(queue_id, now_high(), YOUNG_CLASS);
    chunks[2] = link_chunk(queue_id, now_high(), YOUNG_CLASS);
    at_edge(scan + offset);
    if (deq_fifo.size() > (deq_taken ? 1 : 0)) model.fail($sformatf("dequeue port busy at edge %0d", scan + offset));
    dequeue(queue_id);
    @(negedge clk);
    if (deq_accepts[queue_id].size() == 0 || deq_accepts[queue_id][$] != scan + offset)
      model.fail($sformatf("%0s: dequeue not transferred there", trial_text(queue_id, scan, "dequeue", offset)));
    if (model.records[queue_id].size() < 3 || model.records[queue_id][$].link_cycle > scan - 100)
      model.fail($sformatf("%0s: chunks not linked by S - 100", trial_text(queue_id, scan, "dequeue", offset)));
    at_edge(scan + 37);
    dequeue(queue_id);
    at_edge(scan + 1124);
    dequeue(queue_id);
    at_edge(scan + 1160);

    returned = returns_between(queue_id, scan - 480, scan + 1159);
    decision_trials[offset + 6]++;
    if (returned > 0) decision_flushed[offset + 6]++;
    if (desc_history[queue_id].size() != first_desc + 3) begin
      model.fail($sformatf("%0s: %0d descriptors, expected 3", trial_text(queue_id, scan, "dequeue", offset),
                           desc_history[queue_id].size() - first_desc));
      return;
    end
    data = desc_history[queue_id][first_desc];
    if (data[53:52] == STATUS_OK && data[63]) decision_aged[offset + 6]++;

    if (!walked) begin
      if (data[53:52] != STATUS_OK || data[11:0] != chunks[0] || data[51:42] != 2 || data[62:54] != chunks[1][8:0])
        model.fail($sformatf("%0s: descriptor 0x%016h (status %0d), expected OK with X = chunk %0d, count 2",
                             trial_text(queue_id, scan, "dequeue", offset), data, data[53:52], chunks[0]));
      else if (offset <= -2 && data[63])
        model.fail($sformatf("%0s: X's descriptor has the aged bit set before the scanner's judgement",
                             trial_text(queue_id, scan, "dequeue", offset)));
      for (int i = 1; i < 3; i++) begin
        data = desc_history[queue_id][first_desc + i];
        if (data[53:52] != STATUS_OK || data[11:0] != chunks[i] || data[51:42] != 2 - i || data[63])
          model.fail($sformatf("%0s: descriptor %0d 0x%016h, expected OK with chunk %0d, count %0d and the aged bit clear",
                               trial_text(queue_id, scan, "dequeue", offset), i, data, chunks[i], 2 - i));
      end
      if (returned != 0)
        model.fail($sformatf("%0s: queue flushed from edge %0d after the dequeue changed its head",
                             trial_text(queue_id, scan, "dequeue", offset), first_return(queue_id, scan - 480, scan + 1159)));
      if (drop_history[queue_id].size() != first_drop)
        model.fail($sformatf("%0s: drop report 0x%08h for the queue", trial_text(queue_id, scan, "dequeue", offset),
                             drop_history[queue_id][first_drop]));
    end
    else begin
      if (data[53:52] != STATUS_FLUSHING)
        model.fail($sformatf("%0s: descriptor 0x%016h (status %0d), expected FLUSHING after the walk started at S + 3",
                             trial_text(queue_id, scan, "dequeue", offset), data, data[53:52]));
      for (int i = 1; i < 3; i++)
        if (desc_history[queue_id][first_desc + i][53:52] != STATUS_EMPTY)
          model.fail($sformatf("%0s: descriptor %0d 0x%016h, expected EMPTY after the flush",
                               trial_text(queue_id, scan, "dequeue", offset), i, desc_history[queue_id][first_desc + i]));
      if (returned != 3)
        model.fail($sformatf("%0s: %0d chunks returned, expected X, Y and Z", trial_text(queue_id, scan, "dequeue", offset),
                             returned));
      if (drop_history[queue_id].size() != first_drop + 1)
        model.fail($sformatf("%0s: %0d drop reports, expected one", trial_text(queue_id, scan, "dequeue", offset),
                             drop_history[queue_id].size() - first_drop));
      else begin
        report = drop_history[queue_id][first_drop];
        if (report[9:0] != queue_id || report[21:10] != chunks[0] || report[31:22] != 3)
          model.fail($sformatf("%0s: drop report 0x%08h, expected chunk %0d count 3",
                               trial_text(queue_id, scan, "dequeue", offset), report, chunks[0]));
      end
    end
  endtask

  // A flush whose returned chunks are linked back to the same queue at the edge after their return.
  // QA then counts the walked and the relinked chunks together until the walk's end writes, up to
  // about twice the slice's chunks for a flush of all 512. The walk must return exactly its
  // snapshot, and the queue must then hold the relinked chunks in the order of their return.
  task automatic relink_case(int queue_id, int chunks);
    longint scan;
    longint started;
    int earlier;
    int first_desc;
    int first_drop;
    int returned;
    int mismatches;
    logic [31:0] report;
    logic [63:0] data;

    scan = next_scan_edge(queue_id % 128, cycle + chunks + 250);
    at_edge(scan - chunks - 150);
    earlier = model.records[queue_id].size();
    first_desc = desc_history[queue_id].size();
    first_drop = drop_history[queue_id].size();
    void'(link_chunk(queue_id, now_low() - 20, AGED_CLASS));
    link_many(queue_id, chunks - 1, now_high(), YOUNG_CLASS);
    wait_links();
    if (cycle > scan - 20) model.fail($sformatf("relink case of queue %0d: links ended at cycle %0d, too close to S = %0d",
                                                queue_id, cycle, scan));
    relink_class = 10;
    relinked[queue_id] = 1;
    started = cycle;
    while ((returns_between(queue_id, scan, cycle) < chunks || model.open_flush[queue_id] != null)
           && cycle < started + 4 * chunks + 400) @(negedge clk);
    relinked.delete(queue_id);
    wait_links();
    clock_cycles(20);

    // The snapshot alone, reported once
    returned = returns_between(queue_id, scan, cycle);
    if (returned != chunks || first_return(queue_id, scan, cycle) != scan + 8)
      model.fail($sformatf("relink case of queue %0d read at S = %0d: %0d chunks returned from edge %0d, expected %0d from S + 8",
                           queue_id, scan, returned, first_return(queue_id, scan, cycle), chunks));
    if (drop_history[queue_id].size() != first_drop + 1)
      model.fail($sformatf("relink case of queue %0d: %0d drop reports, expected one", queue_id,
                           drop_history[queue_id].size() - first_drop));
    else begin
      report = drop_history[queue_id][first_drop];
      if (report[9:0] != queue_id || report[21:10] != model.records[queue_id][earlier].chunk || report[31:22] != chunks)
        model.fail($sformatf("relink case of queue %0d: drop report 0x%08h, expected chunk %0d count %0d", queue_id, report,
                             model.records[queue_id][earlier].chunk, chunks));
    end

    // Relinked in the order of return, which is list order
    if (model.records[queue_id].size() != earlier + 2 * chunks)
      model.fail($sformatf("relink case of queue %0d: %0d chunks relinked, expected %0d", queue_id,
                           model.records[queue_id].size() - earlier - chunks, chunks));
    else begin
      mismatches = 0;
      for (int k = 0; k < chunks; k++)
        if (model.records[queue_id][earlier + chunks + k].chunk != model.records[queue_id][earlier + k].chunk) mismatches++;
      if (mismatches > 0) model.fail($sformatf("relink case of queue %0d: %0d chunks relinked out of list order", queue_id, mismatches));
    end

    // The relinked chunks leave by dequeue, in order, with their counts
    for (int k = 0; k < chunks; k++) dequeue(queue_id);
    wait_dequeues();
    mismatches = 0;
    if (desc_history[queue_id].size() != first_desc + chunks)
      model.fail($sformatf("relink case of queue %0d: %0d descriptors, expected %0d", queue_id,
                           desc_history[queue_id].size() - first_desc, chunks));
    else if (model.records[queue_id].size() == earlier + 2 * chunks)
      for (int k = 0; k < chunks; k++) begin
        data = desc_history[queue_id][first_desc + k];
        if (data[53:52] != STATUS_OK || data[11:0] != model.records[queue_id][earlier + chunks + k].chunk
            || data[51:42] != chunks - 1 - k) begin
          mismatches++;
          if (mismatches <= 3)
            model.fail($sformatf("relink case of queue %0d: dequeue %0d gave 0x%016h, expected OK chunk %0d count %0d",
                                 queue_id, k, data, model.records[queue_id][earlier + chunks + k].chunk, chunks - 1 - k));
        end
      end
    $display("BENCH INFO relink case of queue %0d: %0d chunks walked from S = %0d and linked again, %0d descriptors off",
             queue_id, chunks, scan, mismatches);
  endtask

  // Waiting entries removed by a dequeue and a credit, timestamps ahead of our count,
  // starvation judged by the current head's class, and a credit age that wraps while empty
  task automatic test_directed_c();
    longint load_cycle;
    int walked;
    int taken;
    int credited;
    int entries;
    longint request;
    int wrapped;
    int ahead[4];
    int b1;
    int b2;
    longint t0;

    start_up();
    set_time_base(1, 'h4000);
    load_cycle = cycle;
    wrapped = 0 * 128 + 100;
    set_class(0, 12, 3, 'h7FFE);
    set_aging(0, 1);

    // A waiting queue leaves the list on a dequeue and on a credit
    walked = 5 * 128 + 0;
    taken = 5 * 128 + 1;
    credited = 5 * 128 + 2;
    set_class(5, 5, 4, 4);
    set_class(5, 6, 300, 4);
    set_class(5, 7, 4, 60);
    receiver_hold = 1;
    credit_loop_on = 1;
    fork
      while (credit_loop_on) begin
        credit(taken, 1);
        credit(credited, 1);
        clock_cycles(2);
      end
    join_none
    link_many(walked, 150, now_low() - 20, 5);
    void'(link_chunk(taken, now_low() - 20, 5));
    void'(link_chunk(taken, now_high(), 6));
    link_many(credited, 2, now_low() - 20, 7);
    wait_links();
    set_aging(5, 1);
    while (model.open_flush[walked] == null && cycle < load_cycle + 3000) @(negedge clk);
    credit_loop_on = 0;
    clock_cycles(4);
    entries = 0;
    while (entries < 3 && cycle < load_cycle + 6000) begin
      list_entries(5, entries, request);
      if (model.trace_queue >= 0) $display("BENCH TRACE cycle %0d: slice 5 list entries %0d", cycle, entries);
    end
    if (entries < 3) model.fail("queues did not wait in the list behind a stalled walk");
    dequeue(taken);
    credit(credited, 1);
    model.forbid_flush(taken, cycle + 280, "fresh chunk flushed after a dequeue took the aged head of a waiting queue");
    model.forbid_flush(credited, cycle + 50, "queue flushed after a credit to its waiting entry");
    clock_cycles(8);
    list_entries(5, entries, request);
    if (entries != 1) model.fail($sformatf("list holds %0d entries after a dequeue and a credit to the waiting queues", entries));
    clock_cycles(20);
    receiver_hold = 0;

    // Timestamps ahead of our count read as age 0
    set_class(6, 8, 3, 0);
    set_aging(6, 1);
    ahead[0] = now_high() + 100;
    ahead[1] = now_low() - 1;
    ahead[2] = now_high() + 'h100;
    ahead[3] = now_high() + 'h80;
    for (int i = 0; i < 4; i++) begin
      void'(link_chunk(6 * 128 + i, ahead[i], 8));
      model.expect_flush(6 * 128 + i, cycle + 'h100 + 4500, "aged head with no credit was not flushed");
    end

    // Starvation follows the current head's class window
    set_class(7, 9, 2, 5);
    set_class(7, 10, 2, 300);
    set_class(7, 11, 1000, 5);
    b1 = 7 * 128 + 1;
    b2 = 7 * 128 + 2;
    void'(link_chunk(b1, now_low() - 20, 10));
    void'(link_chunk(b1, now_low() - 20, 9));
    void'(link_chunk(b2, now_low() - 20, 11));
    void'(link_chunk(b2, now_low() - 20, 10));
    wait_links();
    credit(b1, 1);
    credit(b2, 1);
    clock_cycles(2);
    t0 = cycle;
    set_aging(7, 1);
    clock_cycles(200);
    dequeue(b1);
    dequeue(b2);
    wait_dequeues();
    model.expect_flush(b1, cycle + 4500, "head with a short starvation window not flushed");
    model.forbid_flush(b2, t0 + 290, "starvation judged by the previous head's class window");

    // Wait for the other cases, then for the credit age of an empty queue to wrap
    while (cycle < t0 + 400) @(negedge clk);
    while (model.expectations.size() > 0) begin
      bit open;
      open = 0;
      foreach (model.expectations[i]) if (model.expectations[i].required && !model.expectations[i].satisfied) open = 1;
      if (!open) break;
      @(negedge clk);
    end
    drain(6000);
    while (cycle < load_cycle + 'h10000 + 'h200) @(negedge clk);
    void'(link_chunk(wrapped, now_low() - 10, 12));
    model.expect_flush(wrapped, cycle + 4300, "flush late after the credit age wrapped while the queue was empty");
    while (model.last_flush[wrapped] == null && cycle < load_cycle + 'h10000 + 'h200 + 4400) @(negedge clk);
    drain(2000);
    model.final_check(1);
  endtask

  // PORT TRACE
  // With +port_trace every rising clk edge prints each port as the monitors sample it there, so that
  // two RTL revisions can be compared cycle by cycle. Ring ports are sampled on the same edges.
  bit port_trace;
  longint trace_cycle;

  initial begin
    port_trace = $test$plusargs("port_trace");
    trace_cycle = 0;
  end

  always @(posedge clk) begin
    if (port_trace) begin
      $write("TRACE %0d rst_n=%h ring_rst_n=%h ring_clk=%h cell_in=%h cell_out=%h", trace_cycle, rst_n,
             ring_rst_n, ring_clk, cell_in, cell_out);
      $write(" link_valid=%h link_ready=%h link_data=%h", link_valid, link_ready, link_data);
      $write(" deq_req_valid=%h deq_req_ready=%h deq_req_queue=%h", deq_req_valid, deq_req_ready, deq_req_queue);
      $write(" deq_desc_valid=%h deq_desc_ready=%h deq_desc_data=%h", deq_desc_valid, deq_desc_ready, deq_desc_data);
      $write(" credit_valid=%h credit_data=%h", credit_valid, credit_data);
      $write(" ret_valid=%h ret_chunk=%h ret_credit=%h", ret_valid, ret_chunk, ret_credit);
      $write(" drop_valid=%h drop_ready=%h drop_data=%h", drop_valid, drop_ready, drop_data);
      $write(" ring_in_valid=%h ring_in_ready=%h ring_in_data=%h", ring_in_valid, ring_in_ready, ring_in_data);
      $write(" ring_out_valid=%h ring_out_ready=%h ring_out_data=%h", ring_out_valid, ring_out_ready, ring_out_data);
      $display(" scan_en=%h test_mode=%h scan_in=%h scan_out=%h", scan_en, test_mode, scan_in, scan_out);
    end
    trace_cycle++;
  end

endmodule
