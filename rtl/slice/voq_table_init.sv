// Sweep of every QA and QB row after reset, since the SRAMs keep their contents.
module voq_table_init (
  input  logic       clk,
  input  logic       rst_n,
  output logic       sweep_write,
  output logic [6:0] sweep_row,
  output logic       init_done
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_row <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      sweep_row <= sweep_row + 7'd1;
      init_done <= (sweep_row == 7'd127);
    end
  end

  assign sweep_write = !init_done;

endmodule
