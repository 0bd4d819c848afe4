// Lag array and error unit bench

module tpa_datapath_bench;
  import tpa_pkg::*;

  localparam int PAIRS = 8192;
  localparam int CYCLES = PAIRS / 2;
  localparam int CROSS = TAPS + 3;
  localparam int PASS1_WORDS = TAPS + CROSS + 3;
  localparam int PASS2_WORDS = 56;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic stall_q = 1'b0;
  logic op_valid = 1'b0;
  logic op_last = 1'b0;
  logic [15:0] op_pairs = '0;
  logic lag_mode = 1'b0;
  logic lag_clear = 1'b0;
  logic err_clear = 1'b0;
  logic tap_wr = 1'b0;
  logic [4:0] tap_wr_index = '0;
  logic [15:0] tap_wr_value = '0;
  logic [5:0] acc_sel = '0;
  logic [31:0] acc_data;
  logic lag_done;
  logic eq_valid;
  logic eq_last;
  logic [31:0] eq_y0;
  logic [31:0] eq_y1;
  logic [1:0] eq_bits;
  logic [5:0] stat_sel = '0;
  logic [31:0] stat_data;
  logic err_done;

  logic [7:0] pairs [PAIRS];
  logic [15:0] taps [TAPS + 3];
  logic [31:0] pass1_expected [PASS1_WORDS];
  logic [31:0] pass2_expected [PASS2_WORDS];

  string case_path;
  int stall_percent;
  int gap_percent;
  int unsigned random_state;
  int errors = 0;
  int stalled = 0;
  int lag_done_count = 0;
  int err_done_count = 0;
  int eq_beats = 0;
  int eq_last_count = 0;

  always #0.5 clk = ~clk;

  tpa_lag_array u_lag_array (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall_q(stall_q),
    .op_valid(op_valid),
    .op_last(op_last),
    .op_pairs(op_pairs),
    .lag_mode(lag_mode),
    .lag_clear(lag_clear),
    .tap_wr(tap_wr),
    .tap_wr_index(tap_wr_index),
    .tap_wr_value(tap_wr_value),
    .acc_sel(acc_sel),
    .acc_data(acc_data),
    .lag_done(lag_done),
    .eq_valid(eq_valid),
    .eq_last(eq_last),
    .eq_y0(eq_y0),
    .eq_y1(eq_y1),
    .eq_bits(eq_bits)
  );

  tpa_error_unit u_error_unit (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall_q(stall_q),
    .eq_valid(eq_valid),
    .eq_last(eq_last),
    .eq_y0(eq_y0),
    .eq_y1(eq_y1),
    .eq_bits(eq_bits),
    .err_clear(err_clear),
    .tap_wr(tap_wr),
    .tap_wr_index(tap_wr_index),
    .tap_wr_value(tap_wr_value),
    .stat_sel(stat_sel),
    .stat_data(stat_data),
    .err_done(err_done)
  );

  // Draw a pseudo-random number
  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Count the pulses and beats that consumers see
  always @(posedge clk) begin
    if (!rst && !stall_q) begin
      if (lag_done) begin
        lag_done_count++;
      end
      if (err_done) begin
        err_done_count++;
      end
      if (eq_valid) begin
        eq_beats++;
      end
      if (eq_valid && eq_last) begin
        eq_last_count++;
      end
    end
  end

  // Stream the sector with stalls and gaps
  task automatic stream(input bit mode);
    int cycle;
    int burst;

    cycle = 0;
    burst = 0;
    while (cycle < CYCLES) begin
      @(negedge clk);
      if (burst == 0 && int'(draw() % 100) < stall_percent) begin
        burst = 1 + int'(draw() % 4);
      end
      if (burst > 0) begin
        burst--;
        stalled++;
        stall_q = 1'b1;
        op_valid = draw() % 2 == 0;
        op_last = draw() % 2 == 0;
        op_pairs = 16'(draw());
      end else if (int'(draw() % 100) < gap_percent) begin
        stall_q = 1'b0;
        op_valid = 1'b0;
        op_last = draw() % 2 == 0;
        op_pairs = 16'(draw());
      end else begin
        stall_q = 1'b0;
        op_valid = 1'b1;
        op_last = cycle == CYCLES - 1;
        op_pairs = {pairs[2 * cycle + 1], pairs[2 * cycle]};
        cycle++;
        if (cycle % 1024 == 0) begin
          $display("  pass %0d: %0d of %0d pair cycles sent, %0d stalled cycles", mode + 1, cycle, CYCLES, stalled);
        end
      end
    end
    @(negedge clk);
    stall_q = 1'b0;
    op_valid = 1'b0;
    op_last = 1'b0;
    op_pairs = 16'(draw());
  endtask

  // Wait for a done pulse
  task automatic wait_done(input bit mode);
    int waited;

    waited = 0;
    while ((mode ? err_done_count : lag_done_count) == 0 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    repeat (4) @(negedge clk);
    if ((mode ? err_done_count : lag_done_count) != 1) begin
      $display("FAIL pass %0d: %0d done pulses", mode + 1, mode ? err_done_count : lag_done_count);
      errors++;
    end
  endtask

  // Compare one word
  task automatic check(input string name, input int index, input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected) begin
      if (errors < 20) begin
        $display("FAIL %s[%0d]: got %0d (%08x), expected %0d (%08x)", name, index, $signed(value), value, $signed(expected), expected);
      end
      errors++;
    end
  endtask

  // Read the pass 1 sums
  task automatic read_pass1();
    int first_errors;

    first_errors = errors;
    for (int i = 0; i < PASS1_WORDS; i++) begin
      @(negedge clk);
      if (i < TAPS) begin
        acc_sel = 6'(i);
      end else if (i < TAPS + CROSS) begin
        acc_sel = 6'(24 + i - TAPS);
      end else begin
        acc_sel = 6'(48 + i - TAPS - CROSS);
      end
      repeat (2) @(negedge clk);
      if (i < TAPS) begin
        check("R", i, acc_data, pass1_expected[i]);
      end else if (i < TAPS + CROSS) begin
        check("C", i - TAPS, acc_data, pass1_expected[i]);
      end else begin
        check("B", i - TAPS - CROSS + 1, acc_data, pass1_expected[i]);
      end
    end
    $display("  pass 1: %0d sums read, %0d mismatches", PASS1_WORDS, errors - first_errors);
  endtask

  // Read the pass 2 statistics and counts
  task automatic read_pass2();
    int first_errors;

    first_errors = errors;
    for (int i = 0; i < PASS2_WORDS; i++) begin
      @(negedge clk);
      stat_sel = 6'(i);
      repeat (2) @(negedge clk);
      if (i < 48) begin
        check("S", i, stat_data, pass2_expected[i]);
      end else begin
        check("CNT", i - 48, stat_data, pass2_expected[i]);
      end
    end
    $display("  pass 2: %0d statistics read, %0d mismatches", PASS2_WORDS, errors - first_errors);
  endtask

  // Load the equalizer and target taps
  task automatic load_taps();
    for (int i = 0; i < TAPS + 3; i++) begin
      @(negedge clk);
      tap_wr = 1'b1;
      tap_wr_index = 5'(i);
      tap_wr_value = taps[i];
    end
    @(negedge clk);
    tap_wr = 1'b0;
    tap_wr_value = 16'(draw());
  endtask

  // Read a hex file of exactly the given length
  task automatic load_file(input string path, input int length, input int kind);
    int file;
    int count;
    logic [31:0] value;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL cannot open %s", path);
    end
    count = 0;
    while ($fscanf(file, "%h", value) == 1) begin
      if (count < length) begin
        case (kind)
          0: pairs[count] = value[7:0];
          1: taps[count] = value[15:0];
          2: pass1_expected[count] = value;
          default: pass2_expected[count] = value;
        endcase
      end
      count++;
    end
    $fclose(file);
    if (count != length) begin
      $fatal(1, "FAIL %s holds %0d words, expected %0d", path, count, length);
    end
  endtask

  // Pulse the clear of the next pass
  task automatic clear(input bit mode);
    @(negedge clk);
    lag_mode = mode;
    lag_clear = 1'b1;
    err_clear = mode;
    @(negedge clk);
    lag_clear = 1'b0;
    err_clear = 1'b0;
    repeat (int'(draw() % 5)) @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_path)) begin
      $fatal(1, "FAIL no +case=<path prefix>");
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 10;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 1;
    end
    random_state = random_state * 2654435761 + 1;
    load_file({case_path, ".smp"}, PAIRS, 0);
    load_file({case_path, ".tap"}, TAPS + 3, 1);
    load_file({case_path, ".p1"}, PASS1_WORDS, 2);
    load_file({case_path, ".p2"}, PASS2_WORDS, 3);
    $display("bench: case %s, TAPS %0d, stall %0d%%, gap %0d%%", case_path, TAPS, stall_percent, gap_percent);

    // Reset
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // Run pass 1
    clear(1'b0);
    $display("  pass 1: streaming");
    stream(1'b0);
    wait_done(1'b0);
    read_pass1();

    // Run pass 2
    load_taps();
    clear(1'b1);
    $display("  pass 2: streaming");
    stream(1'b1);
    wait_done(1'b1);
    read_pass2();

    // Check the beats seen by the error unit
    if (eq_beats != CYCLES || eq_last_count != 1 || lag_done_count != 1) begin
      $display("FAIL %0d equalizer beats, %0d last beats, %0d pass 1 done pulses", eq_beats, eq_last_count, lag_done_count);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS %s: %0d stalled cycles", case_path, stalled);
    end else begin
      $fatal(1, "FAIL %s: %0d mismatches", case_path, errors);
    end
    $finish;
  end

endmodule
