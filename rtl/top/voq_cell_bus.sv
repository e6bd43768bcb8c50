// Two register stages that carry the neighbor's cell bus from the west edge to the east edge.
module voq_cell_bus #(
  parameter int WIDTH = 576
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] cell_in,
  output logic [WIDTH-1:0] cell_out
);

  logic [WIDTH-1:0] west_stage;
  logic [WIDTH-1:0] east_stage;

  // Stage 1, west strip
  always_ff @(posedge clk) begin
    west_stage <= cell_in;
  end

  // Stage 2, east strip
  always_ff @(posedge clk) begin
    east_stage <= west_stage;
  end

  assign cell_out = east_stage;

endmodule
