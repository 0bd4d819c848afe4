// Solver microsequencer

module tpa_solver_control
  import tpa_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  input  logic       solve1_go,
  input  logic       solve2_go,
  input  logic       cfg_eq_write,
  input  logic       cfg_np_write,

  // integer reads for the system build
  output logic [5:0] acc_sel,
  output logic [5:0] stat_sel,
  output logic       build_valid,
  output logic [7:0] build_addr,
  output logic       build_negate,
  output logic       build_constant,
  output logic       build_stat,

  // request of this cycle
  output logic       rq_fs_read,
  output logic [7:0] rq_fs_addr,
  output logic       rq_ms_read,
  output logic [7:0] rq_ms_addr,
  output logic       rq_load_x,
  output logic       rq_load_row,
  output logic       rq_op,
  output logic [2:0] rq_a_sel,
  output logic       rq_a_neg,
  output logic [2:0] rq_b_sel,
  output logic [2:0] rq_c_sel,
  output logic       rq_bank,
  output logic       rq_seed,
  output logic       rq_check,
  output logic       rq_write,
  output logic [7:0] rq_write_addr,
  output logic       rq_latch_h,
  output logic       rq_latch_y,
  output logic       rq_latch_rp,
  output logic       rq_word,
  output logic       rq_word_cw,
  output logic [7:0] rq_word_index,
  output logic [4:0] rq_word_fraction,

  // datapath status
  input  logic       pipe_busy,
  input  logic       pivot_fail,
  input  logic       word_accept,

  output logic       solve1_done,
  output logic       solve2_done,
  output logic       solve_error,
  output logic [7:0] bin_error,
  output logic       solver_idle
);

  localparam logic [4:0] LAST_ROW = 5'(NUNK);
  localparam logic [4:0] LAST_UNKNOWN = 5'(NUNK - 1);
  localparam logic [4:0] TAP_COUNT = 5'(TAPS);
  localparam logic [7:0] VECTOR = 8'(VEC_BASE);
  localparam logic [7:0] BUILD1_LAST = 8'(MAP_WORDS - 1);
  localparam logic [7:0] BUILD2_LAST = 8'd55;
  localparam logic [4:0] PROGRAM_LAST = 5'd26;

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

  // solve 2 scratch words in the factor store
  localparam logic [7:0] T_IC = 8'd24;
  localparam logic [7:0] T_R1 = 8'd25;
  localparam logic [7:0] T_L21 = 8'd26;
  localparam logic [7:0] T_R2 = 8'd27;
  localparam logic [7:0] T_Y1 = 8'd28;
  localparam logic [7:0] T_Y2 = 8'd29;
  localparam logic [7:0] T_W = 8'd30;
  localparam logic [7:0] T_RES = 8'd31;

  typedef struct packed {
    logic       fs_read;
    logic [7:0] fs_addr;
    logic       ms_read;
    logic [7:0] ms_addr;
    logic       load_x;
    logic       load_row;
    logic       op;
    logic [2:0] a_sel;
    logic       a_neg;
    logic [2:0] b_sel;
    logic [2:0] c_sel;
    logic       bank;
    logic       seed;
    logic       check;
    logic       write;
    logic [7:0] write_addr;
    logic       latch_h;
    logic       latch_y;
    logic       latch_rp;
  } request_t;

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_BUILD,
    ST_BUILD_DRAIN,
    ST_DIAG,
    ST_DIAG_DRAIN,
    ST_BATCH,
    ST_BATCH_DRAIN,
    ST_BACK,
    ST_BACK_DRAIN,
    ST_TAPS,
    ST_TAPS_DRAIN,
    ST_BIN,
    ST_BIN_DRAIN,
    ST_WORD,
    ST_WORD_WAIT
  } state_t;

  // check store map size
  if (MAP_WORDS > 256) begin : g_map_check
    $fatal(1, "solve 1 store map needs %0d words", MAP_WORDS);
  end

  // triangle row start i*(i+1)/2
  function automatic logic [7:0] row_start(input logic [4:0] row_index);
    logic [9:0] product;
    product = {5'd0, row_index} * ({5'd0, row_index} + 10'd1);
    return 8'(product >> 1);
  endfunction

  // fused multiply-add request
  function automatic request_t op_request(
    input logic [2:0] a_sel,
    input logic       a_neg,
    input logic [2:0] b_sel,
    input logic [2:0] c_sel
  );
    request_t request;
    request = '0;
    request.op = 1'b1;
    request.a_sel = a_sel;
    request.a_neg = a_neg;
    request.b_sel = b_sel;
    request.c_sel = c_sel;
    return request;
  endfunction

  // step of the reciprocal square root, 0 to 6
  function automatic request_t rsqrt_request(
    input logic [2:0] index,
    input logic [2:0] source,
    input logic       bank
  );
    request_t request;
    case (index)
      3'd0: begin
        request = op_request(source, 1'b0, B_HALF, C_ZERO);
        request.seed = 1'b1;
        request.check = 1'b1;
        request.latch_h = 1'b1;
      end
      3'd1: request = op_request(A_Y, 1'b0, B_Y, C_ZERO);
      3'd2: request = op_request(A_H, 1'b1, B_FB, C_THREE_HALVES);
      3'd3: begin
        request = op_request(A_Y, 1'b0, B_FB, C_ZERO);
        request.latch_y = 1'b1;
      end
      3'd4: request = op_request(A_FB, 1'b0, B_FB, C_ZERO);
      3'd5: request = op_request(A_H, 1'b1, B_FB, C_THREE_HALVES);
      default: request = op_request(A_Y, 1'b0, B_FB, C_ZERO);
    endcase
    request.bank = bank;
    return request;
  endfunction

  // add a factor store read
  function automatic request_t with_fs_read(input request_t base, input logic [7:0] addr);
    request_t request;
    request = base;
    request.fs_read = 1'b1;
    request.fs_addr = addr;
    return request;
  endfunction

  // add a matrix store read
  function automatic request_t with_ms_read(input request_t base, input logic [7:0] addr);
    request_t request;
    request = base;
    request.ms_read = 1'b1;
    request.ms_addr = addr;
    return request;
  endfunction

  // add a factor store write of the result
  function automatic request_t with_write(input request_t base, input logic [7:0] addr);
    request_t request;
    request = base;
    request.write = 1'b1;
    request.write_addr = addr;
    return request;
  endfunction

  // solve 2 program of one bin
  // Slot 0 requests at offset 2 and slot 1 at offset 3 of each six-cycle step; offsets 0 and 1 load X or ROW.
  function automatic request_t program_request(
    input logic [4:0] step,
    input logic [2:0] offset,
    input logic [2:0] bin_index
  );
    request_t request;
    logic [7:0] stat_base;
    logic [7:0] count_addr;
    logic [7:0] result_base;
    stat_base = {4'd0, bin_index, 1'b0} + {3'd0, bin_index, 2'b0};
    count_addr = 8'd48 + {5'd0, bin_index};
    result_base = {4'd0, bin_index, 1'b0} + {5'd0, bin_index};
    request = '0;
    case ({step, offset})
      // rc = rsqrt(c) in slot 0, r1 = rsqrt(s11) in slot 1
      {5'd0, 3'd2}: request = with_ms_read(rsqrt_request(3'd0, A_MS, 1'b0), count_addr);
      {5'd1, 3'd2}: request = rsqrt_request(3'd1, A_FB, 1'b0);
      {5'd1, 3'd3}: request = with_ms_read(rsqrt_request(3'd0, A_MS, 1'b1), stat_base + 8'd3);
      {5'd2, 3'd2}: request = rsqrt_request(3'd2, A_FB, 1'b0);
      {5'd2, 3'd3}: request = rsqrt_request(3'd1, A_FB, 1'b1);
      {5'd3, 3'd2}: request = rsqrt_request(3'd3, A_FB, 1'b0);
      {5'd3, 3'd3}: request = rsqrt_request(3'd2, A_FB, 1'b1);
      {5'd4, 3'd2}: request = rsqrt_request(3'd4, A_FB, 1'b0);
      {5'd4, 3'd3}: request = rsqrt_request(3'd3, A_FB, 1'b1);
      {5'd5, 3'd2}: request = rsqrt_request(3'd5, A_FB, 1'b0);
      {5'd5, 3'd3}: request = rsqrt_request(3'd4, A_FB, 1'b1);
      {5'd6, 3'd2}: request = rsqrt_request(3'd6, A_FB, 1'b0);
      {5'd6, 3'd3}: request = rsqrt_request(3'd5, A_FB, 1'b1);

      // ic = rc * rc, then l21, d2 and y1
      {5'd7, 3'd2}: request = with_write(op_request(A_FB, 1'b0, B_FB, C_ZERO), T_IC);
      {5'd7, 3'd3}: request = with_write(rsqrt_request(3'd6, A_FB, 1'b1), T_R1);
      {5'd8, 3'd3}: request = with_write(with_ms_read(op_request(A_MS, 1'b0, B_FB, C_ZERO), stat_base + 8'd4), T_L21);
      {5'd9, 3'd2}: request = with_write(with_fs_read(with_ms_read(op_request(A_MS, 1'b0, B_FS, C_ZERO), stat_base + 8'd1), T_R1), T_Y1);
      {5'd9, 3'd3}: request = with_ms_read(op_request(A_FB, 1'b1, B_FB, C_MS), stat_base + 8'd5);

      // w and the first residual beside r2 = rsqrt(d2)
      {5'd10, 3'd2}: request = with_write(with_fs_read(with_ms_read(op_request(A_FS, 1'b1, B_FB, C_MS), stat_base + 8'd2), T_L21), T_W);
      {5'd10, 3'd3}: request = rsqrt_request(3'd0, A_FB, 1'b1);
      {5'd11, 3'd2}: request = with_write(with_fs_read(with_ms_read(op_request(A_FS, 1'b1, B_FS, C_MS), stat_base), T_Y1), T_RES);
      {5'd11, 3'd3}: request = rsqrt_request(3'd1, A_FB, 1'b1);
      {5'd12, 3'd3}: request = rsqrt_request(3'd2, A_FB, 1'b1);
      {5'd13, 3'd3}: request = rsqrt_request(3'd3, A_FB, 1'b1);
      {5'd14, 3'd3}: request = rsqrt_request(3'd4, A_FB, 1'b1);
      {5'd15, 3'd3}: request = rsqrt_request(3'd5, A_FB, 1'b1);
      {5'd16, 3'd3}: request = with_write(rsqrt_request(3'd6, A_FB, 1'b1), T_R2);

      // y2, second residual, variance and p2
      {5'd17, 3'd3}: request = with_write(with_fs_read(op_request(A_FS, 1'b0, B_FB, C_ZERO), T_W), T_Y2);
      {5'd18, 3'd0}: begin
        request = with_fs_read(request, T_RES);
        request.load_x = 1'b1;
      end
      {5'd18, 3'd3}: request = op_request(A_FB, 1'b1, B_FB, C_X);
      {5'd19, 3'd1}: begin
        request = with_fs_read(request, T_R2);
        request.load_row = 1'b1;
      end
      {5'd19, 3'd2}: request = with_write(with_fs_read(op_request(A_FS, 1'b0, B_ROW, C_ZERO), T_Y2), result_base + 8'd1);
      {5'd19, 3'd3}: begin
        request = with_fs_read(op_request(A_FB, 1'b0, B_FS, C_ZERO), T_IC);
        request.check = 1'b1;
      end

      // p1 beside ns = rsqrt(var)
      {5'd20, 3'd0}: begin
        request = with_fs_read(request, T_Y1);
        request.load_x = 1'b1;
      end
      {5'd20, 3'd2}: request = with_fs_read(op_request(A_FS, 1'b1, B_FB, C_X), T_L21);
      {5'd20, 3'd3}: request = rsqrt_request(3'd0, A_FB, 1'b1);
      {5'd21, 3'd2}: request = with_write(with_fs_read(op_request(A_FB, 1'b0, B_FS, C_ZERO), T_R1), result_base);
      {5'd21, 3'd3}: request = rsqrt_request(3'd1, A_FB, 1'b1);
      {5'd22, 3'd3}: request = rsqrt_request(3'd2, A_FB, 1'b1);
      {5'd23, 3'd3}: request = rsqrt_request(3'd3, A_FB, 1'b1);
      {5'd24, 3'd3}: request = rsqrt_request(3'd4, A_FB, 1'b1);
      {5'd25, 3'd3}: request = rsqrt_request(3'd5, A_FB, 1'b1);
      {5'd26, 3'd3}: request = with_write(rsqrt_request(3'd6, A_FB, 1'b1), result_base + 8'd2);
      default: request = '0;
    endcase
    return request;
  endfunction

  // state and counters
  state_t     state;
  logic       second_solve;
  logic [2:0] offset;
  logic [4:0] step;
  logic [4:0] column;
  logic [4:0] row_base;
  logic [4:0] row;
  logic [4:0] build_row;
  logic [4:0] build_col;
  logic [7:0] build_count;
  logic [2:0] bin;
  logic [1:0] part;
  logic       fail_flag;

  logic       step_end;
  logic [4:0] next_row_base;

  assign step_end = (offset == 3'd5);
  assign next_row_base = row_base + 5'd5;

  // source of one system entry
  logic [5:0] entry_sel;
  logic       entry_negate;
  logic       entry_constant;
  logic       entry_rhs;

  assign entry_rhs = (build_row == LAST_ROW);

  always_comb begin
    entry_sel = 6'd0;
    entry_negate = 1'b0;
    entry_constant = 1'b0;
    if (entry_rhs) begin
      if (build_col < TAP_COUNT) begin
        entry_sel = 6'd27 + {1'b0, build_col};
      end else begin
        entry_sel = 6'd48 + {1'b0, build_col} - {1'b0, TAP_COUNT};
        entry_negate = 1'b1;
      end
    end else if (build_row < TAP_COUNT) begin
      entry_sel = {1'b0, build_row} - {1'b0, build_col};
    end else if (build_col < TAP_COUNT) begin
      entry_sel = 6'd26 + {1'b0, build_col} + {1'b0, TAP_COUNT} - {1'b0, build_row};
      entry_negate = 1'b1;
    end else if (build_row == build_col) begin
      entry_constant = 1'b1;
    end else begin
      entry_sel = 6'd47 + {1'b0, build_row} - {1'b0, build_col};
    end
  end

  // state machine
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
      second_solve <= 1'b0;
      offset <= 3'd0;
      step <= 5'd0;
      column <= 5'd0;
      row_base <= 5'd0;
      row <= 5'd0;
      build_row <= 5'd0;
      build_col <= 5'd0;
      build_count <= 8'd0;
      bin <= 3'd0;
      part <= 2'd0;
      fail_flag <= 1'b0;
      acc_sel <= 6'd0;
      stat_sel <= 6'd0;
      build_valid <= 1'b0;
      build_addr <= 8'd0;
      build_negate <= 1'b0;
      build_constant <= 1'b0;
      build_stat <= 1'b0;
      solve1_done <= 1'b0;
      solve2_done <= 1'b0;
      solve_error <= 1'b0;
      bin_error <= 8'd0;
    end else begin
      solve1_done <= 1'b0;
      solve2_done <= 1'b0;
      build_valid <= 1'b0;

      if (pivot_fail) begin
        fail_flag <= 1'b1;
      end

      case (state)
        ST_IDLE: begin
          offset <= 3'd0;
          step <= 5'd0;
          build_row <= 5'd0;
          build_col <= 5'd0;
          build_count <= 8'd0;
          if (solve1_go) begin
            state <= ST_BUILD;
            second_solve <= 1'b0;
            solve_error <= 1'b0;
            bin_error <= 8'd0;
            fail_flag <= 1'b0;
          end else if (solve2_go) begin
            state <= ST_BUILD;
            second_solve <= 1'b1;
            fail_flag <= 1'b0;
          end
        end

        // one integer per cycle into the matrix store
        ST_BUILD: begin
          build_valid <= 1'b1;
          build_addr <= build_count;
          build_count <= build_count + 8'd1;
          if (second_solve) begin
            stat_sel <= build_count[5:0];
            build_negate <= 1'b0;
            build_constant <= 1'b0;
            build_stat <= 1'b1;
            if (build_count == BUILD2_LAST) begin
              state <= ST_BUILD_DRAIN;
            end
          end else begin
            acc_sel <= entry_sel;
            build_negate <= entry_negate;
            build_constant <= entry_constant;
            build_stat <= 1'b0;
            if (!entry_rhs && build_col == build_row) begin
              build_col <= 5'd0;
              build_row <= build_row + 5'd1;
            end else begin
              build_col <= build_col + 5'd1;
            end
            if (build_count == BUILD1_LAST) begin
              state <= ST_BUILD_DRAIN;
            end
          end
        end

        ST_BUILD_DRAIN: begin
          offset <= 3'd0;
          step <= 5'd0;
          column <= 5'd0;
          bin <= 3'd0;
          if (!pipe_busy && second_solve) begin
            state <= ST_BIN;
          end
          else if (!pipe_busy) begin
            state <= ST_DIAG;
          end
        end

        // diagonal chain and reciprocal pivot of one column
        ST_DIAG: begin
          offset <= step_end ? 3'd0 : offset + 3'd1;
          if (step_end) begin
            step <= step + 5'd1;
            if (step == column + 5'd6) begin
              state <= ST_DIAG_DRAIN;
            end
          end
        end

        ST_DIAG_DRAIN: begin
          offset <= 3'd0;
          step <= 5'd0;
          row_base <= column + 5'd1;
          if (!pipe_busy) begin
            if (fail_flag) begin
              solve_error <= 1'b1;
              solve1_done <= 1'b1;
              state <= ST_IDLE;
            end else begin
              state <= ST_BATCH;
            end
          end
        end

        // up to five rows of one column in lockstep
        ST_BATCH: begin
          offset <= step_end ? 3'd0 : offset + 3'd1;
          if (step_end) begin
            step <= step + 5'd1;
            if (step == column) begin
              state <= ST_BATCH_DRAIN;
            end
          end
        end

        ST_BATCH_DRAIN: begin
          offset <= 3'd0;
          step <= 5'd0;
          if (!pipe_busy) begin
            if (next_row_base <= LAST_ROW) begin
              row_base <= next_row_base;
              state <= ST_BATCH;
            end else if (column == LAST_UNKNOWN) begin
              row <= LAST_UNKNOWN;
              step <= LAST_ROW;
              state <= ST_BACK;
            end else begin
              column <= column + 5'd1;
              state <= ST_DIAG;
            end
          end
        end

        // back substitution, one chain after another
        ST_BACK: begin
          offset <= step_end ? 3'd0 : offset + 3'd1;
          if (step_end) begin
            if (step != LAST_ROW) begin
              step <= step + 5'd1;
            end else if (row == 5'd0) begin
              state <= ST_BACK_DRAIN;
            end else begin
              row <= row - 5'd1;
              step <= row;
            end
          end
        end

        ST_BACK_DRAIN: begin
          row <= 5'd0;
          if (!pipe_busy) begin
            state <= ST_TAPS;
          end
        end

        // quantized taps to the lag array and error unit
        ST_TAPS: begin
          row <= row + 5'd1;
          if (row == LAST_UNKNOWN) begin
            state <= ST_TAPS_DRAIN;
          end
        end

        ST_TAPS_DRAIN: begin
          row <= 5'd0;
          if (!pipe_busy) begin
            solve1_done <= 1'b1;
          end
          if (!pipe_busy && cfg_eq_write) begin
            state <= ST_WORD;
          end
          else if (!pipe_busy) begin
            state <= ST_IDLE;
          end
        end

        // solve 2, one bin after another
        ST_BIN: begin
          offset <= step_end ? 3'd0 : offset + 3'd1;
          if (step_end) begin
            step <= step + 5'd1;
            if (step == PROGRAM_LAST) begin
              step <= 5'd0;
              bin_error[bin] <= fail_flag || pivot_fail;
              fail_flag <= 1'b0;
              bin <= bin + 3'd1;
              if (bin == 3'd7) begin
                state <= ST_BIN_DRAIN;
              end
            end
          end
        end

        ST_BIN_DRAIN: begin
          bin <= 3'd0;
          part <= 2'd0;
          if (!pipe_busy) begin
            if (cfg_np_write) begin
              state <= ST_WORD;
            end else begin
              solve2_done <= 1'b1;
              state <= ST_IDLE;
            end
          end
        end

        // coefficient words, one at a time
        ST_WORD: begin
          if (second_solve && bin_error[bin]) begin
            bin <= bin + 3'd1;
            if (bin == 3'd7) begin
              solve2_done <= 1'b1;
              state <= ST_IDLE;
            end
          end else begin
            state <= ST_WORD_WAIT;
          end
        end

        ST_WORD_WAIT: begin
          if (word_accept) begin
            state <= ST_WORD;
            if (second_solve) begin
              part <= (part == 2'd2) ? 2'd0 : part + 2'd1;
              if (part == 2'd2) begin
                bin <= bin + 3'd1;
                if (bin == 3'd7) begin
                  solve2_done <= 1'b1;
                  state <= ST_IDLE;
                end
              end
            end else begin
              row <= row + 5'd1;
              if (row == LAST_UNKNOWN) begin
                state <= ST_IDLE;
              end
            end
          end
        end

        default: state <= ST_IDLE;
      endcase
    end
  end

  assign solver_idle = (state == ST_IDLE);

  // rows of the current batch slot
  logic [2:0] slot;
  logic [4:0] slot_row;
  logic       slot_active;

  assign slot = offset;
  assign slot_row = row_base + {2'd0, slot} - 5'd1;
  assign slot_active = (slot != 3'd0) && (slot_row <= LAST_ROW);

  // request of this cycle
  request_t request;
  logic [2:0] rsqrt_index;

  assign rsqrt_index = 3'(step - column);

  always_comb begin
    request = '0;
    case (state)
      ST_DIAG: begin
        if (offset == 3'd2) begin
          if (step < column) begin
            request = with_fs_read(op_request(A_FS, 1'b1, B_FS, (step == 5'd0) ? C_MS : C_FB), row_start(column) + {3'd0, step});
            if (step == 5'd0) begin
              request = with_ms_read(request, row_start(column) + {3'd0, column});
            end
          end else begin
            request = rsqrt_request(rsqrt_index, (column == 5'd0) ? A_MS : A_FB, 1'b0);
            if (column == 5'd0) begin
              request = with_ms_read(request, 8'd0);
            end
            if (rsqrt_index == 3'd6) begin
              request = with_write(request, row_start(column) + {3'd0, column});
              request.latch_rp = 1'b1;
            end
          end
        end
      end

      ST_BATCH: begin
        if (offset == 3'd0) begin
          if (step < column) begin
            request = with_fs_read(request, row_start(column) + {3'd0, step});
            request.load_row = 1'b1;
          end
        end else if (slot_active) begin
          if (step < column) begin
            request = with_fs_read(op_request(A_FS, 1'b1, B_ROW, (step == 5'd0) ? C_MS : C_FB), row_start(slot_row) + {3'd0, step});
            if (step == 5'd0) begin
              request = with_ms_read(request, row_start(slot_row) + {3'd0, column});
            end
          end else begin
            request = with_write(op_request((column == 5'd0) ? A_MS : A_FB, 1'b0, B_RP, C_ZERO), row_start(slot_row) + {3'd0, column});
            if (column == 5'd0) begin
              request = with_ms_read(request, row_start(slot_row));
            end
          end
        end
      end

      ST_BACK: begin
        if (offset == 3'd0) begin
          if (step == row + 5'd1) begin
            request = with_fs_read(request, VECTOR + {3'd0, row});
            request.load_x = 1'b1;
          end
        end else if (offset == 3'd1) begin
          if (step == LAST_ROW) begin
            request = with_fs_read(request, row_start(row) + {3'd0, row});
            request.load_row = 1'b1;
          end else if (step != row + 5'd1) begin
            request = with_fs_read(request, VECTOR + {3'd0, step});
            request.load_row = 1'b1;
          end
        end else if (offset == 3'd2) begin
          if (step == LAST_ROW) begin
            request = with_write(op_request((row == LAST_UNKNOWN) ? A_X : A_FB, 1'b0, B_ROW, C_ZERO), VECTOR + {3'd0, row});
          end else if (step == row + 5'd1) begin
            request = with_fs_read(op_request(A_FS, 1'b1, B_FB, C_X), row_start(step) + {3'd0, row});
          end else begin
            request = with_fs_read(op_request(A_FS, 1'b1, B_ROW, C_FB), row_start(step) + {3'd0, row});
          end
        end
      end

      ST_BIN: begin
        request = program_request(step, offset, bin);
      end

      ST_TAPS: begin
        request = with_fs_read(request, VECTOR + {3'd0, row});
      end

      ST_WORD: begin
        if (second_solve) begin
          if (!bin_error[bin]) begin
            request = with_fs_read(request, {4'd0, bin, 1'b0} + {5'd0, bin} + {6'd0, part});
          end
        end else begin
          request = with_fs_read(request, VECTOR + {3'd0, row});
        end
      end

      default: request = '0;
    endcase
  end

  // word requests
  always_comb begin
    rq_word = 1'b0;
    rq_word_cw = 1'b0;
    rq_word_index = 8'd0;
    rq_word_fraction = 5'd14;
    if (state == ST_TAPS) begin
      rq_word = 1'b1;
      rq_word_index = {3'd0, row};
      rq_word_fraction = (row < TAP_COUNT) ? 5'd14 : 5'd13;
    end else if (state == ST_WORD && second_solve) begin
      rq_word = !bin_error[bin];
      rq_word_cw = 1'b1;
      rq_word_index = IDX_PREDICTOR + {3'd0, bin, 2'd0} + {6'd0, part};
      rq_word_fraction = (part == 2'd2) ? 5'd15 : 5'd13;
    end else if (state == ST_WORD) begin
      rq_word = 1'b1;
      rq_word_cw = 1'b1;
      rq_word_index = (row < TAP_COUNT) ? {3'd0, row} : IDX_TARGET + {3'd0, row} - {3'd0, TAP_COUNT};
      rq_word_fraction = (row < TAP_COUNT) ? 5'd14 : 5'd13;
    end
  end

  assign rq_fs_read = request.fs_read;
  assign rq_fs_addr = request.fs_addr;
  assign rq_ms_read = request.ms_read;
  assign rq_ms_addr = request.ms_addr;
  assign rq_load_x = request.load_x;
  assign rq_load_row = request.load_row;
  assign rq_op = request.op;
  assign rq_a_sel = request.a_sel;
  assign rq_a_neg = request.a_neg;
  assign rq_b_sel = request.b_sel;
  assign rq_c_sel = request.c_sel;
  assign rq_bank = request.bank;
  assign rq_seed = request.seed;
  assign rq_check = request.check;
  assign rq_write = request.write;
  assign rq_write_addr = request.write_addr;
  assign rq_latch_h = request.latch_h;
  assign rq_latch_y = request.latch_y;
  assign rq_latch_rp = request.latch_rp;

endmodule
