// Dual-channel top

module tpa_dual (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_aresetn,
  input  logic        test_mode,
  input  logic        scan_en,
  // Chains 16 and 17 run through the top's own flops once the flow stitches them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0] scan_out,

  input  logic        ch0_smp_valid,
  input  logic [27:0] ch0_smp_sample,
  input  logic [3:0]  ch0_smp_decision,
  output logic        ch0_coef_valid,
  output logic [7:0]  ch0_coef_index,
  output logic [15:0] ch0_coef_value,
  input  logic        ch0_coef_ready,
  input  logic        ch0_s_axi_awvalid,
  input  logic [13:0] ch0_s_axi_awaddr,
  output logic        ch0_s_axi_awready,
  input  logic        ch0_s_axi_wvalid,
  input  logic [31:0] ch0_s_axi_wdata,
  input  logic [3:0]  ch0_s_axi_wstrb,
  output logic        ch0_s_axi_wready,
  output logic        ch0_s_axi_bvalid,
  output logic [1:0]  ch0_s_axi_bresp,
  input  logic        ch0_s_axi_bready,
  input  logic        ch0_s_axi_arvalid,
  input  logic [13:0] ch0_s_axi_araddr,
  output logic        ch0_s_axi_arready,
  output logic        ch0_s_axi_rvalid,
  output logic [31:0] ch0_s_axi_rdata,
  output logic [1:0]  ch0_s_axi_rresp,
  input  logic        ch0_s_axi_rready,
  output logic        ch0_irq,

  input  logic        ch1_smp_valid,
  input  logic [27:0] ch1_smp_sample,
  input  logic [3:0]  ch1_smp_decision,
  output logic        ch1_coef_valid,
  output logic [7:0]  ch1_coef_index,
  output logic [15:0] ch1_coef_value,
  input  logic        ch1_coef_ready,
  input  logic        ch1_s_axi_awvalid,
  input  logic [13:0] ch1_s_axi_awaddr,
  output logic        ch1_s_axi_awready,
  input  logic        ch1_s_axi_wvalid,
  input  logic [31:0] ch1_s_axi_wdata,
  input  logic [3:0]  ch1_s_axi_wstrb,
  output logic        ch1_s_axi_wready,
  output logic        ch1_s_axi_bvalid,
  output logic [1:0]  ch1_s_axi_bresp,
  input  logic        ch1_s_axi_bready,
  input  logic        ch1_s_axi_arvalid,
  input  logic [13:0] ch1_s_axi_araddr,
  output logic        ch1_s_axi_arready,
  output logic        ch1_s_axi_rvalid,
  output logic [31:0] ch1_s_axi_rdata,
  output logic [1:0]  ch1_s_axi_rresp,
  input  logic        ch1_s_axi_rready,
  output logic        ch1_irq
);

  logic core_rst;
  logic axi_rst;

  logic        channel0_smp_valid;
  logic [27:0] channel0_smp_sample;
  logic [3:0]  channel0_smp_decision;
  logic        channel0_coef_valid;
  logic [7:0]  channel0_coef_index;
  logic [15:0] channel0_coef_value;
  logic        channel0_coef_ready;
  logic        channel0_s_axi_awvalid;
  logic [13:0] channel0_s_axi_awaddr;
  logic        channel0_s_axi_awready;
  logic        channel0_s_axi_wvalid;
  logic [31:0] channel0_s_axi_wdata;
  logic [3:0]  channel0_s_axi_wstrb;
  logic        channel0_s_axi_wready;
  logic        channel0_s_axi_bvalid;
  logic [1:0]  channel0_s_axi_bresp;
  logic        channel0_s_axi_bready;
  logic        channel0_s_axi_arvalid;
  logic [13:0] channel0_s_axi_araddr;
  logic        channel0_s_axi_arready;
  logic        channel0_s_axi_rvalid;
  logic [31:0] channel0_s_axi_rdata;
  logic [1:0]  channel0_s_axi_rresp;
  logic        channel0_s_axi_rready;
  logic        channel0_irq;

  logic        channel1_smp_valid;
  logic [27:0] channel1_smp_sample;
  logic [3:0]  channel1_smp_decision;
  logic        channel1_coef_valid;
  logic [7:0]  channel1_coef_index;
  logic [15:0] channel1_coef_value;
  logic        channel1_coef_ready;
  logic        channel1_s_axi_awvalid;
  logic [13:0] channel1_s_axi_awaddr;
  logic        channel1_s_axi_awready;
  logic        channel1_s_axi_wvalid;
  logic [31:0] channel1_s_axi_wdata;
  logic [3:0]  channel1_s_axi_wstrb;
  logic        channel1_s_axi_wready;
  logic        channel1_s_axi_bvalid;
  logic [1:0]  channel1_s_axi_bresp;
  logic        channel1_s_axi_bready;
  logic        channel1_s_axi_arvalid;
  logic [13:0] channel1_s_axi_araddr;
  logic        channel1_s_axi_arready;
  logic        channel1_s_axi_rvalid;
  logic [31:0] channel1_s_axi_rdata;
  logic [1:0]  channel1_s_axi_rresp;
  logic        channel1_s_axi_rready;
  logic        channel1_irq;

  // Synchronize the resets of the top's own flops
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

  // Register the channel 0 sample stream
  always_ff @(posedge clk) begin
    if (core_rst) begin
      channel0_smp_valid <= 1'b0;
    end else begin
      channel0_smp_valid <= ch0_smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    channel0_smp_sample <= ch0_smp_sample;
    channel0_smp_decision <= ch0_smp_decision;
  end

  // Slice the channel 0 coefficient port
  tpa_register_slice #(
    .WIDTH(24)
  ) u_ch0_coef_slice (
    .clk(clk),
    .rst(core_rst),
    .in_valid(channel0_coef_valid),
    .in_data({channel0_coef_index, channel0_coef_value}),
    .in_ready(channel0_coef_ready),
    .out_valid(ch0_coef_valid),
    .out_data({ch0_coef_index, ch0_coef_value}),
    .out_ready(ch0_coef_ready)
  );

  // Slice the channel 0 AXI channels
  tpa_register_slice #(
    .WIDTH(14)
  ) u_ch0_aw_slice (
    .clk(axi_clk),
    .rst(axi_rst),
    .in_valid(ch0_s_axi_awvalid),
    .in_data(ch0_s_axi_awaddr),
    .in_ready(ch0_s_axi_awready),
    .out_valid(channel0_s_axi_awvalid),
    .out_data(channel0_s_axi_awaddr),
    .out_ready(channel0_s_axi_awready)
  );

  tpa_register_slice #(
    .WIDTH(36)
  ) u_ch0_w_slice (
    .clk(axi_clk),
    .rst(axi_rst),
    .in_valid(ch0_s_axi_wvalid),
    .in_data({ch0_s_axi_wdata, ch0_s_axi_wstrb}),
    .in_ready(ch0_s_axi_wready),
    .out_valid(channel0_s_axi_wvalid),
    .out_data({channel0_s_axi_wdata, channel0_s_axi_wstrb}),
    .out_ready(channel0_s_axi_wready)
  );

  tpa_register_slice #(
    .WIDTH(2)
  ) u_ch0_b_slice (
    .clk(axi_clk),
    .rst(axi_rst),
    .in_valid(channel0_s_axi_bvalid),
    .in_data(channel0_s_axi_bresp),
    .in_ready(channel0_s_axi_bready),
    .out_valid(ch0_s_axi_bvalid),
    .out_data(ch0_s_axi_bresp),
    .out_ready(ch0_s_axi_bready)
  );

  tpa_register_slice #(
    .WIDTH(14)
  ) u_ch0_ar_slice (
    .clk(axi_clk),
    .rst(axi_rst),
    .in_valid(ch0_s_axi_arvalid),
    .in_data(ch0_s_axi_araddr),
    .in_ready(ch0_s_axi_arready),
    .out_valid(channel0_s_axi_arvalid),
    .out_data(channel0_s_axi_araddr),
    .out_ready(channel0_s_axi_arready)
  );

  tpa_register_slice #(
    .WIDTH(34)
  ) u_ch0_r_slice (
    .clk(axi_clk),
    .rst(axi_rst),
    .in_valid(channel0_s_axi_rvalid),
    .in_data({channel0_s_axi_rdata, channel0_s_axi_rresp}),
    .in_ready(channel0_s_axi_rready),
    .out_valid(ch0_s_axi_rvalid),
    .out_data({ch0_s_axi_rdata, ch0_s_axi_rresp}),
    .out_ready(ch0_s_axi_rready)
  );

  // Register the channel 0 interrupt
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      ch0_irq <= 1'b0;
    end else begin
      ch0_irq <= channel0_irq;
    end
  end

  // Instantiate channel 0, south
  tpa u_channel0 (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_aresetn(axi_aresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .smp_valid(channel0_smp_valid),
    .smp_sample(channel0_smp_sample),
    .smp_decision(channel0_smp_decision),
    .coef_valid(channel0_coef_valid),
    .coef_index(channel0_coef_index),
    .coef_value(channel0_coef_value),
    .coef_ready(channel0_coef_ready),
    .s_axi_awvalid(channel0_s_axi_awvalid),
    .s_axi_awaddr(channel0_s_axi_awaddr),
    .s_axi_awready(channel0_s_axi_awready),
    .s_axi_wvalid(channel0_s_axi_wvalid),
    .s_axi_wdata(channel0_s_axi_wdata),
    .s_axi_wstrb(channel0_s_axi_wstrb),
    .s_axi_wready(channel0_s_axi_wready),
    .s_axi_bvalid(channel0_s_axi_bvalid),
    .s_axi_bresp(channel0_s_axi_bresp),
    .s_axi_bready(channel0_s_axi_bready),
    .s_axi_arvalid(channel0_s_axi_arvalid),
    .s_axi_araddr(channel0_s_axi_araddr),
    .s_axi_arready(channel0_s_axi_arready),
    .s_axi_rvalid(channel0_s_axi_rvalid),
    .s_axi_rdata(channel0_s_axi_rdata),
    .s_axi_rresp(channel0_s_axi_rresp),
    .s_axi_rready(channel0_s_axi_rready),
    .irq(channel0_irq)
  );

  // Register the channel 1 sample stream
  always_ff @(posedge clk) begin
    if (core_rst) begin
      channel1_smp_valid <= 1'b0;
    end else begin
      channel1_smp_valid <= ch1_smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    channel1_smp_sample <= ch1_smp_sample;
    channel1_smp_decision <= ch1_smp_decision;
  end

  // Slice the channel 1 coefficient port
  tpa_register_slice #(
    .WIDTH(24)
  ) u_ch1_coef_slice (
    .clk(clk),
    .rst(core_rst),
    .in_valid(channel1_coef_valid),
    .in_data({channel1_coef_index, channel1_coef_value}),
    .in_ready(channel1_coef_ready),
    .out_valid(ch1_coef_valid),
    .out_data({ch1_coef_index, ch1_coef_value}),
    .out_ready(ch1_coef_ready)
  );

  // Slice the channel 1 AXI channels
  tpa_register_slice #(
    .WIDTH(14)
  ) u_ch1_aw_slice (
    .clk(axi_clk),
    .rst(axi_rst),
    .in_valid(ch1_s_axi_awvalid),
    .in_data(ch1_s_axi_awaddr),
    .in_ready(ch1_s_axi_awready),
    .out_valid(channel1_s_axi_awvalid),
    .out_data(channel1_s_axi_awaddr),
    .out_ready(channel1_s_axi_awready)
  );

  tpa_register_slice #(
    .WIDTH(36)
  ) u_ch1_w_slice (
    .clk(axi_clk),
    .rst(axi_rst),
    .in_valid(ch1_s_axi_wvalid),
    .in_data({ch1_s_axi_wdata, ch1_s_axi_wstrb}),
    .in_ready(ch1_s_axi_wready),
    .out_valid(channel1_s_axi_wvalid),
    .out_data({channel1_s_axi_wdata, channel1_s_axi_wstrb}),
    .out_ready(channel1_s_axi_wready)
  );

  tpa_register_slice #(
    .WIDTH(2)
  ) u_ch1_b_slice (
    .clk(axi_clk),
    .rst(axi_rst),
    .in_valid(channel1_s_axi_bvalid),
    .in_data(channel1_s_axi_bresp),
    .in_ready(channel1_s_axi_bready),
    .out_valid(ch1_s_axi_bvalid),
    .out_data(ch1_s_axi_bresp),
    .out_ready(ch1_s_axi_bready)
  );

  tpa_register_slice #(
    .WIDTH(14)
  ) u_ch1_ar_slice (
    .clk(axi_clk),
    .rst(axi_rst),
    .in_valid(ch1_s_axi_arvalid),
    .in_data(ch1_s_axi_araddr),
    .in_ready(ch1_s_axi_arready),
    .out_valid(channel1_s_axi_arvalid),
    .out_data(channel1_s_axi_araddr),
    .out_ready(channel1_s_axi_arready)
  );

  tpa_register_slice #(
    .WIDTH(34)
  ) u_ch1_r_slice (
    .clk(axi_clk),
    .rst(axi_rst),
    .in_valid(channel1_s_axi_rvalid),
    .in_data({channel1_s_axi_rdata, channel1_s_axi_rresp}),
    .in_ready(channel1_s_axi_rready),
    .out_valid(ch1_s_axi_rvalid),
    .out_data({ch1_s_axi_rdata, ch1_s_axi_rresp}),
    .out_ready(ch1_s_axi_rready)
  );

  // Register the channel 1 interrupt
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      ch1_irq <= 1'b0;
    end else begin
      ch1_irq <= channel1_irq;
    end
  end

  // Instantiate channel 1, north
  tpa u_channel1 (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_aresetn(axi_aresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .smp_valid(channel1_smp_valid),
    .smp_sample(channel1_smp_sample),
    .smp_decision(channel1_smp_decision),
    .coef_valid(channel1_coef_valid),
    .coef_index(channel1_coef_index),
    .coef_value(channel1_coef_value),
    .coef_ready(channel1_coef_ready),
    .s_axi_awvalid(channel1_s_axi_awvalid),
    .s_axi_awaddr(channel1_s_axi_awaddr),
    .s_axi_awready(channel1_s_axi_awready),
    .s_axi_wvalid(channel1_s_axi_wvalid),
    .s_axi_wdata(channel1_s_axi_wdata),
    .s_axi_wstrb(channel1_s_axi_wstrb),
    .s_axi_wready(channel1_s_axi_wready),
    .s_axi_bvalid(channel1_s_axi_bvalid),
    .s_axi_bresp(channel1_s_axi_bresp),
    .s_axi_bready(channel1_s_axi_bready),
    .s_axi_arvalid(channel1_s_axi_arvalid),
    .s_axi_araddr(channel1_s_axi_araddr),
    .s_axi_arready(channel1_s_axi_arready),
    .s_axi_rvalid(channel1_s_axi_rvalid),
    .s_axi_rdata(channel1_s_axi_rdata),
    .s_axi_rresp(channel1_s_axi_rresp),
    .s_axi_rready(channel1_s_axi_rready),
    .irq(channel1_irq)
  );

  // Tie off chains 16 and 17 until the flow stitches them
  assign scan_out[17:16] = 2'b00;

endmodule
