// Lag array

module tpa_lag_array
  import tpa_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic stall_q,
  input  logic op_valid,
  input  logic op_last,
  input  logic [15:0] op_pairs,
  input  logic lag_mode,
  input  logic lag_clear,
  input  logic tap_wr,
  input  logic [4:0] tap_wr_index,
  input  logic [15:0] tap_wr_value,
  input  logic [5:0] acc_sel,
  output logic [31:0] acc_data,
  output logic lag_done,
  output logic eq_valid,
  output logic eq_last,
  output logic [31:0] eq_y0,
  output logic [31:0] eq_y1,
  output logic [1:0] eq_bits
);

  localparam int CROSS = TAPS + 3;
  localparam int SAMPLE_LENGTH = TAPS + 4;
  localparam int DECISION_LENGTH = DELAY + 5;
  localparam int GROUP = 4;
  localparam int SAMPLE_GROUPS = (SAMPLE_LENGTH + GROUP - 1) / GROUP;
  localparam int CROSS_BASE = 24;
  localparam int BIT_BASE = 48;

  logic [6:0] sample_early;
  logic [6:0] sample_late;
  logic decision_early;
  logic decision_late;
  logic [6:0] sample_line [SAMPLE_LENGTH];
  logic [DECISION_LENGTH-1:0] decision_line;
  logic line_enable;
  logic control_clk;
  logic decision_clk;
  logic tail_clk;
  logic read_clk;
  logic valid_multiply;
  logic last_multiply;
  logic [1:0] bits_multiply;
  logic valid_product;
  logic last_product;
  logic [1:0] bits_product;
  logic done_q;
  logic [22:0] tail;
  logic [22:0] late_product [TAPS];
  logic [31:0] lag_total [TAPS];
  logic [31:0] cross_total [CROSS];
  logic [31:0] bit_total [3];
  logic cross_enable;
  logic [5:0] read_sel;
  logic [31:0] read_value;

  // Split the broadcast pairs
  assign sample_early = op_pairs[6:0];
  assign decision_early = op_pairs[7];
  assign sample_late = op_pairs[14:8];
  assign decision_late = op_pairs[15];

  // Track the pipeline
  tpa_clock_gate u_control_gate (
    .clk(clk),
    .enable(~stall_q | rst),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      valid_multiply <= 1'b0;
      last_multiply <= 1'b0;
      bits_multiply <= '0;
      valid_product <= 1'b0;
      last_product <= 1'b0;
      bits_product <= '0;
      done_q <= 1'b0;
      eq_valid <= 1'b0;
      eq_last <= 1'b0;
      eq_bits <= '0;
    end else begin
      valid_multiply <= op_valid;
      last_multiply <= op_valid & op_last;
      bits_multiply <= {decision_late, decision_early};
      valid_product <= valid_multiply;
      last_product <= last_multiply;
      bits_product <= bits_multiply;
      done_q <= last_product & ~lag_mode;
      eq_valid <= valid_product & lag_mode;
      eq_last <= last_product & lag_mode;
      eq_bits <= bits_product;
    end
  end

  // The done register freezes high through a stall, so mask it to give one pulse.
  assign lag_done = done_q & ~stall_q;

  // Shift the delay lines by one pair
  assign line_enable = ~stall_q & (op_valid | lag_clear);

  for (genvar g = 0; g < SAMPLE_GROUPS; g++) begin : g_sample_group
    logic group_clk;

    tpa_clock_gate u_gate (
      .clk(clk),
      .enable(line_enable),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    for (genvar i = g * GROUP; i < SAMPLE_LENGTH && i < (g + 1) * GROUP; i++) begin : g_entry
      logic [6:0] shift_in;
      logic [6:0] entry;

      if (i == 0) begin : g_head_late
        assign shift_in = sample_late;
      end else if (i == 1) begin : g_head_early
        assign shift_in = sample_early;
      end else begin : g_body
        assign shift_in = sample_line[i - 2];
      end

      always_ff @(posedge group_clk) begin
        if (lag_clear) begin
          entry <= '0;
        end else begin
          entry <= shift_in;
        end
      end

      assign sample_line[i] = entry;
    end
  end

  tpa_clock_gate u_decision_gate (
    .clk(clk),
    .enable(line_enable),
    .test_enable(scan_en),
    .gated_clk(decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    if (lag_clear) begin
      decision_line <= '0;
    end else begin
      decision_line <= {decision_line[DECISION_LENGTH-3:0], decision_early, decision_late};
    end
  end

  // Build the lag cells
  for (genvar l = 0; l < TAPS; l++) begin : g_cell
    logic [6:0] delayed_early;
    logic [6:0] delayed_late;
    logic [31:0] chain_in;
    logic [22:0] neighbour_product;

    // Pick the delayed samples of this lag
    if (l == 0) begin : g_lag0
      assign delayed_early = sample_early;
      assign delayed_late = sample_late;
    end else if (l == 1) begin : g_lag1
      assign delayed_early = sample_line[0];
      assign delayed_late = sample_early;
    end else begin : g_lag
      assign delayed_early = sample_line[l - 1];
      assign delayed_late = sample_line[l - 2];
    end

    // Link the partial sums of pass 2
    if (l == TAPS - 1) begin : g_chain_end
      assign chain_in = '0;
    end else if (l == TAPS - 2) begin : g_chain_tail
      assign chain_in = {{9{tail[22]}}, tail};
    end else begin : g_chain
      assign chain_in = lag_total[l + 2];
    end

    if (l == 0) begin : g_first
      assign neighbour_product = '0;
    end else begin : g_next
      assign neighbour_product = late_product[l - 1];
    end

    tpa_lag_array_cell u_cell (
      .clk(clk),
      .scan_en(scan_en),
      .stall_q(stall_q),
      .lag_mode(lag_mode),
      .clear(lag_clear),
      .tap_load(tap_wr && tap_wr_index == 5'(l)),
      .tap_value(tap_wr_value),
      .sample_early(sample_early),
      .sample_late(sample_late),
      .delayed_early(delayed_early),
      .delayed_late(delayed_late),
      .product_valid(valid_product),
      .chain_in(chain_in),
      .neighbour_product(neighbour_product),
      .late_product(late_product[l]),
      .total(lag_total[l])
    );
  end

  // Delay the last late product for the end of the even chain
  tpa_clock_gate u_tail_gate (
    .clk(clk),
    .enable(~stall_q & (valid_product | lag_clear)),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    if (lag_clear) begin
      tail <= '0;
    end else begin
      tail <= late_product[TAPS - 1];
    end
  end

  // Output the equalizer pair
  assign eq_y0 = lag_total[0];
  assign eq_y1 = lag_total[1];

  // Correlate samples with the delayed decisions
  assign cross_enable = ~stall_q & ~lag_mode & (valid_multiply | lag_clear);

  for (genvar q = 0; q < CROSS; q++) begin : g_cross
    tpa_lag_array_correlator #(
      .WIDTH(8)
    ) u_correlator (
      .clk(clk),
      .scan_en(scan_en),
      .enable(cross_enable),
      .clear(lag_clear),
      .early_term({sample_line[q + 1][6], sample_line[q + 1]} ^ {8{~decision_line[DELAY + 4]}}),
      .early_carry(~decision_line[DELAY + 4]),
      .late_term({sample_line[q][6], sample_line[q]} ^ {8{~decision_line[DELAY + 3]}}),
      .late_carry(~decision_line[DELAY + 3]),
      .total(cross_total[q])
    );
  end

  // Correlate the decisions
  for (genvar l = 1; l <= 3; l++) begin : g_bit
    tpa_lag_array_correlator #(
      .WIDTH(2)
    ) u_correlator (
      .clk(clk),
      .scan_en(scan_en),
      .enable(cross_enable),
      .clear(lag_clear),
      .early_term((decision_line[1] == decision_line[1 + l]) ? 2'b01 : 2'b11),
      .early_carry(1'b0),
      .late_term((decision_line[0] == decision_line[l]) ? 2'b01 : 2'b11),
      .late_carry(1'b0),
      .total(bit_total[l - 1])
    );
  end

  // Select an accumulator for the solver
  always_comb begin
    read_value = '0;
    for (int l = 0; l < TAPS; l++) begin
      read_value = read_value | ((read_sel == 6'(l)) ? lag_total[l] : '0);
    end
    for (int q = 0; q < CROSS; q++) begin
      read_value = read_value | ((read_sel == 6'(CROSS_BASE + q)) ? cross_total[q] : '0);
    end
    for (int l = 0; l < 3; l++) begin
      read_value = read_value | ((read_sel == 6'(BIT_BASE + l)) ? bit_total[l] : '0);
    end
  end

  tpa_clock_gate u_read_gate (
    .clk(clk),
    .enable(~stall_q),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_sel <= acc_sel;
    acc_data <= read_value;
  end

endmodule
