// Capture, buffer and coefficient port testbench

module tb_control;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst = 1'b1;
  logic        axi_rst = 1'b0;

  logic        smp_valid = 1'b0;
  logic [27:0] smp_sample = '0;
  logic [3:0]  smp_decision = '0;
  logic        cap_arm = 1'b0;
  logic        cap_wr_valid;
  logic [9:0]  cap_wr_word;
  logic [63:0] cap_wr_data;
  logic        cap_first;
  logic        cap_done;

  logic        pass_go = 1'b0;
  logic        pass_sel = 1'b0;
  logic        stall_q;
  logic        op_valid;
  logic        op_last;
  logic [15:0] op_pairs;
  logic        pass_busy;

  logic        host_req = 1'b0;
  logic [13:0] host_addr = '0;
  logic        stores_free = 1'b1;
  logic        host_ack;
  logic [31:0] host_data;
  logic        host_err;
  logic        st_req;
  logic        st_sel;
  logic [7:0]  st_addr;
  logic        st_valid = 1'b0;
  logic [31:0] st_data = '0;

  logic        cw_valid = 1'b0;
  logic [7:0]  cw_index = '0;
  logic [15:0] cw_value = '0;
  logic        cw_ready;
  logic        coef_valid;
  logic [7:0]  coef_index;
  logic [15:0] coef_value;
  logic        coef_ready = 1'b0;
  logic        coef_empty;
  logic        coef_accept;

  int errors = 0;
  longint cycle = 0;

  // Clocks, axi_clk rising with every other clk edge
  always begin
    #0.5;
    clk = 1'b1;
    axi_clk = 1'b1;
    #0.5;
    clk = 1'b0;
    #0.5;
    clk = 1'b1;
    axi_clk = 1'b0;
    #0.5;
    clk = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  tpa_capture u_capture (
    .clk(clk),
    .rst(rst),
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
    .rst(rst),
    .scan_en(1'b0),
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

  tpa_coef_port u_coef_port (
    .clk(clk),
    .rst(rst),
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

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Sector under test and the stream that the pass must deliver
  logic [7:0] sector [8192];
  logic [7:0] previous_sector [8192];
  int  stream_position;
  bit  stream_last_seen;
  int  stall_count;
  int  pass_reads;

  // Check the operand stream in every unstalled cycle
  logic        previous_stall = 1'b0;
  logic [15:0] previous_pairs;
  logic        previous_valid;

  always @(posedge clk) begin
    if (!rst) begin
      if (previous_stall && (op_pairs != previous_pairs || op_valid != previous_valid)) begin
        fail($sformatf("operands moved during a stall (%h -> %h)", previous_pairs, op_pairs));
      end

      if (stall_q) begin
        stall_count++;
      end

      if (op_valid && !stall_q) begin
        if (stream_position > 8190) begin
          fail("operand beyond the end of the sector");
        end else begin
          if (op_pairs[7:0] !== sector[stream_position] || op_pairs[15:8] !== sector[stream_position + 1]) begin
            fail($sformatf("position %0d: got %h %h, expected %h %h", stream_position, op_pairs[7:0], op_pairs[15:8],
                           sector[stream_position], sector[stream_position + 1]));
          end
          if (op_last != (stream_position == 8190)) begin
            fail($sformatf("op_last %0d at position %0d", op_last, stream_position));
          end
          if (op_last) begin
            stream_last_seen = 1'b1;
          end
          stream_position += 2;
        end
      end
    end

    previous_stall <= stall_q && !rst;
    previous_pairs <= op_pairs;
    previous_valid <= op_valid;
  end

  // Record the cycles of capture writes and pass reads
  longint write_cycle [1024];
  longint read_cycle [1024];
  int     words_seen;

  always @(posedge clk) begin
    if (!rst && cap_wr_valid) begin
      write_cycle[cap_wr_word] = cycle;
      words_seen = int'(cap_wr_word) + 1;
      if (cap_wr_data !== {sector[8 * cap_wr_word + 7], sector[8 * cap_wr_word + 6], sector[8 * cap_wr_word + 5],
                           sector[8 * cap_wr_word + 4], sector[8 * cap_wr_word + 3], sector[8 * cap_wr_word + 2],
                           sector[8 * cap_wr_word + 1], sector[8 * cap_wr_word]}) begin
        fail($sformatf("capture word %0d holds %h", cap_wr_word, cap_wr_data));
      end
    end
    if (!rst && u_buffer.pass_grant) begin
      read_cycle[u_buffer.slot[11:2]] = cycle;
      pass_reads++;
    end
  end

  // Record the first cycles of a sector
  longint port_cycle;
  longint first_cycle;
  longint operand_cycle [8];
  bit     port_seen;

  always @(posedge clk) begin
    if (!rst && cap_arm && smp_valid && !port_seen) begin
      port_cycle = cycle;
      port_seen = 1'b1;
    end
    if (!rst && cap_first) begin
      first_cycle = cycle;
    end
    if (!rst && op_valid && !stall_q && stream_position < 16) begin
      operand_cycle[stream_position / 2] = cycle;
    end
  end

  // Host side, a model of the AXI domain's request flop
  typedef struct {
    logic [13:0] address;
    logic [31:0] data;
    logic        error;
  } host_read_t;

  host_read_t host_queue [$];
  host_read_t host_done [$];
  host_read_t host_current;
  bit         host_busy = 1'b0;
  bit         host_hold = 1'b0;
  int         host_spacing = 0;
  int         host_collisions;

  always @(posedge axi_clk) begin
    if (axi_rst) begin
      host_req <= 1'b0;
      host_busy = 1'b0;
    end else if (host_busy) begin
      if (host_ack && !host_hold) begin
        host_current.data = host_data;
        host_current.error = host_err;
        host_done.push_back(host_current);
        host_req <= 1'b0;
        host_busy = 1'b0;
        host_spacing = $urandom % 4;
      end
    end else if (host_spacing != 0) begin
      host_spacing--;
    end else if (host_queue.size() != 0 && !host_ack) begin
      host_current = host_queue.pop_front();
      host_addr <= host_current.address;
      host_req <= 1'b1;
      host_busy = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst && u_buffer.host_pending && !u_buffer.host_grant) begin
      host_collisions++;
    end
  end

  // Sort refused pass reads by cause
  int refused_unwritten;
  int refused_capture;
  int refused_host;

  always @(posedge clk) begin
    if (!rst && u_buffer.read_request && !u_buffer.pass_grant) begin
      if (!u_buffer.word_ready) begin
        refused_unwritten++;
      end else if (cap_wr_valid && cap_wr_word[1:0] == u_buffer.pass_bank) begin
        refused_capture++;
      end else begin
        refused_host++;
      end
    end
  end

  // Count coefficient transfers and accept pulses
  int coef_transfers;
  int coef_accepts;

  always @(posedge clk) begin
    if (!rst && coef_valid && coef_ready) begin
      coef_transfers++;
    end
    if (!rst && coef_accept) begin
      coef_accepts++;
    end
  end

  // Store model, answering two cycles after the request
  logic [2:0] store_delay = '0;
  logic [8:0] store_key;

  always @(posedge clk) begin
    st_valid <= 1'b0;
    if (st_req) begin
      store_delay <= 3'd2;
      store_key <= {st_sel, st_addr};
    end else if (store_delay != 0) begin
      store_delay <= store_delay - 3'd1;
      if (store_delay == 3'd1) begin
        st_valid <= 1'b1;
        st_data <= {23'h5a5a5a, store_key};
      end
    end
  end

  function automatic logic [31:0] buffer_half(int word, bit high);
    logic [63:0] value;
    for (int p = 0; p < 8; p++) begin
      value[8 * p +: 8] = sector[8 * word + p];
    end
    return high ? value[63:32] : value[31:0];
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Pulse the AXI reset as a flop of the AXI domain would
  task automatic axi_reset(int axi_cycles);
    @(negedge clk);
    while (!axi_clk) begin
      @(negedge clk);
    end
    axi_rst = 1'b1;
    repeat (2 * axi_cycles) @(negedge clk);
    axi_rst = 1'b0;
  endtask

  task automatic new_sector();
    for (int k = 0; k < 8192; k++) begin
      previous_sector[k] = sector[k];
      sector[k] = 8'($urandom);
    end
  endtask

  task automatic reset_counts();
    stream_position = 0;
    stream_last_seen = 1'b0;
    stall_count = 0;
    pass_reads = 0;
    refused_unwritten = 0;
    refused_capture = 0;
    refused_host = 0;
    host_collisions = 0;
    words_seen = 0;
    port_seen = 1'b0;
  endtask

  // Print the first cycles counted from the write of word 0
  task automatic print_schedule();
    $display("  first pair on the port in cycle %0d, cap_first in cycle %0d", port_cycle - write_cycle[0],
             first_cycle - write_cycle[0]);
    $display("  cycle  write  read  operands");
    for (longint c = 0; c < 10; c++) begin
      string write_text;
      string read_text;
      string operand_text;
      write_text = "-";
      read_text = "-";
      operand_text = "-";
      for (int w = 0; w < 8; w++) begin
        if (write_cycle[w] - write_cycle[0] == c) begin
          write_text = $sformatf("w%0d", w);
        end
        if (read_cycle[w] - write_cycle[0] == c) begin
          read_text = $sformatf("w%0d", w);
        end
      end
      for (int m = 0; m < 8; m++) begin
        if (operand_cycle[m] - write_cycle[0] == c) begin
          operand_text = $sformatf("%0d,%0d", 2 * m, 2 * m + 1);
        end
      end
      $display("  %5d  %5s  %4s  %s", c, write_text, read_text, operand_text);
    end
  endtask

  // Drive one sector, with a gap chance in percent and a servo wedge period
  task automatic drive_sector(int gap_percent, int wedge_period, bit host_traffic);
    int valid_cycles;
    bit wedge_done;
    valid_cycles = 0;
    wedge_done = 1'b0;

    @(negedge clk);
    cap_arm = 1'b1;
    pass_go = 1'b1;
    pass_sel = 1'b0;

    while (valid_cycles < 2048 + 40) begin
      bit gap;
      gap = ($urandom % 100) < gap_percent;
      if (wedge_period != 0 && valid_cycles % wedge_period == 40 && !wedge_done) begin
        smp_valid = 1'b0;
        repeat (100 + $urandom % 500) @(negedge clk);
        wedge_done = 1'b1;
      end
      if (valid_cycles % wedge_period != 40) begin
        wedge_done = 1'b0;
      end
      if (gap && valid_cycles != 0) begin
        smp_valid = 1'b0;
      end else begin
        smp_valid = 1'b1;
        for (int i = 0; i < 4; i++) begin
          logic [7:0] pair;
          pair = valid_cycles < 2048 ? sector[4 * valid_cycles + i] : 8'($urandom);
          smp_sample[7 * i +: 7] = pair[6:0];
          smp_decision[i] = pair[7];
        end
        valid_cycles++;
      end

      if (host_traffic && host_queue.size() < 2 && words_seen > 1) begin
        host_read_t request;
        int word;
        word = $urandom % (words_seen - 1);
        request.address = 14'h2000 + 14'(8 * word) + ($urandom % 2 == 1 ? 14'd4 : 14'd0);
        request.data = '0;
        request.error = 1'b0;
        host_queue.push_back(request);
      end

      @(negedge clk);
      pass_go = 1'b0;
    end

    smp_valid = 1'b0;
    cap_arm = 1'b0;
  endtask

  task automatic wait_pass();
    int guard;
    guard = 0;
    while (!stream_last_seen && guard < 40000) begin
      @(posedge clk);
      guard++;
    end
    if (!stream_last_seen) begin
      fail("pass did not finish");
    end
    wait_cycles(8);
    if (stream_position != 8192) begin
      fail($sformatf("pass delivered %0d positions", stream_position));
    end
  endtask

  task automatic report_stalls();
    $display("  %0d positions, %0d stalled cycles (refused reads: %0d unwritten, %0d capture bank, %0d host bank)",
             stream_position, stall_count, refused_unwritten, refused_capture, refused_host);
  endtask

  task automatic drain_host();
    int guard;
    guard = 0;
    while ((host_queue.size() != 0 || host_busy) && guard < 1000) begin
      @(posedge clk);
      guard++;
    end
    wait_cycles(4);
  endtask

  // Check every finished buffer read against the sector
  task automatic check_host_reads(string name);
    int count;
    count = 0;
    while (host_done.size() != 0) begin
      host_read_t done;
      int word;
      done = host_done.pop_front();
      word = int'(done.address[12:3]);
      if (done.error || done.data !== buffer_half(word, done.address[2])) begin
        fail($sformatf("%s: host read %h gave %h err %0d, expected %h", name, done.address, done.data, done.error,
                       buffer_half(word, done.address[2])));
      end
      count++;
    end
    $display("  %0d host buffer reads checked, %0d cycles lost to capture writes", count, host_collisions);
  endtask

  // Pass 2 over the sector in the buffer
  task automatic run_pass2(bit host_traffic, bit axi_phase);
    longint go_cycle;
    reset_counts();
    words_seen = 1024;
    @(negedge clk);
    while (axi_clk != axi_phase) begin
      @(negedge clk);
    end
    pass_go = 1'b1;
    pass_sel = 1'b1;
    @(posedge clk);
    go_cycle = cycle;
    @(negedge clk);
    pass_go = 1'b0;
    pass_sel = 1'b0;
    fork
      begin
        while (!stream_last_seen) begin
          @(negedge clk);
          if (host_traffic && host_queue.size() < 2) begin
            host_read_t request;
            request.address = 14'h2000 + 14'(8 * ($urandom % 1024)) + ($urandom % 2 == 1 ? 14'd4 : 14'd0);
            request.data = '0;
            request.error = 1'b0;
            host_queue.push_back(request);
          end
        end
      end
      wait_pass();
    join
    if (read_cycle[0] != go_cycle + 1) begin
      fail($sformatf("pass 2 read word 0 %0d cycles after pass_go", read_cycle[0] - go_cycle));
    end
  endtask

  // Coefficient port under random ready
  task automatic run_coef_port(int words);
    logic [23:0] sent [$];
    int received;
    int sent_count;
    int hold;
    logic        held_valid;
    logic [23:0] held_word;
    received = 0;
    sent_count = 0;
    coef_transfers = 0;
    coef_accepts = 0;
    hold = 0;
    held_valid = 1'b0;
    held_word = '0;

    for (int k = 0; k < words; k++) begin
      sent.push_back({8'($urandom), 16'($urandom)});
    end

    fork
      begin
        int k;
        k = 0;
        while (k < words) begin
          @(negedge clk);
          if (!cw_valid || cw_ready) begin
            cw_valid = ($urandom % 4) != 0;
            {cw_index, cw_value} = sent[k];
          end
          @(posedge clk);
          if (cw_valid && cw_ready) begin
            k++;
            sent_count++;
          end
        end
        @(negedge clk);
        cw_valid = 1'b0;
      end
      begin
        while (received < words) begin
          @(negedge clk);
          if (hold != 0) begin
            hold--;
          end else begin
            case ($urandom % 5)
              0: begin
                coef_ready = 1'b0;
                hold = 10 + $urandom % 30;
              end
              1, 2: coef_ready = 1'b0;
              default: coef_ready = 1'b1;
            endcase
          end
          @(posedge clk);
          if (held_valid && (!coef_valid || {coef_index, coef_value} != held_word)) begin
            fail("coefficient word changed while not accepted");
          end
          if (coef_valid && coef_ready) begin
            if ({coef_index, coef_value} != sent[received]) begin
              fail($sformatf("coefficient %0d: got %h, expected %h", received, {coef_index, coef_value}, sent[received]));
            end
            received++;
          end
          held_valid = coef_valid && !coef_ready;
          held_word = {coef_index, coef_value};
        end
      end
    join

    @(negedge clk);
    coef_ready = 1'b0;
    wait_cycles(4);
    if (!coef_empty || coef_valid) begin
      fail("coefficient port not empty after the last word");
    end
    if (coef_accepts != words || coef_transfers != words) begin
      fail($sformatf("%0d transfers and %0d accept pulses for %0d words", coef_transfers, coef_accepts, words));
    end
    $display("  %0d words sent, %0d received in order, %0d accept pulses", sent_count, received, coef_accepts);
  endtask

  initial begin
    $display("control unit bench");

    for (int k = 0; k < 8192; k++) begin
      sector[k] = 8'($urandom);
    end
    reset_counts();

    // Reset with samples running, which must be ignored
    smp_valid = 1'b1;
    wait_cycles(6);
    @(negedge clk);
    rst = 1'b0;
    smp_valid = 1'b0;
    wait_cycles(2);
    if (coef_valid || cw_ready !== 1'b1 || stall_q || op_valid || host_ack) begin
      fail("outputs not idle after reset");
    end
    wait_cycles(4);

    $display("unstalled sector, pass 1");
    new_sector();
    reset_counts();
    drive_sector(0, 0, 1'b0);
    wait_pass();
    $display("  %0d positions, %0d stalled cycles, %0d reads", stream_position, stall_count, pass_reads);
    if (stall_count != 0) begin
      fail("stall in an unstalled sector");
    end
    if (!cap_done) begin
      fail("cap_done not set");
    end
    for (int w = 0; w < 1024; w++) begin
      if (write_cycle[w] - write_cycle[0] != 2 * w) begin
        fail($sformatf("word %0d written in cycle %0d", w, write_cycle[w] - write_cycle[0]));
      end
      if (read_cycle[w] - write_cycle[0] != 4 * w + 1) begin
        fail($sformatf("word %0d read in cycle %0d", w, read_cycle[w] - write_cycle[0]));
      end
    end
    $display("  word w written in cycle 2w and read in cycle 4w+1, last read in cycle %0d",
             read_cycle[1023] - write_cycle[0]);
    print_schedule();
    if (write_cycle[0] - port_cycle != 3 || first_cycle - port_cycle != 2 || operand_cycle[0] - write_cycle[0] != 3) begin
      fail("capture or pass latency differs from the schedule");
    end

    $display("unstalled pass 2");
    run_pass2(1'b0, 1'b0);
    report_stalls();
    if (stall_count != 0) begin
      fail("stall in pass 2 without host reads");
    end

    $display("sector with sample gaps and servo wedges, pass 1");
    new_sector();
    reset_counts();
    drive_sector(15, 256, 1'b0);
    wait_pass();
    report_stalls();
    if (refused_unwritten == 0 || refused_capture == 0) begin
      fail("gaps did not stall on an unwritten word and on a capture write");
    end

    $display("sector with host reads against capture writes, pass 1");
    new_sector();
    reset_counts();
    drive_sector(3, 0, 1'b1);
    wait_pass();
    drain_host();
    report_stalls();
    if (refused_host == 0 || refused_unwritten != 0) begin
      fail("host reads did not stall the pass");
    end
    if (host_collisions == 0) begin
      fail("no host read met a capture write");
    end
    check_host_reads("pass 1");

    // Host reads are granted only in cycles that begin on an axi_clk edge, so pass 2 meets them only when
    // it starts on that phase, and after one stall its reads move to the other phase for good
    for (int phase = 0; phase < 2; phase++) begin
      $display("pass 2 with host reads, pass_go in axi_clk phase %0d", phase);
      run_pass2(1'b1, phase[0]);
      drain_host();
      report_stalls();
      if (refused_host == 0 && phase == 0) begin
        fail("no stall with host reads in pass 2");
      end
      check_host_reads("pass 2");
    end

    $display("store and register windows");
    begin
      host_read_t request;
      host_read_t done;
      request.data = '0;
      request.error = 1'b0;

      stores_free = 1'b0;
      request.address = 14'h0804;
      host_queue.push_back(request);
      drain_host();
      done = host_done.pop_front();
      if (!done.error || done.data != 0) begin
        fail($sformatf("busy store read gave %h err %0d", done.data, done.error));
      end

      stores_free = 1'b1;
      request.address = 14'h0c08;
      host_queue.push_back(request);
      drain_host();
      done = host_done.pop_front();
      if (done.error || done.data != {23'h5a5a5a, 1'b1, 8'h02}) begin
        fail($sformatf("factor store read gave %h err %0d", done.data, done.error));
      end

      request.address = 14'h0bfc;
      host_queue.push_back(request);
      drain_host();
      done = host_done.pop_front();
      if (done.error || done.data != {23'h5a5a5a, 1'b0, 8'hff}) begin
        fail($sformatf("matrix store read gave %h err %0d", done.data, done.error));
      end

      request.address = 14'h0010;
      host_queue.push_back(request);
      drain_host();
      done = host_done.pop_front();
      if (done.error || done.data != 0) begin
        fail($sformatf("register window read gave %h err %0d", done.data, done.error));
      end
      $display("  store reads refused while busy, forwarded while free");
    end

    $display("AXI reset in mid-read");
    begin
      host_read_t request;
      host_read_t done;
      int guard;
      request.data = '0;
      request.error = 1'b0;

      // Reset while the acknowledge is held
      host_hold = 1'b1;
      request.address = 14'h2000 + 14'(8 * 77);
      host_queue.push_back(request);
      guard = 0;
      while (!host_ack && guard < 100) begin
        @(negedge clk);
        guard++;
      end
      if (!host_ack) begin
        fail("no acknowledge for the held read");
      end
      wait_cycles(5);
      axi_reset(2);
      host_hold = 1'b0;
      if (host_ack) begin
        fail("acknowledge held through an AXI reset");
      end
      host_done.delete();

      // Reset while a store answer is on its way
      request.address = 14'h0800;
      host_queue.push_back(request);
      while (!st_req) begin
        @(negedge clk);
      end
      axi_reset(3);
      wait_cycles(6);
      if (host_ack) begin
        fail("store answer acknowledged after an AXI reset");
      end
      host_done.delete();

      // First read after the reset
      request.address = 14'h2000 + 14'(8 * 500) + 14'd4;
      host_queue.push_back(request);
      drain_host();
      done = host_done.pop_front();
      if (done.error || done.data !== buffer_half(500, 1'b1)) begin
        fail($sformatf("read after AXI reset gave %h", done.data));
      end
      $display("  pending answers dropped, next read correct");
    end

    $display("coefficient port under random ready");
    run_coef_port(600);

    if (errors == 0) begin
      $display("PASS control unit bench");
    end else begin
      $display("FAIL control unit bench: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #400000;
    $display("FAIL control unit bench: time-out");
    $fatal(1);
  end

endmodule
