// Covariance accumulate

module tpa_error_unit_accumulate #(
  parameter int WIDTH = 24
) (
  input  logic [31:0] base,
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic both,
  output logic [31:0] sum
);

  localparam int HIGH = 32 - WIDTH;
  localparam int LOW = WIDTH + 2;
  localparam int SPLIT = 12;
  localparam int HALF = SPLIT / 2;
  localparam int UPPER = LOW - SPLIT;
  localparam logic [31:0] MAXIMUM = 32'h7fff_ffff;
  localparam logic [31:0] MINIMUM = 32'h8000_0000;
  localparam logic [HIGH-1:0] HIGH_TOP = {1'b0, {(HIGH - 1){1'b1}}};
  localparam logic [HIGH-1:0] HIGH_BOTTOM = {1'b1, {(HIGH - 1){1'b0}}};

  logic [HIGH-1:0] high;
  logic [HIGH-1:0] high_up;
  logic [HIGH-1:0] high_down;
  logic [HIGH-1:0] high_up_limited;
  logic [HIGH-1:0] high_down_limited;
  logic at_top;
  logic at_bottom;
  logic [LOW-1:0] low_wide;
  logic [LOW-1:0] first_wide;
  logic [LOW-1:0] second_wide;
  logic [LOW-1:0] save;
  logic [LOW-1:0] carry;
  logic [HALF:0] lower_first;
  logic [HALF:0] lower_second [2];
  logic [HALF:0] partial_first;
  logic [HALF:0] partial_second [2];
  logic [SPLIT:0] lower;
  logic [SPLIT:0] partial_lower;
  logic [UPPER-1:0] upper [2];
  logic [UPPER-1:0] partial_upper [2];
  logic [31:SPLIT] upper_sum [2];
  logic [SPLIT-1:0] lower_sum [2];
  logic [31:SPLIT] partial_upper_sum [2];
  logic [31:0] top_limit;
  logic [31:0] bottom_limit;
  logic [31:0] top_candidate;
  logic [31:0] bottom_candidate;
  logic [31:0] candidate [2];
  logic carry_out;
  logic [1:0] partial_high_case;
  logic [1:0] partial_low_case;
  logic partial_high;
  logic partial_low;
  logic second_negative;
  logic second_positive;
  logic [WIDTH-1:0] below_top;
  logic limit_hit;

  // Add with a Kogge-Stone carry tree
  function automatic logic [LOW-1:0] prefix_add(input logic [LOW-1:0] left, input logic [LOW-1:0] right, input logic carry_in);
    logic [LOW-1:0] propagate;
    logic [LOW-1:0] group_generate;
    logic [LOW-1:0] group_propagate;

    propagate = left ^ right;
    group_generate = left & right;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    group_propagate = propagate;
    for (int span = 1; span < LOW; span = span * 2) begin
      for (int i = LOW - 1; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - span];
      end
    end
    return propagate ^ {group_generate[LOW-2:0], carry_in};
  endfunction

  // Split the base at the operand width
  assign high = base[31:WIDTH];
  assign low_wide = {2'b00, base[WIDTH-1:0]};
  assign first_wide = {{2{first[WIDTH-1]}}, first};
  assign second_wide = {{2{second[WIDTH-1]}}, second};

  // Step the high part by the carry out of the low part
  assign high_up = high + 1'b1;
  assign high_down = high - 1'b1;
  assign at_top = high == HIGH_TOP;
  assign at_bottom = high == HIGH_BOTTOM;
  assign high_up_limited = at_top ? HIGH_TOP : high_up;
  assign high_down_limited = at_bottom ? HIGH_BOTTOM : high_down;

  // Compress the low part to carry-save form
  assign save = low_wide ^ first_wide ^ second_wide;
  assign carry = {(low_wide[LOW-2:0] & first_wide[LOW-2:0]) | (low_wide[LOW-2:0] & second_wide[LOW-2:0]) | (first_wide[LOW-2:0] & second_wide[LOW-2:0]), 1'b0};

  // Add the lower block of both sums in two halves
  assign lower_first = {1'b0, save[HALF-1:0]} + {1'b0, carry[HALF-1:0]};
  assign partial_first = {1'b0, low_wide[HALF-1:0]} + {1'b0, first_wide[HALF-1:0]};

  for (genvar c = 0; c < 2; c++) begin : g_half
    assign lower_second[c] = {1'b0, save[SPLIT-1:HALF]} + {1'b0, carry[SPLIT-1:HALF]} + (HALF + 1)'(c);
    assign partial_second[c] = {1'b0, low_wide[SPLIT-1:HALF]} + {1'b0, first_wide[SPLIT-1:HALF]} + (HALF + 1)'(c);
  end

  assign lower = lower_first[HALF] ? {lower_second[1], lower_first[HALF-1:0]} : {lower_second[0], lower_first[HALF-1:0]};
  assign partial_lower = partial_first[HALF] ? {partial_second[1], partial_first[HALF-1:0]} : {partial_second[0], partial_first[HALF-1:0]};

  // The upper block is added and saturated for both carries out of the lower block, so that carry only selects.
  for (genvar c = 0; c < 2; c++) begin : g_carry
    logic up;
    logic down;

    assign upper[c] = UPPER'(prefix_add(LOW'(save[LOW-1:SPLIT]), LOW'(carry[LOW-1:SPLIT]), 1'(c)));
    assign partial_upper[c] = UPPER'(prefix_add(LOW'(low_wide[LOW-1:SPLIT]), LOW'(first_wide[LOW-1:SPLIT]), 1'(c)));

    // Detect overflow of each sum
    assign up = ~upper[c][UPPER-1] & upper[c][UPPER-2];
    assign down = upper[c][UPPER-1];
    assign partial_high_case[c] = at_top & ~partial_upper[c][UPPER-1] & partial_upper[c][UPPER-2];
    assign partial_low_case[c] = at_bottom & partial_upper[c][UPPER-1];

    // Step the high part of the earlier sum
    always_comb begin
      if (~partial_upper[c][UPPER-1] & partial_upper[c][UPPER-2]) begin
        partial_upper_sum[c] = {high_up, partial_upper[c][UPPER-3:0]};
      end else if (partial_upper[c][UPPER-1]) begin
        partial_upper_sum[c] = {high_down, partial_upper[c][UPPER-3:0]};
      end else begin
        partial_upper_sum[c] = {high, partial_upper[c][UPPER-3:0]};
      end
    end

    // Saturate the sum of both terms
    always_comb begin
      if (up) begin
        upper_sum[c] = {high_up_limited, upper[c][UPPER-3:0] | {(UPPER - 2){at_top}}};
        lower_sum[c] = lower[SPLIT-1:0] | {SPLIT{at_top}};
      end else if (down) begin
        upper_sum[c] = {high_down_limited, upper[c][UPPER-3:0] & {(UPPER - 2){~at_bottom}}};
        lower_sum[c] = lower[SPLIT-1:0] & {SPLIT{~at_bottom}};
      end else begin
        upper_sum[c] = {high, upper[c][UPPER-3:0]};
        lower_sum[c] = lower[SPLIT-1:0];
      end
    end
  end

  // Pick the overflow of the earlier sum
  assign partial_high = partial_lower[SPLIT] ? partial_high_case[1] : partial_high_case[0];
  assign partial_low = partial_lower[SPLIT] ? partial_low_case[1] : partial_low_case[0];
  assign limit_hit = partial_high | partial_low;

  // Add the later term to a limit
  assign second_negative = second[WIDTH-1];
  assign second_positive = ~second[WIDTH-1] & (|second);
  assign below_top = second - 1'b1;
  assign top_limit = second_negative ? {HIGH_TOP, below_top} : MAXIMUM;
  assign bottom_limit = second_positive ? {HIGH_BOTTOM, second} : MINIMUM;

  // Choose by term count ahead of the carries
  assign top_candidate = both ? top_limit : MAXIMUM;
  assign bottom_candidate = both ? bottom_limit : MINIMUM;
  assign candidate[0] = both ? {upper_sum[0], lower_sum[0]} : {partial_upper_sum[0], partial_lower[SPLIT-1:0]};
  assign candidate[1] = both ? {upper_sum[1], lower_sum[1]} : {partial_upper_sum[1], partial_lower[SPLIT-1:0]};
  assign carry_out = both ? lower[SPLIT] : partial_lower[SPLIT];

  // Select the sum in sample order
  always_comb begin
    sum = partial_high ? top_candidate : '0;
    sum = sum | (partial_low ? bottom_candidate : '0);
    sum = sum | ((~limit_hit & ~carry_out) ? candidate[0] : '0);
    sum = sum | ((~limit_hit & carry_out) ? candidate[1] : '0);
  end

endmodule
