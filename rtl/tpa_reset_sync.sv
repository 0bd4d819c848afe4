// Reset synchronizer

module tpa_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst
);

  logic first_stage_n;
  logic second_stage_n;
  logic stretch_n;
  logic synchronized_rst;

  // Sample the reset as data so that assertion and release are both synchronous
  always_ff @(posedge clk) begin
    first_stage_n <= rst_in_n;
  end

  always_ff @(posedge clk) begin
    second_stage_n <= first_stage_n;
  end

  // Stretch every reset to two cycles so that a core reset covers an axi_clk edge
  always_ff @(posedge clk) begin
    stretch_n <= second_stage_n;
  end

  assign synchronized_rst = !second_stage_n || !stretch_n;

  // Bypass the synchronizer for scan
  assign rst = test_mode ? !rst_in_n : synchronized_rst;

endmodule
