// Keeps a link and a dequeue of one queue in the order of their transfers at the ports.
module voq_port_order (
  input  logic        clk,
  input  logic        rst_n,
  // link steering
  input  logic        link_accepted,
  input  logic        link_handover,
  input  logic [7:0]  link_main_target,
  input  logic [6:0]  link_main_queue,
  input  logic [7:0]  link_skid_target,
  input  logic [6:0]  link_skid_queue,
  output logic        link_hold,
  // dequeue steering
  input  logic        deq_accepted,
  input  logic        deq_handover,
  input  logic [7:0]  deq_main_target,
  input  logic [6:0]  deq_main_queue,
  input  logic [7:0]  deq_skid_target,
  input  logic [6:0]  deq_skid_queue,
  output logic        deq_hold
);

  // Each entry counts the entries of the other port that were transferred before it. A dequeue
  // transferred in the same cycle as a link counts as before it.
  logic [1:0] link_main_ahead;
  logic [1:0] link_skid_ahead;
  logic [1:0] deq_main_ahead;
  logic [1:0] deq_skid_ahead;

  logic       link_main_busy;
  logic       link_skid_busy;
  logic       link_main_free;
  logic       link_main_next;
  logic       link_skid_next;
  logic       deq_main_busy;
  logic       deq_skid_busy;
  logic       deq_main_free;
  logic       deq_main_next;
  logic       deq_skid_next;
  logic [1:0] link_new_ahead;
  logic [1:0] deq_new_ahead;
  logic [1:0] link_main_left;
  logic [1:0] link_skid_left;
  logic [1:0] deq_main_left;
  logic [1:0] deq_skid_left;

  // OCCUPANCY AFTER THE EDGE
  assign link_main_busy = |link_main_target;
  assign link_skid_busy = |link_skid_target;
  assign link_main_free = !link_main_busy || link_handover;
  assign link_main_next = link_main_free ? (link_skid_busy || link_accepted) : 1'b1;
  assign link_skid_next = !link_main_free && (link_skid_busy || link_accepted);

  assign deq_main_busy = |deq_main_target;
  assign deq_skid_busy = |deq_skid_target;
  assign deq_main_free = !deq_main_busy || deq_handover;
  assign deq_main_next = deq_main_free ? (deq_skid_busy || deq_accepted) : 1'b1;
  assign deq_skid_next = !deq_main_free && (deq_skid_busy || deq_accepted);

  // COUNTS
  assign link_new_ahead = 2'(deq_main_next) + 2'(deq_skid_next);
  assign deq_new_ahead = 2'(link_main_next) + 2'(link_skid_next) - 2'(link_accepted);
  assign link_main_left = link_main_ahead - 2'(deq_handover && link_main_ahead != 2'd0);
  assign link_skid_left = link_skid_ahead - 2'(deq_handover && link_skid_ahead != 2'd0);
  assign deq_main_left = deq_main_ahead - 2'(link_handover && deq_main_ahead != 2'd0);
  assign deq_skid_left = deq_skid_ahead - 2'(link_handover && deq_skid_ahead != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_main_ahead <= '0;
      link_skid_ahead <= '0;
      deq_main_ahead <= '0;
      deq_skid_ahead <= '0;
    end else begin
      if (link_main_free) begin
        link_main_ahead <= link_skid_busy ? link_skid_left : link_new_ahead;
        link_skid_ahead <= '0;
      end else begin
        link_main_ahead <= link_main_left;
        link_skid_ahead <= link_skid_busy ? link_skid_left : link_new_ahead;
      end
      if (deq_main_free) begin
        deq_main_ahead <= deq_skid_busy ? deq_skid_left : deq_new_ahead;
        deq_skid_ahead <= '0;
      end else begin
        deq_main_ahead <= deq_main_left;
        deq_skid_ahead <= deq_skid_busy ? deq_skid_left : deq_new_ahead;
      end
    end
  end

  // HOLDS
  assign link_hold = (link_main_ahead != 2'd0 && |(link_main_target & deq_main_target) && link_main_queue == deq_main_queue)
                  || (link_main_ahead == 2'd2 && |(link_main_target & deq_skid_target) && link_main_queue == deq_skid_queue);
  assign deq_hold = (deq_main_ahead != 2'd0 && |(deq_main_target & link_main_target) && deq_main_queue == link_main_queue)
                 || (deq_main_ahead == 2'd2 && |(deq_main_target & link_skid_target) && deq_main_queue == link_skid_queue);

endmodule
