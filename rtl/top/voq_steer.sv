// Port register with a skid entry that hands each transfer to the slice named by its queue.
module voq_steer #(
  parameter int WIDTH = 44
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             allow,        // the port may accept in the next cycle
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [2:0]       in_slice,
  input  logic [WIDTH-1:0] in_data,
  input  logic             hold,         // the main entry waits for an older request of the other port
  output logic             accepted,
  output logic             handover,
  output logic [7:0]       main_target,
  output logic [7:0]       skid_target,
  output logic [6:0]       skid_queue,
  output logic [7:0]       slice_valid,
  input  logic [7:0]       slice_ready,
  output logic [WIDTH-1:0] slice_data
);

  logic             ready;
  logic [7:0]       main_valid;    // one bit per slice
  logic [WIDTH-1:0] main_data;
  logic [7:0]       skid_valid;
  logic [WIDTH-1:0] skid_data;

  logic [7:0]       in_target;
  logic             main_free;
  logic             main_load;
  logic             main_from_skid;
  logic             skid_load;
  logic [7:0]       main_valid_next;
  logic [7:0]       skid_valid_next;
  logic             main_clk;
  logic             skid_clk;

  // PORT
  assign in_ready = ready;
  assign accepted = in_valid && ready;
  assign in_target = 8'b1 << in_slice;

  // HAND-OFF
  assign handover = |(slice_valid & slice_ready);
  assign main_free = !(|main_valid) || handover;

  always_comb begin
    main_valid_next = main_valid;
    skid_valid_next = skid_valid;
    main_load = 1'b0;
    main_from_skid = 1'b0;
    skid_load = 1'b0;

    if (main_free) begin
      if (|skid_valid) begin
        main_valid_next = skid_valid;
        main_load = 1'b1;
        main_from_skid = 1'b1;
        skid_valid_next = '0;
      end else if (accepted) begin
        main_valid_next = in_target;
        main_load = 1'b1;
      end else begin
        main_valid_next = '0;
      end
    end else if (accepted) begin
      skid_valid_next = in_target;
      skid_load = 1'b1;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      main_valid <= '0;
      skid_valid <= '0;
    end else begin
      ready <= allow && ~|skid_valid_next;
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // DATA
  voq_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .scan_en     (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= main_from_skid ? skid_data : in_data;
  end

  voq_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .scan_en     (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  assign slice_valid = hold ? '0 : main_valid;
  assign slice_data = main_data;
  assign main_target = main_valid;
  assign skid_target = skid_valid;
  assign skid_queue = skid_data[6:0];

endmodule
