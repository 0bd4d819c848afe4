// Two-stage signed multiplier

module tpa_lag_array_multiplier #(
  parameter int SAMPLE_WIDTH = 7,
  parameter int OPERAND_WIDTH = 16,
  parameter int LOW_WIDTH = 8
) (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic [SAMPLE_WIDTH-1:0] sample,
  input  logic [OPERAND_WIDTH-1:0] operand,
  output logic [SAMPLE_WIDTH+OPERAND_WIDTH-1:0] product
);

  localparam int HIGH_WIDTH = OPERAND_WIDTH - LOW_WIDTH;
  localparam int LOW_PRODUCT_WIDTH = SAMPLE_WIDTH + LOW_WIDTH;
  localparam int HIGH_PRODUCT_WIDTH = SAMPLE_WIDTH + HIGH_WIDTH;
  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + OPERAND_WIDTH;

  logic gated_clk;
  logic signed [LOW_PRODUCT_WIDTH-1:0] low_next;
  logic signed [HIGH_PRODUCT_WIDTH-1:0] high_next;
  logic signed [LOW_PRODUCT_WIDTH-1:0] low_q;
  logic signed [HIGH_PRODUCT_WIDTH-1:0] high_q;
  logic [PRODUCT_WIDTH-1:0] product_next;

  tpa_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Multiply by the unsigned low and signed high part of the operand
  assign low_next = LOW_PRODUCT_WIDTH'($signed(sample) * $signed({1'b0, operand[LOW_WIDTH-1:0]}));
  assign high_next = HIGH_PRODUCT_WIDTH'($signed(sample) * $signed(operand[OPERAND_WIDTH-1:LOW_WIDTH]));

  // Join the partial products
  assign product_next = {{HIGH_WIDTH{low_q[LOW_PRODUCT_WIDTH-1]}}, low_q} + {high_q, {LOW_WIDTH{1'b0}}};

  always_ff @(posedge gated_clk) begin
    low_q <= low_next;
    high_q <= high_next;
    product <= product_next;
  end

endmodule
