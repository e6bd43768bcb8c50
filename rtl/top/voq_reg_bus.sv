// Clk side of the ring access handshake and the register bus to the slices and the top registers.
module voq_reg_bus #(
  parameter int SLICE_WORDS = 36,
  parameter int TOP_WORDS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             request,          // from ring_clk
  input  logic [11:0]      request_address,  // held while request is high
  input  logic             request_write,
  input  logic [15:0]      request_wdata,
  output logic             acknowledge,
  output logic [31:0]      response_data,    // held while acknowledge is high
  output logic             response_error,
  output logic [7:0]       slice_valid,
  output logic             bus_write,
  output logic [5:0]       bus_word,
  output logic [15:0]      bus_wdata,
  input  logic [7:0]       slice_ack,
  input  logic [7:0][15:0] slice_rdata,
  output logic             top_valid,
  input  logic             top_ack,
  input  logic [31:0]      top_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WAIT,
    ANSWER,
    HOLD
  } state_t;

  state_t      state;
  logic        withdrawn;      // request fell while the access ran
  logic        ack;
  logic [7:0]  valid;
  logic        top_access;
  logic [11:0] address;
  logic        write;
  logic [15:0] wdata;
  logic [31:0] rdata;
  logic        error;

  logic        request_sync;
  logic        capture;
  logic [3:0]  target;
  logic        slice_hit;
  logic        top_hit;
  logic        done;
  logic        respond;
  logic [31:0] merged;
  logic        capture_clk;
  logic        response_clk;

  // CROSSING
  voq_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The held request is stable from before request rises until acknowledge is seen
  assign capture = (state == IDLE) && request_sync;

  voq_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .scan_en     (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    address <= request_address;
    write <= request_write;
    wdata <= request_wdata;
  end

  // DECODE
  assign target = address[11:8];
  assign slice_hit = !target[3] && (address[7:0] < 8'(SLICE_WORDS));
  assign top_hit = (target == 4'd8) && (address[7:0] < 8'(TOP_WORDS));

  // RESPONSE
  always_comb begin
    merged = top_ack ? top_rdata : 32'd0;
    for (int s = 0; s < 8; s++) begin
      if (slice_ack[s]) begin
        merged = merged | {16'd0, slice_rdata[s]};
      end
    end
  end

  assign done = (|slice_ack) || top_ack;
  assign respond = ((state == DECODE) && !slice_hit && !top_hit) || ((state == WAIT) && done);

  // The response has no reset, so that a clk reset cannot change it while ring_clk samples it
  voq_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .scan_en     (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rdata <= (state == WAIT) ? merged : 32'd0;
    error <= state != WAIT;
  end

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      withdrawn <= 1'b0;
      ack <= 1'b0;
      valid <= '0;
      top_access <= 1'b0;
    end else begin
      valid <= '0;
      top_access <= 1'b0;
      if (state != IDLE && state != HOLD && !request_sync) begin
        withdrawn <= 1'b1;
      end
      case (state)
        IDLE: begin
          withdrawn <= 1'b0;
          if (request_sync) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (slice_hit) begin
            valid <= 8'b1 << target[2:0];
            state <= WAIT;
          end else if (top_hit) begin
            top_access <= 1'b1;
            state <= WAIT;
          end else begin
            state <= ANSWER;
          end
        end
        WAIT: begin
          if (done) begin
            state <= ANSWER;
          end
        end
        ANSWER: begin
          // A request withdrawn by a ring_clk reset gets no acknowledge
          if (withdrawn || !request_sync) begin
            state <= IDLE;
          end else begin
            ack <= 1'b1;
            state <= HOLD;
          end
        end
        HOLD: begin
          if (!request_sync) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign acknowledge = ack;
  assign response_data = rdata;
  assign response_error = error;
  assign slice_valid = valid;
  assign top_valid = top_access;
  assign bus_write = write;
  assign bus_word = address[5:0];
  assign bus_wdata = wdata;

endmodule
