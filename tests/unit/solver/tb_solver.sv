// Solver testbench

module tb_solver
  import tpa_pkg::*;
;

  localparam int WORDS = 640;
  localparam int TAP_BASE = 131;
  localparam int CW1_BASE = 164;
  localparam int CW2_BASE = 197;
  localparam int FLAG_SOLVE2 = 229;
  localparam int MATRIX2_BASE = 232;
  localparam int FACTOR2_BASE = 288;
  localparam int FACTOR1_BASE = 320;
  localparam int TIMEOUT = 40000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic [31:0] vector [WORDS];
  int          errors = 0;
  int          ready_percent = 70;

  // solver ports
  logic        solve1_go = 1'b0;
  logic        solve2_go = 1'b0;
  logic [5:0]  acc_sel;
  logic [31:0] acc_data;
  logic [5:0]  stat_sel;
  logic [31:0] stat_data;
  logic        tap_wr;
  logic [4:0]  tap_wr_index;
  logic [15:0] tap_wr_value;
  logic        cw_valid;
  logic [7:0]  cw_index;
  logic [15:0] cw_value;
  logic        cw_ready = 1'b0;
  logic        solve1_done;
  logic        solve2_done;
  logic        solve_error;
  logic [7:0]  bin_error;
  logic        solver_idle;
  logic        ms_ce;
  logic        ms_we;
  logic [7:0]  ms_addr;
  logic [31:0] ms_wd;
  logic [31:0] ms_rd;
  logic        fs_ce;
  logic        fs_we;
  logic [7:0]  fs_addr;
  logic [31:0] fs_wd;
  logic [31:0] fs_rd;
  logic        st_req = 1'b0;
  logic        st_sel = 1'b0;
  logic [7:0]  st_addr = 8'd0;
  logic        st_valid;
  logic [31:0] st_data;

  tpa_solver u_solver (
    .clk          (clk),
    .rst          (rst),
    .solve1_go    (solve1_go),
    .solve2_go    (solve2_go),
    .cfg_eq_write (1'b1),
    .cfg_np_write (1'b1),
    .acc_sel      (acc_sel),
    .acc_data     (acc_data),
    .stat_sel     (stat_sel),
    .stat_data    (stat_data),
    .tap_wr       (tap_wr),
    .tap_wr_index (tap_wr_index),
    .tap_wr_value (tap_wr_value),
    .cw_valid     (cw_valid),
    .cw_index     (cw_index),
    .cw_value     (cw_value),
    .cw_ready     (cw_ready),
    .solve1_done  (solve1_done),
    .solve2_done  (solve2_done),
    .solve_error  (solve_error),
    .bin_error    (bin_error),
    .solver_idle  (solver_idle),
    .ms_ce        (ms_ce),
    .ms_we        (ms_we),
    .ms_addr      (ms_addr),
    .ms_wd        (ms_wd),
    .ms_rd        (ms_rd),
    .fs_ce        (fs_ce),
    .fs_we        (fs_we),
    .fs_addr      (fs_addr),
    .fs_wd        (fs_wd),
    .fs_rd        (fs_rd),
    .st_req       (st_req),
    .st_sel       (st_sel),
    .st_addr      (st_addr),
    .st_valid     (st_valid),
    .st_data      (st_data)
  );

  tpa_store_ram u_matrix_store (
    .clk  (clk),
    .ce   (ms_ce),
    .we   (ms_we),
    .addr (ms_addr),
    .wd   (ms_wd),
    .rd   (ms_rd)
  );

  tpa_store_ram u_factor_store (
    .clk  (clk),
    .ce   (fs_ce),
    .we   (fs_we),
    .addr (fs_addr),
    .wd   (fs_wd),
    .rd   (fs_rd)
  );

  // accumulator and statistics read ports, two cycles of latency
  logic [31:0] acc_stage;
  logic [31:0] stat_stage;

  always_ff @(posedge clk) begin
    acc_stage <= vector[acc_sel];
    acc_data <= acc_stage;
    stat_stage <= vector[64 + stat_sel];
    stat_data <= stat_stage;
  end

  // coefficient port ready, random with long holds
  always_ff @(posedge clk) begin
    if (($urandom % 200) == 0) begin
      cw_ready <= 1'b0;
    end else if (($urandom % 100) < ready_percent) begin
      cw_ready <= 1'b1;
    end else begin
      cw_ready <= 1'b0;
    end
  end

  // flag store port conflicts inside the solver
  always_ff @(posedge clk) begin
    if (!rst && u_solver.rq_fs_read && u_solver.result_write) begin
      $display("MISMATCH factor store read and write in one cycle");
      errors <= errors + 1;
    end
    if (!rst && u_solver.rq_ms_read && u_solver.build_write) begin
      $display("MISMATCH matrix store read and write in one cycle");
      errors <= errors + 1;
    end
  end

  // record tap writes and accepted words
  logic [31:0] taps_seen [32];
  logic [31:0] words_seen [64];
  int          tap_count;
  int          word_count;

  always_ff @(posedge clk) begin
    if (tap_wr) begin
      taps_seen[tap_count] <= {11'd0, tap_wr_index, tap_wr_value};
      tap_count <= tap_count + 1;
    end
    if (cw_valid && cw_ready) begin
      words_seen[word_count] <= {8'd0, cw_index, cw_value};
      word_count <= word_count + 1;
    end
  end

  // compare one value
  task automatic expect_equal(input string what, input int index, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("MISMATCH %s %0d: got %08x expected %08x", what, index, got, expected);
      end
    end
  endtask

  // wait for a pulse and count cycles
  task automatic wait_pulse(input string what, ref logic pulse, output int cycles);
    cycles = 0;
    while (!pulse) begin
      @(posedge clk);
      #0.1;
      cycles = cycles + 1;
      if (cycles > TIMEOUT) begin
        $display("FAIL timeout waiting for %s", what);
        $fatal(1);
      end
    end
  endtask

  // host read of one store word while idle
  task automatic host_read(input logic select, input logic [7:0] address, output logic [31:0] data);
    int cycles;
    @(negedge clk);
    st_req = 1'b1;
    st_sel = select;
    st_addr = address;
    @(negedge clk);
    st_req = 1'b0;
    cycles = 0;
    while (!st_valid) begin
      @(negedge clk);
      cycles = cycles + 1;
      if (cycles > 8) begin
        $display("FAIL host read gets no answer");
        $fatal(1);
      end
    end
    data = st_data;
  endtask

  initial begin
    string path;
    string name;
    int    cycles_solve1;
    int    cycles_words1;
    int    cycles_solve2;
    int    expected_taps;
    int    expected_words;
    logic [31:0] data;

    if (!$value$plusargs("vector=%s", path)) begin
      $display("FAIL no +vector=FILE");
      $fatal(1);
    end
    void'($value$plusargs("ready=%d", ready_percent));
    name = path;
    for (int k = 0; k < WORDS; k++) begin
      vector[k] = 32'hDEAD_BEEF;
    end
    $readmemh(path, vector);
    if (vector[WORDS - 1] === 32'hDEAD_BEEF) begin
      $display("FAIL vector file %s is short", path);
      $fatal(1);
    end
    tap_count = 0;
    word_count = 0;

    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);

    // solve 1
    $display("tb_solver: %s solve 1", name);
    @(negedge clk);
    solve1_go = 1'b1;
    @(negedge clk);
    solve1_go = 1'b0;
    wait_pulse("solve1_done", solve1_done, cycles_solve1);
    cycles_solve1 = cycles_solve1 + 1;
    @(negedge clk);
    expect_equal("solve_error", 0, {31'd0, solve_error}, vector[128]);
    expected_taps = int'(vector[130]);
    expect_equal("tap count", 0, tap_count, expected_taps);
    for (int k = 0; k < expected_taps && k < tap_count; k++) begin
      expect_equal("tap", k, taps_seen[k], vector[TAP_BASE + k]);
    end
    $display("tb_solver: solve 1 %0d cycles from go to solve1_done, %0d taps, solve_error %0d", cycles_solve1, tap_count, solve_error);

    cycles_words1 = 0;
    while (!solver_idle) begin
      @(negedge clk);
      cycles_words1 = cycles_words1 + 1;
      if (cycles_words1 > TIMEOUT) begin
        $display("FAIL timeout in solve 1 words");
        $fatal(1);
      end
    end
    expected_words = int'(vector[163]);
    expect_equal("solve 1 word count", 0, word_count, expected_words);
    for (int k = 0; k < expected_words && k < word_count; k++) begin
      expect_equal("solve 1 word", k, words_seen[k], vector[CW1_BASE + k]);
    end
    $display("tb_solver: solve 1 words %0d accepted in %0d cycles", word_count, cycles_words1);

    // factor store after solve 1
    if (vector[128] == 0) begin
      for (int address = 0; address < MAP_WORDS; address++) begin
        host_read(1'b1, 8'(address), data);
        expect_equal("solve 1 factor store", address, data, vector[FACTOR1_BASE + address]);
      end
      $display("tb_solver: solve 1 factor store, %0d words read back", MAP_WORDS);
    end

    // solve 2
    if (vector[FLAG_SOLVE2] == 1) begin
      $display("tb_solver: %s solve 2", name);
      word_count = 0;
      @(negedge clk);
      solve2_go = 1'b1;
      @(negedge clk);
      solve2_go = 1'b0;
      wait_pulse("solve2_done", solve2_done, cycles_solve2);
      cycles_solve2 = cycles_solve2 + 1;
      @(negedge clk);
      expect_equal("bin_error", 0, {24'd0, bin_error}, vector[129]);
      expected_words = int'(vector[196]);
      expect_equal("solve 2 word count", 0, word_count, expected_words);
      for (int k = 0; k < expected_words && k < word_count; k++) begin
        expect_equal("solve 2 word", k, words_seen[k], vector[CW2_BASE + k]);
      end
      $display("tb_solver: solve 2 %0d cycles from go to solve2_done, %0d words, bin_error %02x", cycles_solve2, word_count, bin_error);

      // stores after solve 2
      for (int address = 0; address < 56; address++) begin
        host_read(1'b0, 8'(address), data);
        expect_equal("solve 2 matrix store", address, data, vector[MATRIX2_BASE + address]);
      end
      for (int address = 0; address < 24; address++) begin
        if (!bin_error[address / 3]) begin
          host_read(1'b1, 8'(address), data);
          expect_equal("solve 2 factor store", address, data, vector[FACTOR2_BASE + address]);
        end
      end
      $display("tb_solver: solve 2 stores read back");
    end else if (!solver_idle || solve2_done) begin
      $display("FAIL solver busy after solve 1");
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("PASS tb_solver %s", name);
    end else begin
      $display("FAIL tb_solver %s, %0d mismatches", name, errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
