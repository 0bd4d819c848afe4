// Solver integer to FP32 conversion

module tpa_solver_int2fp (
  input  logic        clk,
  input  logic [31:0] value,
  output logic [31:0] result
);

  // input register
  logic [31:0] value_q;

  always_ff @(posedge clk) begin
    value_q <= value;
  end

  // take magnitude and count leading zeros
  logic [31:0] magnitude;
  logic [5:0]  leading_zeros;

  assign magnitude = value_q[31] ? (32'd0 - value_q) : value_q;

  always_comb begin
    leading_zeros = 6'd32;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading_zeros = 6'(31 - bit_index);
      end
    end
  end

  // stage 1 registers
  logic [31:0] s1_magnitude;
  logic [5:0]  s1_leading_zeros;
  logic        s1_sign;

  always_ff @(posedge clk) begin
    s1_magnitude <= magnitude;
    s1_leading_zeros <= leading_zeros;
    s1_sign <= value_q[31];
  end

  // normalize and round to nearest even
  logic [31:0] normalized;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded;
  logic [7:0]  exponent;

  assign normalized = s1_magnitude << s1_leading_zeros;
  assign guard = normalized[7];
  assign sticky = |normalized[6:0];
  assign round_up = guard && (sticky || normalized[8]);
  assign rounded = {1'b0, normalized[30:8]} + {23'd0, round_up};
  assign exponent = 8'd158 - {2'd0, s1_leading_zeros} + {7'd0, rounded[23]};

  // result register
  always_ff @(posedge clk) begin
    if (!normalized[31]) begin
      result <= 32'd0;
    end else begin
      result <= {s1_sign, exponent, rounded[22:0]};
    end
  end

endmodule
