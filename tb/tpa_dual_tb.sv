// Parana-TPA dual testbench

module tpa_dual_tb;
  import tpa_pkg::*;
  import tpa_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  realtime period = 1.0;
  string test = "concurrent";

  logic clk = 0;
  logic axi_clk = 0;
  logic rst_n = 0;
  logic axi_aresetn = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [17:0] scan_in = 0;
  wire [17:0] scan_out;

  wire ch0_smp_valid;
  wire [27:0] ch0_smp_sample;
  wire [3:0] ch0_smp_decision;
  wire ch0_coef_valid;
  wire [7:0] ch0_coef_index;
  wire [15:0] ch0_coef_value;
  wire ch0_coef_ready;
  wire ch0_s_axi_awvalid;
  wire [13:0] ch0_s_axi_awaddr;
  wire ch0_s_axi_awready;
  wire ch0_s_axi_wvalid;
  wire [31:0] ch0_s_axi_wdata;
  wire [3:0] ch0_s_axi_wstrb;
  wire ch0_s_axi_wready;
  wire ch0_s_axi_bvalid;
  wire [1:0] ch0_s_axi_bresp;
  wire ch0_s_axi_bready;
  wire ch0_s_axi_arvalid;
  wire [13:0] ch0_s_axi_araddr;
  wire ch0_s_axi_arready;
  wire ch0_s_axi_rvalid;
  wire [31:0] ch0_s_axi_rdata;
  wire [1:0] ch0_s_axi_rresp;
  wire ch0_s_axi_rready;
  wire ch0_irq;

  wire ch1_smp_valid;
  wire [27:0] ch1_smp_sample;
  wire [3:0] ch1_smp_decision;
  wire ch1_coef_valid;
  wire [7:0] ch1_coef_index;
  wire [15:0] ch1_coef_value;
  wire ch1_coef_ready;
  wire ch1_s_axi_awvalid;
  wire [13:0] ch1_s_axi_awaddr;
  wire ch1_s_axi_awready;
  wire ch1_s_axi_wvalid;
  wire [31:0] ch1_s_axi_wdata;
  wire [3:0] ch1_s_axi_wstrb;
  wire ch1_s_axi_wready;
  wire ch1_s_axi_bvalid;
  wire [1:0] ch1_s_axi_bresp;
  wire ch1_s_axi_bready;
  wire ch1_s_axi_arvalid;
  wire [13:0] ch1_s_axi_araddr;
  wire ch1_s_axi_arready;
  wire ch1_s_axi_rvalid;
  wire [31:0] ch1_s_axi_rdata;
  wire [1:0] ch1_s_axi_rresp;
  wire ch1_s_axi_rready;
  wire ch1_irq;

  tpa_dual dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_aresetn(axi_aresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ch0_smp_valid(ch0_smp_valid),
    .ch0_smp_sample(ch0_smp_sample),
    .ch0_smp_decision(ch0_smp_decision),
    .ch0_coef_valid(ch0_coef_valid),
    .ch0_coef_index(ch0_coef_index),
    .ch0_coef_value(ch0_coef_value),
    .ch0_coef_ready(ch0_coef_ready),
    .ch0_s_axi_awvalid(ch0_s_axi_awvalid),
    .ch0_s_axi_awaddr(ch0_s_axi_awaddr),
    .ch0_s_axi_awready(ch0_s_axi_awready),
    .ch0_s_axi_wvalid(ch0_s_axi_wvalid),
    .ch0_s_axi_wdata(ch0_s_axi_wdata),
    .ch0_s_axi_wstrb(ch0_s_axi_wstrb),
    .ch0_s_axi_wready(ch0_s_axi_wready),
    .ch0_s_axi_bvalid(ch0_s_axi_bvalid),
    .ch0_s_axi_bresp(ch0_s_axi_bresp),
    .ch0_s_axi_bready(ch0_s_axi_bready),
    .ch0_s_axi_arvalid(ch0_s_axi_arvalid),
    .ch0_s_axi_araddr(ch0_s_axi_araddr),
    .ch0_s_axi_arready(ch0_s_axi_arready),
    .ch0_s_axi_rvalid(ch0_s_axi_rvalid),
    .ch0_s_axi_rdata(ch0_s_axi_rdata),
    .ch0_s_axi_rresp(ch0_s_axi_rresp),
    .ch0_s_axi_rready(ch0_s_axi_rready),
    .ch0_irq(ch0_irq),
    .ch1_smp_valid(ch1_smp_valid),
    .ch1_smp_sample(ch1_smp_sample),
    .ch1_smp_decision(ch1_smp_decision),
    .ch1_coef_valid(ch1_coef_valid),
    .ch1_coef_index(ch1_coef_index),
    .ch1_coef_value(ch1_coef_value),
    .ch1_coef_ready(ch1_coef_ready),
    .ch1_s_axi_awvalid(ch1_s_axi_awvalid),
    .ch1_s_axi_awaddr(ch1_s_axi_awaddr),
    .ch1_s_axi_awready(ch1_s_axi_awready),
    .ch1_s_axi_wvalid(ch1_s_axi_wvalid),
    .ch1_s_axi_wdata(ch1_s_axi_wdata),
    .ch1_s_axi_wstrb(ch1_s_axi_wstrb),
    .ch1_s_axi_wready(ch1_s_axi_wready),
    .ch1_s_axi_bvalid(ch1_s_axi_bvalid),
    .ch1_s_axi_bresp(ch1_s_axi_bresp),
    .ch1_s_axi_bready(ch1_s_axi_bready),
    .ch1_s_axi_arvalid(ch1_s_axi_arvalid),
    .ch1_s_axi_araddr(ch1_s_axi_araddr),
    .ch1_s_axi_arready(ch1_s_axi_arready),
    .ch1_s_axi_rvalid(ch1_s_axi_rvalid),
    .ch1_s_axi_rdata(ch1_s_axi_rdata),
    .ch1_s_axi_rresp(ch1_s_axi_rresp),
    .ch1_s_axi_rready(ch1_s_axi_rready),
    .ch1_irq(ch1_irq)
  );

  tpa_tb_channel channel0 (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .smp_valid(ch0_smp_valid),
    .smp_sample(ch0_smp_sample),
    .smp_decision(ch0_smp_decision),
    .coef_valid(ch0_coef_valid),
    .coef_index(ch0_coef_index),
    .coef_value(ch0_coef_value),
    .coef_ready(ch0_coef_ready),
    .s_axi_awvalid(ch0_s_axi_awvalid),
    .s_axi_awaddr(ch0_s_axi_awaddr),
    .s_axi_awready(ch0_s_axi_awready),
    .s_axi_wvalid(ch0_s_axi_wvalid),
    .s_axi_wdata(ch0_s_axi_wdata),
    .s_axi_wstrb(ch0_s_axi_wstrb),
    .s_axi_wready(ch0_s_axi_wready),
    .s_axi_bvalid(ch0_s_axi_bvalid),
    .s_axi_bresp(ch0_s_axi_bresp),
    .s_axi_bready(ch0_s_axi_bready),
    .s_axi_arvalid(ch0_s_axi_arvalid),
    .s_axi_araddr(ch0_s_axi_araddr),
    .s_axi_arready(ch0_s_axi_arready),
    .s_axi_rvalid(ch0_s_axi_rvalid),
    .s_axi_rdata(ch0_s_axi_rdata),
    .s_axi_rresp(ch0_s_axi_rresp),
    .s_axi_rready(ch0_s_axi_rready),
    .irq(ch0_irq)
  );

  tpa_tb_channel channel1 (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .smp_valid(ch1_smp_valid),
    .smp_sample(ch1_smp_sample),
    .smp_decision(ch1_smp_decision),
    .coef_valid(ch1_coef_valid),
    .coef_index(ch1_coef_index),
    .coef_value(ch1_coef_value),
    .coef_ready(ch1_coef_ready),
    .s_axi_awvalid(ch1_s_axi_awvalid),
    .s_axi_awaddr(ch1_s_axi_awaddr),
    .s_axi_awready(ch1_s_axi_awready),
    .s_axi_wvalid(ch1_s_axi_wvalid),
    .s_axi_wdata(ch1_s_axi_wdata),
    .s_axi_wstrb(ch1_s_axi_wstrb),
    .s_axi_wready(ch1_s_axi_wready),
    .s_axi_bvalid(ch1_s_axi_bvalid),
    .s_axi_bresp(ch1_s_axi_bresp),
    .s_axi_bready(ch1_s_axi_bready),
    .s_axi_arvalid(ch1_s_axi_arvalid),
    .s_axi_araddr(ch1_s_axi_araddr),
    .s_axi_arready(ch1_s_axi_arready),
    .s_axi_rvalid(ch1_s_axi_rvalid),
    .s_axi_rdata(ch1_s_axi_rdata),
    .s_axi_rresp(ch1_s_axi_rresp),
    .s_axi_rready(ch1_s_axi_rready),
    .irq(ch1_irq)
  );

  // Generate clk, and axi_clk at half its rate
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(period / 2);
      clk = 1;
      axi_clk = !axi_clk;
      #(period / 2);
      clk = 0;
    end
  end

  function automatic realtime fraction_of_cycle();
    return period * real'($urandom_range(95, 15)) / 100.0;
  endfunction

  // Wait for one core
  task automatic wait_core_running(bit second);
    logic [31:0] status;
    for (int poll = 0; poll < 40; poll++) begin
      if (second) channel1.read_register(ADDR_STATUS, status);
      else channel0.read_register(ADDR_STATUS, status);
      if (!(status & STATUS_CORE_RESET)) return;
    end
    if (second) channel1.fail("STATUS.CORE_RESET stays set after reset release");
    else channel0.fail("STATUS.CORE_RESET stays set after reset release");
  endtask

  // Reset both domains
  task automatic power_on_reset();
    rst_n = 0;
    axi_aresetn = 0;
    repeat (16) @(posedge clk);
    #(fraction_of_cycle());
    axi_aresetn = 1;
    repeat (3) @(posedge clk);
    #(fraction_of_cycle());
    rst_n = 1;
    channel0.checking = 1;
    channel1.checking = 1;
    wait_core_running(0);
    wait_core_running(1);
  endtask

  // Adapt both channels at once
  task automatic test_concurrent(bit stalled);
    logic [31:0] adapt_cycles0;
    logic [31:0] stall_cycles0;
    logic [31:0] adapt_cycles1;
    logic [31:0] stall_cycles1;
    channel0.expect_register(ADDR_ID, ID_BASE + TAPS, 32'hFFFFFFFF);
    channel1.expect_register(ADDR_ID, ID_BASE + TAPS, 32'hFFFFFFFF);
    channel0.enable_interrupt(1);
    channel1.enable_interrupt(1);
    channel0.port_slack = 2;
    channel1.port_slack = 2;
    if (stalled) begin
      channel0.ready_percent = 60;
      channel1.ready_percent = 60;
      channel1.ready_mode = READY_RANDOM;
      channel1.adapt_slack = 1000;
      channel0.gap_plan = '{3, 1, 7, 3, 60, 300, 61, 1, 900, 3};
      channel1.gap_plan = '{1, 3, 4, 1, 200, 400, 1200, 3};
    end
    channel0.reader_stop = !stalled;
    fork
      begin
        fork
          channel0.adaptation("workload", 2'b11, adapt_cycles0, stall_cycles0);
          begin
            repeat ($urandom_range(400, 100)) @(posedge clk);
            channel1.adaptation("second", 2'b11, adapt_cycles1, stall_cycles1);
          end
        join
        channel0.reader_stop = 1;
      end
      channel0.read_buffer_until_stopped();
    join
    if (stalled) channel0.note($sformatf("%0d buffer reads checked during the adaptation", channel0.reads_checked));
    if (!stalled && stall_cycles0 != 0) channel0.fail($sformatf("unstalled sector counted %0d stall cycles", stall_cycles0));
    if (!stalled && stall_cycles1 != 0) channel1.fail($sformatf("unstalled sector counted %0d stall cycles", stall_cycles1));
    if (stalled && stall_cycles0 == 0) channel0.fail("stalled sector counted no stall cycles");
    if (stalled && stall_cycles1 == 0) channel1.fail("stalled sector counted no stall cycles");

    // Read both buffers
    for (int read = 0; read < 8; read++) begin
      channel0.check_buffer_read($urandom_range(NWORDS - 1), 1'($urandom_range(1)));
      channel1.check_buffer_read($urandom_range(NWORDS - 1), 1'($urandom_range(1)));
    end
  endtask

  // Read the options
  initial begin
    int seed;
    int errors;
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($value$plusargs("cases=%s", channel0.case_dir)) channel1.case_dir = channel0.case_dir;
    channel0.label = {test, " ch0"};
    channel1.label = {test, " ch1"};

    // Start the watchdog
    fork
      begin
        #(period * 30000);
        channel0.fail("watchdog: 30000 cycles passed");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    $display("%s: clk period %0.3f ns, TAPS %0d", test, period, TAPS);
    channel0.drive_delay = period / 10;
    channel1.drive_delay = period / 10;
    power_on_reset();

    // Run the test
    case (test)
      "concurrent": test_concurrent(0);
      "stalled": test_concurrent(1);
      default: channel0.fail($sformatf("unknown test %s", test));
    endcase

    repeat (20) @(posedge axi_clk);
    errors = channel0.errors + channel1.errors;
    $display("%s: %0d errors", test, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
