// Covariance bin

module tpa_error_unit_bin (
  input  logic clk,
  input  logic scan_en,
  input  logic stall_q,
  input  logic clear,
  input  logic hit_early,
  input  logic hit_late,
  input  logic [5:0][31:0] early_sums,
  input  logic [5:0][31:0] late_sums,
  output logic [5:0][31:0] stats,
  output logic [13:0] count
);

  logic enable;
  logic count_clk;

  assign enable = ~stall_q & (hit_early | hit_late | clear);

  // Store the sum of the earlier position, which already holds the later one when both hit
  for (genvar s = 0; s < 6; s++) begin : g_stat
    logic stat_clk;
    logic [31:0] stat_q;

    tpa_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(stat_clk)
    );

    always_ff @(posedge stat_clk) begin
      if (clear) begin
        stat_q <= '0;
      end else if (hit_early) begin
        stat_q <= early_sums[s];
      end else begin
        stat_q <= late_sums[s];
      end
    end

    assign stats[s] = stat_q;
  end

  // Count the positions
  tpa_clock_gate u_count_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (clear) begin
      count <= '0;
    end else begin
      count <= count + {13'd0, hit_early} + {13'd0, hit_late};
    end
  end

endmodule
