// Occupancy, aged and old-credit bits of the 128 queues.
module voq_queue_state (
  input  logic       clk,
  input  logic       rst_n,
  // table writes
  input  logic       head_change,
  input  logic       occupied_set,
  input  logic       occupied_clear,
  input  logic [6:0] change_queue,
  // scanner
  input  logic       set_aged,
  input  logic       set_old_credit,
  input  logic [6:0] judge_queue,
  output logic       judge_aged,
  output logic       judge_old_credit,
  input  logic [6:0] scan_queue,
  output logic       scan_occupied,
  // credits
  input  logic       credit_valid,
  input  logic [6:0] credit_queue,
  // lookups
  input  logic [6:0] deq_queue,
  output logic       deq_occupied,
  output logic       deq_aged,
  input  logic [6:0] link_queue,
  output logic       link_occupied,
  input  logic [6:0] walk_queue,
  output logic       walk_occupied
);

  logic [127:0] occupied;
  logic [127:0] aged;
  logic [127:0] old_credit;

  // UPDATES
  // A clear beats a set of the same queue in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      aged <= '0;
      old_credit <= '0;
    end else begin
      for (int q = 0; q < 128; q++) begin
        if (occupied_set && change_queue == 7'(q)) begin
          occupied[q] <= 1'b1;
        end else if (occupied_clear && change_queue == 7'(q)) begin
          occupied[q] <= 1'b0;
        end
        if (head_change && change_queue == 7'(q)) begin
          aged[q] <= 1'b0;
        end else if (set_aged && judge_queue == 7'(q)) begin
          aged[q] <= 1'b1;
        end
        if (credit_valid && credit_queue == 7'(q)) begin
          old_credit[q] <= 1'b0;
        end else if (set_old_credit && judge_queue == 7'(q)) begin
          old_credit[q] <= 1'b1;
        end
      end
    end
  end

  // LOOKUPS
  assign judge_aged = aged[judge_queue];
  assign judge_old_credit = old_credit[judge_queue];
  assign scan_occupied = occupied[scan_queue];
  assign deq_occupied = occupied[deq_queue];
  assign deq_aged = aged[deq_queue];
  assign link_occupied = occupied[link_queue];
  assign walk_occupied = occupied[walk_queue];

endmodule
