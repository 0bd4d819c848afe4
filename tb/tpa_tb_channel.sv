// Parana-TPA bench channel

module tpa_tb_channel
  import tpa_pkg::*;
  import tpa_tb_pkg::*;
(
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_aresetn,

  output logic        smp_valid,
  output logic [27:0] smp_sample,
  output logic [3:0]  smp_decision,

  input  logic        coef_valid,
  input  logic [7:0]  coef_index,
  input  logic [15:0] coef_value,
  output logic        coef_ready,

  output logic        s_axi_awvalid,
  output logic [13:0] s_axi_awaddr,
  input  logic        s_axi_awready,
  output logic        s_axi_wvalid,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wready,
  input  logic        s_axi_bvalid,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_bready,
  output logic        s_axi_arvalid,
  output logic [13:0] s_axi_araddr,
  input  logic        s_axi_arready,
  input  logic        s_axi_rvalid,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  output logic        s_axi_rready,

  input  logic        irq
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SECTOR_CYCLES = NPAIRS / 4;
  localparam int EXPECT_MAX = 64;

  // Limit for an answer at once, in AXI cycles
  localparam int PROMPT_CYCLES = 8;

  string label = "tpa";
  string case_dir = "tests/cases";
  bit checking = 0;
  int errors = 0;
  int error_limit = 10;
  longint cycle = 0;
  longint axi_cycle = 0;

  // Drive inputs a tenth of a cycle after each edge, because Verilator runs a nonblocking
  // assignment in an initial block as a blocking one.
  realtime drive_delay = 0.1;

  // Case files, with a top bit that flags a missing line
  string case_name = "";
  logic [8:0] case_pairs [0:NPAIRS-1];
  logic [24:0] case_words [0:EXPECT_MAX];
  logic [32:0] case_status [0:0];

  // Store contents after the adaptation, bit 32 set on defined words
  logic [32:0] case_matrix [0:STORE_WORDS-1];
  logic [32:0] case_factor [0:STORE_WORDS-1];

  // Expected coefficient words
  logic [7:0] expect_index [0:EXPECT_MAX-1];
  logic [15:0] expect_value [0:EXPECT_MAX-1];
  int expect_count = 0;
  int accept_count = 0;
  logic [31:0] expect_status = 0;

  // Buffer contents from the last capture
  logic [63:0] buffer_word [0:NWORDS-1];
  longint word_ready_cycle [0:NWORDS-1];
  int words_sent = 0;
  bit capture_live = 0;

  // Sector sender, wedges as {valid cycle, idle cycles} pairs
  int gap_plan [$];
  int tail_cycles = 0;
  int sector_requests = 0;
  int sector_completions = 0;
  bit sending = 0;

  // Adaptation timing
  bit first_pair_armed = 0;
  longint first_pair_cycle = -1;
  longint last_accept_cycle = -1;
  int last_phase = 0;

  // Words that may still wait in register slices outside the block at DONE, and the allowed
  // difference between ADAPT_CYCLES and the count at the bench's ports
  int port_slack = 0;
  int adapt_slack = 8;
  bit [7:0] phases_seen = 0;
  bit irq_enabled = 0;

  // Coefficient port state
  int ready_mode = READY_HIGH;
  int ready_hold = 0;
  bit held_valid = 0;
  logic [7:0] held_index = 0;
  logic [15:0] held_value = 0;
  int core_reset_edges = 0;
  int core_quiet_edges = 0;

  // Handshakes at the last AXI edge
  bit seen_reset = 0;
  bit seen_address_read = 0;
  bit seen_read_valid = 0;
  bit seen_read = 0;
  logic [31:0] seen_read_data = 0;
  logic [1:0] seen_read_response = 0;
  bit seen_address_write = 0;
  bit seen_data_write = 0;
  bit seen_write = 0;
  logic [1:0] seen_write_response = 0;

  // AXI slave checks
  int axi_reset_edges = 0;
  int read_outstanding = 0;
  int address_writes = 0;
  int data_writes = 0;
  int write_responses = 0;
  bit read_held = 0;
  logic [33:0] read_held_payload = 0;
  bit write_held = 0;
  logic [1:0] write_held_response = 0;

  // AXI master queues. Transfers run in engine processes because Verilator inlines every task
  // call, and inlined transfers made the bench too large to compile quickly.
  localparam int SLOTS = 16;
  int ready_percent = 100;
  bit write_together = 0;

  logic [13:0] read_queue_address [$];
  bit read_queue_immediately [$];
  int read_issued = 0;
  int read_served = 0;
  int read_address_ticket = -1;
  logic [31:0] read_data [0:SLOTS-1];
  logic [1:0] read_response [0:SLOTS-1];
  int read_latency [0:SLOTS-1];
  bit read_aborted [0:SLOTS-1];
  longint read_handshake_cycle = -1;

  logic [13:0] write_queue_address [$];
  logic [31:0] write_queue_data [$];
  int write_issued = 0;
  int write_served = 0;
  logic [1:0] write_response [0:SLOTS-1];
  bit write_aborted [0:SLOTS-1];
  longint write_handshake_cycle = -1;

  // Host reads of the buffer
  bit reader_stop = 0;
  int reads_checked = 0;

  initial begin
    smp_valid = 0;
    smp_sample = 0;
    smp_decision = 0;
    coef_ready = 1;
    s_axi_awvalid = 0;
    s_axi_awaddr = 0;
    s_axi_wvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = 0;
    s_axi_rready = 0;
    for (int w = 0; w < NWORDS; w++) begin
      buffer_word[w] = 0;
      word_ready_cycle[w] = -1;
    end
  end

  // Report a mismatch and stop after too many
  function automatic void fail(string message);
    $display("%0d ns %s: ERROR %s", $time, label, message);
    errors++;
    if (errors >= error_limit) begin
      $display("%s: stopping after %0d errors", label, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0d ns %s: %s", $time, label, message);
  endfunction

  // Load one case from the generator's files
  function automatic void load_case(string name);
    string path;
    int count;
    case_name = name;
    for (int k = 0; k < NPAIRS; k++) case_pairs[k] = 9'h100;
    for (int k = 0; k <= EXPECT_MAX; k++) case_words[k] = 25'h1000000;
    case_status[0] = 33'h100000000;

    path = {case_dir, "/", name, ".smp"};
    $readmemh(path, case_pairs);
    for (int k = 0; k < NPAIRS; k++) begin
      if (case_pairs[k][8]) begin
        fail($sformatf("%s has no pair at line %0d", path, k));
        break;
      end
    end

    path = {case_dir, "/", name, ".exp"};
    $readmemh(path, case_words);
    count = int'(case_words[0][23:0]);
    if (case_words[0][24] || count > TAPS + 3 + 24) begin
      fail($sformatf("%s has no usable word count", path));
      count = 0;
    end
    for (int k = 1; k <= count; k++) begin
      if (case_words[k][24]) begin
        fail($sformatf("%s ends before word %0d of %0d", path, k, count));
        break;
      end
    end

    path = {case_dir, "/", name, ".sts"};
    $readmemh(path, case_status);
    if (case_status[0][32]) fail($sformatf("%s has no status line", path));

    load_store_image({case_dir, "/", name, ".mst"}, 0);
    load_store_image({case_dir, "/", name, ".fst"}, 1);

    note($sformatf("case %s loaded, %0d coefficient words, status bits %08h", name, count, case_status[0][31:0]));
  endfunction

  // Load one store image. The fill value is one that the generator never writes, so a
  // missing or short file shows as an unusable line.
  function automatic void load_store_image(string path, bit factor_store);
    logic [32:0] image [0:STORE_WORDS-1];
    for (int a = 0; a < STORE_WORDS; a++) image[a] = 33'h0FFFFFFFF;
    $readmemh(path, image);
    for (int a = 0; a < STORE_WORDS; a++) begin
      if (!image[a][32] && image[a][31:0] != 0) begin
        fail($sformatf("%s has no usable word at line %0d", path, a));
        break;
      end
    end
    if (factor_store) case_factor = image;
    else case_matrix = image;
  endfunction

  // Build the list of words that the port must deliver
  function automatic void expect_case(logic [1:0] config_bits);
    int count;
    count = int'(case_words[0][23:0]);
    expect_count = 0;
    accept_count = 0;
    for (int k = 1; k <= count && k <= EXPECT_MAX; k++) begin
      logic [7:0] index;
      index = case_words[k][23:16];
      if ((index < IDX_PREDICTOR && config_bits[0]) || (index >= IDX_PREDICTOR && config_bits[1])) begin
        expect_index[expect_count] = index;
        expect_value[expect_count] = case_words[k][15:0];
        expect_count++;
      end
    end
    expect_status = case_status[0][31:0];
  endfunction

  // Allow no further coefficient word
  function automatic void expect_nothing();
    expect_count = accept_count;
  endfunction

  function automatic logic [63:0] sector_word(int w);
    logic [63:0] word;
    for (int p = 0; p < 8; p++) word[8*p +: 8] = case_pairs[8*w + p][7:0];
    return word;
  endfunction

  // Forget words that were written too close to a core reset
  function automatic void forget_recent_words(longint margin);
    for (int w = 0; w < NWORDS; w++) begin
      if (word_ready_cycle[w] > cycle - margin) word_ready_cycle[w] = -1;
    end
  endfunction

  function automatic bit word_settled(int w);
    return word_ready_cycle[w] >= 0 && word_ready_cycle[w] + 16 <= cycle;
  endfunction

  // Check the coefficient port
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      core_reset_edges++;
      core_quiet_edges = 0;
    end else begin
      core_reset_edges = 0;
      core_quiet_edges++;
    end

    if (first_pair_armed && smp_valid) begin
      first_pair_cycle = cycle;
      first_pair_armed = 0;
    end

    if (checking && core_reset_edges >= 5 && coef_valid) fail("coef_valid high during core reset");

    // Check a waiting word
    if (checking && held_valid && core_quiet_edges > 8) begin
      if (!coef_valid) fail($sformatf("coef_valid fell while word %02x waited for ready", held_index));
      else if (coef_index != held_index || coef_value != held_value)
        fail($sformatf("waiting word %02x:%04x changed to %02x:%04x", held_index, held_value, coef_index, coef_value));
    end

    // Check an accepted word
    if (checking && coef_valid && coef_ready) begin
      if (accept_count >= expect_count) begin
        fail($sformatf("extra coefficient word %02x:%04x after %0d words", coef_index, coef_value, accept_count));
      end else if (coef_index != expect_index[accept_count] || coef_value != expect_value[accept_count]) begin
        fail($sformatf("coefficient word %0d is %02x:%04x, expected %02x:%04x", accept_count,
                       coef_index, coef_value, expect_index[accept_count], expect_value[accept_count]));
      end
      accept_count++;
      last_accept_cycle = cycle;
    end

    held_valid = coef_valid && !coef_ready && core_reset_edges == 0;
    held_index = coef_index;
    held_value = coef_value;

    // Drive ready for the next edge
    case (ready_mode)
      READY_HIGH: coef_ready <= 1'b1;
      READY_LOW: coef_ready <= 1'b0;
      READY_TRICKLE: coef_ready <= (cycle % 64) == 0;
      default: begin
        if (ready_hold > 0) begin
          ready_hold--;
          coef_ready <= 1'b0;
        end else if (coef_valid && $urandom_range(15) == 0) begin
          ready_hold = $urandom_range(600, 100);
          coef_ready <= 1'b0;
        end else begin
          coef_ready <= 1'($urandom_range(1));
        end
      end
    endcase
  end

  // Sample handshakes and check the slave
  always @(posedge axi_clk) begin
    axi_cycle <= axi_cycle + 1;

    seen_reset = !axi_aresetn;
    seen_address_read = s_axi_arvalid && s_axi_arready;
    seen_read_valid = s_axi_rvalid;
    seen_read = s_axi_rvalid && s_axi_rready;
    seen_read_data = s_axi_rdata;
    seen_read_response = s_axi_rresp;
    seen_address_write = s_axi_awvalid && s_axi_awready;
    seen_data_write = s_axi_wvalid && s_axi_wready;
    seen_write = s_axi_bvalid && s_axi_bready;
    seen_write_response = s_axi_bresp;

    if (!axi_aresetn) begin
      axi_reset_edges++;
      read_outstanding = 0;
      address_writes = 0;
      data_writes = 0;
      write_responses = 0;
      read_held = 0;
      write_held = 0;
    end else begin
      axi_reset_edges = 0;
    end

    // Check ports closed in reset
    if (checking && axi_reset_edges >= 5) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        fail("AXI ready high during AXI reset");
      if (s_axi_bvalid || s_axi_rvalid)
        fail("AXI response valid during AXI reset");
    end

    if (checking && axi_aresetn) begin
      // Check held responses
      if (read_held) begin
        if (!s_axi_rvalid) fail("RVALID fell before RREADY");
        else if ({s_axi_rresp, s_axi_rdata} != read_held_payload) fail("read data changed before RREADY");
      end
      if (write_held) begin
        if (!s_axi_bvalid) fail("BVALID fell before BREADY");
        else if (s_axi_bresp != write_held_response) fail("write response changed before BREADY");
      end

      // Match responses to requests
      if (s_axi_arvalid && s_axi_arready) read_outstanding++;
      if (s_axi_rvalid && read_outstanding == 0) fail("RVALID with no read outstanding");
      if (s_axi_rvalid && s_axi_rready) read_outstanding--;
      if (s_axi_awvalid && s_axi_awready) address_writes++;
      if (s_axi_wvalid && s_axi_wready) data_writes++;
      if (s_axi_bvalid && write_responses >= address_writes) fail("BVALID before the write address");
      if (s_axi_bvalid && write_responses >= data_writes) fail("BVALID before the write data");
      if (s_axi_bvalid && s_axi_bready) write_responses++;

      read_held = s_axi_rvalid && !s_axi_rready;
      read_held_payload = {s_axi_rresp, s_axi_rdata};
      write_held = s_axi_bvalid && !s_axi_bready;
      write_held_response = s_axi_bresp;
    end
  end

  function automatic bit pick_ready();
    return 1'($urandom_range(99) < ready_percent);
  endfunction

  // Drop every master signal when the AXI domain is reset
  function automatic void drop_master();
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
  endfunction

  task automatic next_axi_edge();
    @(posedge axi_clk);
    #(drive_delay);
  endtask

  task automatic next_clk_edge();
    @(posedge clk);
    #(drive_delay);
  endtask

  // Serve queued reads
  initial begin
    logic [13:0] address;
    bit immediately;
    int slot;
    int waited;
    forever begin
      wait (read_issued != read_served);
      address = read_queue_address.pop_front();
      immediately = read_queue_immediately.pop_front();
      slot = read_served % SLOTS;
      read_aborted[slot] = 0;
      read_data[slot] = 0;
      read_response[slot] = 0;
      read_latency[slot] = -1;

      // Present the address
      if (!immediately) next_axi_edge();
      s_axi_araddr = address;
      s_axi_arvalid = 1;
      waited = 0;
      forever begin
        next_axi_edge();
        if (seen_reset) begin
          drop_master();
          read_aborted[slot] = 1;
          break;
        end
        if (seen_address_read) break;
        waited++;
        if (waited == 2000) fail($sformatf("ARREADY missing for address %04x", address));
      end

      // Take the data with a random RREADY
      if (!read_aborted[slot]) begin
        s_axi_arvalid = 0;
        read_handshake_cycle = axi_cycle;
        read_address_ticket = read_served;
        s_axi_rready = pick_ready();
        waited = 0;
        forever begin
          next_axi_edge();
          if (seen_reset) begin
            drop_master();
            read_aborted[slot] = 1;
            break;
          end
          if (seen_read_valid && read_latency[slot] < 0) read_latency[slot] = int'(axi_cycle - read_handshake_cycle);
          if (seen_read) break;
          s_axi_rready = pick_ready();
          waited++;
          if (waited == 2000) begin
            fail($sformatf("RVALID missing for address %04x", address));
            read_aborted[slot] = 1;
            break;
          end
        end
        s_axi_rready = 0;
        read_data[slot] = seen_read_data;
        read_response[slot] = seen_read_response;
      end
      read_served++;
    end
  end

  // Queue a read
  function automatic int push_read(logic [13:0] address, bit immediately);
    read_queue_address.push_back(address);
    read_queue_immediately.push_back(immediately);
    read_issued++;
    return read_issued - 1;
  endfunction

  task automatic wait_read(int ticket);
    wait (read_served > ticket);
  endtask

  task automatic axi_read(logic [13:0] address, output logic [31:0] data, output logic [1:0] response);
    int ticket;
    ticket = push_read(address, 0);
    wait (read_served > ticket);
    data = read_data[ticket % SLOTS];
    response = read_response[ticket % SLOTS];
    if (read_aborted[ticket % SLOTS]) fail($sformatf("read of %04x lost to AXI reset", address));
  endtask

  // Read a register and expect OKAY
  task automatic read_register(logic [13:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != OKAY) fail($sformatf("read of register %04x answered %0d", address, response));
  endtask

  task automatic expect_register(logic [13:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %04x reads %08x, expected %08x under mask %08x", address, data, expected, mask));
  endtask

  // Serve queued writes, address and data in random order
  initial begin
    logic [13:0] address;
    logic [31:0] data;
    int slot;
    int address_delay;
    int data_delay;
    bit address_done;
    bit data_done;
    int waited;
    forever begin
      wait (write_issued != write_served);
      address = write_queue_address.pop_front();
      data = write_queue_data.pop_front();
      slot = write_served % SLOTS;
      write_aborted[slot] = 0;
      write_response[slot] = 0;
      address_delay = write_together ? 0 : $urandom_range(2);
      data_delay = write_together ? 0 : $urandom_range(2);
      address_done = 0;
      data_done = 0;
      waited = 0;

      // Present address and data
      next_axi_edge();
      forever begin
        if (seen_reset) begin
          drop_master();
          write_aborted[slot] = 1;
          break;
        end
        if (s_axi_awvalid && seen_address_write) begin
          address_done = 1;
          s_axi_awvalid = 0;
        end
        if (s_axi_wvalid && seen_data_write) begin
          data_done = 1;
          s_axi_wvalid = 0;
        end
        if (address_done && data_done) break;
        if (!address_done && !s_axi_awvalid && waited >= address_delay) begin
          s_axi_awaddr = address;
          s_axi_awvalid = 1;
        end
        if (!data_done && !s_axi_wvalid && waited >= data_delay) begin
          s_axi_wdata = data;
          s_axi_wstrb = 4'hF;
          s_axi_wvalid = 1;
        end
        waited++;
        if (waited == 2000) fail($sformatf("write of %04x not accepted", address));
        next_axi_edge();
      end
      write_handshake_cycle = axi_cycle;

      // Take the response
      if (!write_aborted[slot]) begin
        s_axi_bready = pick_ready();
        waited = 0;
        forever begin
          next_axi_edge();
          if (seen_reset) begin
            drop_master();
            write_aborted[slot] = 1;
            break;
          end
          if (seen_write) break;
          s_axi_bready = pick_ready();
          waited++;
          if (waited == 2000) begin
            fail($sformatf("BVALID missing for write of %04x", address));
            break;
          end
        end
        s_axi_bready = 0;
        write_response[slot] = seen_write_response;
      end
      write_served++;
    end
  end

  function automatic int push_write(logic [13:0] address, logic [31:0] data);
    write_queue_address.push_back(address);
    write_queue_data.push_back(data);
    write_issued++;
    return write_issued - 1;
  endfunction

  function automatic void judge_write(int ticket, logic [13:0] address, logic [1:0] expected);
    if (write_aborted[ticket % SLOTS]) fail($sformatf("write of %04x lost to AXI reset", address));
    else if (write_response[ticket % SLOTS] != expected)
      fail($sformatf("write of %04x answered %0d, expected %0d", address, write_response[ticket % SLOTS], expected));
  endfunction

  task automatic axi_write(logic [13:0] address, logic [31:0] data, logic [1:0] expected);
    int ticket;
    ticket = push_write(address, data);
    wait (write_served > ticket);
    judge_write(ticket, address, expected);
  endtask

  // Compare a buffer read with the sector
  task automatic check_buffer_read(int w, bit upper);
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] expected;
    expected = buffer_word[w][32*upper +: 32];
    axi_read(ADDR_BUFFER + 14'(8*w + 4*upper), data, response);
    if (response != OKAY) fail($sformatf("buffer word %0d half %0d answered %0d", w, upper, response));
    else if (data != expected) fail($sformatf("buffer word %0d half %0d reads %08x, expected %08x", w, upper, data, expected));
  endtask

  // Check a refused read
  function automatic void judge_refused(int ticket, logic [13:0] address, string when);
    int slot;
    slot = ticket % SLOTS;
    if (read_aborted[slot]) fail($sformatf("read of %04x %s lost to AXI reset", address, when));
    else if (read_response[slot] != SLVERR || read_data[slot] != 0)
      fail($sformatf("read of %04x %s answered %0d with %08x, expected SLVERR and zero", address, when,
                     read_response[slot], read_data[slot]));
    else if (read_latency[slot] > PROMPT_CYCLES)
      fail($sformatf("refused read of %04x %s took %0d AXI cycles", address, when, read_latency[slot]));
  endfunction

  task automatic check_read_refused(logic [13:0] address, string when);
    int ticket;
    ticket = push_read(address, 0);
    wait (read_served > ticket);
    judge_refused(ticket, address, when);
  endtask

  task automatic check_store_open(logic [13:0] address, string when);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != OKAY) fail($sformatf("store read %04x %s answered %0d, expected OKAY", address, when, response));
  endtask

  // Read both stores and compare every defined word with the case
  task automatic check_stores(string when);
    logic [13:0] address;
    logic [31:0] data;
    logic [1:0] response;
    logic [32:0] expected;
    int checked [0:1];
    string store;
    note($sformatf("reading both stores %s", when));
    for (int factor_store = 0; factor_store < 2; factor_store++) begin
      store = factor_store ? "factor" : "matrix";
      checked[factor_store] = 0;
      for (int a = 0; a < STORE_WORDS; a++) begin
        address = (factor_store ? ADDR_FACTOR : ADDR_MATRIX) + 14'(4 * a);
        expected = factor_store ? case_factor[a] : case_matrix[a];
        axi_read(address, data, response);
        if (response != OKAY) begin
          fail($sformatf("%s store word %0d at %04x %s answered %0d, expected OKAY", store, a, address, when, response));
        end else if (expected[32]) begin
          if (data != expected[31:0])
            fail($sformatf("%s store word %0d at %04x %s reads %08x, expected %08x", store, a, address, when,
                           data, expected[31:0]));
          checked[factor_store]++;
        end
      end
    end
    note($sformatf("%0d store words of %s checked %s (%0d matrix, %0d factor)", checked[0] + checked[1], case_name,
                   when, checked[0], checked[1]));
    if (checked[0] == 0) fail($sformatf("no defined matrix store word for %s", case_name));
  endtask

  // Send queued sectors
  initial begin
    int gap_index;
    forever begin
      wait (sector_requests != sector_completions);
      gap_index = 0;
      for (int w = 0; w < NWORDS; w++) word_ready_cycle[w] = -1;
      words_sent = 0;
      capture_live = 1;
      note($sformatf("sending sector %s with %0d gaps", case_name, gap_plan.size() / 2));

      for (int c = 0; c < SECTOR_CYCLES; c++) begin
        // Insert a servo wedge
        while (gap_index < gap_plan.size() && gap_plan[gap_index] == c) begin
          for (int idle = 0; idle < gap_plan[gap_index + 1]; idle++) begin
            next_clk_edge();
            smp_valid = 0;
            smp_sample = 28'($urandom);
            smp_decision = 4'($urandom);
          end
          gap_index += 2;
        end

        // Drive four pairs
        next_clk_edge();
        smp_valid = 1;
        for (int i = 0; i < 4; i++) begin
          smp_sample[7*i +: 7] = case_pairs[4*c + i][6:0];
          smp_decision[i] = case_pairs[4*c + i][7];
        end
        if (c % 2 == 1 && capture_live) begin
          buffer_word[c / 2] = sector_word(c / 2);
          word_ready_cycle[c / 2] = cycle;
          words_sent = c / 2 + 1;
        end
        if (c % 512 == 511) note($sformatf("%0d pairs sent", 4 * (c + 1)));
      end

      // Drive pairs past the sector
      for (int t = 0; t < tail_cycles; t++) begin
        next_clk_edge();
        smp_valid = 1'($urandom_range(1));
        smp_sample = 28'($urandom);
        smp_decision = 4'($urandom);
      end
      next_clk_edge();
      smp_valid = 0;
      sending = 0;
      sector_completions++;
    end
  end

  function automatic void start_sector();
    sending = 1;
    words_sent = 0;
    sector_requests++;
  endfunction

  task automatic send_sector();
    start_sector();
    wait (sector_completions == sector_requests);
  endtask

  // Drive random pairs while no capture is armed
  task automatic send_noise(int cycles);
    for (int t = 0; t < cycles; t++) begin
      next_clk_edge();
      smp_valid = 1'($urandom_range(1));
      smp_sample = 28'($urandom);
      smp_decision = 4'($urandom);
    end
    next_clk_edge();
    smp_valid = 0;
  endtask

  // Read settled buffer words until told to stop
  task automatic read_buffer_until_stopped();
    int w;
    reads_checked = 0;
    while (!reader_stop) begin
      // Prefer words the capture has just written
      if (words_sent > 0 && words_sent < NWORDS) w = words_sent - 1 - $urandom_range(23);
      else w = $urandom_range(NWORDS - 1);
      if (w >= 0 && word_settled(w)) begin
        check_buffer_read(w, 1'($urandom_range(1)));
        reads_checked++;
      end else begin
        next_axi_edge();
      end
    end
  endtask

  // Configure and start
  task automatic start_adaptation(logic [1:0] config_bits);
    logic [31:0] status;
    int polls;
    axi_write(ADDR_CONFIG, {30'b0, config_bits}, OKAY);
    expect_case(config_bits);
    first_pair_cycle = -1;
    last_accept_cycle = -1;
    last_phase = 1;
    phases_seen = 0;
    first_pair_armed = 1;
    axi_write(ADDR_CONTROL, 32'h1, OKAY);

    // Wait for BUSY
    polls = 0;
    forever begin
      read_register(ADDR_STATUS, status);
      if (status & STATUS_BUSY) break;
      polls++;
      if (polls == 50) begin
        fail("STATUS.BUSY did not rise after START");
        break;
      end
    end
    if (status[6:4] != 3'd1) fail($sformatf("PHASE is %0d after START, expected 1", status[6:4]));
    if (status & STATUS_DONE) fail("STATUS.DONE still set after START");
    note($sformatf("adaptation of %s started, CONFIG %0d, %0d words expected", case_name, config_bits, expect_count));
  endtask

  // Check a STATUS read while busy
  function automatic void check_running_status(logic [31:0] status);
    int phase;
    phase = int'(status[6:4]);
    if (!(status & STATUS_BUSY)) return;
    if (status & STATUS_CORE_RESET) fail("STATUS.CORE_RESET set during an adaptation");
    if (phase < 1 || phase > 5) fail($sformatf("PHASE %0d while BUSY", phase));
    else if (phase < last_phase) fail($sformatf("PHASE went back from %0d to %0d", last_phase, phase));
    if (phase != last_phase) note($sformatf("phase %0d", phase));
    last_phase = phase;
    phases_seen[phase] = 1;
  endfunction

  // Wait for DONE by interrupt or by polling STATUS
  task automatic wait_done(int limit_cycles);
    logic [31:0] status;
    longint begin_cycle;
    longint idle_since;
    begin_cycle = axi_cycle;
    idle_since = -1;
    forever begin
      if (irq_enabled && irq) break;
      read_register(ADDR_STATUS, status);
      check_running_status(status);
      if (status & STATUS_DONE) break;
      if (status & STATUS_BUSY) begin
        idle_since = -1;
      end else if (idle_since < 0) begin
        idle_since = axi_cycle;
      end else if (axi_cycle - idle_since > 64) begin
        fail("BUSY fell without DONE");
        return;
      end
      if (axi_cycle - begin_cycle > limit_cycles) begin
        fail("adaptation did not finish");
        return;
      end
      repeat (8) next_axi_edge();
    end
  endtask

  // Check the finished adaptation
  task automatic check_done(output logic [31:0] adapt_cycles, output logic [31:0] stall_cycles);
    logic [31:0] status;
    longint measured;

    // Let words drain from outside register slices
    if (expect_count - accept_count > port_slack)
      fail($sformatf("DONE with %0d of %0d coefficient words delivered", accept_count, expect_count));
    for (int waited = 0; waited < 4000 && accept_count < expect_count; waited++) next_clk_edge();

    // Check irq against the enable
    repeat (8) next_axi_edge();
    if (irq_enabled && !irq) fail("irq low after DONE with IRQ_ENABLE set");
    if (!irq_enabled && irq) fail("irq high with IRQ_ENABLE clear");

    read_register(ADDR_STATUS, status);
    if (status & STATUS_BUSY) fail("STATUS.BUSY set after DONE");
    if (!(status & STATUS_DONE)) fail("STATUS.DONE clear at the end");
    if (status[6:4] != 0) fail($sformatf("PHASE %0d after DONE", status[6:4]));
    if ((status & STATUS_ERRORS) != expect_status)
      fail($sformatf("STATUS error bits %08x, expected %08x", status & STATUS_ERRORS, expect_status));
    expect_register(ADDR_IRQ_STATUS, 32'h1, 32'hFFFFFFFF);

    if (accept_count != expect_count)
      fail($sformatf("%0d of %0d coefficient words delivered", accept_count, expect_count));

    // Check the phases passed through
    if (!expect_status[3] && phases_seen[4:2] != 3'b111)
      fail($sformatf("phases 2 to 4 not all seen, %b", phases_seen[4:2]));
    if (expect_status[3] && phases_seen[4:3] != 0)
      fail($sformatf("phase 3 or 4 seen after a failed solve, %b", phases_seen[4:3]));
    else
      note($sformatf("%0d coefficient words of %s match", accept_count, case_name));

    read_register(ADDR_ADAPT_CYCLES, adapt_cycles);
    read_register(ADDR_STALL_CYCLES, stall_cycles);
    measured = last_accept_cycle - first_pair_cycle;
    if (expect_count > 0) begin
      if (first_pair_cycle < 0 || last_accept_cycle < 0) fail("adaptation cycles not measured");
      else if (adapt_cycles > measured + adapt_slack || adapt_cycles + adapt_slack < measured)
        fail($sformatf("ADAPT_CYCLES %0d, measured %0d", adapt_cycles, measured));
    end
    if (stall_cycles > adapt_cycles) fail($sformatf("STALL_CYCLES %0d over ADAPT_CYCLES %0d", stall_cycles, adapt_cycles));
    if (expect_count > 0)
      note($sformatf("done: ADAPT_CYCLES %0d (measured %0d), STALL_CYCLES %0d, STATUS %08x",
                     adapt_cycles, measured, stall_cycles, status));
    else
      note($sformatf("done without words: ADAPT_CYCLES %0d, STALL_CYCLES %0d, STATUS %08x",
                     adapt_cycles, stall_cycles, status));
  endtask

  // Clear the interrupt
  task automatic clear_interrupt();
    axi_write(ADDR_IRQ_STATUS, 32'h0, OKAY);
    expect_register(ADDR_IRQ_STATUS, 32'h1, 32'h1);
    if (irq_enabled && !irq) fail("irq fell after IRQ_STATUS write of zero");
    axi_write(ADDR_IRQ_STATUS, 32'h1, OKAY);
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFFFFFF);
    repeat (4) next_axi_edge();
    if (irq) fail("irq still high after IRQ_STATUS cleared");
  endtask

  task automatic enable_interrupt(bit enable);
    axi_write(ADDR_IRQ_ENABLE, {31'b0, enable}, OKAY);
    irq_enabled = enable;
  endtask

  // Run queued adaptations
  string adaptation_case = "";
  logic [1:0] adaptation_config = 2'b11;
  int adaptation_requests = 0;
  int adaptation_served = 0;
  logic [31:0] adaptation_cycles = 0;
  logic [31:0] adaptation_stalls = 0;

  initial begin
    forever begin
      wait (adaptation_requests != adaptation_served);
      load_case(adaptation_case);
      start_adaptation(adaptation_config);
      send_sector();
      wait_done(40000);
      check_done(adaptation_cycles, adaptation_stalls);
      if (irq_enabled) clear_interrupt();
      adaptation_served++;
    end
  end

  task automatic adaptation(string name, logic [1:0] config_bits, output logic [31:0] adapt_cycles,
                            output logic [31:0] stall_cycles);
    adaptation_case = name;
    adaptation_config = config_bits;
    adaptation_requests++;
    wait (adaptation_served == adaptation_requests);
    adapt_cycles = adaptation_cycles;
    stall_cycles = adaptation_stalls;
  endtask

endmodule
