// Credit fan-out from the port register to one register per slice.
module voq_credit_fanout (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           credit_valid,
  input  logic [15:0]    credit_data,
  output logic [7:0]     slice_valid,
  output logic [7:0][6:0] slice_queue
);

  logic [7:0]      port_valid;     // one bit per slice
  logic [6:0]      port_queue;
  logic [7:0]      target;
  logic            arrival;

  // PORT REGISTER
  // An event with a count of zero is not an arrival and stops here
  assign arrival = credit_valid && (credit_data[15:10] != 6'd0);
  assign target = 8'b1 << credit_data[9:7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
    end else begin
      port_valid <= arrival ? target : 8'b0;
    end
  end

  always_ff @(posedge clk) begin
    port_queue <= credit_data[6:0];
  end

  // SLICE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
    end else begin
      slice_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      slice_queue[s] <= port_queue;
    end
  end

endmodule
