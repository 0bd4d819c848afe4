// Saturating two-term accumulate

module tpa_lag_array_accumulate #(
  parameter int WIDTH = 24
) (
  input  logic [31:0] base,
  input  logic [WIDTH-1:0] first,
  input  logic first_carry,
  input  logic [WIDTH-1:0] second,
  input  logic second_carry,
  output logic [31:0] sum
);

  localparam int HIGH = 32 - WIDTH;
  localparam logic [31:0] MAXIMUM = 32'h7fff_ffff;
  localparam logic [31:0] MINIMUM = 32'h8000_0000;
  localparam logic [HIGH-1:0] HIGH_TOP = {1'b0, {(HIGH - 1){1'b1}}};
  localparam logic [HIGH-1:0] HIGH_BOTTOM = {1'b1, {(HIGH - 1){1'b0}}};

  logic [HIGH-1:0] high;
  logic [HIGH-1:0] high_up;
  logic [HIGH-1:0] high_down;
  logic [WIDTH+1:0] low_wide;
  logic [WIDTH+1:0] first_wide;
  logic [WIDTH+1:0] second_wide;
  logic [WIDTH+1:0] save;
  logic [WIDTH+1:0] carry;
  logic [WIDTH+1:0] total;
  logic [1:0] partial_carry;
  logic [1:0] total_carry;
  logic [WIDTH-1:0] total_low_part;
  logic [WIDTH-1:0] below_top;
  logic [WIDTH-1:0] above_bottom;
  logic at_top;
  logic at_bottom;
  logic partial_high;
  logic partial_low;
  logic total_high;
  logic total_low;
  logic second_negative;
  logic second_positive;

  // Only the carry out of the earlier low sum is used, and synthesis trims the rest.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH+1:0] partial;
  /* verilator lint_on UNUSEDSIGNAL */

  // Split the base at the operand width
  assign high = base[31:WIDTH];
  assign low_wide = {2'b00, base[WIDTH-1:0]};
  assign first_wide = {{2{first[WIDTH-1]}}, first};
  assign second_wide = {{2{second[WIDTH-1]}}, second};

  // Compress the low part to carry-save form
  assign save = low_wide ^ first_wide ^ second_wide;
  assign carry = {(low_wide[WIDTH:0] & first_wide[WIDTH:0]) | (low_wide[WIDTH:0] & second_wide[WIDTH:0]) | (first_wide[WIDTH:0] & second_wide[WIDTH:0]), first_carry};

  // Add the low part with the earlier term alone and with both terms
  assign partial = low_wide + first_wide + {{(WIDTH + 1){1'b0}}, first_carry};
  assign total = save + carry + {{(WIDTH + 1){1'b0}}, second_carry};

  // Take the carry out of each low sum
  assign partial_carry = partial[WIDTH+1:WIDTH];
  assign total_carry = total[WIDTH+1:WIDTH];
  assign total_low_part = total[WIDTH-1:0];

  // Step the high part by the carry out of the low part
  assign high_up = high + 1'b1;
  assign high_down = high - 1'b1;
  assign at_top = high == HIGH_TOP;
  assign at_bottom = high == HIGH_BOTTOM;

  // Detect overflow of each sum
  assign partial_high = at_top & (partial_carry == 2'b01);
  assign partial_low = at_bottom & (partial_carry == 2'b11);
  assign total_high = at_top & (total_carry == 2'b01);
  assign total_low = at_bottom & (total_carry == 2'b11);

  // Add the later term to a limit
  assign second_negative = second[WIDTH-1] & ~(second_carry & (&second));
  assign second_positive = ~second[WIDTH-1] & ((|second) | second_carry);
  assign below_top = second + {WIDTH{~second_carry}};
  assign above_bottom = second + {{(WIDTH - 1){1'b0}}, second_carry};

  // Select the sum in sample order
  always_comb begin
    if (partial_high) begin
      sum = second_negative ? {HIGH_TOP, below_top} : MAXIMUM;
    end else if (partial_low) begin
      sum = second_positive ? {HIGH_BOTTOM, above_bottom} : MINIMUM;
    end else if (total_high) begin
      sum = MAXIMUM;
    end else if (total_low) begin
      sum = MINIMUM;
    end else if (total_carry == 2'b01) begin
      sum = {high_up, total_low_part};
    end else if (total_carry == 2'b11) begin
      sum = {high_down, total_low_part};
    end else begin
      sum = {high, total_low_part};
    end
  end

endmodule
