// Solver coefficient quantizer

module tpa_solver_quantizer (
  input  logic        clk,
  input  logic [31:0] value,
  input  logic [4:0]  fraction_bits,
  output logic [15:0] result
);

  // unpack
  logic       sign;
  logic [7:0] exponent;
  logic       is_nan;
  logic       is_inf;
  logic       is_zero;

  assign sign = value[31];
  assign exponent = value[30:23];
  assign is_nan = (exponent == 8'hFF) && (value[22:0] != 23'd0);
  assign is_inf = (exponent == 8'hFF) && (value[22:0] == 23'd0);
  assign is_zero = (exponent == 8'd0);

  // scale exponent by 2^F
  logic signed [9:0] scaled_exp;
  logic              too_large;
  logic              too_small;
  logic [4:0]        shift;
  logic [39:0]       aligned;

  assign scaled_exp = $signed({2'd0, exponent}) - 10'sd127 + $signed({5'd0, fraction_bits});
  assign too_large = (scaled_exp > 10'sd14);
  assign too_small = (scaled_exp < -10'sd1);
  assign shift = 5'(10'sd23 - scaled_exp);
  assign aligned = 40'({1'b1, value[22:0], 24'd0} >> shift);

  // stage 1 registers
  logic        s1_sign;
  logic        s1_clear;
  logic        s1_saturate;
  logic [15:0] s1_integer;
  logic        s1_guard;
  logic        s1_sticky;

  always_ff @(posedge clk) begin
    s1_sign <= sign;
    s1_clear <= is_nan || (is_zero && !is_inf) || (!is_inf && !too_large && too_small);
    s1_saturate <= is_inf || (!is_nan && !is_zero && too_large);
    s1_integer <= aligned[39:24];
    s1_guard <= aligned[23];
    s1_sticky <= |aligned[22:0];
  end

  // round to nearest even and saturate
  logic [15:0] rounded;
  logic [15:0] negated;

  // the integer part is below 2^15, so rounding cannot wrap
  assign rounded = s1_integer + {15'd0, s1_guard && (s1_sticky || s1_integer[0])};
  assign negated = 16'd0 - rounded;

  always_ff @(posedge clk) begin
    if (s1_clear) begin
      result <= 16'd0;
    end else if (s1_saturate) begin
      result <= s1_sign ? 16'h8000 : 16'h7FFF;
    end else if (s1_sign) begin
      result <= negated;
    end else if (rounded[15]) begin
      result <= 16'h7FFF;
    end else begin
      result <= rounded;
    end
  end

endmodule
