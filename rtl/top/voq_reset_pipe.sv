// Reset pipeline of equal depth from the clk synchronizer to every slice and to the top.
module voq_reset_pipe #(
  parameter int COPIES = 9
) (
  input  logic              clk,
  input  logic              reset_sync_n,
  output logic [COPIES-1:0] reset_n
);

  logic spine_n;

  // Assertion reaches every copy one edge after the synchronizer, release two edges after it
  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      spine_n <= 1'b0;
      reset_n <= '0;
    end else begin
      spine_n <= 1'b1;
      reset_n <= {COPIES{spine_n}};
    end
  end

endmodule
