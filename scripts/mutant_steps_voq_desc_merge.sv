// The top's descriptor merge fed each slice's data directly.
module desc_merge_slice_data_plain (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [2:0]       push_slice,
  output logic             room,
  input  logic [7:0]       slice_valid,
  output logic [7:0]       slice_ready,
  input  logic [7:0][63:0] slice_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0][63:0] slice_data_free,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             port_valid,
  input  logic             port_ready,
  output logic [63:0]      port_data
);

  voq_desc_merge u_merge (
    .*
  );

endmodule

// The top's descriptor merge fed free data from each slice whose valid is low.
module desc_merge_slice_data_free (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [2:0]       push_slice,
  output logic             room,
  input  logic [7:0]       slice_valid,
  output logic [7:0]       slice_ready,
  input  logic [7:0][63:0] slice_data,
  input  logic [7:0][63:0] slice_data_free,
  output logic             port_valid,
  input  logic             port_ready,
  output logic [63:0]      port_data
);

  logic [7:0][63:0] slice_data_fed;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slice_data_fed[s] = slice_valid[s] ? slice_data[s] : slice_data_free[s];
    end
  end

  voq_desc_merge u_merge (
    .*,
    .slice_data  (slice_data_fed)
  );

endmodule
