// Adaptation sequencer

module tpa_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        start_pulse,
  input  logic [1:0]  cfg,
  input  logic        axi_rst,
  input  logic        cap_first,
  input  logic        cap_done,
  input  logic        lag_done,
  input  logic        err_done,
  input  logic        solve1_done,
  input  logic        solve2_done,
  input  logic        solve_error,
  input  logic        solver_idle,
  input  logic        coef_empty,
  input  logic        coef_accept,
  input  logic        stall_q,
  output logic        cap_arm,
  output logic        lag_mode,
  output logic        lag_clear,
  output logic        err_clear,
  output logic        pass_go,
  output logic        pass_sel,
  output logic        solve1_go,
  output logic        solve2_go,
  output logic        cfg_eq_write,
  output logic        cfg_np_write,
  output logic        busy,
  output logic [2:0]  phase,
  output logic        done_evt,
  output logic [31:0] adapt_cycles,
  output logic [31:0] stall_cycles,
  output logic        stores_free
);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_PASS1 = 3'd1;
  localparam logic [2:0] PHASE_SOLVE1 = 3'd2;
  localparam logic [2:0] PHASE_PASS2 = 3'd3;
  localparam logic [2:0] PHASE_SOLVE2 = 3'd4;
  localparam logic [2:0] PHASE_FINAL = 3'd5;

  // Start the count at 2 because cap_first arrives two cycles after its pair was on the port
  localparam logic [31:0] CAPTURE_LATENCY = 32'd2;

  logic        start_q;
  logic        start_previous;
  logic [1:0]  cfg_q;
  logic        start;
  logic        pass1_seen;
  logic        go_pending;
  logic        finish;
  logic        counting;
  logic        accepted;
  logic [31:0] elapsed;
  logic [31:0] elapsed_next;
  logic        done_first;

  // Register the AXI pulse and see it once
  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
      start_previous <= 1'b0;
    end else begin
      start_q <= start_pulse && !axi_rst;
      start_previous <= start_q;
    end
  end

  always_ff @(posedge clk) begin
    cfg_q <= cfg;
  end

  assign start = start_q && !start_previous && phase == PHASE_IDLE;

  // End after solve 1 fails or once the port has drained
  assign finish = (phase == PHASE_SOLVE1 && solve1_done && solve_error) || (phase == PHASE_FINAL && coef_empty);

  // Step through the phases
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      busy <= 1'b0;
      stores_free <= 1'b1;
      cap_arm <= 1'b0;
      lag_mode <= 1'b0;
      pass_sel <= 1'b0;
      pass1_seen <= 1'b0;
      go_pending <= 1'b0;
    end else begin
      if (start) begin
        phase <= PHASE_PASS1;
        busy <= 1'b1;
        cap_arm <= 1'b1;
        lag_mode <= 1'b0;
        pass_sel <= 1'b0;
        pass1_seen <= 1'b0;
      end

      if (phase == PHASE_PASS1 && lag_done) begin
        pass1_seen <= 1'b1;
      end

      if (phase == PHASE_PASS1 && pass1_seen && cap_done) begin
        phase <= PHASE_SOLVE1;
        stores_free <= 1'b0;
        cap_arm <= 1'b0;
        go_pending <= 1'b1;
      end

      if (phase == PHASE_SOLVE1 && go_pending) begin
        go_pending <= 1'b0;
      end

      if (phase == PHASE_SOLVE1 && solve1_done && !solve_error) begin
        phase <= PHASE_PASS2;
        lag_mode <= 1'b1;
        pass_sel <= 1'b1;
      end

      if (phase == PHASE_PASS2 && err_done) begin
        phase <= PHASE_SOLVE2;
        go_pending <= 1'b1;
      end

      if (phase == PHASE_SOLVE2 && go_pending && solver_idle) begin
        go_pending <= 1'b0;
      end

      if (phase == PHASE_SOLVE2 && solve2_done) begin
        phase <= PHASE_FINAL;
      end

      if (finish) begin
        phase <= PHASE_IDLE;
        busy <= 1'b0;
        stores_free <= 1'b1;
      end
    end
  end

  // Pulses to the units
  always_ff @(posedge clk) begin
    if (rst) begin
      lag_clear <= 1'b0;
      err_clear <= 1'b0;
      pass_go <= 1'b0;
      solve1_go <= 1'b0;
      solve2_go <= 1'b0;
    end else begin
      lag_clear <= start || (phase == PHASE_SOLVE1 && solve1_done && !solve_error);
      err_clear <= start || (phase == PHASE_SOLVE1 && solve1_done && !solve_error);
      pass_go <= start || (phase == PHASE_SOLVE1 && solve1_done && !solve_error);
      solve1_go <= phase == PHASE_SOLVE1 && go_pending;
      solve2_go <= phase == PHASE_SOLVE2 && go_pending && solver_idle;
    end
  end

  // Latch the configuration at start
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_eq_write <= 1'b0;
      cfg_np_write <= 1'b0;
    end else if (start) begin
      cfg_eq_write <= cfg_q[0];
      cfg_np_write <= cfg_q[1];
    end
  end

  // Count from the first captured pair to the last word accepted
  assign elapsed_next = elapsed + 32'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      counting <= 1'b0;
      accepted <= 1'b0;
      elapsed <= '0;
      adapt_cycles <= '0;
    end else if (start) begin
      counting <= 1'b0;
      accepted <= 1'b0;
      elapsed <= '0;
      adapt_cycles <= '0;
    end else begin
      if (cap_first && busy) begin
        counting <= 1'b1;
        elapsed <= CAPTURE_LATENCY;
      end else if (counting) begin
        elapsed <= elapsed_next;
      end

      if (finish) begin
        counting <= 1'b0;
      end

      if (coef_accept && counting) begin
        accepted <= 1'b1;
        adapt_cycles <= elapsed;
      end else if (finish && !accepted) begin
        adapt_cycles <= elapsed_next;
      end
    end
  end

  // Count stalled cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      stall_cycles <= '0;
    end else if (start) begin
      stall_cycles <= '0;
    end else if (busy && stall_q) begin
      stall_cycles <= stall_cycles + 32'd1;
    end
  end

  // Stretch the done event to two cycles, dropped during an AXI reset
  always_ff @(posedge clk) begin
    if (rst) begin
      done_first <= 1'b0;
      done_evt <= 1'b0;
    end else begin
      done_first <= finish && !axi_rst;
      done_evt <= (finish || done_first) && !axi_rst;
    end
  end

endmodule
