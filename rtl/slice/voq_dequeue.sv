// Dequeue fetch: removes the head chunk of a queue and returns its descriptor.
module voq_dequeue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  slice_id,
  // request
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
  // link stages
  input  logic        link_read_busy,
  input  logic [6:0]  link_read_queue,
  input  logic        link_write_busy,
  input  logic [6:0]  link_write_queue,
  // tables
  output logic        table_request,
  input  logic        table_issue,
  output logic        hold,
  input  logic [8:0]  qa_head,
  input  logic [9:0]  qa_count,
  input  logic [15:0] qb_head_age,
  input  logic [3:0]  qb_head_class,
  // bank
  output logic        bank_request,
  output logic [8:0]  bank_chunk,
  input  logic        bank_grant,
  input  logic [30:0] bank_entry,
  // own stages
  output logic        read_busy,
  output logic [6:0]  read_queue,
  output logic        write_busy,
  output logic [6:0]  write_queue,
  // table write
  output logic [8:0]  write_head,
  output logic [9:0]  write_count,
  output logic        write_head_fields,
  output logic [15:0] write_head_age,
  output logic [3:0]  write_head_class,
  // descriptor port
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_EMPTY = 2'd1;
  localparam logic [1:0] STATUS_FLUSHING = 2'd2;
  localparam logic [1:0] STATUS_PARITY = 2'd3;

  logic        normal;
  logic        locked;

  logic        read_valid;         // stage 2: QA and QB read data, bank read request
  logic        read_flushing;
  logic        read_aged;

  logic        write_valid;        // stage 3: bank read data, table write, descriptor
  logic        write_flushing;
  logic        write_aged;
  logic [8:0]  write_chunk;
  logic [9:0]  write_old_count;
  logic [15:0] write_age;
  logic [3:0]  write_class;
  logic        last_chunk;
  logic        parity_error;
  logic [1:0]  status;
  logic [57:0] entry_word;

  logic        desc_pop;
  logic [2:0]  pending;
  logic [57:0] desc_word;
  logic [2:0]  desc_count;
  logic [2:0]  desc_slice;

  // STAGE 1
  assign normal = head_occupied && !head_flushing;

  // A dequeue waits for an earlier link and for any unit between its QA read and write of the queue.
  assign locked = head_waits
               || (link_read_busy && link_read_queue == head_queue)
               || (link_write_busy && link_write_queue == head_queue)
               || (read_busy && read_queue == head_queue)
               || (write_busy && write_queue == head_queue);

  assign remove = head_valid && normal;
  assign table_request = head_valid && normal && !locked;
  assign head_pop = head_valid && !locked && !hold && (!normal || table_issue);

  // A refused bank read holds stage 2 and keeps QA and QB idle, so their read data stays.
  assign hold = read_busy && !bank_grant;
  assign bank_request = read_busy;
  assign bank_chunk = qa_head;

  // STAGE 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_busy <= 1'b0;
      read_flushing <= 1'b0;
      read_aged <= 1'b0;
      read_queue <= '0;
    end else if (!hold) begin
      read_valid <= head_pop;
      read_busy <= head_pop && normal;
      if (head_pop) begin
        read_flushing <= head_flushing;
        read_aged <= head_aged;
        read_queue <= head_queue;
      end
    end
  end

  // STAGE 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_busy <= 1'b0;
      write_flushing <= 1'b0;
      write_aged <= 1'b0;
      write_queue <= '0;
      write_chunk <= '0;
      write_old_count <= '0;
      write_age <= '0;
      write_class <= '0;
    end else begin
      write_valid <= read_valid && !hold;
      write_busy <= read_busy && !hold;
      if (read_valid && !hold) begin
        write_flushing <= read_flushing;
        write_aged <= read_aged;
        write_queue <= read_queue;
      end
      if (read_busy && !hold) begin
        write_chunk <= qa_head;
        write_old_count <= qa_count;
        write_age <= qb_head_age;
        write_class <= qb_head_class;
      end
    end
  end

  // The entry of the last chunk was never written, so it is neither checked nor used.
  assign last_chunk = (write_old_count == 10'd1);
  assign parity_error = !last_chunk && ((^{bank_entry[29], bank_entry[8:0]}) || (^{bank_entry[30], bank_entry[28:9]}));
  assign write_count = write_old_count - 10'd1;
  assign write_head = bank_entry[8:0];
  assign write_head_fields = !last_chunk;
  assign write_head_age = bank_entry[24:9];
  assign write_head_class = bank_entry[28:25];

  // DESCRIPTOR WORD
  always_comb begin
    if (write_busy) begin
      status = parity_error ? STATUS_PARITY : STATUS_OK;
      entry_word = {write_aged, last_chunk ? 9'd0 : bank_entry[8:0], status, write_count, write_class, write_age, write_queue, write_chunk};
    end else begin
      status = write_flushing ? STATUS_FLUSHING : STATUS_EMPTY;
      entry_word = {1'b0, 9'd0, status, 10'd0, 4'd0, 16'd0, write_queue, 9'd0};
    end
  end

  // DESCRIPTOR FIFO
  // Requests are taken only while the FIFO has room for every one in flight. Five places keep one
  // request a cycle going, since each is counted for four cycles without stalls.
  assign desc_pop = desc_valid && desc_ready;
  assign room = (pending != 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (accept && !desc_pop) begin
      pending <= pending + 3'd1;
    end else if (desc_pop && !accept) begin
      pending <= pending - 3'd1;
    end
  end

  voq_fifo #(
    .WIDTH (58),
    .DEPTH (5)
  ) u_desc_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (write_valid),
    .push_data (entry_word),
    .pop       (desc_pop),
    .head_data (desc_word),
    .count     (desc_count)
  );

  // DESCRIPTOR PORT
  // EMPTY and FLUSHING descriptors carry chunk 0 with no slice number.
  assign desc_valid = (desc_count != 3'd0);
  assign desc_slice = (desc_word[47] == desc_word[46]) ? slice_id : 3'd0;
  assign desc_data = {desc_word[57:16], slice_id, desc_word[15:9], desc_slice, desc_word[8:0]};

endmodule
