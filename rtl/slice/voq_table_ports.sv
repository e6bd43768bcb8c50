// Read arbitration and write select of the queue tables QA and QB.
module voq_table_ports (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] time_now,
  // read requests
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
  // writes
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
  input  logic [6:0]  walk_write_queue,
  input  logic [8:0]  walk_head,
  input  logic [9:0]  walk_count,
  input  logic        walk_head_fields,
  input  logic [15:0] walk_head_age,
  input  logic [3:0]  walk_head_class,
  output logic        head_write,
  input  logic        credit_write,
  input  logic [6:0]  credit_queue,
  // queue state
  output logic        head_change,
  output logic        occupied_set,
  output logic        occupied_clear,
  output logic [6:0]  change_queue,
  // QA pins
  output logic        qa_read,
  output logic        qa_read_request,
  output logic [6:0]  qa_read_address,
  output logic        qa_write,
  output logic [6:0]  qa_write_address,
  output logic [27:0] qa_write_data,
  output logic [27:0] qa_write_mask,
  // QB pins
  output logic        qb_read,
  output logic        qb_read_request,
  output logic [6:0]  qb_read_address,
  output logic        qb_write,
  output logic [6:0]  qb_write_address,
  output logic [35:0] qb_write_data,
  output logic [35:0] qb_write_mask
);

  logic [1:0] link_losses;
  logic [1:0] walk_losses;
  logic [1:0] scan_losses;
  logic       link_forced;
  logic       walk_forced;
  logic       scan_forced;
  logic       deq_first;
  logic       link_first;

  logic [8:0]  head;
  logic [8:0]  tail;
  logic [9:0]  count;
  logic        tail_field;
  logic [15:0] head_age;
  logic [3:0]  head_class;

  // READ ARBITRATION
  // The dequeue needs both tables at once. A unit that has lost three cycles in a row wins the next.
  assign link_forced = link_request && (link_losses == 2'd3);
  assign walk_forced = walk_request && (walk_losses == 2'd3);
  assign scan_forced = scan_request && (scan_losses == 2'd3);

  assign deq_issue = !hold && deq_request && !link_forced && !walk_forced && !scan_forced;
  assign link_issue = !hold && link_request && !deq_issue && (link_forced || !walk_forced);
  assign walk_issue = !hold && walk_request && !deq_issue && !link_issue;
  assign scan_issue = !hold && scan_request && !deq_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_losses <= '0;
      walk_losses <= '0;
      scan_losses <= '0;
    end else if (!hold) begin
      if (link_issue) begin
        link_losses <= '0;
      end else if (link_request && !link_forced) begin
        link_losses <= link_losses + 2'd1;
      end
      if (walk_issue) begin
        walk_losses <= '0;
      end else if (walk_request && !walk_forced) begin
        walk_losses <= walk_losses + 2'd1;
      end
      if (scan_issue) begin
        scan_losses <= '0;
      end else if (scan_request && !scan_forced) begin
        scan_losses <= scan_losses + 2'd1;
      end
    end
  end

  // TABLE READ PORTS
  // A held dequeue keeps both read ports idle, so the address selects leave out the hold, which
  // arrives late from the bank grant. The read clock gates take the requests, without the hold and
  // the arbitration; the macros' own read enables decide the access.
  assign deq_first = deq_request && !link_forced && !walk_forced && !scan_forced;
  assign link_first = link_request && (link_forced || !walk_forced);
  assign qa_read = deq_issue || link_issue || walk_issue;
  assign qa_read_request = deq_request || link_request || walk_request;
  assign qa_read_address = deq_first ? deq_queue : (link_first ? link_queue : walk_queue);
  assign qb_read = deq_issue || scan_issue;
  assign qb_read_request = deq_request || scan_request;
  assign qb_read_address = deq_first ? deq_queue : scan_queue;

  // WRITE SELECT
  // Every unit writes two edges after its QA read, and a held dequeue keeps the read port idle, so at
  // most one unit writes in a cycle.
  always_comb begin
    change_queue = '0;
    head = '0;
    tail = '0;
    count = '0;
    head_write = 1'b0;
    tail_field = 1'b0;
    head_age = time_now;
    head_class = '0;
    if (sweep_write) begin
      change_queue = sweep_row;
      head_write = 1'b1;
      tail_field = 1'b1;
    end
    if (link_write) begin
      change_queue = link_write_queue;
      head = link_chunk;
      tail = link_chunk;
      count = link_count;
      head_write = link_head_fields;
      tail_field = 1'b1;
      head_age = link_head_age;
      head_class = link_head_class;
    end
    if (deq_write) begin
      change_queue = deq_write_queue;
      head = deq_head;
      count = deq_count;
      head_write = deq_head_fields;
      head_age = deq_head_age;
      head_class = deq_head_class;
    end
    if (walk_write) begin
      change_queue = walk_write_queue;
      head = walk_head;
      count = walk_count;
      head_write = walk_head_fields;
      head_age = walk_head_age;
      head_class = walk_head_class;
    end
  end

  assign head_change = (link_write && link_head_fields) || deq_write || walk_write;
  assign occupied_set = link_write && link_head_fields;
  assign occupied_clear = (deq_write || walk_write) && (count == 10'd0);

  // QA PINS
  assign qa_write = sweep_write || link_write || deq_write || walk_write;
  assign qa_write_address = change_queue;
  assign qa_write_data = {count, tail, head};
  assign qa_write_mask = {{10{1'b1}}, {9{tail_field}}, {9{head_write}}};

  // QB PINS
  // The sweep writes the credit time too. A credit takes the port only when no head write does.
  assign qb_write = head_write || credit_write;
  assign qb_write_address = head_write ? change_queue : credit_queue;
  assign qb_write_data = {head_class, head_age, time_now};
  assign qb_write_mask = {{20{head_write}}, {16{sweep_write || credit_write}}};

endmodule
