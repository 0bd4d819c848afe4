// Lag cell

module tpa_lag_array_cell (
  input  logic clk,
  input  logic scan_en,
  input  logic stall_q,
  input  logic lag_mode,
  input  logic clear,
  input  logic tap_load,
  input  logic [15:0] tap_value,
  input  logic [6:0] sample_early,
  input  logic [6:0] sample_late,
  input  logic [6:0] delayed_early,
  input  logic [6:0] delayed_late,
  input  logic product_valid,
  input  logic [31:0] chain_in,
  input  logic [22:0] neighbour_product,
  output logic [22:0] late_product,
  output logic [31:0] total
);

  logic tap_clk;
  logic total_clk;
  logic [15:0] tap;
  logic [15:0] operand_early;
  logic [15:0] operand_late;
  logic [22:0] early_product;
  logic [31:0] base;
  logic [22:0] second;
  logic [31:0] total_next;

  // Hold the tap
  tpa_clock_gate u_tap_gate (
    .clk(clk),
    .enable(~stall_q & tap_load),
    .test_enable(scan_en),
    .gated_clk(tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap <= tap_value;
  end

  // Select the delayed sample or the tap
  assign operand_early = lag_mode ? tap : {{9{delayed_early[6]}}, delayed_early};
  assign operand_late = lag_mode ? tap : {{9{delayed_late[6]}}, delayed_late};

  // Multiply both positions of the pair
  tpa_lag_array_multiplier #(
    .SAMPLE_WIDTH(7),
    .OPERAND_WIDTH(16),
    .LOW_WIDTH(8)
  ) u_early_multiplier (
    .clk(clk),
    .scan_en(scan_en),
    .enable(~stall_q),
    .sample(sample_early),
    .operand(operand_early),
    .product(early_product)
  );

  tpa_lag_array_multiplier #(
    .SAMPLE_WIDTH(7),
    .OPERAND_WIDTH(16),
    .LOW_WIDTH(8)
  ) u_late_multiplier (
    .clk(clk),
    .scan_en(scan_en),
    .enable(~stall_q),
    .sample(sample_late),
    .operand(operand_late),
    .product(late_product)
  );

  // Pass 2 adds into the partial sum from two cells up and takes the late
  // product of the cell below, so the cells form a two-phase transposed filter.
  assign base = lag_mode ? chain_in : total;
  assign second = lag_mode ? neighbour_product : late_product;

  tpa_lag_array_accumulate #(
    .WIDTH(23)
  ) u_accumulate (
    .base(base),
    .first(early_product),
    .first_carry(1'b0),
    .second(second),
    .second_carry(1'b0),
    .sum(total_next)
  );

  // Accumulate or clear
  tpa_clock_gate u_total_gate (
    .clk(clk),
    .enable(~stall_q & (product_valid | clear)),
    .test_enable(scan_en),
    .gated_clk(total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (clear) begin
      total <= '0;
    end else begin
      total <= total_next;
    end
  end

endmodule
