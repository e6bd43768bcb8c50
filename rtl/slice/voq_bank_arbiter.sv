// Read port arbiter of the four chunk banks, between dequeue fetch and the flush walker.
module voq_bank_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  // dequeue fetch
  input  logic         deq_request,
  input  logic [8:0]   deq_chunk,
  output logic         deq_grant,
  output logic [30:0]  deq_entry,
  // walker
  input  logic         walk_request,
  input  logic [8:0]   walk_chunk,
  output logic         walk_grant,
  output logic [28:0]  walk_entry,
  // linker write
  input  logic         link_write,
  input  logic [8:0]   link_chunk,
  // bank pins
  output logic [3:0]   bank_read,
  output logic [27:0]  bank_address,
  input  logic [123:0] bank_data
);

  logic [1:0] deq_bank;
  logic [1:0] walk_bank;
  logic       deq_clash;
  logic       walk_clash;
  logic [1:0] deq_last_bank;
  logic [1:0] walk_last_bank;

  // GRANTS
  // A read of the entry that the linker writes at the same edge is refused, so it sees the new entry.
  assign deq_bank = deq_chunk[1:0];
  assign walk_bank = walk_chunk[1:0];
  assign deq_clash = link_write && (link_chunk == deq_chunk);
  assign walk_clash = link_write && (link_chunk == walk_chunk);
  assign deq_grant = deq_request && !deq_clash;
  assign walk_grant = walk_request && !walk_clash && !(deq_grant && deq_bank == walk_bank);

  // BANK PINS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = (deq_grant && deq_bank == 2'(b)) || (walk_grant && walk_bank == 2'(b));
      bank_address[7*b +: 7] = (deq_grant && deq_bank == 2'(b)) ? deq_chunk[8:2] : walk_chunk[8:2];
    end
  end

  // BANK READ LAST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_last_bank <= '0;
      walk_last_bank <= '0;
    end else begin
      if (deq_grant) begin
        deq_last_bank <= deq_bank;
      end
      if (walk_grant) begin
        walk_last_bank <= walk_bank;
      end
    end
  end

  assign deq_entry = bank_data[31*deq_last_bank +: 31];
  assign walk_entry = bank_data[31*walk_last_bank +: 29];

endmodule
