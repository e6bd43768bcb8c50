// Age scanner: judges every queue in turn and puts aged, starved queues on the flush list.
module voq_scanner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,
  // QB read
  output logic        table_request,
  input  logic        table_issue,
  output logic [6:0]  scan_queue,
  input  logic        scan_occupied,
  input  logic [15:0] qb_credit_time,
  input  logic [15:0] qb_head_age,
  input  logic [3:0]  qb_head_class,
  input  logic [15:0] time_now,
  input  logic        time_load,
  // events that cancel a judgement in flight
  input  logic        credit_valid,
  input  logic [6:0]  credit_queue,
  input  logic        head_change,
  input  logic [6:0]  head_change_queue,
  input  logic        deq_head_valid,
  input  logic [6:0]  deq_head_queue,
  input  logic        deq_read_busy,
  input  logic [6:0]  deq_read_queue,
  // judgement
  output logic [6:0]  judge_queue,
  output logic [3:0]  judge_class,
  input  logic [14:0] age_limit,
  input  logic [14:0] starve_window,
  input  logic        pending_credit,     // pending-credit bit of scan_queue
  input  logic        aged,
  input  logic        old_credit,
  input  logic        aging_enable,
  input  logic        listed,
  input  logic        full,
  output logic        set_aged,
  output logic        set_old_credit,
  output logic        insert
);

  logic [2:0]  pace;
  logic        due;

  logic        read_valid;         // stage 1: QB read data
  logic [6:0]  read_queue;
  logic        read_occupied;
  logic        read_cancel;
  logic        read_pending;
  logic [15:0] age_difference;
  logic [15:0] starve_difference;

  logic        judge_valid;        // stage 2: limits and decision
  logic        judge_occupied;
  logic        judge_cancel;
  logic        judge_pending;
  logic [15:0] judge_age;
  logic [15:0] judge_starve;

  logic        cancel_at_read;
  logic        cancel_in_read;
  logic        cancel;
  logic        over_age;
  logic        old_starve;
  logic        over_window;

  // ISSUE
  // The scanner asks for QB once every eight cycles, which leaves runs of dequeues the port and saves
  // read power. With the three-loss rule a full pass still takes at most 128 x 11 cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace <= '0;
      due <= 1'b0;
    end else begin
      pace <= pace + 3'd1;
      if (table_issue) begin
        due <= 1'b0;
      end else if (pace == 3'd7) begin
        due <= 1'b1;
      end
    end
  end

  assign table_request = init_done && due;

  // A credit, a head change or a time load at the read edge or later cancels the judgement. The
  // pending-credit bit is taken in the read cycle: a bit that drains at the read edge or the next
  // one writes a row that the read has already passed.
  assign cancel_at_read = time_load
                       || (credit_valid && credit_queue == scan_queue)
                       || (head_change && head_change_queue == scan_queue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_queue <= '0;
      read_valid <= 1'b0;
      read_queue <= '0;
      read_occupied <= 1'b0;
      read_cancel <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_valid <= table_issue;
      if (table_issue) begin
        scan_queue <= scan_queue + 7'd1;
        read_queue <= scan_queue;
        read_occupied <= scan_occupied;
        read_cancel <= cancel_at_read;
        read_pending <= pending_credit;
      end
    end
  end

  // STAGE 1
  // A head stamped up to 0xFF units ahead of our count reads as age 0.
  assign age_difference = time_now - qb_head_age;
  assign starve_difference = time_now - qb_credit_time;
  assign cancel_in_read = read_cancel
                       || time_load
                       || (credit_valid && credit_queue == read_queue)
                       || (head_change && head_change_queue == read_queue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      judge_valid <= 1'b0;
      judge_queue <= '0;
      judge_occupied <= 1'b0;
      judge_cancel <= 1'b0;
      judge_pending <= 1'b0;
      judge_age <= '0;
      judge_starve <= '0;
      judge_class <= '0;
    end else begin
      judge_valid <= read_valid;
      if (read_valid) begin
        judge_queue <= read_queue;
        judge_occupied <= read_occupied;
        judge_cancel <= cancel_in_read;
        judge_pending <= read_pending;
        judge_age <= (age_difference >= 16'hFF00) ? 16'd0 : age_difference;
        judge_starve <= starve_difference;
        judge_class <= qb_head_class;
      end
    end
  end

  // STAGE 2
  // A dequeue between its list search and its table write also stops the insertion. Its head
  // change follows, and its search is past, so it would not remove the entry.
  assign cancel = judge_cancel
               || time_load
               || (credit_valid && credit_queue == judge_queue)
               || (head_change && head_change_queue == judge_queue)
               || (deq_head_valid && deq_head_queue == judge_queue)
               || (deq_read_busy && deq_read_queue == judge_queue);

  assign over_age = judge_occupied && (judge_age > {1'b0, age_limit});
  assign old_starve = !judge_pending && judge_starve[15];
  assign over_window = !judge_pending && (judge_starve > {1'b0, starve_window});

  assign set_aged = judge_valid && !cancel && over_age;
  assign set_old_credit = judge_valid && !cancel && old_starve;
  assign insert = judge_valid
               && !cancel
               && aging_enable
               && judge_occupied
               && (aged || over_age)
               && (old_credit || old_starve || over_window)
               && !listed
               && !full;

endmodule
