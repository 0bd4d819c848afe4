// AXI register interface bench

module tpa_axi_tb;

  import tpa_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [13:0] ID = 14'h000;
  localparam logic [13:0] CONTROL = 14'h004;
  localparam logic [13:0] CONFIG = 14'h008;
  localparam logic [13:0] STATUS = 14'h00C;
  localparam logic [13:0] IRQ_STATUS = 14'h010;
  localparam logic [13:0] IRQ_ENABLE = 14'h014;
  localparam logic [13:0] ADAPT_CYCLES = 14'h018;
  localparam logic [13:0] STALL_CYCLES = 14'h01C;

  localparam logic [31:0] ID_VALUE = 32'h5450_4100 + 32'(TAPS);

  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_aresetn;
  logic        core_rst;
  logic        axi_rst;

  logic        s_axi_awvalid;
  logic [13:0] s_axi_awaddr;
  logic        s_axi_awready;
  logic        s_axi_wvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bready;
  logic        s_axi_arvalid;
  logic [13:0] s_axi_araddr;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rready;
  logic        irq;

  logic        start_pulse;
  logic [1:0]  cfg;
  logic        host_req;
  logic [13:0] host_addr;
  logic        host_ack;
  logic [31:0] host_data;
  logic        host_err;
  logic        busy;
  logic [2:0]  phase;
  logic        solve_error;
  logic [7:0]  bin_error;
  logic        done_evt;
  logic [31:0] adapt_cycles;
  logic [31:0] stall_cycles;

  int checks = 0;
  int errors = 0;
  int axi_cycle = 0;

  // Clocks with every axi_clk rising edge on a clk rising edge
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #0.5;
      clk = 1'b1;
      axi_clk = 1'b1;
      #0.5;
      clk = 1'b0;
      #0.5;
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  always @(posedge axi_clk) begin
    axi_cycle <= axi_cycle + 1;
  end

  // Design under test and its reset synchronizers
  tpa_reset_sync u_reset_core (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(1'b0),
    .rst(core_rst)
  );

  tpa_reset_sync u_reset_axi (
    .clk(axi_clk),
    .rst_in_n(axi_aresetn),
    .test_mode(1'b0),
    .rst(axi_rst)
  );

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

  // Check bookkeeping
  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at axi cycle %0d: %s", axi_cycle, what);
    end
  endtask

  // Contents of the buffer and store windows as the responder serves them
  function automatic logic [31:0] window_word(input logic [13:0] address);
    return 32'hB5E0_0000 ^ (32'(address) * 32'h9E37_79B1);
  endfunction

  function automatic logic store_address(input logic [13:0] address);
    return !address[13] && address[13:11] == 3'b001;
  endfunction

  // Core-side responder of the host read handshake
  int ack_delay = 2;
  int ack_countdown = 0;
  logic serving = 1'b0;

  always @(posedge clk) begin
    if (core_rst || axi_rst) begin
      serving <= 1'b0;
      host_ack <= 1'b0;
      host_data <= '0;
      host_err <= 1'b0;
    end else if (host_req && !host_ack && !serving) begin
      serving <= 1'b1;
      ack_countdown <= ack_delay;
    end else if (serving && ack_countdown > 1) begin
      ack_countdown <= ack_countdown - 1;
    end else if (serving) begin
      serving <= 1'b0;
      host_ack <= 1'b1;
      if (store_address(host_addr) && phase >= 3'd2) begin
        host_data <= '0;
        host_err <= 1'b1;
      end else begin
        host_data <= window_word(host_addr);
        host_err <= 1'b0;
      end
    end else if (!host_req && host_ack) begin
      host_ack <= 1'b0;
    end
  end

  // Start pulses as the core sees them
  int starts_seen = 0;
  int start_width = 0;
  logic start_previous = 1'b0;

  always @(posedge clk) begin
    start_previous <= start_pulse;
    if (start_pulse && !start_previous) begin
      starts_seen <= starts_seen + 1;
    end
    if (start_pulse) begin
      start_width <= start_width + 1;
    end
  end

  // Protocol monitors
  logic        axi_rst_previous = 1'b1;
  logic        rvalid_previous = 1'b0;
  logic        rready_previous = 1'b0;
  logic [31:0] rdata_previous;
  logic [1:0]  rresp_previous;
  logic        bvalid_previous = 1'b0;
  logic        bready_previous = 1'b0;
  logic [1:0]  bresp_previous;
  logic        host_req_previous = 1'b0;
  logic [13:0] host_addr_previous;
  logic        host_ack_previous = 1'b0;
  int          reads_open = 0;
  int          writes_open = 0;

  always @(posedge axi_clk) begin
    axi_rst_previous <= axi_rst;
    rvalid_previous <= s_axi_rvalid;
    rready_previous <= s_axi_rready;
    rdata_previous <= s_axi_rdata;
    rresp_previous <= s_axi_rresp;
    bvalid_previous <= s_axi_bvalid;
    bready_previous <= s_axi_bready;
    bresp_previous <= s_axi_bresp;
    host_req_previous <= host_req;
    host_addr_previous <= host_addr;
    host_ack_previous <= host_ack;
    if (axi_rst_previous) begin
      check(!s_axi_awready && !s_axi_wready && !s_axi_arready, "a ready is high during AXI reset");
      check(!s_axi_bvalid && !s_axi_rvalid && !host_req, "a response or host request is active during AXI reset");
    end
    if (!axi_rst_previous && rvalid_previous && !rready_previous) begin
      check(s_axi_rvalid && s_axi_rdata == rdata_previous && s_axi_rresp == rresp_previous, "R changed before it was taken");
    end
    if (!axi_rst_previous && bvalid_previous && !bready_previous) begin
      check(s_axi_bvalid && s_axi_bresp == bresp_previous, "B changed before it was taken");
    end
    if (host_req && host_req_previous) begin
      check(host_addr == host_addr_previous, "host_addr moved during a request");
    end
    if (host_req && !host_req_previous) begin
      check(!host_ack_previous, "host_req rose while host_ack was high");
    end
  end

  always @(posedge axi_clk) begin
    if (axi_rst) begin
      reads_open <= 0;
      writes_open <= 0;
    end else begin
      reads_open <= reads_open + int'(s_axi_arvalid && s_axi_arready) - int'(s_axi_rvalid && s_axi_rready);
      writes_open <= writes_open + int'(s_axi_awvalid && s_axi_awready) - int'(s_axi_bvalid && s_axi_bready);
      if (reads_open > 1 || writes_open > 1) begin
        check(1'b0, "more than one transaction outstanding on a channel");
      end
    end
  end

  // Drive stimulus 0.2 ns after an edge and sample at the edge, so that no input moves on a clock edge
  task automatic next_cycle();
    @(posedge axi_clk);
    #0.2;
  endtask

  // AXI master steps, each entered just after an axi_clk edge
  int ar_edge;
  int r_edge;
  int aw_edge;
  int w_edge;
  int b_edge;
  int ar_waits;
  int aw_waits;

  task automatic send_aw(input logic [13:0] address);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    aw_waits = 0;
    do begin
      @(posedge axi_clk);
      aw_waits++;
    end while (!s_axi_awready);
    aw_edge = axi_cycle;
    #0.2;
    s_axi_awvalid = 1'b0;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strobe);
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    do begin
      @(posedge axi_clk);
    end while (!s_axi_wready);
    w_edge = axi_cycle;
    #0.2;
    s_axi_wvalid = 1'b0;
  endtask

  task automatic take_b(input int hold, output logic [1:0] response);
    repeat (hold) next_cycle();
    s_axi_bready = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (!s_axi_bvalid);
    b_edge = axi_cycle;
    response = s_axi_bresp;
    #0.2;
    s_axi_bready = 1'b0;
  endtask

  task automatic send_ar(input logic [13:0] address);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    ar_waits = 0;
    do begin
      @(posedge axi_clk);
      ar_waits++;
    end while (!s_axi_arready);
    ar_edge = axi_cycle;
    #0.2;
    s_axi_arvalid = 1'b0;
  endtask

  task automatic take_r(input int hold, output logic [31:0] data, output logic [1:0] response);
    repeat (hold) next_cycle();
    s_axi_rready = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (!s_axi_rvalid);
    r_edge = axi_cycle;
    data = s_axi_rdata;
    response = s_axi_rresp;
    #0.2;
    s_axi_rready = 1'b0;
  endtask

  // Write with the address and data in a given order
  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int aw_wait, input int w_wait, input int b_hold, output logic [1:0] response);
    fork
      begin
        repeat (aw_wait) next_cycle();
        send_aw(address);
      end
      begin
        repeat (w_wait) next_cycle();
        send_w(data, strobe);
      end
    join
    take_b(b_hold, response);
  endtask

  task automatic axi_read(input logic [13:0] address, input int r_hold, output logic [31:0] data, output logic [1:0] response);
    send_ar(address);
    take_r(r_hold, data, response);
  endtask

  task automatic write_expect(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected, input string what);
    logic [1:0] response;
    axi_write(address, data, strobe, 0, 0, 0, response);
    check(response == expected, $sformatf("%s: BRESP %0d, expected %0d", what, response, expected));
  endtask

  task automatic read_expect(input logic [13:0] address, input logic [31:0] expected, input logic [1:0] expected_response,
                             input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, 0, data, response);
    check(data == expected && response == expected_response,
          $sformatf("%s: read 0x%03h gave 0x%08h resp %0d, expected 0x%08h resp %0d",
                    what, address, data, response, expected, expected_response));
  endtask

  // Core events
  task automatic pulse_done(input int offset);
    @(posedge axi_clk);
    repeat (offset) @(posedge clk);
    #0.2;
    done_evt = 1'b1;
    repeat (2) @(posedge clk);
    #0.2;
    done_evt = 1'b0;
    next_cycle();
  endtask

  task automatic wait_axi(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  // Wait for the AXI domain to leave reset, then stand right after the releasing edge
  task automatic wait_axi_release();
    while (axi_rst) begin
      @(negedge axi_rst);
      #0.2;
    end
  endtask

  task automatic wait_core_release();
    while (core_rst) begin
      @(negedge core_rst);
      #0.2;
    end
  endtask

  // Bench model of the writable registers
  logic [1:0] model_config;
  logic       model_irq_enable;

  logic [31:0] data;
  logic [1:0]  response;
  int          starts_before;
  int          edge_mark;

  initial begin
    $display("tpa_axi_tb: TAPS %0d", TAPS);
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    busy = 1'b0;
    phase = 3'd0;
    solve_error = 1'b0;
    bin_error = '0;
    done_evt = 1'b0;
    adapt_cycles = '0;
    stall_cycles = '0;

    // Release both resets and read in the first cycle after release
    $display("test: first access after power-on reset");
    wait_axi(4);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    wait_axi_release();
    read_expect(ID, ID_VALUE, OKAY, "ID in the first cycle after reset");
    check(ar_waits == 2, $sformatf("first AR after reset took %0d edges, expected 2", ar_waits));

    // Reset values
    $display("test: reset values");
    wait_core_release();
    read_expect(CONTROL, 32'h0, OKAY, "CONTROL reset");
    read_expect(CONFIG, 32'h3, OKAY, "CONFIG reset");
    read_expect(STATUS, 32'h0, OKAY, "STATUS reset");
    read_expect(IRQ_STATUS, 32'h0, OKAY, "IRQ_STATUS reset");
    read_expect(IRQ_ENABLE, 32'h0, OKAY, "IRQ_ENABLE reset");
    read_expect(ADAPT_CYCLES, 32'h0, OKAY, "ADAPT_CYCLES reset");
    read_expect(STALL_CYCLES, 32'h0, OKAY, "STALL_CYCLES reset");
    check(cfg == 2'b11, "cfg output after reset");
    check(!irq, "irq after reset");
    model_config = 2'b11;
    model_irq_enable = 1'b0;

    // Unmapped offsets read zero
    $display("test: unmapped offsets");
    read_expect(14'h020, 32'h0, OKAY, "unmapped 0x020");
    read_expect(14'h7FC, 32'h0, OKAY, "unmapped 0x7FC");
    read_expect(14'h1000, 32'h0, OKAY, "unmapped 0x1000");
    read_expect(14'h1FFC, 32'h0, OKAY, "unmapped 0x1FFC");

    // Register latencies
    $display("test: latencies");
    axi_read(ID, 0, data, response);
    $display("  AR handshake to R handshake: %0d axi_clk cycles", r_edge - ar_edge);
    check(r_edge - ar_edge == 2, "register read latency is not 2");
    axi_write(IRQ_ENABLE, 32'h0, 4'hF, 0, 0, 0, response);
    $display("  AW and W handshake to B handshake: %0d axi_clk cycles", b_edge - aw_edge);
    check(aw_edge == w_edge && b_edge - aw_edge == 2, "write latency is not 2");

    // Read and write registers
    $display("test: register read and write");
    write_expect(CONFIG, 32'h0, 4'hF, OKAY, "CONFIG write 0");
    read_expect(CONFIG, 32'h0, OKAY, "CONFIG after write 0");
    check(cfg == 2'b00, "cfg output after write 0");
    write_expect(CONFIG, 32'hFFFF_FFFE, 4'hF, OKAY, "CONFIG write 2");
    read_expect(CONFIG, 32'h2, OKAY, "CONFIG keeps bits 1:0 only");
    write_expect(CONFIG, 32'h1, 4'hE, OKAY, "CONFIG write without lane 0");
    read_expect(CONFIG, 32'h2, OKAY, "CONFIG ignores a write without lane 0");
    write_expect(IRQ_ENABLE, 32'hFFFF_FFFF, 4'h1, OKAY, "IRQ_ENABLE write");
    read_expect(IRQ_ENABLE, 32'h1, OKAY, "IRQ_ENABLE after write");
    write_expect(IRQ_ENABLE, 32'h0, 4'h1, OKAY, "IRQ_ENABLE clear");
    write_expect(ID, 32'h0, 4'hF, OKAY, "ID write");
    read_expect(ID, ID_VALUE, OKAY, "ID after write");
    write_expect(STATUS, 32'hFFFF_FFFF, 4'hF, OKAY, "STATUS write");
    write_expect(ADAPT_CYCLES, 32'hFFFF_FFFF, 4'hF, OKAY, "ADAPT_CYCLES write");
    write_expect(14'h024, 32'hFFFF_FFFF, 4'hF, OKAY, "unmapped write");
    write_expect(14'h1000, 32'hFFFF_FFFF, 4'hF, OKAY, "unmapped write at 0x1000");
    write_expect(14'h800, 32'h1, 4'hF, SLVERR, "matrix store write");
    write_expect(14'hC04, 32'h1, 4'hF, SLVERR, "factor store write");
    write_expect(14'h2000, 32'h1, 4'hF, SLVERR, "buffer write at the start");
    write_expect(14'h3FFC, 32'h1, 4'hF, SLVERR, "buffer write at the end");
    read_expect(CONFIG, 32'h2, OKAY, "CONFIG unchanged by other writes");
    read_expect(STATUS, 32'h0, OKAY, "STATUS unchanged by writes");
    model_config = 2'b10;

    // Address and data in either order
    $display("test: AW before W and W before AW");
    axi_write(CONFIG, 32'h1, 4'h1, 0, 3, 0, response);
    check(response == OKAY && w_edge - aw_edge == 3, "AW before W");
    check(b_edge - w_edge == 2, "B latency after a late W");
    read_expect(CONFIG, 32'h1, OKAY, "CONFIG after AW before W");
    axi_write(CONFIG, 32'h2, 4'h1, 4, 0, 2, response);
    check(response == OKAY && aw_edge - w_edge == 4, "W before AW");
    check(b_edge - aw_edge == 3, "held B after a late AW");
    read_expect(CONFIG, 32'h2, OKAY, "CONFIG after W before AW");

    // Read and write of one register in the same cycle
    $display("test: simultaneous read and write of one register");
    fork
      axi_write(CONFIG, 32'h1, 4'h1, 0, 0, 0, response);
      axi_read(CONFIG, 0, data, response);
    join
    check(ar_edge == aw_edge && aw_edge == w_edge, "read and write were not accepted in the same cycle");
    check(data == 32'h2, $sformatf("simultaneous read of CONFIG gave 0x%08h, expected the old value 0x2", data));
    read_expect(CONFIG, 32'h1, OKAY, "CONFIG after the simultaneous write");
    model_config = 2'b01;

    // One read and one write outstanding
    $display("test: one outstanding read and one outstanding write");
    send_ar(CONFIG);
    fork
      take_r(4, data, response);
      send_ar(IRQ_ENABLE);
    join
    check(data == 32'h1, "first of two reads");
    check(ar_edge > r_edge, "second AR accepted while the first R was still held");
    take_r(0, data, response);
    check(data == 32'h0 && response == OKAY, "second of two reads");
    fork
      send_aw(CONFIG);
      send_w(32'h2, 4'h1);
    join
    fork
      take_b(4, response);
      begin
        fork
          send_aw(IRQ_ENABLE);
          send_w(32'h0, 4'h1);
        join
      end
    join
    edge_mark = b_edge;
    check(aw_edge > edge_mark && w_edge > edge_mark, "second write accepted while the first B was still held");
    take_b(0, response);
    check(response == OKAY, "second of two writes");
    read_expect(CONFIG, 32'h2, OKAY, "CONFIG after two queued writes");
    write_expect(CONFIG, 32'h1, 4'h1, OKAY, "CONFIG restore");

    // Status from core levels and counters from core registers
    $display("test: STATUS and counters");
    busy = 1'b1;
    phase = 3'd3;
    solve_error = 1'b1;
    bin_error = 8'hA5;
    adapt_cycles = 32'h0000_4E21;
    stall_cycles = 32'h0000_0133;
    wait_axi(1);
    read_expect(STATUS, 32'h0000_A539, OKAY, "STATUS with core levels");
    read_expect(ADAPT_CYCLES, 32'h0000_4E21, OKAY, "ADAPT_CYCLES");
    read_expect(STALL_CYCLES, 32'h0000_0133, OKAY, "STALL_CYCLES");

    // Start only when the core is idle
    $display("test: START");
    starts_before = starts_seen;
    write_expect(CONTROL, 32'h1, 4'hF, OKAY, "START while busy");
    wait_axi(3);
    check(starts_seen == starts_before, "START while busy reached the core");
    busy = 1'b0;
    solve_error = 1'b0;
    bin_error = 8'h00;
    phase = 3'd0;
    wait_axi(1);
    write_expect(CONTROL, 32'h0, 4'hF, OKAY, "CONTROL write 0");
    write_expect(CONTROL, 32'h1, 4'hE, OKAY, "CONTROL write without lane 0");
    wait_axi(3);
    check(starts_seen == starts_before, "a write without START set reached the core");
    start_width = 0;
    write_expect(CONTROL, 32'h1, 4'hF, OKAY, "START while idle");
    wait_axi(3);
    check(starts_seen == starts_before + 1, "START while idle was not seen once");
    check(start_width == 2, $sformatf("start pulse lasted %0d clk cycles, expected 2", start_width));
    read_expect(CONTROL, 32'h0, OKAY, "CONTROL reads 0");

    // Done event, interrupt and write-one-to-clear
    $display("test: done event, interrupt and W1C");
    pulse_done(0);
    wait_axi(1);
    read_expect(IRQ_STATUS, 32'h1, OKAY, "IRQ_STATUS after done");
    read_expect(STATUS, 32'h2, OKAY, "STATUS.DONE after done");
    check(!irq, "irq while disabled");
    write_expect(IRQ_ENABLE, 32'h1, 4'hF, OKAY, "IRQ_ENABLE set");
    wait_axi(1);
    check(irq, "irq while enabled and pending");
    write_expect(IRQ_STATUS, 32'h0, 4'hF, OKAY, "IRQ_STATUS write 0");
    read_expect(IRQ_STATUS, 32'h1, OKAY, "IRQ_STATUS kept by a write of 0");
    fork
      axi_write(IRQ_STATUS, 32'h1, 4'h1, 0, 0, 0, response);
      axi_read(IRQ_STATUS, 0, data, response);
    join
    check(data == 32'h1, "simultaneous read of IRQ_STATUS did not give the old value");
    read_expect(IRQ_STATUS, 32'h0, OKAY, "IRQ_STATUS after W1C");
    wait_axi(1);
    check(!irq, "irq after W1C");
    pulse_done(1);
    wait_axi(1);
    check(irq, "irq after a done event on the other clk phase");
    read_expect(IRQ_STATUS, 32'h1, OKAY, "IRQ_STATUS after the second done");
    // Clear and done event at the same edge: the event wins
    fork
      axi_write(IRQ_STATUS, 32'h1, 4'h1, 0, 0, 0, response);
      begin
        do begin
          @(posedge axi_clk);
        end while (!(s_axi_awvalid && s_axi_awready));
        #0.2;
        done_evt = 1'b1;
        repeat (2) @(posedge clk);
        #0.2;
        done_evt = 1'b0;
      end
    join
    read_expect(IRQ_STATUS, 32'h1, OKAY, "IRQ_STATUS after a clear in the cycle of a done event");
    starts_before = starts_seen;
    write_expect(CONTROL, 32'h1, 4'h1, OKAY, "START clears DONE");
    read_expect(STATUS, 32'h0, OKAY, "STATUS.DONE cleared by START");
    check(starts_seen == starts_before + 1, "second START not seen");
    write_expect(IRQ_STATUS, 32'h1, 4'h1, OKAY, "IRQ_STATUS clear");
    write_expect(IRQ_ENABLE, 32'h0, 4'h1, OKAY, "IRQ_ENABLE clear");
    model_irq_enable = 1'b0;

    // Buffer and store reads through the core
    $display("test: buffer window reads");
    for (int delay = 1; delay <= 6; delay++) begin
      ack_delay = delay;
      read_expect(14'h2000 + 14'(8 * delay), window_word(14'h2000 + 14'(8 * delay)), OKAY, "buffer read");
      $display("  host read with the core acknowledging %0d clk cycles after host_req: AR to R %0d axi_clk cycles",
               delay, r_edge - ar_edge);
      check(r_edge - ar_edge == (delay + 1) / 2 + 3, "host read latency");
    end
    ack_delay = 2;
    read_expect(14'h2004, window_word(14'h2004), OKAY, "buffer high half of word 0");
    read_expect(14'h3FF8, window_word(14'h3FF8), OKAY, "buffer word 1023 low half");
    read_expect(14'h3FFC, window_word(14'h3FFC), OKAY, "buffer word 1023 high half");
    axi_read(14'h2F00, 5, data, response);
    check(data == window_word(14'h2F00) && response == OKAY, "buffer read with a late RREADY");

    $display("test: store window reads");
    read_expect(14'h800, window_word(14'h800), OKAY, "matrix store while free");
    read_expect(14'hFFC, window_word(14'hFFC), OKAY, "factor store while free");
    phase = 3'd2;
    wait_axi(1);
    read_expect(14'h800, 32'h0, SLVERR, "matrix store during solve 1");
    read_expect(14'hC00, 32'h0, SLVERR, "factor store during solve 1");
    read_expect(14'h2008, window_word(14'h2008), OKAY, "buffer during solve 1");
    phase = 3'd0;
    wait_axi(1);

    // Core reset alone with a read in flight, on each clk phase of a one-cycle rst_n pulse
    for (int offset = 0; offset < 2; offset++) begin
      if (offset == 0) begin
        $display("test: one-cycle core reset with a buffer read in flight, rst_n sampled between axi_clk edges");
      end else begin
        $display("test: one-cycle core reset with a buffer read in flight, rst_n sampled on an axi_clk edge");
      end
      ack_delay = 1000;
      write_expect(CONFIG, 32'h0, 4'h1, OKAY, "CONFIG before core reset");
      fork
        axi_read(14'h2010, 0, data, response);
        begin
          @(posedge host_req);
          wait_axi(2);
          fork
            begin
              @(posedge core_rst);
              edge_mark = axi_cycle;
            end
          join_none
          repeat (offset) @(posedge clk);
          #0.2;
          rst_n = 1'b0;
          @(posedge clk);
          #0.2;
          rst_n = 1'b1;
        end
      join
      check(data == 32'h0 && response == SLVERR, "read in flight during a core reset");
      $display("  core_rst rise to R handshake: %0d axi_clk cycles", r_edge - edge_mark);
      check(r_edge - edge_mark <= 3, "read in flight was not answered at once");
      check(!host_req, "host_req still high after the core reset");
      ack_delay = 2;
      wait_core_release();
      read_expect(14'h2010, window_word(14'h2010), OKAY, "buffer read after a one-cycle core reset");
      read_expect(CONFIG, 32'h0, OKAY, "CONFIG kept through a core reset");
    end

    // Long core reset
    $display("test: long core reset");
    write_expect(CONFIG, 32'h3, 4'h1, OKAY, "CONFIG before long core reset");
    ack_delay = 1000;
    busy = 1'b1;
    phase = 3'd0;
    fork
      axi_read(14'h2018, 0, data, response);
      begin
        @(posedge host_req);
        wait_axi(3);
        rst_n = 1'b0;
      end
    join
    check(data == 32'h0 && response == SLVERR, "read in flight during a long core reset");
    ack_delay = 2;
    read_expect(STATUS, 32'h4, OKAY, "STATUS during core reset");
    read_expect(CONFIG, 32'h3, OKAY, "CONFIG during core reset");
    read_expect(14'h2020, 32'h0, SLVERR, "buffer read issued during core reset");
    read_expect(14'h804, 32'h0, SLVERR, "store read issued during core reset");
    busy = 1'b0;
    starts_before = starts_seen;
    write_expect(CONTROL, 32'h1, 4'h1, OKAY, "START during core reset");
    wait_axi(3);
    check(starts_seen == starts_before, "START during core reset reached the core");
    check(!host_req, "host_req high during core reset");

    // First access after the core reset ends
    $display("test: first access after core reset release");
    next_cycle();
    rst_n = 1'b1;
    wait_core_release();
    read_expect(14'h2028, window_word(14'h2028), OKAY, "buffer read in the first cycle after core reset");
    read_expect(STATUS, 32'h0, OKAY, "STATUS after core reset");

    // AXI reset alone with a read in flight, without and with an acknowledge at reset entry
    for (int late = 0; late < 2; late++) begin
      if (late != 0) begin
        $display("test: AXI reset with a buffer read in flight, acknowledge at reset entry");
      end else begin
        $display("test: AXI reset with a buffer read in flight, no acknowledge");
      end
      write_expect(CONFIG, 32'h0, 4'h1, OKAY, "CONFIG before AXI reset");
      write_expect(IRQ_ENABLE, 32'h1, 4'h1, OKAY, "IRQ_ENABLE before AXI reset");
      ack_delay = late != 0 ? 1 : 1000;
      send_ar(14'h2030);
      s_axi_rready = 1'b1;
      axi_aresetn = 1'b0;
      @(posedge axi_rst);
      #0.2;
      s_axi_rready = 1'b0;
      wait_axi(6);
      check(!s_axi_rvalid, "RVALID during AXI reset");
      starts_before = starts_seen;
      ack_delay = 2;
      axi_aresetn = 1'b1;
      wait_axi_release();
      read_expect(14'h2038, window_word(14'h2038), OKAY, "buffer read in the first cycle after AXI reset");
      check(ar_waits == 2, $sformatf("first AR after AXI reset took %0d edges, expected 2", ar_waits));
      read_expect(CONFIG, 32'h3, OKAY, "CONFIG after AXI reset");
      read_expect(IRQ_ENABLE, 32'h0, OKAY, "IRQ_ENABLE after AXI reset");
      check(starts_seen == starts_before, "AXI reset started the core");
    end

    // Write straight after an AXI reset
    $display("test: first write after AXI reset");
    axi_aresetn = 1'b0;
    wait_axi(4);
    axi_aresetn = 1'b1;
    wait_axi_release();
    write_expect(CONFIG, 32'h1, 4'h1, OKAY, "write in the first cycle after AXI reset");
    check(aw_waits == 2, $sformatf("first AW after AXI reset took %0d edges, expected 2", aw_waits));
    read_expect(CONFIG, 32'h1, OKAY, "CONFIG after the first write");
    model_config = 2'b01;
    model_irq_enable = 1'b0;

    // Random register traffic against the bench model
    $display("test: random register traffic");
    for (int step = 0; step < 400; step++) begin
      logic [13:0] address;
      logic [31:0] value;
      logic [3:0]  strobe;
      int choice;
      choice = $urandom_range(0, 5);
      address = choice[0] ? CONFIG : IRQ_ENABLE;
      value = $urandom;
      strobe = 4'($urandom);
      if (choice < 2) begin
        axi_write(address, value, strobe, $urandom_range(0, 3), $urandom_range(0, 3), $urandom_range(0, 3), response);
        check(response == OKAY, "random write response");
        if (strobe[0] && address == CONFIG) begin
          model_config = value[1:0];
        end
        if (strobe[0] && address == IRQ_ENABLE) begin
          model_irq_enable = value[0];
        end
      end else if (choice < 4) begin
        axi_read(address, $urandom_range(0, 3), data, response);
        check(response == OKAY && data == (address == CONFIG ? {30'h0, model_config} : {31'h0, model_irq_enable}),
              "random register read");
      end else begin
        ack_delay = $urandom_range(1, 9);
        value = 32'h2000 + 4 * $urandom_range(0, 2047);
        axi_read(value[13:0], $urandom_range(0, 3), data, response);
        check(response == OKAY && data == window_word(value[13:0]), "random buffer read");
      end
      if (step % 100 == 99) begin
        $display("  %0d random steps", step + 1);
      end
    end

    wait_axi(4);
    $display("tpa_axi_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "tpa_axi_tb FAILED");
    end
    $display("tpa_axi_tb PASSED");
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $fatal(1, "tpa_axi_tb: time-out");
  end

endmodule
