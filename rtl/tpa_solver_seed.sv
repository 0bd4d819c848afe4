// Reciprocal square root seed

module tpa_solver_seed (
  input  logic [7:0]  biased_exp,
  input  logic [5:0]  fraction_top,
  output logic [31:0] seed
);

  logic [6:0]        index;
  logic [7:0]        fraction;
  logic signed [8:0] power;
  logic [7:0]        exponent;

  // index by exponent parity and top fraction bits
  assign index = {~biased_exp[0], fraction_top};

  tpa_solver_rsqrt_table u_table (
    .index (index),
    .seed  (fraction)
  );

  // halve the exponent, rounding toward minus infinity
  assign power = $signed({1'b0, biased_exp}) - 9'sd127;
  assign exponent = 8'(9'sd126 - (power >>> 1));
  assign seed = {1'b0, exponent, fraction, 15'd0};

endmodule
