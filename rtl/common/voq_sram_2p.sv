// Two-port 128-row SRAM with bit write mask, on one clock gated per port.
module voq_sram_2p #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             read_enable,
  input  logic             read_clock_enable,  // read_enable or more
  input  logic [6:0]       read_address,
  output logic [WIDTH-1:0] read_data,
  input  logic             write_enable,
  input  logic [6:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic [WIDTH-1:0] write_mask
);

  logic read_clk;
  logic write_clk;

  // Columns above WIDTH are never written, so their data and mask pins are tied low.
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign macro_write_data = 64'(write_data);
  assign macro_write_mask = 64'(write_mask);
  assign read_data = macro_read_data[WIDTH-1:0];

  // PORT CLOCK GATES
  // The macro charges clock energy on every edge of a port's clock, enabled or not, so each port's
  // clock runs only in the cycles that the port can be enabled. The read gate may take a request
  // that arrives ahead of the read enable and covers it.
  voq_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  voq_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  (macro_write_mask),
    .rdata_out (macro_read_data)
  );

endmodule
