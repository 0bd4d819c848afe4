// Parana-TPA block testbench

module tpa_tb;
  import tpa_pkg::*;
  import tpa_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  realtime period = 1.0;
  string test = "workload";

  logic clk = 0;
  logic axi_clk = 0;
  logic rst_n = 0;
  logic axi_aresetn = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  wire smp_valid;
  wire [27:0] smp_sample;
  wire [3:0] smp_decision;
  wire coef_valid;
  wire [7:0] coef_index;
  wire [15:0] coef_value;
  wire coef_ready;
  wire s_axi_awvalid;
  wire [13:0] s_axi_awaddr;
  wire s_axi_awready;
  wire s_axi_wvalid;
  wire [31:0] s_axi_wdata;
  wire [3:0] s_axi_wstrb;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_bready;
  wire s_axi_arvalid;
  wire [13:0] s_axi_araddr;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rready;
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

  tpa_tb_channel channel (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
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

  // Pick a point inside a core cycle
  function automatic realtime fraction_of_cycle();
    return period * real'($urandom_range(95, 15)) / 100.0;
  endfunction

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
    channel.checking = 1;
    wait_core_running();
  endtask

  // Wait for the core
  task automatic wait_core_running();
    logic [31:0] status;
    for (int poll = 0; poll < 40; poll++) begin
      channel.read_register(ADDR_STATUS, status);
      if (!(status & STATUS_CORE_RESET)) return;
    end
    channel.fail("STATUS.CORE_RESET stays set after reset release");
  endtask

  // Report the verdict
  task automatic finish_run();
    repeat (20) @(posedge axi_clk);
    $display("%s: %0d errors", test, channel.errors);
    if (channel.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Check the register map
  task automatic check_register_map();
    channel.note("register map");
    channel.expect_register(ADDR_ID, ID_BASE + TAPS, 32'hFFFFFFFF);
    channel.expect_register(ADDR_CONTROL, 32'h0, 32'hFFFFFFFF);
    channel.expect_register(ADDR_CONFIG, 32'h3, 32'h3);
    channel.expect_register(ADDR_STATUS, 32'h0, 32'h7F);
    channel.expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFFFFFF);
    channel.expect_register(ADDR_IRQ_ENABLE, 32'h0, 32'h1);
    channel.expect_register(ADDR_ADAPT_CYCLES, 32'h0, 32'hFFFFFFFF);
    channel.expect_register(ADDR_STALL_CYCLES, 32'h0, 32'hFFFFFFFF);

    // Read unmapped offsets
    channel.expect_register(14'h020, 32'h0, 32'hFFFFFFFF);
    channel.expect_register(14'h7FC, 32'h0, 32'hFFFFFFFF);
    channel.expect_register(14'h1000, 32'h0, 32'hFFFFFFFF);
    channel.expect_register(14'h1FFC, 32'h0, 32'hFFFFFFFF);

    // Write read-only and unmapped offsets
    channel.axi_write(ADDR_ID, 32'h0, OKAY);
    channel.axi_write(ADDR_STATUS, 32'hFFFFFFFF, OKAY);
    channel.axi_write(ADDR_ADAPT_CYCLES, 32'h12345678, OKAY);
    channel.axi_write(14'h040, 32'hFFFFFFFF, OKAY);
    channel.expect_register(ADDR_ID, ID_BASE + TAPS, 32'hFFFFFFFF);
    channel.expect_register(ADDR_ADAPT_CYCLES, 32'h0, 32'hFFFFFFFF);
    channel.expect_register(ADDR_STATUS, 32'h0, 32'h7F);

    // Write the store and buffer windows
    channel.axi_write(ADDR_MATRIX, 32'h0, SLVERR);
    channel.axi_write(ADDR_FACTOR + 14'h3FC, 32'h0, SLVERR);
    channel.axi_write(ADDR_BUFFER, 32'h0, SLVERR);
    channel.axi_write(ADDR_BUFFER + 14'h1FFC, 32'h0, SLVERR);

    // Write read-write registers
    channel.axi_write(ADDR_CONFIG, 32'h1, OKAY);
    channel.expect_register(ADDR_CONFIG, 32'h1, 32'h3);
    channel.axi_write(ADDR_CONFIG, 32'h2, OKAY);
    channel.expect_register(ADDR_CONFIG, 32'h2, 32'h3);
    channel.axi_write(ADDR_CONFIG, 32'h3, OKAY);
    channel.expect_register(ADDR_CONFIG, 32'h3, 32'h3);
    channel.axi_write(ADDR_IRQ_ENABLE, 32'h1, OKAY);
    channel.expect_register(ADDR_IRQ_ENABLE, 32'h1, 32'h1);
    channel.axi_write(ADDR_IRQ_ENABLE, 32'h0, OKAY);
    channel.expect_register(ADDR_IRQ_ENABLE, 32'h0, 32'h1);

    // Read the stores while idle
    channel.check_store_open(ADDR_MATRIX + 14'(4 * $urandom_range(255)), "while idle");
    channel.check_store_open(ADDR_FACTOR + 14'(4 * $urandom_range(255)), "while idle");
    channel.expect_register(ADDR_STATUS, 32'h0, 32'h7F);
  endtask

  // Run the unstalled workload
  task automatic test_workload();
    logic [31:0] adapt_cycles;
    logic [31:0] stall_cycles;
    check_register_map();
    channel.enable_interrupt(1);
    channel.adaptation("workload", 2'b11, adapt_cycles, stall_cycles);
    if (stall_cycles != 0) channel.fail($sformatf("unstalled sector counted %0d stall cycles", stall_cycles));
    $display("FIGURE adapt_cycles %0d", channel.last_accept_cycle - channel.first_pair_cycle);
  endtask

  // Run a stalled sector
  task automatic test_stalls();
    logic [31:0] adapt_cycles;
    logic [31:0] stall_cycles;
    string name;
    name = "second";
    void'($value$plusargs("case=%s", name));
    if ($test$plusargs("ready_random")) channel.ready_mode = READY_RANDOM;
    channel.ready_percent = 60;
    channel.enable_interrupt(0);
    channel.send_noise(200);

    channel.gap_plan = '{2, 1, 5, 3, 9, 1, 14, 3, 40, 3, 100, 500, 101, 1, 104, 3, 110, 1,
                         300, 250, 301, 3, 700, 3, 1500, 1, 2000, 3, 2047, 1};
    channel.tail_cycles = 64;
    channel.load_case(name);
    channel.start_adaptation(2'b11);
    channel.reader_stop = 0;
    channel.start_sector();
    fork
      begin
        wait (!channel.sending);
        channel.wait_done(40000);
        channel.reader_stop = 1;
      end
      channel.read_buffer_until_stopped();
    join
    channel.note($sformatf("%0d buffer reads checked during the adaptation", channel.reads_checked));
    channel.check_done(adapt_cycles, stall_cycles);
    if (stall_cycles < 300) channel.fail($sformatf("STALL_CYCLES %0d is too few for a 500-cycle wedge", stall_cycles));

    // Enable a pending interrupt
    channel.enable_interrupt(1);
    repeat (8) @(posedge axi_clk);
    if (!irq) channel.fail("irq stays low after IRQ_ENABLE with DONE_EVENT pending");
    channel.clear_interrupt();
  endtask

  // Run two adaptations back to back
  task automatic test_back_to_back();
    logic [31:0] adapt_cycles;
    logic [31:0] stall_cycles;
    channel.enable_interrupt(1);
    channel.adaptation("workload", 2'b11, adapt_cycles, stall_cycles);
    channel.adaptation("second", 2'b11, adapt_cycles, stall_cycles);
    for (int read = 0; read < 32; read++) channel.check_buffer_read($urandom_range(NWORDS - 1), 1'($urandom_range(1)));
  endtask

  // Run one case with a random AXI ready
  task automatic test_single(string name);
    logic [31:0] adapt_cycles;
    logic [31:0] stall_cycles;
    channel.ready_percent = 50;
    channel.enable_interrupt(1);
    channel.adaptation(name, 2'b11, adapt_cycles, stall_cycles);
  endtask

  // Run with a random coefficient ready
  task automatic test_coef_ready();
    logic [31:0] adapt_cycles;
    logic [31:0] stall_cycles;
    channel.ready_mode = READY_RANDOM;
    channel.enable_interrupt(1);
    channel.adaptation("workload", 2'b11, adapt_cycles, stall_cycles);
  endtask

  // Reset the core under a buffer read. The fall comes before the edge that accepts the address,
  // because the synchronizer delays the reset and a later fall can let the read finish normally.
  task automatic read_across_core_reset(int w, bit on_axi_edge, int low_cycles, string when);
    realtime offset;
    logic [13:0] address;
    int ticket;
    address = ADDR_BUFFER + 14'(8 * w);
    offset = fraction_of_cycle();
    if (on_axi_edge) offset += period;
    ticket = channel.push_read(address, 0);

    // ARREADY changes only at AXI edges, so its value now decides the next edge.
    wait (channel.s_axi_arvalid);
    #(offset - channel.drive_delay);
    while (!channel.s_axi_arready) #(2 * period);
    rst_n = 0;
    channel.capture_live = 0;
    channel.expect_nothing();

    fork
      begin
        #(period * low_cycles);
        rst_n = 1;
      end
    join_none
    channel.wait_read(ticket);
    channel.judge_refused(ticket, address, when);
  endtask

  // Read in the first cycle after release. Either answer is legal there, wrong data is not.
  task automatic read_at_core_release(int w);
    logic [31:0] data;
    logic [1:0] response;
    int ticket;
    @(posedge rst_n);
    ticket = channel.push_read(ADDR_BUFFER + 14'(8 * w), 1);
    channel.wait_read(ticket);
    data = channel.read_data[ticket % channel.SLOTS];
    response = channel.read_response[ticket % channel.SLOTS];
    if (response == OKAY && data != channel.buffer_word[w][31:0])
      channel.fail($sformatf("read at core reset release returned %08x, expected %08x", data, channel.buffer_word[w][31:0]));
    else if (response == SLVERR && data != 0)
      channel.fail("SLVERR at core reset release carries data");
    else if (response != OKAY && response != SLVERR)
      channel.fail($sformatf("read at core reset release answered %0d", response));
    channel.note($sformatf("read in the first cycle after core reset answered %0d", response));
  endtask

  // Reset the core alone
  task automatic test_core_reset();
    logic [31:0] status;
    logic [31:0] adapt_cycles;
    logic [31:0] stall_cycles;
    int w;

    channel.enable_interrupt(1);

    // Reset during capture
    channel.load_case("workload");
    channel.start_adaptation(2'b11);
    channel.start_sector();
    wait (channel.words_sent >= 300);
    w = channel.words_sent - 20;
    channel.note("core reset during capture");
    read_across_core_reset(w, 1'($urandom_range(1)), 300, "in flight at core reset");
    channel.forget_recent_words(32);

    // Access during reset
    channel.note("accesses during core reset");
    channel.expect_register(ADDR_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET | STATUS_BUSY | 32'h70);
    channel.check_read_refused(ADDR_BUFFER + 14'(8 * (w - 8) + 4), "during core reset");
    channel.check_read_refused(ADDR_MATRIX + 14'h10, "during core reset");
    channel.check_read_refused(ADDR_FACTOR + 14'h20, "during core reset");
    channel.expect_register(ADDR_ID, ID_BASE + TAPS, 32'hFFFFFFFF);
    channel.axi_write(ADDR_CONTROL, 32'h1, OKAY);
    channel.expect_register(ADDR_IRQ_ENABLE, 32'h1, 32'h1);
    channel.axi_write(ADDR_CONFIG, 32'h1, OKAY);
    channel.expect_register(ADDR_CONFIG, 32'h1, 32'h3);
    channel.axi_write(ADDR_CONFIG, 32'h3, OKAY);
    if (rst_n) channel.fail("core reset ended before the accesses finished");

    // Access right after release
    read_at_core_release(w - 12);
    wait_core_running();
    channel.expect_register(ADDR_STATUS, 32'h0, STATUS_BUSY | 32'h70);
    channel.expect_register(ADDR_IRQ_STATUS, 32'h0, 32'h1);
    if (irq) channel.fail("irq after a core reset");
    wait (!channel.sending);
    channel.expect_register(ADDR_STATUS, 32'h0, STATUS_BUSY | 32'h70);

    // Pulse rst_n for one cycle
    for (int pulse = 0; pulse < 4; pulse++) begin
      w = $urandom_range(200);
      channel.note($sformatf("one-cycle core reset at axi_clk phase %0d", pulse % 2));
      read_across_core_reset(w, 1'(pulse % 2), 1, "across a one-cycle core reset");
      channel.check_buffer_read(w + 1, 1'($urandom_range(1)));
    end
    wait_core_running();

    // Reset with words waiting
    channel.note("core reset with coefficient words waiting");
    channel.ready_mode = READY_LOW;
    channel.load_case("bins");
    channel.start_adaptation(2'b11);
    channel.send_sector();
    forever begin
      channel.read_register(ADDR_STATUS, status);
      if (status[6:4] >= 3) break;
      repeat (16) @(posedge axi_clk);
    end
    wait (coef_valid);
    repeat ($urandom_range(40, 10)) @(posedge clk);
    read_across_core_reset($urandom_range(NWORDS - 1), 1'($urandom_range(1)), $urandom_range(60, 20),
                           "in flight at core reset");
    @(posedge rst_n);
    channel.ready_mode = READY_HIGH;
    wait_core_running();
    channel.expect_register(ADDR_STATUS, 32'h0, STATUS_BUSY | 32'h70);
    repeat (200) @(posedge clk);
    if (irq) channel.fail("irq after a core reset");

    // Adapt after the resets
    channel.adaptation("workload", 2'b11, adapt_cycles, stall_cycles);
  endtask

  // Reset the AXI domain alone
  task automatic test_axi_reset();
    logic [31:0] adapt_cycles;
    logic [31:0] stall_cycles;
    logic [31:0] data;
    logic [1:0] response;
    int ticket;
    int w;

    channel.enable_interrupt(1);
    channel.load_case("workload");
    channel.start_adaptation(2'b01);
    channel.start_sector();
    wait (channel.words_sent >= 400);

    // Hold RREADY low so that the read is still open when the reset falls.
    w = channel.words_sent - 30;
    channel.note("AXI reset during a buffer read");
    channel.ready_percent = 0;
    ticket = channel.push_read(ADDR_BUFFER + 14'(8 * w), 0);
    wait (channel.read_address_ticket == ticket);
    #(2 * fraction_of_cycle() - channel.drive_delay);
    axi_aresetn = 0;
    channel.irq_enabled = 0;
    channel.wait_read(ticket);
    channel.ready_percent = 100;
    if (!channel.read_aborted[ticket % channel.SLOTS]) channel.fail("read completed during AXI reset");
    repeat ($urandom_range(20, 6)) @(posedge axi_clk);
    #(2 * fraction_of_cycle());

    // Read right after release
    w = w - 5;
    axi_aresetn = 1;
    ticket = channel.push_read(ADDR_BUFFER + 14'(8 * w + 4), 1);
    channel.wait_read(ticket);
    data = channel.read_data[ticket % channel.SLOTS];
    response = channel.read_response[ticket % channel.SLOTS];
    if (response != OKAY || data != channel.buffer_word[w][63:32])
      channel.fail($sformatf("first read after AXI reset answered %0d with %08x, expected %08x",
                             response, data, channel.buffer_word[w][63:32]));

    // Check registers after reset
    channel.expect_register(ADDR_CONFIG, 32'h3, 32'h3);
    channel.expect_register(ADDR_IRQ_ENABLE, 32'h0, 32'h1);
    channel.expect_register(ADDR_IRQ_STATUS, 32'h0, 32'h1);
    channel.expect_register(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_CORE_RESET);
    channel.enable_interrupt(1);

    wait (!channel.sending);
    channel.wait_done(40000);
    channel.check_done(adapt_cycles, stall_cycles);
    channel.clear_interrupt();
  endtask

  // Run the failing cases
  task automatic test_errors();
    logic [31:0] adapt_cycles;
    logic [31:0] stall_cycles;
    channel.enable_interrupt(1);
    channel.adaptation("zero", 2'b11, adapt_cycles, stall_cycles);
    channel.adaptation("constant", 2'b11, adapt_cycles, stall_cycles);
    channel.adaptation("pattern0011", 2'b11, adapt_cycles, stall_cycles);
  endtask

  // Read and write one register at once. Whichever comes first is delayed until both
  // handshakes fall on one edge.
  task automatic same_cycle_access(logic [13:0] address, logic [31:0] old_value, logic [31:0] new_value,
                                   logic [31:0] mask);
    logic [31:0] data;
    int read_delay;
    int write_delay;
    read_delay = 0;
    write_delay = 0;
    for (int attempt = 0; attempt < 4; attempt++) begin
      channel.axi_write(address, old_value, OKAY);
      channel.write_together = 1;
      @(posedge axi_clk);
      fork
        begin
          repeat (read_delay) @(posedge axi_clk);
          channel.read_register(address, data);
        end
        begin
          repeat (write_delay) @(posedge axi_clk);
          channel.axi_write(address, new_value, OKAY);
        end
      join
      channel.write_together = 0;
      if (channel.read_handshake_cycle == channel.write_handshake_cycle) begin
        if ((data & mask) != (old_value & mask))
          channel.fail($sformatf("read of %04x in the cycle of its write returned %08x, expected the old %08x",
                                 address, data, old_value));
        channel.expect_register(address, new_value, mask);
        channel.note($sformatf("read and write of %04x in one cycle", address));
        return;
      end
      if (channel.write_handshake_cycle > channel.read_handshake_cycle)
        read_delay += int'(channel.write_handshake_cycle - channel.read_handshake_cycle);
      else
        write_delay += int'(channel.read_handshake_cycle - channel.write_handshake_cycle);
    end
    channel.fail($sformatf("could not place a read and a write of %04x in one cycle", address));
  endtask

  // Probe the stores by phase. A probe counts only if PHASE is the same before and after it.
  task automatic probe_stores(output bit [5:0] probed);
    logic [31:0] status_first;
    logic [31:0] status_second;
    logic [13:0] address;
    int phase;
    int ticket;
    probed = 0;
    forever begin
      channel.read_register(ADDR_STATUS, status_first);
      if (status_first & STATUS_DONE) break;
      channel.check_running_status(status_first);
      phase = int'(status_first[6:4]);
      if ((status_first & STATUS_BUSY) && phase >= 2 && !probed[phase]) begin
        // Trickle ready from solve 2 on, so that phase 5 lasts long enough to probe.
        if (phase == 4) channel.ready_mode = READY_TRICKLE;
        address = ADDR_MATRIX + 14'(4 * $urandom_range(255));
        ticket = channel.push_read(address, 0);
        channel.wait_read(ticket);
        channel.read_register(ADDR_STATUS, status_second);
        if (status_second[6:4] == status_first[6:4] && (status_second & STATUS_BUSY)) begin
          channel.judge_refused(ticket, address, $sformatf("in phase %0d", phase));
          channel.check_read_refused(ADDR_FACTOR + 14'(4 * $urandom_range(255)), $sformatf("in phase %0d", phase));
          channel.axi_write(ADDR_CONTROL, 32'h1, OKAY);
          probed[phase] = 1;
          channel.note($sformatf("stores refused in phase %0d", phase));
        end
      end
    end
  endtask

  // Check store access by phase
  task automatic test_stores();
    logic [31:0] adapt_cycles;
    logic [31:0] stall_cycles;
    bit [5:0] probed;

    channel.enable_interrupt(1);
    same_cycle_access(ADDR_IRQ_ENABLE, 32'h0, 32'h1, 32'h1);
    same_cycle_access(ADDR_CONFIG, 32'h3, 32'h1, 32'h3);
    channel.enable_interrupt(1);

    // Read the stores in phase 1
    channel.load_case("workload");
    channel.start_adaptation(2'b10);
    channel.check_store_open(ADDR_MATRIX + 14'h100, "in phase 1");
    channel.check_store_open(ADDR_FACTOR + 14'h3FC, "in phase 1");
    channel.expect_register(ADDR_STATUS, 32'h10, 32'h70);

    // Write START and CONFIG while busy
    channel.axi_write(ADDR_CONTROL, 32'h1, OKAY);
    channel.axi_write(ADDR_CONFIG, 32'h3, OKAY);
    channel.expect_register(ADDR_CONFIG, 32'h3, 32'h3);

    channel.start_sector();
    probe_stores(probed);
    if (probed[5:2] != 4'hF) channel.fail($sformatf("phases probed %b, expected 2 to 5", probed[5:2]));
    channel.ready_mode = READY_HIGH;
    channel.check_done(adapt_cycles, stall_cycles);
    channel.clear_interrupt();

    // Read the stores after DONE
    channel.check_stores("after DONE");

    // Read the stores after failed bins
    channel.adaptation("bins", 2'b11, adapt_cycles, stall_cycles);
    channel.check_stores("after failed bins");

    // Read the stores after a failed solve 1
    channel.adaptation("pattern0011", 2'b11, adapt_cycles, stall_cycles);
    channel.check_stores("after a failed solve 1");

    channel.axi_write(ADDR_CONFIG, 32'h0, OKAY);
    channel.expect_register(ADDR_CONFIG, 32'h0, 32'h3);
  endtask

  // Read the options
  initial begin
    int limit_cycles;
    int seed;
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("cases=%s", channel.case_dir));
    channel.label = test;

    // Start the watchdog
    case (test)
      "back_to_back": limit_cycles = 50000;
      "core_reset": limit_cycles = 45000;
      "errors": limit_cycles = 45000;
      "workload": limit_cycles = 45000;
      "stores": limit_cycles = 100000;
      default: limit_cycles = 30000;
    endcase
    fork
      begin
        #(period * limit_cycles);
        channel.fail($sformatf("watchdog: %0d cycles passed", limit_cycles));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    $display("%s: clk period %0.3f ns, TAPS %0d", test, period, TAPS);
    channel.drive_delay = period / 10;
    power_on_reset();

    // Run the test
    case (test)
      "workload": test_workload();
      "stalls": test_stalls();
      "back_to_back": test_back_to_back();
      "bins": test_single("bins");
      "saturate": test_single("saturate");
      "coef_ready": test_coef_ready();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "errors": test_errors();
      "stores": test_stores();
      default: channel.fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
