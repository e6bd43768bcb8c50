// One slice, its clock, its register access and its links for the directed slice checks. The
// including module gives Slice, LinkCycles, LinkStamp, LinkClass and fail, and drives ret_ready.
  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] time_now = '0;
  logic        link_valid = 1'b0;
  logic [43:0] link_data = '0;
  logic        credit_valid = 1'b0;
  logic [6:0]  credit_queue = '0;
  logic        ret_ready = 1'b0;
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [14:0] reg_wdata = '0;

  logic [3:0]  scan_out;
  logic        link_ready;
  logic        deq_ready;
  logic        desc_valid;
  logic [63:0] desc_data;
  logic        ret_valid;
  logic [11:0] ret_chunk;
  logic        drop_valid;
  logic [31:0] drop_data;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        init_done;

  voq_slice u_slice (
    .clk          (clk),
    .rst_n        (rst_n),
    .slice_id     (Slice),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .time_now     (time_now),
    .time_load    (1'b0),
    .link_valid   (link_valid),
    .link_ready   (link_ready),
    .link_data    (link_data),
    .deq_valid    (1'b0),
    .deq_ready    (deq_ready),
    .deq_queue    (7'd0),
    .desc_valid   (desc_valid),
    .desc_ready   (1'b1),
    .desc_data    (desc_data),
    .credit_valid (credit_valid),
    .credit_queue (credit_queue),
    .ret_valid    (ret_valid),
    .ret_ready    (ret_ready),
    .ret_chunk    (ret_chunk),
    .drop_valid   (drop_valid),
    .drop_ready   (1'b1),
    .drop_data    (drop_data),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .init_done    (init_done)
  );

  always #0.5 clk = ~clk;

  // REGISTER ACCESS
  task automatic register_write(input logic [5:0] address, input logic [14:0] data);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk);
    reg_valid = 1'b0;
    reg_write = 1'b0;
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for the write of word 0x%02h", address));
    end
  endtask

  task automatic register_read(input logic [5:0] address, output logic [15:0] data);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    @(negedge clk);
    reg_valid = 1'b0;
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for the read of word 0x%02h", address));
    end
    data = reg_rdata;
  endtask

  // CHUNK LINK
  function automatic logic [43:0] link_word(input logic [6:0] queue, input logic [8:0] chunk);
    logic [43:0] word;
    word = '0;
    word[9:0] = {Slice, queue};
    word[21:10] = {Slice, chunk};
    word[37:22] = LinkStamp;
    word[41:38] = LinkClass;
    word[42] = ^word[21:0];
    word[43] = ^word[41:22];
    return word;
  endfunction

  task automatic link_chunk(input logic [6:0] queue, input logic [8:0] chunk);
    int waited;
    @(negedge clk);
    link_valid = 1'b1;
    link_data = link_word(queue, chunk);
    waited = 0;
    while (!link_ready) begin
      @(negedge clk);
      waited++;
      if (waited > LinkCycles) begin
        fail($sformatf("link of chunk %0d to queue %0d not taken in %0d cycles", chunk, queue, LinkCycles));
      end
    end
    @(negedge clk);
    link_valid = 1'b0;
  endtask
