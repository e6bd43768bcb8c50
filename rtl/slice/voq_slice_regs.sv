// Slice registers: class limits, control, status and counters on the register bus.
module voq_slice_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // register bus
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [14:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  // scanner
  input  logic [3:0]  judge_class,
  output logic [14:0] age_limit,
  output logic [14:0] starve_window,
  output logic        aging_enable,
  // status
  input  logic        init_done,
  input  logic [5:0]  entries_in_use,
  input  logic        flush_done,
  input  logic        link_rejected
);

  logic [14:0] age_limits [16];
  logic [14:0] starve_windows [16];
  logic [15:0] flushes;
  logic [15:0] rejects;
  logic        write_enable;
  logic [15:0] read_value;

  assign write_enable = reg_valid && reg_write;

  // CLASS LIMITS
  for (genvar k = 0; k < 16; k++) begin : g_class
    logic        age_clk;
    logic        window_clk;
    logic [14:0] age_word;
    logic [14:0] window_word;

    voq_clock_gate u_age_gate (
      .clk       (clk),
      .enable    ((write_enable && reg_addr == {2'b00, 4'(k)}) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (age_clk)
    );

    voq_clock_gate u_window_gate (
      .clk       (clk),
      .enable    ((write_enable && reg_addr == {2'b01, 4'(k)}) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (window_clk)
    );

    always_ff @(posedge age_clk) begin
      if (!rst_n) begin
        age_word <= 15'h7FFF;
      end else begin
        age_word <= reg_wdata[14:0];
      end
    end

    always_ff @(posedge window_clk) begin
      if (!rst_n) begin
        window_word <= 15'h7FFF;
      end else begin
        window_word <= reg_wdata[14:0];
      end
    end

    assign age_limits[k] = age_word;
    assign starve_windows[k] = window_word;
  end

  assign age_limit = age_limits[judge_class];
  assign starve_window = starve_windows[judge_class];

  // CONTROL AND COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aging_enable <= 1'b0;
      flushes <= '0;
      rejects <= '0;
    end else begin
      if (write_enable && reg_addr == 6'h20) begin
        aging_enable <= reg_wdata[0];
      end
      if (flush_done) begin
        flushes <= flushes + 16'd1;
      end
      if (link_rejected) begin
        rejects <= rejects + 16'd1;
      end
    end
  end

  // READ
  always_comb begin
    read_value = '0;
    case (reg_addr[5:4])
      2'b00: read_value = {1'b0, age_limits[reg_addr[3:0]]};
      2'b01: read_value = {1'b0, starve_windows[reg_addr[3:0]]};
      2'b10: begin
        case (reg_addr[3:0])
          4'h0: read_value = {15'd0, aging_enable};
          4'h1: read_value = {9'd0, entries_in_use, init_done};
          4'h2: read_value = flushes;
          4'h3: read_value = rejects;
          default: read_value = '0;
        endcase
      end
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= reg_valid;
      if (reg_valid) begin
        reg_rdata <= read_value;
      end
    end
  end

endmodule
