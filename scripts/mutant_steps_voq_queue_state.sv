// Queue state fed the walker's queue number directly, with the walker's lookup seen only while it is active.
module queue_state_walk_queue_plain (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       head_change,
  input  logic       occupied_set,
  input  logic       occupied_clear,
  input  logic [6:0] change_queue,
  input  logic       set_aged,
  input  logic       set_old_credit,
  input  logic [6:0] judge_queue,
  output logic       judge_aged,
  output logic       judge_old_credit,
  input  logic [6:0] scan_queue,
  output logic       scan_occupied,
  input  logic       credit_valid,
  input  logic [6:0] credit_queue,
  input  logic [6:0] deq_queue,
  output logic       deq_occupied,
  output logic       deq_aged,
  input  logic [6:0] link_queue,
  output logic       link_occupied,
  input  logic       walk_active,
  input  logic [6:0] walk_queue,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0] walk_queue_free,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic       walk_occupied_active
);

  logic walk_occupied;

  voq_queue_state u_queue_state (
    .*
  );

  assign walk_occupied_active = walk_active && walk_occupied;

endmodule

// Queue state fed a free queue number while the walker is not active.
module queue_state_walk_queue_free (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       head_change,
  input  logic       occupied_set,
  input  logic       occupied_clear,
  input  logic [6:0] change_queue,
  input  logic       set_aged,
  input  logic       set_old_credit,
  input  logic [6:0] judge_queue,
  output logic       judge_aged,
  output logic       judge_old_credit,
  input  logic [6:0] scan_queue,
  output logic       scan_occupied,
  input  logic       credit_valid,
  input  logic [6:0] credit_queue,
  input  logic [6:0] deq_queue,
  output logic       deq_occupied,
  output logic       deq_aged,
  input  logic [6:0] link_queue,
  output logic       link_occupied,
  input  logic       walk_active,
  input  logic [6:0] walk_queue,
  input  logic [6:0] walk_queue_free,
  output logic       walk_occupied_active
);

  logic [6:0] walk_queue_fed;
  logic       walk_occupied;

  assign walk_queue_fed = walk_active ? walk_queue : walk_queue_free;

  voq_queue_state u_queue_state (
    .*,
    .walk_queue       (walk_queue_fed)
  );

  assign walk_occupied_active = walk_active && walk_occupied;

endmodule
