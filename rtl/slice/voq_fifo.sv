// Small first-in first-out buffer whose head word is always in the first register.
module voq_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] words [DEPTH];
  logic [COUNT_BITS-1:0] push_slot;

  // COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
    end
  end

  // A pop moves every word one place towards the head, so a push in the same cycle lands one lower.
  assign push_slot = pop ? count - 1'b1 : count;

  // STORAGE
  for (genvar w = 0; w < DEPTH; w++) begin : g_word
    logic             word_clk;
    logic             load_new;
    logic             shift_in;
    logic [WIDTH-1:0] word;

    assign load_new = push && (push_slot == COUNT_BITS'(w));
    assign shift_in = pop && (w < DEPTH - 1);

    voq_clock_gate u_gate (
      .clk       (clk),
      .enable    (load_new || shift_in || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    if (w == DEPTH - 1) begin : g_last
      always_ff @(posedge word_clk) begin
        if (!rst_n) begin
          word <= '0;
        end else if (load_new) begin
          word <= push_data;
        end
      end
    end else begin : g_inner
      always_ff @(posedge word_clk) begin
        if (!rst_n) begin
          word <= '0;
        end else if (load_new) begin
          word <= push_data;
        end else begin
          word <= words[w + 1];
        end
      end
    end

    assign words[w] = word;
  end

  assign head_data = words[0];

endmodule
