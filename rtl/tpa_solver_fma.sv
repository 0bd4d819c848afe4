// Solver FP32 fused multiply-add

module tpa_solver_fma (
  input  logic        clk,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [31:0] operand_c,
  output logic [31:0] result
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // operand registers
  logic [31:0] a_q;
  logic [31:0] b_q;
  logic [31:0] c_q;

  always_ff @(posedge clk) begin
    a_q <= operand_a;
    b_q <= operand_b;
    c_q <= operand_c;
  end

  // unpack with subnormal inputs read as zero
  logic       a_sign;
  logic       b_sign;
  logic       c_sign;
  logic [7:0] a_exp;
  logic [7:0] b_exp;
  logic [7:0] c_exp;
  logic       a_zero;
  logic       b_zero;
  logic       c_zero;
  logic       a_inf;
  logic       b_inf;
  logic       c_inf;
  logic       a_nan;
  logic       b_nan;
  logic       c_nan;
  logic [23:0] a_mant;
  logic [23:0] b_mant;
  logic [23:0] c_mant;

  assign a_sign = a_q[31];
  assign b_sign = b_q[31];
  assign c_sign = c_q[31];
  assign a_exp = a_q[30:23];
  assign b_exp = b_q[30:23];
  assign c_exp = c_q[30:23];
  assign a_zero = (a_exp == 8'd0);
  assign b_zero = (b_exp == 8'd0);
  assign c_zero = (c_exp == 8'd0);
  assign a_inf = (a_exp == 8'hFF) && (a_q[22:0] == 23'd0);
  assign b_inf = (b_exp == 8'hFF) && (b_q[22:0] == 23'd0);
  assign c_inf = (c_exp == 8'hFF) && (c_q[22:0] == 23'd0);
  assign a_nan = (a_exp == 8'hFF) && (a_q[22:0] != 23'd0);
  assign b_nan = (b_exp == 8'hFF) && (b_q[22:0] != 23'd0);
  assign c_nan = (c_exp == 8'hFF) && (c_q[22:0] != 23'd0);
  assign a_mant = a_zero ? 24'd0 : {1'b1, a_q[22:0]};
  assign b_mant = b_zero ? 24'd0 : {1'b1, b_q[22:0]};
  assign c_mant = c_zero ? 24'd0 : {1'b1, c_q[22:0]};

  // special results
  logic product_sign;
  logic product_zero;
  logic product_inf;
  logic effective_sub;
  logic invalid;
  logic special;
  logic [31:0] special_value;

  assign product_sign = a_sign ^ b_sign;
  assign product_zero = a_zero || b_zero;
  assign product_inf = a_inf || b_inf;
  assign effective_sub = product_sign ^ c_sign;
  assign invalid = a_nan || b_nan || c_nan || (a_inf && b_zero) || (a_zero && b_inf) || (product_inf && c_inf && effective_sub);
  assign special = invalid || product_inf || c_inf || (product_zero && c_zero);

  always_comb begin
    if (invalid) begin
      special_value = QUIET_NAN;
    end else if (product_inf) begin
      special_value = {product_sign, 31'h7F80_0000};
    end else if (c_inf) begin
      special_value = {c_sign, 31'h7F80_0000};
    end else begin
      special_value = {product_sign && c_sign, 31'd0};
    end
  end

  // addend shift and window exponent
  // The window holds the product in bits 47:0 and an unshifted addend in bits 73:50.
  logic signed [10:0] exp_sum;
  logic signed [10:0] shift_raw;
  logic [6:0]         shift;
  logic signed [10:0] window_exp;

  assign exp_sum = $signed({3'd0, a_exp}) + $signed({3'd0, b_exp});
  assign shift_raw = exp_sum - $signed({3'd0, c_exp}) - 11'sd100;

  always_comb begin
    if (product_zero) begin
      shift = 7'd50;
      window_exp = $signed({3'd0, c_exp}) - 11'sd23;
    end else if (c_zero) begin
      shift = 7'd75;
      window_exp = exp_sum - 11'sd173;
    end else if (shift_raw < 0) begin
      shift = 7'd0;
      window_exp = $signed({3'd0, c_exp}) - 11'sd73;
    end else if (shift_raw > 11'sd75) begin
      shift = 7'd75;
      window_exp = exp_sum - 11'sd173;
    end else begin
      shift = shift_raw[6:0];
      window_exp = exp_sum - 11'sd173;
    end
  end

  // split product and aligned addend
  logic [35:0] product_low;
  logic [35:0] product_high;
  logic [97:0] addend_field;

  assign product_low = a_mant * b_mant[11:0];
  assign product_high = a_mant * b_mant[23:12];
  assign addend_field = {c_mant, 74'd0} >> shift;

  // stage 1 registers
  logic [35:0]        s1_product_low;
  logic [35:0]        s1_product_high;
  logic [97:0]        s1_addend;
  logic               s1_sign;
  logic               s1_sub;
  logic signed [10:0] s1_exp;
  logic               s1_special;
  logic [31:0]        s1_special_value;

  always_ff @(posedge clk) begin
    s1_product_low <= product_low;
    s1_product_high <= product_high;
    s1_addend <= addend_field;
    s1_sign <= product_sign;
    s1_sub <= effective_sub;
    s1_exp <= window_exp;
    s1_special <= special;
    s1_special_value <= special_value;
  end

  // sum product and addend in two's complement
  // Bits of the addend below the window only occur when the product dominates, so the sum is then positive.
  logic        addend_sticky;
  logic [75:0] product_full;
  logic [75:0] addend_term;
  logic [75:0] sum;

  assign addend_sticky = |s1_addend[23:0];
  assign product_full = {28'd0, s1_product_high, 12'd0} + {40'd0, s1_product_low};
  assign addend_term = s1_sub ? ~{2'd0, s1_addend[97:24]} : {2'd0, s1_addend[97:24]};
  assign sum = product_full + addend_term + {75'd0, s1_sub && !addend_sticky};

  // stage 2 registers
  logic [75:0]        s2_sum;
  logic               s2_sticky;
  logic               s2_sign;
  logic signed [10:0] s2_exp;
  logic               s2_special;
  logic [31:0]        s2_special_value;

  always_ff @(posedge clk) begin
    s2_sum <= sum;
    s2_sticky <= addend_sticky;
    s2_sign <= s1_sign;
    s2_exp <= s1_exp;
    s2_special <= s1_special;
    s2_special_value <= s1_special_value;
  end

  // take magnitude
  logic [74:0] magnitude;

  assign magnitude = s2_sum[75] ? (75'd0 - s2_sum[74:0]) : s2_sum[74:0];

  // stage 3 registers
  logic [74:0]        s3_magnitude;
  logic               s3_sticky;
  logic               s3_sign;
  logic signed [10:0] s3_exp;
  logic               s3_special;
  logic [31:0]        s3_special_value;

  always_ff @(posedge clk) begin
    s3_magnitude <= magnitude;
    s3_sticky <= s2_sticky;
    s3_sign <= s2_sign ^ s2_sum[75];
    s3_exp <= s2_exp;
    s3_special <= s2_special;
    s3_special_value <= s2_special_value;
  end

  // count leading zeros and normalize
  logic [6:0]  leading_zeros;
  logic [74:0] normalized;

  always_comb begin
    leading_zeros = 7'd75;
    for (int bit_index = 0; bit_index < 75; bit_index++) begin
      if (s3_magnitude[bit_index]) begin
        leading_zeros = 7'(74 - bit_index);
      end
    end
  end

  assign normalized = s3_magnitude << leading_zeros;

  // stage 4 registers
  logic [74:0]        s4_normalized;
  logic               s4_sticky;
  logic               s4_sign;
  logic signed [10:0] s4_exp;
  logic               s4_special;
  logic [31:0]        s4_special_value;

  always_ff @(posedge clk) begin
    s4_normalized <= normalized;
    s4_sticky <= s3_sticky;
    s4_sign <= s3_sign;
    s4_exp <= s3_exp + 11'sd74 - $signed({4'd0, leading_zeros});
    s4_special <= s3_special;
    s4_special_value <= s3_special_value;
  end

  // round to nearest even
  logic               guard;
  logic               sticky;
  logic               round_up;
  logic [23:0]        rounded;
  logic signed [10:0] final_exp;
  logic [31:0]        packed_value;

  assign guard = s4_normalized[50];
  assign sticky = (|s4_normalized[49:0]) || s4_sticky;
  assign round_up = guard && (sticky || s4_normalized[51]);
  assign rounded = {1'b0, s4_normalized[73:51]} + {23'd0, round_up};
  assign final_exp = s4_exp + $signed({10'd0, rounded[23]});

  // exact zero, overflow, flush and specials
  always_comb begin
    if (s4_special) begin
      packed_value = s4_special_value;
    end else if (!s4_normalized[74]) begin
      packed_value = 32'd0;
    end else if (final_exp > 11'sd254) begin
      packed_value = {s4_sign, 31'h7F80_0000};
    end else if (final_exp < 11'sd1) begin
      packed_value = {s4_sign, 31'd0};
    end else begin
      packed_value = {s4_sign, final_exp[7:0], rounded[22:0]};
    end
  end

  // result register
  always_ff @(posedge clk) begin
    result <= packed_value;
  end

endmodule
