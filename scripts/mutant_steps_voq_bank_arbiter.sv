// The slice's chunk banks: the bank arbiter, the read clock requests and the four banks, wired as in the slice.
module chunk_banks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        deq_request,
  input  logic [8:0]  deq_chunk,
  output logic        deq_grant,
  output logic [30:0] deq_entry,
  input  logic        walk_request,
  input  logic [8:0]  walk_chunk,
  output logic        walk_grant,
  output logic [28:0] walk_entry,
  input  logic        link_write,
  input  logic [8:0]  link_chunk,
  input  logic [30:0] link_entry
);

  logic [3:0]   bank_read;
  logic [3:0]   bank_read_request;
  logic [27:0]  bank_address;
  logic [123:0] bank_data;

  voq_bank_arbiter u_bank_arbiter (
    .*
  );

  // BANK READ CLOCKS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read_request[b] = (deq_request && deq_chunk[1:0] == 2'(b))
                          || (walk_request && walk_chunk[1:0] == 2'(b));
    end
  end

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    voq_sram_2p #(
      .WIDTH (31)
    ) u_bank (
      .clk               (clk),
      .scan_en           (scan_en),
      .read_enable       (bank_read[b]),
      .read_clock_enable (bank_read_request[b]),
      .read_address      (bank_address[7*b +: 7]),
      .read_data         (bank_data[31*b +: 31]),
      .write_enable      (link_write && link_chunk[1:0] == 2'(b)),
      .write_address     (link_chunk[8:2]),
      .write_data        (link_entry),
      .write_mask        ({31{1'b1}})
    );
  end

endmodule

// The chunk banks with each reader's data seen only in the cycle after its own grant.
module chunk_banks_entry_masked (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        deq_request,
  input  logic [8:0]  deq_chunk,
  output logic        deq_grant,
  output logic [30:0] deq_entry_granted,
  input  logic        walk_request,
  input  logic [8:0]  walk_chunk,
  output logic        walk_grant,
  output logic [28:0] walk_entry_granted,
  input  logic        link_write,
  input  logic [8:0]  link_chunk,
  input  logic [30:0] link_entry
);

  logic        deq_granted;        // granted at the last edge
  logic        walk_granted;
  logic [30:0] deq_entry;
  logic [28:0] walk_entry;

  chunk_banks u_chunk_banks (
    .*
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_granted <= 1'b0;
      walk_granted <= 1'b0;
    end else begin
      deq_granted <= deq_grant;
      walk_granted <= walk_grant;
    end
  end

  // ENTRIES PER GUARD
  assign deq_entry_granted = deq_granted ? deq_entry : 31'd0;
  assign walk_entry_granted = walk_granted ? walk_entry : 29'd0;

endmodule

// The chunk banks fed the walker's chunk directly.
module chunk_banks_walk_chunk_plain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        deq_request,
  input  logic [8:0]  deq_chunk,
  output logic        deq_grant,
  output logic [30:0] deq_entry,
  input  logic        walk_request,
  input  logic [8:0]  walk_chunk,
  output logic        walk_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  walk_chunk_free,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [28:0] walk_entry,
  input  logic        link_write,
  input  logic [8:0]  link_chunk,
  input  logic [30:0] link_entry
);

  chunk_banks u_chunk_banks (
    .*
  );

endmodule

// The chunk banks fed a free chunk while the walker requests no bank read.
module chunk_banks_walk_chunk_free (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        deq_request,
  input  logic [8:0]  deq_chunk,
  output logic        deq_grant,
  output logic [30:0] deq_entry,
  input  logic        walk_request,
  input  logic [8:0]  walk_chunk,
  output logic        walk_grant,
  input  logic [8:0]  walk_chunk_free,
  output logic [28:0] walk_entry,
  input  logic        link_write,
  input  logic [8:0]  link_chunk,
  input  logic [30:0] link_entry
);

  logic [8:0] walk_chunk_fed;

  assign walk_chunk_fed = walk_request ? walk_chunk : walk_chunk_free;

  chunk_banks u_chunk_banks (
    .*,
    .walk_chunk   (walk_chunk_fed)
  );

endmodule
