// Register ring node that forwards frames and hands its own requests to the clk domain.
module voq_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [31:0] ring_out_data,
  output logic        request,
  output logic [11:0] request_address,  // held while request is high
  output logic        request_write,
  output logic [15:0] request_wdata,
  input  logic        acknowledge,      // from clk
  input  logic [31:0] response_data,    // held while acknowledge is high
  input  logic        response_error
);

  typedef enum logic [2:0] {
    RECEIVE_HEADER,
    RECEIVE_DATA,
    ACCESS,
    SEND_HEADER,
    SEND_DATA
  } state_t;

  state_t      state;
  logic        in_ready;
  logic        out_valid;
  logic        request_held;
  logic [31:0] header;         // the word at ring_out while sending
  logic [31:0] data;

  logic        acknowledge_sync;
  logic        in_fire;
  logic        out_fire;
  logic        local_request;
  logic        answer;
  logic        header_load;
  logic        data_load;
  logic [31:0] header_next;
  logic [31:0] data_next;
  logic        header_clk;
  logic        data_clk;
  state_t      state_next;

  // CROSSING
  voq_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // FRAME CONTROL
  assign in_fire = ring_in_valid && in_ready;
  assign out_fire = out_valid && ring_out_ready;
  assign local_request = !header[31] && (header[29:26] == 4'd0);
  assign answer = (state == ACCESS) && request_held && acknowledge_sync;

  always_comb begin
    state_next = state;
    case (state)
      RECEIVE_HEADER: begin
        if (in_fire) begin
          state_next = RECEIVE_DATA;
        end
      end
      RECEIVE_DATA: begin
        if (in_fire) begin
          state_next = local_request ? ACCESS : SEND_HEADER;
        end
      end
      ACCESS: begin
        if (answer) begin
          state_next = SEND_HEADER;
        end
      end
      SEND_HEADER: begin
        if (out_fire) begin
          state_next = SEND_DATA;
        end
      end
      SEND_DATA: begin
        if (out_fire) begin
          state_next = RECEIVE_HEADER;
        end
      end
      default: begin
        state_next = RECEIVE_HEADER;
      end
    endcase
  end

  // A new access starts only once the previous acknowledge has fallen
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= RECEIVE_HEADER;
      in_ready <= 1'b0;
      out_valid <= 1'b0;
      request_held <= 1'b0;
    end else begin
      state <= state_next;
      in_ready <= (state_next == RECEIVE_HEADER) || (state_next == RECEIVE_DATA);
      out_valid <= (state_next == SEND_HEADER) || (state_next == SEND_DATA);
      if (state == ACCESS && !request_held && !acknowledge_sync) begin
        request_held <= 1'b1;
      end else if (answer) begin
        request_held <= 1'b0;
      end
    end
  end

  // BUFFER
  // The buffer has no reset, so that a ring_clk reset cannot change a request while clk samples it
  always_comb begin
    header_load = 1'b0;
    data_load = 1'b0;
    header_next = header;
    data_next = data;
    if (state == RECEIVE_HEADER && in_fire) begin
      header_load = 1'b1;
      header_next = ring_in_data;
    end
    if (state == RECEIVE_DATA && in_fire) begin
      data_load = 1'b1;
      data_next = ring_in_data;
      if (!header[31] && !local_request) begin
        header_load = 1'b1;
        header_next[29:26] = header[29:26] - 4'd1;
      end
    end
    if (answer) begin
      header_load = 1'b1;
      header_next[31] = 1'b1;
      header_next[12] = response_error;
      if (!header[30]) begin
        data_load = 1'b1;
        data_next = response_data;
      end
    end
    if (state == SEND_HEADER && out_fire) begin
      header_load = 1'b1;
      header_next = data;
    end
  end

  voq_clock_gate u_header_gate (
    .clk         (ring_clk),
    .enable      (header_load),
    .scan_en     (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= header_next;
  end

  voq_clock_gate u_data_gate (
    .clk         (ring_clk),
    .enable      (data_load),
    .scan_en     (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= data_next;
  end

  // PORTS
  // Ready also falls at once when the reset is asserted, before the next ring_clk edge
  assign ring_in_ready = in_ready && ring_rst_n;
  assign ring_out_valid = out_valid;
  assign ring_out_data = header;
  assign request = request_held;
  assign request_address = header[11:0];
  assign request_write = header[30];
  assign request_wdata = data[15:0];

endmodule
