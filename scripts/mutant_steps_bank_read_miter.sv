// Miter of the chunk banks with the unmutated and the mutated bank arbiter over an abstract bank read.
module bank_read_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         deq_request,
  input logic [8:0]   deq_chunk,
  input logic         walk_request,
  input logic [8:0]   walk_chunk,
  input logic         link_write,
  input logic [8:0]   link_chunk,
  input logic [123:0] row_first,       // per bank, the row that the unmutated side reads
  input logic [123:0] row_second       // per bank, the row that the mutated side reads at another address
);

  logic [3:0]   bank_read_request;
  logic         golden_deq_grant;
  logic [30:0]  golden_deq_entry;
  logic         golden_walk_grant;
  logic [28:0]  golden_walk_entry;
  logic [3:0]   golden_bank_read;
  logic [27:0]  golden_bank_address;
  logic [123:0] golden_bank_data;
  logic         golden_deq_granted;
  logic         golden_walk_granted;
  logic         mutated_deq_grant;
  logic [30:0]  mutated_deq_entry;
  logic         mutated_walk_grant;
  logic [28:0]  mutated_walk_entry;
  logic [3:0]   mutated_bank_read;
  logic [27:0]  mutated_bank_address;
  logic [123:0] mutated_bank_data;
  logic         mutated_deq_granted;
  logic         mutated_walk_granted;
  logic [1:0]   reset_edges = 2'd0;

  arbiter_golden u_golden (
    .*,
    .deq_grant    (golden_deq_grant),
    .deq_entry    (golden_deq_entry),
    .walk_grant   (golden_walk_grant),
    .walk_entry   (golden_walk_entry),
    .bank_read    (golden_bank_read),
    .bank_address (golden_bank_address),
    .bank_data    (golden_bank_data)
  );

  arbiter_mutated u_mutated (
    .*,
    .deq_grant    (mutated_deq_grant),
    .deq_entry    (mutated_deq_entry),
    .walk_grant   (mutated_walk_grant),
    .walk_entry   (mutated_walk_entry),
    .bank_read    (mutated_bank_read),
    .bank_address (mutated_bank_address),
    .bank_data    (mutated_bank_data)
  );

  // BANK READ CLOCKS
  // As the slice gates each bank's read clock, from the requests alone.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read_request[b] = (deq_request && deq_chunk[1:0] == 2'(b))
                          || (walk_request && walk_chunk[1:0] == 2'(b));
    end
  end

  // BANK READ DATA
  // A bank loads its read data at an edge where its read clock runs and its read is enabled. Both
  // sides share the rows, since the linker's writes reach both alike, so a read of one address at one
  // edge returns one row on both sides, and a read of another address any row.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_read_request[b] && golden_bank_read[b]) begin
        golden_bank_data[31*b +: 31] <= row_first[31*b +: 31];
      end
      if (bank_read_request[b] && mutated_bank_read[b]) begin
        if (mutated_bank_address[7*b +: 7] == golden_bank_address[7*b +: 7]) begin
          mutated_bank_data[31*b +: 31] <= row_first[31*b +: 31];
        end else begin
          mutated_bank_data[31*b +: 31] <= row_second[31*b +: 31];
        end
      end
    end
  end

  // GRANTS AT THE LAST EDGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      golden_deq_granted <= 1'b0;
      golden_walk_granted <= 1'b0;
      mutated_deq_granted <= 1'b0;
      mutated_walk_granted <= 1'b0;
    end else begin
      golden_deq_granted <= golden_deq_grant;
      golden_walk_granted <= golden_walk_grant;
      mutated_deq_granted <= mutated_deq_grant;
      mutated_walk_granted <= mutated_walk_grant;
    end
  end

  // RESET
  always_ff @(posedge clk) begin
    if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always_comb begin
    if (reset_edges != 2'd3) begin
      assume (!rst_n);
    end
  end

  // PORTS
  // Each reader's data is compared in the cycle after its own grant, as chunk_banks_entry_masked shows it.
  always_comb begin
    if (reset_edges == 2'd3) begin
      assert (mutated_deq_grant == golden_deq_grant);
      assert (mutated_walk_grant == golden_walk_grant);
      assert ((mutated_deq_granted ? mutated_deq_entry : 31'd0) == (golden_deq_granted ? golden_deq_entry : 31'd0));
      assert ((mutated_walk_granted ? mutated_walk_entry : 29'd0) == (golden_walk_granted ? golden_walk_entry : 29'd0));
    end
  end

endmodule
