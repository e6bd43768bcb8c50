`ifndef VOQ_SRAM_FAULT_SVH
`define VOQ_SRAM_FAULT_SVH

// Write fault of the SRAM model. The testbench arms it for one write, given by row, mask and data,
// and the model flips the bits of flip in what it stores, disarms and counts the fault as applied.
package voq_sram_fault;
  bit armed = 0;
  bit [6:0] row = '0;
  bit [63:0] mask = '0;
  bit [63:0] data = '0;
  bit [63:0] flip = '0;
  int applied = 0;
endpackage

`endif
