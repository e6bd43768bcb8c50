// Flush walker: returns the chunks of the oldest waiting queue and closes its flush.
module voq_walker #(
  parameter int INDEX_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  // pending-flush list
  input  logic                  pick_valid,
  input  logic [INDEX_BITS-1:0] pick_index,
  input  logic [6:0]            pick_queue,
  output logic                  start,
  output logic                  free_entry,
  output logic [INDEX_BITS-1:0] entry_index,
  // other units' stages
  input  logic                  link_read_busy,
  input  logic [6:0]            link_read_queue,
  input  logic                  link_write_busy,
  input  logic [6:0]            link_write_queue,
  input  logic                  deq_read_busy,
  input  logic [6:0]            deq_read_queue,
  input  logic                  deq_write_busy,
  input  logic [6:0]            deq_write_queue,
  // tables
  output logic                  table_request,
  input  logic                  table_issue,
  input  logic                  occupied,
  input  logic [8:0]            qa_head,
  input  logic [9:0]            qa_count,
  // bank
  output logic                  bank_request,
  output logic [8:0]            bank_chunk,
  input  logic                  bank_grant,
  input  logic [28:0]           bank_entry,
  // returns and report
  output logic                  return_push,
  output logic [8:0]            return_chunk,
  input  logic                  return_room,
  output logic                  report_request,
  output logic [8:0]            report_chunk,
  output logic [9:0]            report_count,
  input  logic                  report_grant,
  // state for other units
  output logic                  active,
  output logic                  owns,
  output logic [6:0]            queue,
  // table write
  output logic                  table_write,
  output logic [8:0]            write_head,
  output logic [9:0]            write_count,
  output logic                  write_head_fields,
  output logic [15:0]           write_head_age,
  output logic [3:0]            write_head_class
);

  typedef enum logic [3:0] {
    IDLE,
    START,
    START_DATA,
    LOOP,
    LAST_READ,
    LAST_DATA,
    END_READ,
    END_DATA,
    END_WRITE,
    REPORT
  } walk_state_t;

  walk_state_t state;
  logic        start_occupied;
  logic        read_valid;         // the walk's bank read was granted at the last edge
  logic [8:0]  hold_chunk;
  logic        hold_pushed;
  logic [9:0]  left;               // chunks still to find after the current one
  logic [9:0]  snapshot;

  logic [8:0]  chunk;
  logic        chunk_pushed;
  logic [9:0]  chunk_left;
  logic        chunk_more;
  logic        walking;
  logic        pushed;
  logic        start_locked;
  logic        link_locked;

  // LOCKS
  assign link_locked = (link_read_busy && link_read_queue == queue)
                    || (link_write_busy && link_write_queue == queue);
  assign start_locked = link_locked
                     || (deq_read_busy && deq_read_queue == queue)
                     || (deq_write_busy && deq_write_queue == queue);

  // CURRENT CHUNK
  // The next chunk comes straight from the bank read data, so one chunk is found per cycle.
  always_comb begin
    if (state == START_DATA) begin
      chunk = qa_head;
      chunk_pushed = 1'b0;
      chunk_left = qa_count - 10'd1;
      chunk_more = (qa_count != 10'd1);
    end else if (read_valid) begin
      chunk = bank_entry[8:0];
      chunk_pushed = 1'b0;
      chunk_left = left;
      chunk_more = (left != 10'd0);
    end else begin
      chunk = hold_chunk;
      chunk_pushed = hold_pushed;
      chunk_left = left;
      chunk_more = (left != 10'd0);
    end
  end

  assign walking = (state == START_DATA && start_occupied) || (state == LOOP);
  assign return_push = walking && !chunk_pushed && return_room;
  assign pushed = chunk_pushed || return_push;

  // REQUESTS
  // The last chunk's entry is read only while no link of the queue is in flight, and links then wait
  // for the end writes, so the next pointer it holds is final.
  assign start = (state == IDLE) && pick_valid;
  assign table_request = (state == START && !start_locked) || (state == END_READ);
  assign bank_request = (walking && chunk_more && pushed) || (state == LAST_READ && !link_locked);
  assign bank_chunk = chunk;
  assign return_chunk = chunk;
  assign free_entry = (state == START_DATA && !start_occupied) || (state == END_WRITE);
  assign report_request = (state == REPORT);
  assign table_write = (state == END_WRITE);
  assign write_head_fields = (write_count != 10'd0);

  // FLUSH STATE
  // The flush starts at the selection, where dequeues get FLUSHING, so links of the queue wait from
  // there until the walker's QA read has taken the snapshot count.
  assign active = (state != IDLE) && (state != REPORT);
  assign owns = (state == START) || (state == LAST_READ) || (state == LAST_DATA) || (state == END_READ) || (state == END_DATA) || (state == END_WRITE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      queue <= '0;
      entry_index <= '0;
      start_occupied <= 1'b0;
      read_valid <= 1'b0;
      hold_chunk <= '0;
      hold_pushed <= 1'b0;
      left <= '0;
      snapshot <= '0;
      report_chunk <= '0;
      write_head <= '0;
      write_head_age <= '0;
      write_head_class <= '0;
      write_count <= '0;
    end else begin
      // Codes beyond REPORT are never entered and simply hold.
      /* verilator lint_off CASEINCOMPLETE */
      case (state)
        IDLE: begin
          if (pick_valid) begin
            queue <= pick_queue;
            entry_index <= pick_index;
            state <= START;
          end
        end

        START: begin
          if (table_issue) begin
            start_occupied <= occupied;
            state <= START_DATA;
          end
        end

        START_DATA, LOOP: begin
          if (state == START_DATA) begin
            report_chunk <= qa_head;
            snapshot <= qa_count;
          end
          if (!walking) begin
            state <= IDLE;
          end else if (chunk_more && bank_grant) begin
            read_valid <= 1'b1;
            left <= chunk_left - 10'd1;
            state <= LOOP;
          end else begin
            read_valid <= 1'b0;
            hold_chunk <= chunk;
            hold_pushed <= pushed;
            left <= chunk_left;
            state <= (!chunk_more && pushed) ? LAST_READ : LOOP;
          end
        end

        LAST_READ: begin
          if (bank_grant) begin
            state <= LAST_DATA;
          end
        end

        LAST_DATA: begin
          write_head <= bank_entry[8:0];
          write_head_age <= bank_entry[24:9];
          write_head_class <= bank_entry[28:25];
          state <= END_READ;
        end

        END_READ: begin
          if (table_issue) begin
            state <= END_DATA;
          end
        end

        END_DATA: begin
          write_count <= qa_count - snapshot;
          state <= END_WRITE;
        end

        END_WRITE: begin
          state <= REPORT;
        end

        REPORT: begin
          if (report_grant) begin
            state <= IDLE;
          end
        end
      endcase
      /* verilator lint_on CASEINCOMPLETE */
    end
  end

  assign report_count = snapshot;

endmodule
