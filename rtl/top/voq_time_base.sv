// Time base that counts once every TICK cycles and reaches every slice through one register.
module voq_time_base (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [15:0]      tick,
  input  logic             load,
  input  logic [15:0]      load_value,
  output logic [15:0]      count,
  output logic [7:0][15:0] slice_time,
  output logic [7:0]       slice_load
);

  logic [15:0] divider;
  logic [15:0] time_count;
  logic        loaded;         // the count was loaded at the last edge
  logic        changed;        // the count changed at the last edge

  logic        advance;
  logic        count_clk;

  // DIVIDER
  // TICK of 0 advances every cycle, as TICK of 1 does
  assign advance = ({1'b0, divider} + 17'd1) >= {1'b0, tick};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divider <= '0;
      loaded <= 1'b0;
      changed <= 1'b0;
    end else begin
      divider <= (load || advance) ? 16'd0 : divider + 16'd1;
      loaded <= load;
      changed <= load || advance;
    end
  end

  // COUNT
  voq_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (load || advance || !rst_n),
    .scan_en     (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      time_count <= '0;
    end else if (load) begin
      time_count <= load_value;
    end else begin
      time_count <= time_count + 16'd1;
    end
  end

  assign count = time_count;

  // SLICE REGISTERS
  for (genvar s = 0; s < 8; s++) begin : gen_slice
    logic        slice_clk;
    logic [15:0] slice_count;
    logic        slice_loaded;

    voq_clock_gate u_time_gate (
      .clk         (clk),
      .enable      (changed || !rst_n),
      .scan_en     (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      if (!rst_n) begin
        slice_count <= '0;
      end else begin
        slice_count <= time_count;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_loaded <= 1'b0;
      end else begin
        slice_loaded <= loaded;
      end
    end

    assign slice_time[s] = slice_count;
    assign slice_load[s] = slice_loaded;
  end

endmodule
