// Sample capture

module tpa_capture
  import tpa_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        smp_valid,
  input  logic [27:0] smp_sample,
  input  logic [3:0]  smp_decision,
  input  logic        cap_arm,
  output logic        cap_wr_valid,
  output logic [9:0]  cap_wr_word,
  output logic [63:0] cap_wr_data,
  output logic        cap_first,
  output logic        cap_done
);

  localparam logic [10:0] LAST_TAKE = 11'(NPAIRS / 4 - 1);

  logic        port_valid;
  logic [27:0] port_sample;
  logic [3:0]  port_decision;
  logic        arm_previous;
  logic        arm_rise;
  logic        active;
  logic [10:0] taken;
  logic        take;
  logic [31:0] pairs;
  logic [31:0] low_half;

  // Register the sample port
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_sample <= smp_sample;
    port_decision <= smp_decision;
  end

  // Detect arming
  always_ff @(posedge clk) begin
    if (rst) begin
      arm_previous <= 1'b0;
    end else begin
      arm_previous <= cap_arm;
    end
  end

  assign arm_rise = cap_arm && !arm_previous;
  assign take = active && port_valid && !arm_rise;

  // Count the valid cycles of the sector
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      taken <= '0;
      cap_done <= 1'b0;
    end else if (arm_rise) begin
      active <= 1'b1;
      taken <= '0;
      cap_done <= 1'b0;
    end else if (take) begin
      taken <= taken + 11'd1;
      if (taken == LAST_TAKE) begin
        active <= 1'b0;
        cap_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_first <= 1'b0;
    end else begin
      cap_first <= take && taken == '0;
    end
  end

  // Form the pairs, decision above sample
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pairs[8*i +: 8] = {port_decision[i], port_sample[7*i +: 7]};
    end
  end

  // Pack two valid cycles into one word
  always_ff @(posedge clk) begin
    if (take && !taken[0]) begin
      low_half <= pairs;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_wr_valid <= 1'b0;
    end else begin
      cap_wr_valid <= take && taken[0];
    end
  end

  always_ff @(posedge clk) begin
    if (take && taken[0]) begin
      cap_wr_word <= taken[10:1];
      cap_wr_data <= {pairs, low_half};
    end
  end

endmodule
