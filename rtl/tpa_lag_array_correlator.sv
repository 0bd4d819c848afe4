// Correlation accumulator

module tpa_lag_array_correlator #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic clear,
  input  logic [WIDTH-1:0] early_term,
  input  logic early_carry,
  input  logic [WIDTH-1:0] late_term,
  input  logic late_carry,
  output logic [31:0] total
);

  logic gated_clk;
  logic [31:0] total_next;

  tpa_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  tpa_lag_array_accumulate #(
    .WIDTH(WIDTH)
  ) u_accumulate (
    .base(total),
    .first(early_term),
    .first_carry(early_carry),
    .second(late_term),
    .second_carry(late_carry),
    .sum(total_next)
  );

  // Accumulate or clear
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      total <= '0;
    end else begin
      total <= total_next;
    end
  end

endmodule
