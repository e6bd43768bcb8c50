// Credit tracker: records the last credit time of each queue in QB.
module voq_credit (
  input  logic       clk,
  input  logic       rst_n,
  // port
  input  logic       credit_valid,
  input  logic [6:0] credit_queue,
  input  logic       time_load,
  // event for other units
  output logic       event_valid,
  output logic [6:0] event_queue,
  // QB write
  input  logic       port_busy,
  output logic       write,
  output logic [6:0] write_queue,
  // scanner
  input  logic [6:0] lookup_queue,
  output logic       lookup_pending
);

  logic [127:0] pending;
  logic [6:0]   drain_queue;

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_queue <= '0;
    end else begin
      event_valid <= credit_valid;
      event_queue <= credit_queue;
    end
  end

  // LOWEST PENDING QUEUE
  always_comb begin
    drain_queue = '0;
    for (int q = 127; q >= 0; q--) begin
      if (pending[q]) begin
        drain_queue = 7'(q);
      end
    end
  end

  // QB WRITE
  // A new event goes first, and pending bits drain on the free cycles after it.
  assign write = !port_busy && (event_valid || (|pending));
  assign write_queue = event_valid ? event_queue : drain_queue;

  // PENDING BITS
  // A loaded time count marks every queue, so its credit time is rewritten in the new count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int q = 0; q < 128; q++) begin
        if (write && write_queue == 7'(q)) begin
          pending[q] <= 1'b0;
        end else if (time_load || (event_valid && port_busy && event_queue == 7'(q))) begin
          pending[q] <= 1'b1;
        end
      end
    end
  end

  assign lookup_pending = pending[lookup_queue];

endmodule
