// FP32 solver

module tpa_solver
  import tpa_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        solve1_go,
  input  logic        solve2_go,
  input  logic        cfg_eq_write,
  input  logic        cfg_np_write,

  output logic [5:0]  acc_sel,
  input  logic [31:0] acc_data,
  output logic [5:0]  stat_sel,
  input  logic [31:0] stat_data,

  output logic        tap_wr,
  output logic [4:0]  tap_wr_index,
  output logic [15:0] tap_wr_value,

  output logic        cw_valid,
  output logic [7:0]  cw_index,
  output logic [15:0] cw_value,
  input  logic        cw_ready,

  output logic        solve1_done,
  output logic        solve2_done,
  output logic        solve_error,
  output logic [7:0]  bin_error,
  output logic        solver_idle,

  output logic        ms_ce,
  output logic        ms_we,
  output logic [7:0]  ms_addr,
  output logic [31:0] ms_wd,
  input  logic [31:0] ms_rd,
  output logic        fs_ce,
  output logic        fs_we,
  output logic [7:0]  fs_addr,
  output logic [31:0] fs_wd,
  input  logic [31:0] fs_rd,

  input  logic        st_req,
  input  logic        st_sel,
  input  logic [7:0]  st_addr,
  output logic        st_valid,
  output logic [31:0] st_data
);

  // operand selects
  localparam logic [2:0] A_FS = 3'd0;
  localparam logic [2:0] A_MS = 3'd1;
  localparam logic [2:0] A_FB = 3'd2;
  localparam logic [2:0] A_X = 3'd3;
  localparam logic [2:0] A_Y = 3'd4;
  localparam logic [2:0] A_H = 3'd5;
  localparam logic [2:0] B_FS = 3'd0;
  localparam logic [2:0] B_ROW = 3'd1;
  localparam logic [2:0] B_RP = 3'd2;
  localparam logic [2:0] B_FB = 3'd3;
  localparam logic [2:0] B_Y = 3'd4;
  localparam logic [2:0] B_HALF = 3'd5;
  localparam logic [2:0] C_FB = 3'd0;
  localparam logic [2:0] C_MS = 3'd1;
  localparam logic [2:0] C_X = 3'd2;
  localparam logic [2:0] C_ZERO = 3'd3;
  localparam logic [2:0] C_THREE_HALVES = 3'd4;

  localparam logic [31:0] ONE_HALF = 32'h3F00_0000;
  localparam logic [31:0] THREE_HALVES = 32'h3FC0_0000;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;
  localparam logic [31:0] BIT_LAG_ZERO = 32'd8192;
  localparam int FMA_LATENCY = 6;

  // microsequencer
  logic       build_valid;
  logic [7:0] build_addr;
  logic       build_negate;
  logic       build_constant;
  logic       build_stat;
  logic       rq_fs_read;
  logic [7:0] rq_fs_addr;
  logic       rq_ms_read;
  logic [7:0] rq_ms_addr;
  logic       rq_load_x;
  logic       rq_load_row;
  logic       rq_op;
  logic [2:0] rq_a_sel;
  logic       rq_a_neg;
  logic [2:0] rq_b_sel;
  logic [2:0] rq_c_sel;
  logic       rq_bank;
  logic       rq_seed;
  logic       rq_check;
  logic       rq_write;
  logic [7:0] rq_write_addr;
  logic       rq_latch_h;
  logic       rq_latch_y;
  logic       rq_latch_rp;
  logic       rq_word;
  logic       rq_word_cw;
  logic [7:0] rq_word_index;
  logic [4:0] rq_word_fraction;
  logic       pipe_busy;
  logic       pivot_fail;
  logic       word_accept;

  tpa_solver_control u_control (
    .clk              (clk),
    .rst              (rst),
    .solve1_go        (solve1_go),
    .solve2_go        (solve2_go),
    .cfg_eq_write     (cfg_eq_write),
    .cfg_np_write     (cfg_np_write),
    .acc_sel          (acc_sel),
    .stat_sel         (stat_sel),
    .build_valid      (build_valid),
    .build_addr       (build_addr),
    .build_negate     (build_negate),
    .build_constant   (build_constant),
    .build_stat       (build_stat),
    .rq_fs_read       (rq_fs_read),
    .rq_fs_addr       (rq_fs_addr),
    .rq_ms_read       (rq_ms_read),
    .rq_ms_addr       (rq_ms_addr),
    .rq_load_x        (rq_load_x),
    .rq_load_row      (rq_load_row),
    .rq_op            (rq_op),
    .rq_a_sel         (rq_a_sel),
    .rq_a_neg         (rq_a_neg),
    .rq_b_sel         (rq_b_sel),
    .rq_c_sel         (rq_c_sel),
    .rq_bank          (rq_bank),
    .rq_seed          (rq_seed),
    .rq_check         (rq_check),
    .rq_write         (rq_write),
    .rq_write_addr    (rq_write_addr),
    .rq_latch_h       (rq_latch_h),
    .rq_latch_y       (rq_latch_y),
    .rq_latch_rp      (rq_latch_rp),
    .rq_word          (rq_word),
    .rq_word_cw       (rq_word_cw),
    .rq_word_index    (rq_word_index),
    .rq_word_fraction (rq_word_fraction),
    .pipe_busy        (pipe_busy),
    .pivot_fail       (pivot_fail),
    .word_accept      (word_accept),
    .solve1_done      (solve1_done),
    .solve2_done      (solve2_done),
    .solve_error      (solve_error),
    .bin_error        (bin_error),
    .solver_idle      (solver_idle)
  );

  // request pipeline to the issue cycle
  logic       read1_fs;
  logic       read1_ms;
  logic       load1_x;
  logic       load1_row;
  logic       op1;
  logic [2:0] op1_a_sel;
  logic       op1_a_neg;
  logic [2:0] op1_b_sel;
  logic [2:0] op1_c_sel;
  logic       op1_bank;
  logic       op1_seed;
  logic       op1_check;
  logic       op1_write;
  logic [7:0] op1_write_addr;
  logic       op1_latch_h;
  logic       op1_latch_y;
  logic       op1_latch_rp;
  logic       word1_tap;
  logic       word1_cw;
  logic [7:0] word1_index;
  logic [4:0] word1_fraction;

  logic       load2_x;
  logic       load2_row;
  logic       op2;
  logic [2:0] op2_a_sel;
  logic       op2_a_neg;
  logic [2:0] op2_b_sel;
  logic [2:0] op2_c_sel;
  logic       op2_bank;
  logic       op2_seed;
  logic       op2_check;
  logic       op2_write;
  logic [7:0] op2_write_addr;
  logic       op2_latch_h;
  logic       op2_latch_y;
  logic       op2_latch_rp;
  logic       word2_tap;
  logic       word2_cw;
  logic [7:0] word2_index;
  logic [4:0] word2_fraction;

  always_ff @(posedge clk) begin
    if (rst) begin
      read1_fs <= 1'b0;
      read1_ms <= 1'b0;
      load1_x <= 1'b0;
      load1_row <= 1'b0;
      op1 <= 1'b0;
      word1_tap <= 1'b0;
      word1_cw <= 1'b0;
      load2_x <= 1'b0;
      load2_row <= 1'b0;
      op2 <= 1'b0;
      word2_tap <= 1'b0;
      word2_cw <= 1'b0;
    end else begin
      read1_fs <= rq_fs_read;
      read1_ms <= rq_ms_read;
      load1_x <= rq_load_x;
      load1_row <= rq_load_row;
      op1 <= rq_op;
      word1_tap <= rq_word && !rq_word_cw;
      word1_cw <= rq_word && rq_word_cw;
      load2_x <= load1_x;
      load2_row <= load1_row;
      op2 <= op1;
      word2_tap <= word1_tap;
      word2_cw <= word1_cw;
    end
  end

  always_ff @(posedge clk) begin
    op1_a_sel <= rq_a_sel;
    op1_a_neg <= rq_a_neg;
    op1_b_sel <= rq_b_sel;
    op1_c_sel <= rq_c_sel;
    op1_bank <= rq_bank;
    op1_seed <= rq_seed;
    op1_check <= rq_check;
    op1_write <= rq_write;
    op1_write_addr <= rq_write_addr;
    op1_latch_h <= rq_latch_h;
    op1_latch_y <= rq_latch_y;
    op1_latch_rp <= rq_latch_rp;
    word1_index <= rq_word_index;
    word1_fraction <= rq_word_fraction;
    op2_a_sel <= op1_a_sel;
    op2_a_neg <= op1_a_neg;
    op2_b_sel <= op1_b_sel;
    op2_c_sel <= op1_c_sel;
    op2_bank <= op1_bank;
    op2_seed <= op1_seed;
    op2_check <= op1_check;
    op2_write <= op1_write;
    op2_write_addr <= op1_write_addr;
    op2_latch_h <= op1_latch_h;
    op2_latch_y <= op1_latch_y;
    op2_latch_rp <= op1_latch_rp;
    word2_index <= word1_index;
    word2_fraction <= word1_fraction;
  end

  // register store read data
  logic [31:0] fs_q;
  logic [31:0] ms_q;

  always_ff @(posedge clk) begin
    if (read1_fs) begin
      fs_q <= fs_rd;
    end
    if (read1_ms) begin
      ms_q <= ms_rd;
    end
  end

  // operand registers
  logic [31:0] fma_result;
  logic [31:0] x_value;
  logic [31:0] row_value;
  logic [31:0] pivot_inverse;
  logic [31:0] half_value [2];
  logic [31:0] y_value [2];

  // select operands at issue
  logic [31:0] a_plain;
  logic [31:0] a_operand;
  logic [31:0] b_operand;
  logic [31:0] c_operand;

  always_comb begin
    case (op2_a_sel)
      A_FS: a_plain = fs_q;
      A_MS: a_plain = ms_q;
      A_FB: a_plain = fma_result;
      A_X: a_plain = x_value;
      A_Y: a_plain = y_value[op2_bank];
      A_H: a_plain = half_value[op2_bank];
      default: a_plain = fma_result;
    endcase
  end

  assign a_operand = {a_plain[31] ^ op2_a_neg, a_plain[30:0]};

  always_comb begin
    case (op2_b_sel)
      B_FS: b_operand = fs_q;
      B_ROW: b_operand = row_value;
      B_RP: b_operand = pivot_inverse;
      B_FB: b_operand = fma_result;
      B_Y: b_operand = y_value[op2_bank];
      B_HALF: b_operand = ONE_HALF;
      default: b_operand = fma_result;
    endcase
  end

  always_comb begin
    case (op2_c_sel)
      C_FB: c_operand = fma_result;
      C_MS: c_operand = ms_q;
      C_X: c_operand = x_value;
      C_ZERO: c_operand = NEGATIVE_ZERO;
      C_THREE_HALVES: c_operand = THREE_HALVES;
      default: c_operand = NEGATIVE_ZERO;
    endcase
  end

  tpa_solver_fma u_fma (
    .clk       (clk),
    .operand_a (a_operand),
    .operand_b (b_operand),
    .operand_c (c_operand),
    .result    (fma_result)
  );

  // seed of the reciprocal square root
  logic [31:0] seed_value;
  logic        a_positive_normal;

  tpa_solver_seed u_seed (
    .biased_exp   (a_operand[30:23]),
    .fraction_top (a_operand[22:17]),
    .seed         (seed_value)
  );

  assign a_positive_normal = !a_operand[31] && (a_operand[30:23] != 8'd0) && (a_operand[30:23] != 8'hFF);

  // track each operation to its result
  logic [FMA_LATENCY-1:0] track_valid;
  logic [FMA_LATENCY-1:0] track_write;
  logic [FMA_LATENCY-1:0] track_latch_h;
  logic [FMA_LATENCY-1:0] track_latch_y;
  logic [FMA_LATENCY-1:0] track_latch_rp;
  logic [FMA_LATENCY-1:0] track_bank;
  logic [7:0]             track_addr [FMA_LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      track_valid <= '0;
    end else begin
      track_valid <= {track_valid[FMA_LATENCY-2:0], op2};
    end
  end

  always_ff @(posedge clk) begin
    track_write <= {track_write[FMA_LATENCY-2:0], op2 && op2_write};
    track_latch_h <= {track_latch_h[FMA_LATENCY-2:0], op2 && op2_latch_h};
    track_latch_y <= {track_latch_y[FMA_LATENCY-2:0], op2 && op2_latch_y};
    track_latch_rp <= {track_latch_rp[FMA_LATENCY-2:0], op2 && op2_latch_rp};
    track_bank <= {track_bank[FMA_LATENCY-2:0], op2_bank};
    track_addr[0] <= op2_write_addr;
    for (int stage = 1; stage < FMA_LATENCY; stage++) begin
      track_addr[stage] <= track_addr[stage-1];
    end
  end

  logic       result_write;
  logic [7:0] result_addr;
  logic       result_bank;

  assign result_write = track_valid[FMA_LATENCY-1] && track_write[FMA_LATENCY-1];
  assign result_addr = track_addr[FMA_LATENCY-1];
  assign result_bank = track_bank[FMA_LATENCY-1];

  // load working registers
  always_ff @(posedge clk) begin
    if (load2_x) begin
      x_value <= fs_q;
    end
    if (load2_row) begin
      row_value <= fs_q;
    end
    if (op2 && op2_seed) begin
      y_value[op2_bank] <= seed_value;
    end
    if (track_valid[FMA_LATENCY-1] && track_latch_y[FMA_LATENCY-1]) begin
      y_value[result_bank] <= fma_result;
    end
    if (track_valid[FMA_LATENCY-1] && track_latch_h[FMA_LATENCY-1]) begin
      half_value[result_bank] <= fma_result;
    end
    if (track_valid[FMA_LATENCY-1] && track_latch_rp[FMA_LATENCY-1]) begin
      pivot_inverse <= fma_result;
    end
  end

  // pivot test at issue
  always_ff @(posedge clk) begin
    if (rst) begin
      pivot_fail <= 1'b0;
    end else begin
      pivot_fail <= op2 && op2_check && !a_positive_normal;
    end
  end

  // system build from integer sums
  logic [4:0] build_valid_delay;
  logic [7:0] build_addr_delay [5];
  logic [4:0] build_negate_delay;
  logic [1:0] build_constant_delay;
  logic [1:0] build_stat_delay;
  logic [31:0] build_integer;
  logic [31:0] build_float;

  always_ff @(posedge clk) begin
    if (rst) begin
      build_valid_delay <= '0;
    end else begin
      build_valid_delay <= {build_valid_delay[3:0], build_valid};
    end
  end

  always_ff @(posedge clk) begin
    build_negate_delay <= {build_negate_delay[3:0], build_negate};
    build_constant_delay <= {build_constant_delay[0], build_constant};
    build_stat_delay <= {build_stat_delay[0], build_stat};
    build_addr_delay[0] <= build_addr;
    for (int stage = 1; stage < 5; stage++) begin
      build_addr_delay[stage] <= build_addr_delay[stage-1];
    end
  end

  always_comb begin
    if (build_constant_delay[1]) begin
      build_integer = BIT_LAG_ZERO;
    end else if (build_stat_delay[1]) begin
      build_integer = stat_data;
    end else begin
      build_integer = acc_data;
    end
  end

  tpa_solver_int2fp u_int2fp (
    .clk    (clk),
    .value  (build_integer),
    .result (build_float)
  );

  logic build_write;

  assign build_write = build_valid_delay[4];

  // quantize result words
  logic [15:0] word_value;

  tpa_solver_quantizer u_quantizer (
    .clk           (clk),
    .value         (fs_q),
    .fraction_bits (word2_fraction),
    .result        (word_value)
  );

  logic       word3_tap;
  logic       word3_cw;
  logic [7:0] word3_index;
  logic       word4_tap;
  logic       word4_cw;
  logic [7:0] word4_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      word3_tap <= 1'b0;
      word3_cw <= 1'b0;
      word4_tap <= 1'b0;
      word4_cw <= 1'b0;
    end else begin
      word3_tap <= word2_tap;
      word3_cw <= word2_cw;
      word4_tap <= word3_tap;
      word4_cw <= word3_cw;
    end
  end

  always_ff @(posedge clk) begin
    word3_index <= word2_index;
    word4_index <= word3_index;
  end

  // tap load
  assign tap_wr = word4_tap;
  assign tap_wr_index = word4_index[4:0];
  assign tap_wr_value = word_value;

  // coefficient word register
  assign word_accept = cw_valid && cw_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      cw_valid <= 1'b0;
      cw_index <= 8'd0;
      cw_value <= 16'd0;
    end else if (word4_cw) begin
      cw_valid <= 1'b1;
      cw_index <= word4_index;
      cw_value <= word_value;
    end else if (word_accept) begin
      cw_valid <= 1'b0;
    end
  end

  // host reads while idle
  logic host_ms;
  logic host_fs;
  logic host_pending;
  logic host_pending_sel;

  assign host_ms = st_req && solver_idle && !st_sel;
  assign host_fs = st_req && solver_idle && st_sel;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_pending <= 1'b0;
      host_pending_sel <= 1'b0;
      st_valid <= 1'b0;
      st_data <= 32'd0;
    end else begin
      host_pending <= host_ms || host_fs;
      host_pending_sel <= st_sel;
      st_valid <= host_pending;
      if (host_pending) begin
        st_data <= host_pending_sel ? fs_rd : ms_rd;
      end
    end
  end

  // matrix store port
  assign ms_ce = rq_ms_read || build_write || host_ms;
  assign ms_we = build_write;
  assign ms_addr = build_write ? build_addr_delay[4] : (host_ms ? st_addr : rq_ms_addr);
  assign ms_wd = {build_float[31] ^ build_negate_delay[4], build_float[30:0]};

  // factor store port
  assign fs_ce = rq_fs_read || result_write || host_fs;
  assign fs_we = result_write;
  assign fs_addr = result_write ? result_addr : (host_fs ? st_addr : rq_fs_addr);
  assign fs_wd = fma_result;

  // drain status for the microsequencer
  assign pipe_busy = read1_fs || read1_ms || load1_x || load1_row || op1 || word1_tap || word1_cw
                  || load2_x || load2_row || op2 || word2_tap || word2_cw
                  || (|track_valid) || word3_tap || word3_cw || word4_tap || word4_cw
                  || (|build_valid_delay) || build_valid;

endmodule
