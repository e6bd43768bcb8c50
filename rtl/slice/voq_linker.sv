// Enqueue linker: appends each chunk at the tail of its queue.
module voq_linker (
  input  logic        clk,
  input  logic        rst_n,
  // request
  input  logic        head_valid,
  input  logic [43:0] head_data,
  input  logic        head_waits,
  output logic        head_pop,
  input  logic        head_occupied,
  // rejected links
  output logic        reject_request,
  input  logic        reject_grant,
  // dequeue and walker stages
  input  logic        deq_read_busy,
  input  logic [6:0]  deq_read_queue,
  input  logic        deq_write_busy,
  input  logic [6:0]  deq_write_queue,
  input  logic        walk_owns,
  input  logic [6:0]  walk_queue,
  // tables
  output logic        table_request,
  input  logic        table_issue,
  input  logic [8:0]  qa_tail,
  input  logic [9:0]  qa_count,
  // own stages
  output logic        read_busy,
  output logic [6:0]  read_queue,
  output logic        write_busy,
  output logic [6:0]  write_queue,
  // bank write
  output logic        bank_write,
  output logic [8:0]  bank_chunk,
  output logic [30:0] bank_entry,
  // table write
  output logic [8:0]  write_chunk,
  output logic [9:0]  write_count,
  output logic        write_head_fields,
  output logic [15:0] write_head_age,
  output logic [3:0]  write_head_class
);

  logic [6:0]  queue;
  logic        parity_good;
  logic        slice_good;
  logic        locked;

  logic [8:0]  read_chunk;         // stage A: QA read data arrives
  logic [15:0] read_age;
  logic [3:0]  read_class;
  logic        read_parity;
  logic        read_occupied;

  logic        forward_b;
  logic        forward_c;
  logic [8:0]  old_tail;
  logic [9:0]  old_count;
  logic        into_empty;

  logic        write_parity;       // stage B: writes land at its end
  logic [8:0]  write_old_tail;

  logic        done_valid;         // stage C: the write has just landed
  logic [6:0]  done_queue;
  logic [8:0]  done_chunk;
  logic [9:0]  done_count;

  // CHECKS
  assign queue = head_data[6:0];
  assign parity_good = !(^{head_data[42], head_data[21:0]}) && !(^{head_data[43], head_data[41:22]});
  assign slice_good = (head_data[21:19] == head_data[9:7]);

  // A link waits while a dequeue or a walk end of its queue lies between its QA read and write, and
  // while a flush of its queue is selected and has not yet read its snapshot count.
  assign locked = head_waits
               || (deq_read_busy && deq_read_queue == queue)
               || (deq_write_busy && deq_write_queue == queue)
               || (walk_owns && walk_queue == queue);

  assign reject_request = head_valid && !(parity_good && slice_good);
  assign table_request = head_valid && parity_good && slice_good && !locked;
  assign head_pop = (table_request && table_issue) || (reject_request && reject_grant);

  // STAGE A
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_queue <= '0;
      read_chunk <= '0;
      read_age <= '0;
      read_class <= '0;
      read_parity <= 1'b0;
      read_occupied <= 1'b0;
    end else begin
      read_busy <= table_request && table_issue;
      if (table_request && table_issue) begin
        read_queue <= queue;
        read_chunk <= head_data[18:10];
        read_age <= head_data[37:22];
        read_class <= head_data[41:38];
        read_parity <= head_data[43];
        read_occupied <= head_occupied;
      end
    end
  end

  // FORWARDING
  // A link behind a link to the same queue takes the newer tail and count from the pipeline.
  assign forward_b = write_busy && write_queue == read_queue;
  assign forward_c = done_valid && done_queue == read_queue;
  assign old_tail = forward_b ? write_chunk : (forward_c ? done_chunk : qa_tail);
  assign old_count = forward_b ? write_count : (forward_c ? done_count : qa_count);
  assign into_empty = !read_occupied && !forward_b && !forward_c;

  // STAGE B
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_busy <= 1'b0;
      write_queue <= '0;
      write_chunk <= '0;
      write_count <= '0;
      write_head_fields <= 1'b0;
      write_head_age <= '0;
      write_head_class <= '0;
      write_parity <= 1'b0;
      write_old_tail <= '0;
    end else begin
      write_busy <= read_busy;
      if (read_busy) begin
        write_queue <= read_queue;
        write_chunk <= read_chunk;
        write_count <= into_empty ? 10'd1 : old_count + 10'd1;
        write_head_fields <= into_empty;
        write_head_age <= read_age;
        write_head_class <= read_class;
        write_parity <= read_parity;
        write_old_tail <= old_tail;
      end
    end
  end

  // BANK ENTRY OF THE OLD TAIL
  assign bank_write = write_busy && !write_head_fields;
  assign bank_chunk = write_old_tail;
  assign bank_entry = {write_parity, ^write_chunk, write_head_class, write_head_age, write_chunk};

  // STAGE C
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_queue <= '0;
      done_chunk <= '0;
      done_count <= '0;
    end else begin
      done_valid <= write_busy;
      if (write_busy) begin
        done_queue <= write_queue;
        done_chunk <= write_chunk;
        done_count <= write_count;
      end
    end
  end

endmodule
