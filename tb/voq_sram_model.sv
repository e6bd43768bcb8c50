`include "tb/voq_sram_fault.svh"

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] rows [128];
  logic [63:0] stored;

  // READ PORT
  // A read of the row written at the same edge returns the old data.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= rows[raddr_in];
    end
  end

  // WRITE PORT
  // Only the enabled macro can match an armed fault, since the banks of a slice share their write
  // address and data.
  always @(posedge wclk) begin
    if (wen_in) begin
      stored = wdata_in;
      if (voq_sram_fault::armed && waddr_in == voq_sram_fault::row && wmask_in == voq_sram_fault::mask
          && (wdata_in & wmask_in) == voq_sram_fault::data) begin
        stored = wdata_in ^ voq_sram_fault::flip;
        voq_sram_fault::armed = 0;
        voq_sram_fault::applied++;
      end
      rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (stored & wmask_in);
    end
  end

endmodule
