// Error of one position

module tpa_error_unit_error (
  input  logic [31:0] equalized,
  input  logic [17:0] target,
  output logic [11:0] error
);

  logic signed [31:0] difference;
  logic [24:0] shifted;
  logic in_range;

  // Subtract twice the target
  assign difference = equalized - {{13{target[17]}}, target, 1'b0};

  // Shift and saturate to 12 bits
  assign shifted = 25'(difference >>> 7);
  assign in_range = (shifted[24:11] == {14{shifted[11]}});
  assign error = in_range ? shifted[11:0] : {shifted[24], {11{~shifted[24]}}};

endmodule
