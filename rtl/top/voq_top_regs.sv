// Top registers TICK, TIME, STATUS and RET_CREDIT on the clk register bus.
module voq_top_regs #(
  parameter logic [15:0] TICK_RESET = 16'd900
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            access_valid,
  input  logic            access_write,
  input  logic [1:0]      access_word,
  input  logic [15:0]     access_wdata,
  output logic            access_ack,
  output logic [31:0]     access_rdata,
  output logic [15:0]     tick,
  output logic            time_load,
  output logic [15:0]     time_value,
  input  logic [15:0]     time_count,
  input  logic [7:0]      slice_init_done,
  output logic            sweeps_done,
  input  logic [3:0][3:0] return_credits
);

  localparam logic [1:0] WORD_TICK = 2'd0;
  localparam logic [1:0] WORD_TIME = 2'd1;
  localparam logic [1:0] WORD_STATUS = 2'd2;
  localparam logic [1:0] WORD_RET_CREDIT = 2'd3;

  logic [15:0] tick_value;
  logic [7:0]  init_done;
  logic        all_done;
  logic        ack;
  logic [15:0] rdata;              // every top register fits in 16 bits

  logic        tick_write;
  logic        read;
  logic [15:0] read_value;
  logic        tick_clk;
  logic        rdata_clk;

  // STATUS
  assign sweeps_done = &slice_init_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= '0;
      all_done <= 1'b0;
    end else begin
      init_done <= slice_init_done;
      all_done <= sweeps_done;
    end
  end

  // TICK
  assign tick_write = access_valid && access_write && (access_word == WORD_TICK);

  voq_clock_gate u_tick_gate (
    .clk         (clk),
    .enable      (tick_write || !rst_n),
    .scan_en     (scan_en),
    .gated_clk   (tick_clk)
  );

  always_ff @(posedge tick_clk) begin
    if (!rst_n) begin
      tick_value <= TICK_RESET;
    end else begin
      tick_value <= access_wdata;
    end
  end

  assign tick = tick_value;

  // TIME
  assign time_load = access_valid && access_write && (access_word == WORD_TIME);
  assign time_value = access_wdata;

  // READ DATA
  assign read = access_valid && !access_write;

  always_comb begin
    case (access_word)
      WORD_TICK:       read_value = tick_value;
      WORD_TIME:       read_value = time_count;
      WORD_STATUS:     read_value = {7'd0, all_done, init_done};
      WORD_RET_CREDIT: read_value = return_credits;
    endcase
  end

  voq_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read),
    .scan_en     (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= read_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= access_valid;
    end
  end

  assign access_ack = ack;
  assign access_rdata = {16'd0, rdata};

endmodule
