// Parana-TPA block

module tpa (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_aresetn,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The flow stitches the scan chains, so scan_in has no RTL load
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic        smp_valid,
  input  logic [27:0] smp_sample,
  input  logic [3:0]  smp_decision,

  output logic        coef_valid,
  output logic [7:0]  coef_index,
  output logic [15:0] coef_value,
  input  logic        coef_ready,

  input  logic        s_axi_awvalid,
  input  logic [13:0] s_axi_awaddr,
  output logic        s_axi_awready,
  input  logic        s_axi_wvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_wready,
  output logic        s_axi_bvalid,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_bready,
  input  logic        s_axi_arvalid,
  input  logic [13:0] s_axi_araddr,
  output logic        s_axi_arready,
  output logic        s_axi_rvalid,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        s_axi_rready,
  output logic        irq
);

  logic        core_rst;
  logic        axi_rst;

  logic        start_pulse;
  logic [1:0]  cfg;
  logic        host_req;
  logic [13:0] host_addr;
  logic        host_ack;
  logic [31:0] host_data;
  logic        host_err;
  logic        busy;
  logic [2:0]  phase;
  logic        done_evt;
  logic [31:0] adapt_cycles;
  logic [31:0] stall_cycles;
  logic        stores_free;

  logic        cap_arm;
  logic        cap_wr_valid;
  logic [9:0]  cap_wr_word;
  logic [63:0] cap_wr_data;
  logic        cap_first;
  logic        cap_done;

  logic        pass_go;
  logic        pass_sel;
  logic        stall_q;
  logic        op_valid;
  logic        op_last;
  logic [15:0] op_pairs;
  /* verilator lint_off UNUSEDSIGNAL */
  // The sequencer follows the pass through lag_done and err_done instead
  logic        pass_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        lag_mode;
  logic        lag_clear;
  logic        lag_done;
  logic        err_clear;
  logic        err_done;
  logic        eq_valid;
  logic        eq_last;
  logic [31:0] eq_y0;
  logic [31:0] eq_y1;
  logic [1:0]  eq_bits;
  logic [5:0]  acc_sel;
  logic [31:0] acc_data;
  logic [5:0]  stat_sel;
  logic [31:0] stat_data;
  logic        tap_wr;
  logic [4:0]  tap_wr_index;
  logic [15:0] tap_wr_value;

  logic        solve1_go;
  logic        solve2_go;
  logic        cfg_eq_write;
  logic        cfg_np_write;
  logic        solve1_done;
  logic        solve2_done;
  logic        solve_error;
  logic [7:0]  bin_error;
  logic        solver_idle;
  logic        st_req;
  logic        st_sel;
  logic [7:0]  st_addr;
  logic        st_valid;
  logic [31:0] st_data;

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

  logic        cw_valid;
  logic [7:0]  cw_index;
  logic [15:0] cw_value;
  logic        cw_ready;
  logic        coef_empty;
  logic        coef_accept;

  assign scan_out = '0;

  // Resets
  tpa_reset_sync u_reset_core (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst(core_rst)
  );

  tpa_reset_sync u_reset_axi (
    .clk(axi_clk),
    .rst_in_n(axi_aresetn),
    .test_mode(test_mode),
    .rst(axi_rst)
  );

  // Host interface
  tpa_axi u_axi (
    .axi_clk(axi_clk),
    .axi_rst(axi_rst),
    .core_rst(core_rst),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awready(s_axi_awready),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wready(s_axi_wready),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bready(s_axi_bready),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arready(s_axi_arready),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .start_pulse(start_pulse),
    .cfg(cfg),
    .host_req(host_req),
    .host_addr(host_addr),
    .host_ack(host_ack),
    .host_data(host_data),
    .host_err(host_err),
    .busy(busy),
    .phase(phase),
    .solve_error(solve_error),
    .bin_error(bin_error),
    .done_evt(done_evt),
    .adapt_cycles(adapt_cycles),
    .stall_cycles(stall_cycles)
  );

  // Control
  tpa_sequencer u_sequencer (
    .clk(clk),
    .rst(core_rst),
    .start_pulse(start_pulse),
    .cfg(cfg),
    .axi_rst(axi_rst),
    .cap_first(cap_first),
    .cap_done(cap_done),
    .lag_done(lag_done),
    .err_done(err_done),
    .solve1_done(solve1_done),
    .solve2_done(solve2_done),
    .solve_error(solve_error),
    .solver_idle(solver_idle),
    .coef_empty(coef_empty),
    .coef_accept(coef_accept),
    .stall_q(stall_q),
    .cap_arm(cap_arm),
    .lag_mode(lag_mode),
    .lag_clear(lag_clear),
    .err_clear(err_clear),
    .pass_go(pass_go),
    .pass_sel(pass_sel),
    .solve1_go(solve1_go),
    .solve2_go(solve2_go),
    .cfg_eq_write(cfg_eq_write),
    .cfg_np_write(cfg_np_write),
    .busy(busy),
    .phase(phase),
    .done_evt(done_evt),
    .adapt_cycles(adapt_cycles),
    .stall_cycles(stall_cycles),
    .stores_free(stores_free)
  );

  // Capture and buffer
  tpa_capture u_capture (
    .clk(clk),
    .rst(core_rst),
    .smp_valid(smp_valid),
    .smp_sample(smp_sample),
    .smp_decision(smp_decision),
    .cap_arm(cap_arm),
    .cap_wr_valid(cap_wr_valid),
    .cap_wr_word(cap_wr_word),
    .cap_wr_data(cap_wr_data),
    .cap_first(cap_first),
    .cap_done(cap_done)
  );

  tpa_buffer u_buffer (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .cap_wr_valid(cap_wr_valid),
    .cap_wr_word(cap_wr_word),
    .cap_wr_data(cap_wr_data),
    .pass_go(pass_go),
    .pass_sel(pass_sel),
    .stall_q(stall_q),
    .op_valid(op_valid),
    .op_last(op_last),
    .op_pairs(op_pairs),
    .pass_busy(pass_busy),
    .host_req(host_req),
    .host_addr(host_addr),
    .axi_rst(axi_rst),
    .stores_free(stores_free),
    .host_ack(host_ack),
    .host_data(host_data),
    .host_err(host_err),
    .st_req(st_req),
    .st_sel(st_sel),
    .st_addr(st_addr),
    .st_valid(st_valid),
    .st_data(st_data)
  );

  // Datapath
  tpa_lag_array u_lag_array (
    .clk(clk),
    .rst(core_rst),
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
    .rst(core_rst),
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

  // Solver and its stores
  tpa_solver u_solver (
    .clk(clk),
    .rst(core_rst),
    .solve1_go(solve1_go),
    .solve2_go(solve2_go),
    .cfg_eq_write(cfg_eq_write),
    .cfg_np_write(cfg_np_write),
    .acc_sel(acc_sel),
    .acc_data(acc_data),
    .stat_sel(stat_sel),
    .stat_data(stat_data),
    .tap_wr(tap_wr),
    .tap_wr_index(tap_wr_index),
    .tap_wr_value(tap_wr_value),
    .cw_valid(cw_valid),
    .cw_index(cw_index),
    .cw_value(cw_value),
    .cw_ready(cw_ready),
    .solve1_done(solve1_done),
    .solve2_done(solve2_done),
    .solve_error(solve_error),
    .bin_error(bin_error),
    .solver_idle(solver_idle),
    .ms_ce(ms_ce),
    .ms_we(ms_we),
    .ms_addr(ms_addr),
    .ms_wd(ms_wd),
    .ms_rd(ms_rd),
    .fs_ce(fs_ce),
    .fs_we(fs_we),
    .fs_addr(fs_addr),
    .fs_wd(fs_wd),
    .fs_rd(fs_rd),
    .st_req(st_req),
    .st_sel(st_sel),
    .st_addr(st_addr),
    .st_valid(st_valid),
    .st_data(st_data)
  );

  tpa_store_ram u_matrix_store (
    .clk(clk),
    .ce(ms_ce),
    .we(ms_we),
    .addr(ms_addr),
    .wd(ms_wd),
    .rd(ms_rd)
  );

  tpa_store_ram u_factor_store (
    .clk(clk),
    .ce(fs_ce),
    .we(fs_we),
    .addr(fs_addr),
    .wd(fs_wd),
    .rd(fs_rd)
  );

  // Coefficient port
  tpa_coef_port u_coef_port (
    .clk(clk),
    .rst(core_rst),
    .cw_valid(cw_valid),
    .cw_index(cw_index),
    .cw_value(cw_value),
    .cw_ready(cw_ready),
    .coef_valid(coef_valid),
    .coef_index(coef_index),
    .coef_value(coef_value),
    .coef_ready(coef_ready),
    .coef_empty(coef_empty),
    .coef_accept(coef_accept)
  );

endmodule
