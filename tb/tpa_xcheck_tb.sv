// Parana-TPA reset X check

module tpa_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 1.0;

  logic clk = 0;
  logic axi_clk = 0;
  logic rst_n = 0;
  logic axi_aresetn = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  logic smp_valid = 0;
  logic [27:0] smp_sample = 0;
  logic [3:0] smp_decision = 0;
  wire coef_valid;
  wire [7:0] coef_index;
  wire [15:0] coef_value;
  logic coef_ready = 1;
  logic s_axi_awvalid = 0;
  logic [13:0] s_axi_awaddr = 0;
  wire s_axi_awready;
  logic s_axi_wvalid = 0;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0] s_axi_wstrb = 0;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  logic s_axi_bready = 1;
  logic s_axi_arvalid = 0;
  logic [13:0] s_axi_araddr = 0;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  logic s_axi_rready = 1;
  wire irq;

  tpa dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_aresetn(axi_aresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_valid(smp_valid),
    .smp_sample(smp_sample),
    .smp_decision(smp_decision),
    .coef_valid(coef_valid),
    .coef_index(coef_index),
    .coef_value(coef_value),
    .coef_ready(coef_ready),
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
    .irq(irq)
  );

  // Generate clk, and axi_clk at half its rate
  always begin
    #(PERIOD / 2);
    clk = 1;
    axi_clk = !axi_clk;
    #(PERIOD / 2);
    clk = 0;
  end

  // Check the control outputs
  bit checking = 0;
  bit stuck = 0;
  int unknowns = 0;

  always @(negedge clk) begin
    if (checking) begin
      // Use a reduction to catch X and Z, because $isunknown of a concatenation misread
      // known bits in Icarus 13.
      if ((^{coef_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq}) === 1'bx ||
          (s_axi_bvalid === 1'b1 && (^s_axi_bresp) === 1'bx) ||
          (s_axi_rvalid === 1'b1 && (^s_axi_rresp) === 1'bx)) begin
        unknowns++;
        if (unknowns <= 5)
          $display("%0d ns: unknown output: coef_valid %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b irq %b",
                   $time, coef_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                   s_axi_rvalid, s_axi_rresp, irq);
      end
    end
  end

  // Read one register
  task automatic axi_read(input logic [13:0] address);
    @(posedge axi_clk);
    #(PERIOD / 4);
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    #(PERIOD / 4);
    s_axi_arvalid = 0;
    repeat (8) @(posedge axi_clk);
  endtask

  // Write one register
  task automatic axi_write(input logic [13:0] address, input logic [31:0] data);
    @(posedge axi_clk);
    #(PERIOD / 4);
    s_axi_awaddr = address;
    s_axi_awvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1;
    fork
      begin
        do @(posedge axi_clk); while (s_axi_awready !== 1'b1);
        #(PERIOD / 4);
        s_axi_awvalid = 0;
      end
      begin
        do @(posedge axi_clk); while (s_axi_wready !== 1'b1);
        #(PERIOD / 4);
        s_axi_wvalid = 0;
      end
    join
    repeat (8) @(posedge axi_clk);
  endtask

  initial begin
    int reset_cycles;
    reset_cycles = 20;
    if ($value$plusargs("reset_cycles=%d", reset_cycles)) $display("reset held for %0d cycles", reset_cycles);

    // Reset both domains
    rst_n = reset_cycles == 0;
    axi_aresetn = reset_cycles == 0;
    for (int edge_count = 0; edge_count < reset_cycles; edge_count++) begin
      @(posedge clk);
      if (edge_count == 10) checking = 1;
    end
    #(0.3 * PERIOD);
    axi_aresetn = 1;
    #(0.4 * PERIOD);
    rst_n = 1;
    $display("%0d ns: reset released", $time);
    checking = 1;

    // Make an input unknown on request
    if ($test$plusargs("x_input")) begin
      $display("leaving s_axi_arvalid unknown for 20 cycles");
      s_axi_arvalid = 1'bx;
      repeat (20) @(posedge clk);
      #(PERIOD / 4);
      s_axi_arvalid = 0;
    end

    // Access registers and start
    fork
      begin
        axi_read(14'h000);
        axi_write(14'h014, 32'h1);
        axi_read(14'h00C);
        axi_write(14'h004, 32'h1);
        axi_read(14'h2000);
        axi_read(14'h0800);
      end
      begin
        repeat (200) @(posedge clk);
        $display("%0d ns: AXI accesses did not finish", $time);
        stuck = 1;
      end
    join_any
    disable fork;

    // Send part of a sector
    repeat (40) begin
      @(posedge clk);
      #(PERIOD / 4);
      smp_valid = 1;
      smp_sample = $urandom;
      smp_decision = $urandom;
    end
    @(posedge clk);
    #(PERIOD / 4);
    smp_valid = 0;
    repeat (200) @(posedge clk);

    $display("%0d ns: %0d unknown samples of the control outputs", $time, unknowns);
    if (unknowns == 0 && !stuck) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
