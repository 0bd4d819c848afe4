// Saturating accumulate bench

module tpa_accumulate_bench;

  localparam int TRIALS = 200000;

  logic [31:0] base;
  logic [23:0] first_wide;
  logic [23:0] second_wide;
  logic [22:0] first_product;
  logic [22:0] second_product;
  logic [7:0] first_term;
  logic [7:0] second_term;
  logic first_carry;
  logic second_carry;
  logic both;
  logic [31:0] sum_error;
  logic [31:0] sum_product;
  logic [31:0] sum_term;
  logic [31:0] sum_covariance;
  int unsigned random_state = 32'h1234_5678;
  int errors = 0;

  tpa_lag_array_accumulate #(.WIDTH(24)) u_error (
    .base(base),
    .first(first_wide),
    .first_carry(1'b0),
    .second(second_wide),
    .second_carry(1'b0),
    .sum(sum_error)
  );

  tpa_lag_array_accumulate #(.WIDTH(23)) u_product (
    .base(base),
    .first(first_product),
    .first_carry(1'b0),
    .second(second_product),
    .second_carry(1'b0),
    .sum(sum_product)
  );

  tpa_lag_array_accumulate #(.WIDTH(8)) u_term (
    .base(base),
    .first(first_term),
    .first_carry(first_carry),
    .second(second_term),
    .second_carry(second_carry),
    .sum(sum_term)
  );

  tpa_error_unit_accumulate #(.WIDTH(24)) u_covariance (
    .base(base),
    .first(first_wide),
    .second(second_wide),
    .both(both),
    .sum(sum_covariance)
  );

  // Draw a pseudo-random number
  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Saturate to 32 bits
  function automatic longint saturate(input longint value);
    if (value > 64'sd2147483647) begin
      return 64'sd2147483647;
    end
    if (value < -64'sd2147483648) begin
      return -64'sd2147483648;
    end
    return value;
  endfunction

  // Add two terms in order, saturating after each
  function automatic logic [31:0] reference(input logic [31:0] start, input longint early, input longint late);
    return 32'(saturate(saturate(longint'($signed(start)) + early) + late));
  endfunction

  // Draw a base near a limit or anywhere
  function automatic logic [31:0] draw_base();
    case (draw() % 4)
      0: return 32'h7fff_ffff - (draw() % 32'h0100_0000);
      1: return 32'h8000_0000 + (draw() % 32'h0100_0000);
      2: return (draw() % 2 == 0) ? 32'h7fff_ffff - (draw() % 300) : 32'h8000_0000 + (draw() % 300);
      default: return draw();
    endcase
  endfunction

  initial begin
    for (int trial = 0; trial < TRIALS; trial++) begin
      base = draw_base();
      first_wide = 24'(draw());
      second_wide = 24'(draw());
      first_product = 23'(draw());
      second_product = 23'(draw());
      first_term = 8'(draw());
      second_term = 8'(draw());
      first_carry = draw() % 2 == 0;
      both = draw() % 2 == 0;
      second_carry = draw() % 2 == 0;
      if (draw() % 8 == 0) begin
        first_wide = 24'h80_0000;
        second_wide = (draw() % 2 == 0) ? 24'h7f_ffff : 24'hff_ffff;
        first_term = (draw() % 2 == 0) ? 8'h7f : 8'h80;
        second_term = (draw() % 2 == 0) ? 8'hff : 8'h00;
      end
      if (draw() % 4 == 0) begin
        second_wide = '0;
      end

      // Land the earlier sum on a limit or next to it
      if (draw() % 4 == 0 && base[31:23] == 9'h0ff) begin
        first_wide = 24'(32'h7fff_ffff - base + (draw() % 3) - 1);
      end
      if (draw() % 4 == 0 && base[31:23] == 9'h100) begin
        first_wide = 24'(32'h8000_0000 - base + (draw() % 3) - 1);
      end
      if (draw() % 4 == 0) begin
        second_wide = 24'(int'(draw() % 3) - 1);
      end
      #1;
      if (sum_error !== reference(base, longint'($signed(first_wide)), longint'($signed(second_wide)))) begin
        errors++;
        if (errors < 10) begin
          $display("FAIL width 24: %08x + %06x + %06x gave %08x", base, first_wide, second_wide, sum_error);
        end
      end
      if (sum_covariance !== reference(base, longint'($signed(first_wide)), both ? longint'($signed(second_wide)) : 0)) begin
        errors++;
        if (errors < 10) begin
          $display("FAIL covariance: %08x + %06x + %06x (both %0d) gave %08x", base, first_wide, second_wide, both, sum_covariance);
        end
      end
      if (sum_product !== reference(base, longint'($signed(first_product)), longint'($signed(second_product)))) begin
        errors++;
        if (errors < 10) begin
          $display("FAIL width 23: %08x + %06x + %06x gave %08x", base, first_product, second_product, sum_product);
        end
      end
      if (sum_term !== reference(base, longint'($signed(first_term)) + longint'(first_carry), longint'($signed(second_term)) + longint'(second_carry))) begin
        errors++;
        if (errors < 10) begin
          $display("FAIL width 8: %08x + %02x+%0d + %02x+%0d gave %08x", base, first_term, first_carry, second_term, second_carry, sum_term);
        end
      end
      if ((trial + 1) % 50000 == 0) begin
        $display("  %0d of %0d trials, %0d mismatches", trial + 1, TRIALS, errors);
      end
    end
    if (errors != 0) begin
      $fatal(1, "FAIL accumulate: %0d mismatches", errors);
    end
    $display("PASS accumulate: %0d trials", TRIALS);
    $finish;
  end

endmodule
