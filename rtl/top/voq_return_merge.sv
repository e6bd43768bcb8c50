// Return merge of the eight slices' chunk returns onto four credited ports, round robin.
module voq_return_merge #(
  parameter int RETURN_CREDITS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       slice_valid,
  output logic [7:0]       slice_ready,
  input  logic [7:0][11:0] slice_chunk,
  output logic [3:0]       ret_valid,
  output logic [47:0]      ret_chunk,
  input  logic [3:0]       ret_credit,
  output logic [3:0][3:0]  credits
);

  logic [7:0]       head_valid;
  logic [7:0][11:0] head_chunk;
  logic [7:0]       take;

  logic [2:0]       pointer;        // first slice to consider
  logic [3:0]       credit_pulse;
  logic [3:0][3:0]  credit;
  logic [3:0]       port_valid;

  logic [3:0]       port_open;
  logic [3:0][2:0]  port_rank;
  logic [2:0]       open_count;
  logic [7:0][2:0]  ahead;          // requesting slices between the pointer and this one
  logic [7:0]       passed;         // requesting but left for a later cycle
  logic [2:0]       pointer_next;
  logic [3:0][7:0]  select;
  logic [3:0]       send;
  logic [3:0][11:0] send_chunk;

  // SLICE BUFFERS
  for (genvar s = 0; s < 8; s++) begin : gen_buffer
    voq_return_buffer u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (slice_valid[s]),
      .in_ready  (slice_ready[s]),
      .in_chunk  (slice_chunk[s]),
      .out_valid (head_valid[s]),
      .out_take  (take[s]),
      .out_chunk (head_chunk[s])
    );
  end

  // ARBITRATION
  // A slice is granted when fewer requesting slices than open ports lie ahead of it in round-robin
  // order from the pointer, and the granted slice of rank r goes to the open port of rank r.
  always_comb begin
    open_count = '0;
    for (int i = 0; i < 4; i++) begin
      port_open[i] = credit[i] != 4'd0;
      port_rank[i] = open_count;
      open_count = open_count + {2'b00, port_open[i]};
    end

    for (int s = 0; s < 8; s++) begin
      ahead[s] = '0;
      for (int j = 0; j < 8; j++) begin
        if (3'(j) - pointer < 3'(s) - pointer) begin
          ahead[s] = ahead[s] + {2'b00, head_valid[j]};
        end
      end
      take[s] = head_valid[s] && (ahead[s] < open_count);
      passed[s] = head_valid[s] && (ahead[s] == open_count);
    end

    // The pointer moves to the first slice that was passed over
    pointer_next = pointer;
    for (int s = 0; s < 8; s++) begin
      if (passed[s]) begin
        pointer_next = 3'(s);
      end
    end

    for (int i = 0; i < 4; i++) begin
      send_chunk[i] = '0;
      for (int s = 0; s < 8; s++) begin
        select[i][s] = port_open[i] && take[s] && (ahead[s] == port_rank[i]);
        if (select[i][s]) begin
          send_chunk[i] = send_chunk[i] | head_chunk[s];
        end
      end
      send[i] = |select[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      pointer <= pointer_next;
    end
  end

  // PORT REGISTERS AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
      credit_pulse <= '0;
      for (int i = 0; i < 4; i++) begin
        credit[i] <= 4'(RETURN_CREDITS);
      end
    end else begin
      port_valid <= send;
      credit_pulse <= ret_credit;
      for (int i = 0; i < 4; i++) begin
        if (send[i] && !credit_pulse[i]) begin
          credit[i] <= credit[i] - 4'd1;
        end else if (!send[i] && credit_pulse[i] && credit[i] != 4'(RETURN_CREDITS)) begin
          credit[i] <= credit[i] + 4'd1;
        end
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_port
    logic        port_clk;
    logic [11:0] port_chunk;

    voq_clock_gate u_chunk_gate (
      .clk         (clk),
      .enable      (send[i]),
      .scan_en     (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_chunk <= send_chunk[i];
    end

    assign ret_chunk[12*i +: 12] = port_chunk;
  end

  assign ret_valid = port_valid;
  assign credits = credit;

endmodule
