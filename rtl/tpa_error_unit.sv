// Error unit

module tpa_error_unit
  import tpa_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic stall_q,
  input  logic eq_valid,
  input  logic eq_last,
  input  logic [31:0] eq_y0,
  input  logic [31:0] eq_y1,
  input  logic [1:0] eq_bits,
  input  logic err_clear,
  input  logic tap_wr,
  input  logic [4:0] tap_wr_index,
  input  logic [15:0] tap_wr_value,
  input  logic [5:0] stat_sel,
  output logic [31:0] stat_data,
  output logic err_done
);

  localparam int HISTORY = DELAY + 3;
  localparam int BINS = 8;
  localparam int COUNT_BASE = 48;

  logic control_clk;
  logic history_clk;
  logic input_clk;
  logic error_clk;
  logic previous_clk;
  logic read_clk;
  logic [HISTORY-1:0] history;
  logic [15:0] target_tap [4];
  logic [17:0] target_term [4];
  logic [17:0] early_term [4];
  logic [17:0] late_term [4];
  logic [17:0] target_early;
  logic [17:0] target_late;
  logic [31:0] y_early_q;
  logic [31:0] y_late_q;
  logic [17:0] target_early_q;
  logic [17:0] target_late_q;
  logic [2:0] bin_early_q;
  logic [2:0] bin_late_q;
  logic valid_input;
  logic last_input;
  logic [11:0] error_early;
  logic [11:0] error_late;
  logic [11:0] error_early_q;
  logic [11:0] error_late_q;
  logic [11:0] previous_early_q;
  logic [11:0] previous_late_q;
  logic [2:0] bin_early_error;
  logic [2:0] bin_late_error;
  logic valid_error;
  logic last_error;
  logic [2:0] bin_early_multiply;
  logic [2:0] bin_late_multiply;
  logic valid_multiply;
  logic last_multiply;
  logic [BINS-1:0] hit_early;
  logic [BINS-1:0] hit_late;
  logic same_bin;
  logic early_from_early_next;
  logic early_from_late_next;
  logic late_from_early_next;
  logic late_from_late_next;
  logic early_from_early;
  logic early_from_late;
  logic late_from_early;
  logic late_from_late;
  logic [BINS-1:0] read_early;
  logic [BINS-1:0] read_late;
  logic valid_product;
  logic last_product;
  logic done_q;
  logic [23:0] square_early;
  logic [23:0] lag1_early;
  logic [23:0] lag2_early;
  logic [23:0] square_late;
  logic [23:0] lag1_late;
  logic [23:0] lag2_late;
  logic [23:0] previous_square_early;
  logic [23:0] previous_square_late;
  logic [23:0] previous_lag1_late;
  logic [5:0][23:0] early_terms;
  logic [5:0][23:0] late_terms;
  logic [5:0][31:0] early_sums;
  logic [5:0][31:0] late_sums;
  logic [31:0] stats [BINS * 6];
  logic [13:0] counts [BINS];
  logic [5:0] read_sel;
  logic [31:0] read_value;

  // Track the pipeline
  tpa_clock_gate u_control_gate (
    .clk(clk),
    .enable(~stall_q | rst),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      valid_input <= 1'b0;
      last_input <= 1'b0;
      valid_error <= 1'b0;
      last_error <= 1'b0;
      valid_multiply <= 1'b0;
      last_multiply <= 1'b0;
      bin_early_multiply <= '0;
      bin_late_multiply <= '0;
      hit_early <= '0;
      hit_late <= '0;
      same_bin <= 1'b0;
      early_from_early <= 1'b0;
      early_from_late <= 1'b0;
      late_from_early <= 1'b0;
      late_from_late <= 1'b0;
      read_early <= '0;
      read_late <= '0;
      valid_product <= 1'b0;
      last_product <= 1'b0;
      done_q <= 1'b0;
    end else begin
      valid_input <= eq_valid;
      last_input <= eq_valid & eq_last;
      valid_error <= valid_input;
      last_error <= last_input;
      valid_multiply <= valid_error;
      last_multiply <= last_error;
      bin_early_multiply <= bin_early_error;
      bin_late_multiply <= bin_late_error;
      for (int b = 0; b < BINS; b++) begin
        hit_early[b] <= valid_multiply & (bin_early_multiply == 3'(b));
        hit_late[b] <= valid_multiply & (bin_late_multiply == 3'(b));
      end
      same_bin <= bin_early_multiply == bin_late_multiply;
      early_from_early <= early_from_early_next;
      early_from_late <= early_from_late_next;
      late_from_early <= late_from_early_next;
      late_from_late <= late_from_late_next;
      for (int b = 0; b < BINS; b++) begin
        read_early[b] <= (bin_early_error == 3'(b)) & ~early_from_early_next & ~early_from_late_next;
        read_late[b] <= (bin_late_error == 3'(b)) & ~late_from_early_next & ~late_from_late_next;
      end
      valid_product <= valid_multiply;
      last_product <= last_multiply;
      done_q <= last_product;
    end
  end

  // Choose each operand source a stage ahead
  // A pair that hits a bin written by the pair just ahead of it takes that sum, because the bin register is loaded only at the end of the cycle.
  assign early_from_early_next = valid_multiply & (bin_early_error == bin_early_multiply);
  assign early_from_late_next = valid_multiply & (bin_early_error == bin_late_multiply) & (bin_early_error != bin_early_multiply);
  assign late_from_early_next = valid_multiply & (bin_late_error == bin_early_multiply);
  assign late_from_late_next = valid_multiply & (bin_late_error == bin_late_multiply) & (bin_late_error != bin_early_multiply);

  // The done register freezes high through a stall, so mask it to give one pulse.
  assign err_done = done_q & ~stall_q;

  // Hold the target taps
  assign target_tap[0] = 16'd8192;

  for (genvar t = 1; t <= 3; t++) begin : g_tap
    logic tap_clk;
    logic [15:0] tap;

    tpa_clock_gate u_gate (
      .clk(clk),
      .enable(~stall_q & tap_wr & (tap_wr_index == 5'(TAPS + t - 1))),
      .test_enable(scan_en),
      .gated_clk(tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      tap <= tap_wr_value;
    end

    assign target_tap[t] = tap;
  end

  // Shift the decision history by one pair
  tpa_clock_gate u_history_gate (
    .clk(clk),
    .enable(~stall_q & (eq_valid | err_clear)),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (err_clear) begin
      history <= '0;
    end else begin
      history <= {history[HISTORY-3:0], eq_bits[0], eq_bits[1]};
    end
  end

  // Filter the decisions with the target
  for (genvar j = 0; j < 4; j++) begin : g_target
    assign target_term[j] = {{2{target_tap[j][15]}}, target_tap[j]};
    assign early_term[j] = history[DELAY + j - 1] ? target_term[j] : -target_term[j];
    assign late_term[j] = history[DELAY + j - 2] ? target_term[j] : -target_term[j];
  end

  assign target_early = early_term[0] + early_term[1] + early_term[2] + early_term[3];
  assign target_late = late_term[0] + late_term[1] + late_term[2] + late_term[3];

  // Register the equalizer pair with its target and bins
  tpa_clock_gate u_input_gate (
    .clk(clk),
    .enable(~stall_q),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    y_early_q <= eq_y0;
    y_late_q <= eq_y1;
    target_early_q <= target_early;
    target_late_q <= target_late;
    bin_early_q <= {history[DELAY - 2], history[DELAY - 1], history[DELAY]};
    bin_late_q <= {history[DELAY - 3], history[DELAY - 2], history[DELAY - 1]};
  end

  // Form the errors
  tpa_error_unit_error u_error_early (
    .equalized(y_early_q),
    .target(target_early_q),
    .error(error_early)
  );

  tpa_error_unit_error u_error_late (
    .equalized(y_late_q),
    .target(target_late_q),
    .error(error_late)
  );

  // Keep the errors of this pair and the one before
  tpa_clock_gate u_error_gate (
    .clk(clk),
    .enable(~stall_q & (valid_input | err_clear)),
    .test_enable(scan_en),
    .gated_clk(error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (err_clear) begin
      error_early_q <= '0;
      error_late_q <= '0;
      previous_early_q <= '0;
      previous_late_q <= '0;
    end else begin
      error_early_q <= error_early;
      error_late_q <= error_late;
      previous_early_q <= error_early_q;
      previous_late_q <= error_late_q;
    end
    bin_early_error <= bin_early_q;
    bin_late_error <= bin_late_q;
  end

  // Multiply each error by itself and the two before it
  tpa_lag_array_multiplier #(
    .SAMPLE_WIDTH(12),
    .OPERAND_WIDTH(12),
    .LOW_WIDTH(6)
  ) u_square_early (
    .clk(clk),
    .scan_en(scan_en),
    .enable(~stall_q),
    .sample(error_early_q),
    .operand(error_early_q),
    .product(square_early)
  );

  tpa_lag_array_multiplier #(
    .SAMPLE_WIDTH(12),
    .OPERAND_WIDTH(12),
    .LOW_WIDTH(6)
  ) u_lag1_early (
    .clk(clk),
    .scan_en(scan_en),
    .enable(~stall_q),
    .sample(error_early_q),
    .operand(previous_late_q),
    .product(lag1_early)
  );

  tpa_lag_array_multiplier #(
    .SAMPLE_WIDTH(12),
    .OPERAND_WIDTH(12),
    .LOW_WIDTH(6)
  ) u_lag2_early (
    .clk(clk),
    .scan_en(scan_en),
    .enable(~stall_q),
    .sample(error_early_q),
    .operand(previous_early_q),
    .product(lag2_early)
  );

  tpa_lag_array_multiplier #(
    .SAMPLE_WIDTH(12),
    .OPERAND_WIDTH(12),
    .LOW_WIDTH(6)
  ) u_square_late (
    .clk(clk),
    .scan_en(scan_en),
    .enable(~stall_q),
    .sample(error_late_q),
    .operand(error_late_q),
    .product(square_late)
  );

  tpa_lag_array_multiplier #(
    .SAMPLE_WIDTH(12),
    .OPERAND_WIDTH(12),
    .LOW_WIDTH(6)
  ) u_lag1_late (
    .clk(clk),
    .scan_en(scan_en),
    .enable(~stall_q),
    .sample(error_late_q),
    .operand(error_early_q),
    .product(lag1_late)
  );

  tpa_lag_array_multiplier #(
    .SAMPLE_WIDTH(12),
    .OPERAND_WIDTH(12),
    .LOW_WIDTH(6)
  ) u_lag2_late (
    .clk(clk),
    .scan_en(scan_en),
    .enable(~stall_q),
    .sample(error_late_q),
    .operand(previous_late_q),
    .product(lag2_late)
  );

  // Keep the products of the previous pair
  tpa_clock_gate u_previous_gate (
    .clk(clk),
    .enable(~stall_q & (valid_product | err_clear)),
    .test_enable(scan_en),
    .gated_clk(previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    if (err_clear) begin
      previous_square_early <= '0;
      previous_square_late <= '0;
      previous_lag1_late <= '0;
    end else begin
      previous_square_early <= square_early;
      previous_square_late <= square_late;
      previous_lag1_late <= lag1_late;
    end
  end

  // Order the terms as S00, S01, S02, S11, S12, S22
  assign early_terms = {previous_square_early, previous_lag1_late, previous_square_late, lag2_early, lag1_early, square_early};
  assign late_terms = {previous_square_late, lag1_early, square_early, lag2_late, lag1_late, square_late};

  // Add each position to the statistic of its bin
  for (genvar s = 0; s < 6; s++) begin : g_sum
    logic early_clk;
    logic late_clk;
    logic [31:0] early_next;
    logic [31:0] late_next;
    logic [31:0] early_base;
    logic [31:0] late_base;

    // Read the bins of the next pair, or take a sum that is not yet stored
    // The clear gates the selects rather than the register, so that it stays off the adder path.
    always_comb begin
      early_next = '0;
      late_next = '0;
      for (int b = 0; b < BINS; b++) begin
        early_next = early_next | ((read_early[b] & ~err_clear) ? stats[6 * b + s] : '0);
        late_next = late_next | ((read_late[b] & ~err_clear) ? stats[6 * b + s] : '0);
      end
      early_next = early_next | ((early_from_early & ~err_clear) ? early_sums[s] : '0);
      early_next = early_next | ((early_from_late & ~err_clear) ? late_sums[s] : '0);
      late_next = late_next | ((late_from_early & ~err_clear) ? early_sums[s] : '0);
      late_next = late_next | ((late_from_late & ~err_clear) ? late_sums[s] : '0);
    end

    // Hold the operands of the next pair
    tpa_clock_gate u_early_gate (
      .clk(clk),
      .enable(~stall_q & (valid_multiply | err_clear)),
      .test_enable(scan_en),
      .gated_clk(early_clk)
    );

    tpa_clock_gate u_late_gate (
      .clk(clk),
      .enable(~stall_q & (valid_multiply | err_clear)),
      .test_enable(scan_en),
      .gated_clk(late_clk)
    );

    always_ff @(posedge early_clk) begin
      early_base <= early_next;
    end

    always_ff @(posedge late_clk) begin
      late_base <= late_next;
    end

    // Both positions of one bin go through the first adder, earlier first
    tpa_error_unit_accumulate #(
      .WIDTH(24)
    ) u_early (
      .base(early_base),
      .first(early_terms[s]),
      .second(late_terms[s]),
      .both(same_bin),
      .sum(early_sums[s])
    );

    tpa_error_unit_accumulate #(
      .WIDTH(24)
    ) u_late (
      .base(late_base),
      .first(late_terms[s]),
      .second('0),
      .both(1'b0),
      .sum(late_sums[s])
    );
  end

  // Store by bin
  for (genvar b = 0; b < BINS; b++) begin : g_bin
    logic [5:0][31:0] bin_stats;

    tpa_error_unit_bin u_bin (
      .clk(clk),
      .scan_en(scan_en),
      .stall_q(stall_q),
      .clear(err_clear),
      .hit_early(hit_early[b]),
      .hit_late(hit_late[b]),
      .early_sums(early_sums),
      .late_sums(late_sums),
      .stats(bin_stats),
      .count(counts[b])
    );

    for (genvar s = 0; s < 6; s++) begin : g_word
      assign stats[6 * b + s] = bin_stats[s];
    end
  end

  // Select a statistic for the solver
  always_comb begin
    read_value = '0;
    for (int i = 0; i < BINS * 6; i++) begin
      read_value = read_value | ((read_sel == 6'(i)) ? stats[i] : '0);
    end
    for (int b = 0; b < BINS; b++) begin
      read_value = read_value | ((read_sel == 6'(COUNT_BASE + b)) ? {18'd0, counts[b]} : '0);
    end
  end

  tpa_clock_gate u_read_gate (
    .clk(clk),
    .enable(~stall_q),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_sel <= stat_sel;
    stat_data <= read_value;
  end

endmodule
