// Sector buffer

module tpa_buffer
  import tpa_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        cap_wr_valid,
  input  logic [9:0]  cap_wr_word,
  input  logic [63:0] cap_wr_data,
  input  logic        pass_go,
  input  logic        pass_sel,
  output logic        stall_q,
  output logic        op_valid,
  output logic        op_last,
  output logic [15:0] op_pairs,
  output logic        pass_busy,
  input  logic        host_req,
  /* verilator lint_off UNUSEDSIGNAL */
  // Host reads are word aligned, so the two low address bits carry nothing
  input  logic [13:0] host_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_rst,
  input  logic        stores_free,
  output logic        host_ack,
  output logic [31:0] host_data,
  output logic        host_err,
  output logic        st_req,
  output logic        st_sel,
  output logic [7:0]  st_addr,
  input  logic        st_valid,
  input  logic [31:0] st_data
);

  localparam logic [12:0] SLOT_FINAL_PAIRS = 13'(4 * NWORDS);
  localparam logic [12:0] SLOT_LAST = SLOT_FINAL_PAIRS + 13'd1;

  logic [10:0] words_written;

  logic        pointer_clk;
  logic        broadcast_low_clk;
  logic        broadcast_high_clk;
  logic        gate_enable;
  logic        waiting;
  logic        running;
  logic [12:0] slot;
  logic        read_slot;
  logic        load_slot;
  logic        pairs_follow;
  logic [31:0] broadcast_low;
  logic [31:0] broadcast_high;

  logic [1:0]  cap_bank;
  logic [1:0]  pass_bank;
  logic [7:0]  pass_row;
  logic        read_request;
  logic        word_ready;
  logic        bank_taken;
  logic        pass_grant;

  logic        host_req_q;
  logic [13:2] host_addr_q;
  logic        host_pending;
  logic        host_fetch;
  logic [1:0]  host_bank;
  logic [7:0]  host_row;
  logic        host_half;
  logic        host_grant;
  logic        host_idle;
  logic        host_start;
  logic        window_buffer;
  logic        window_store;
  logic        store_issue;
  logic        answer_now;
  logic        store_wait;
  logic        store_drop;
  logic [63:0] host_word;

  logic [3:0]  bank_ce;
  logic [3:0]  bank_we;
  logic [7:0]  bank_addr [4];
  logic [63:0] bank_rd [4];

  // Track how far the capture has written
  always_ff @(posedge clk) begin
    if (rst) begin
      words_written <= '0;
    end else if (cap_wr_valid) begin
      words_written <= {1'b0, cap_wr_word} + 11'd1;
    end
  end

  // Gate the pointer and the broadcast register with the stall
  assign gate_enable = rst || !stall_q;

  tpa_clock_gate u_gate_pointer (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(pointer_clk)
  );

  tpa_clock_gate u_gate_broadcast_low (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(broadcast_low_clk)
  );

  tpa_clock_gate u_gate_broadcast_high (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(broadcast_high_clk)
  );

  // Step the read pointer one slot per unstalled cycle
  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      waiting <= 1'b0;
      running <= 1'b0;
      slot <= '0;
    end else if (pass_go) begin
      waiting <= !pass_sel;
      running <= pass_sel;
      slot <= '0;
    end else if (waiting && cap_wr_valid && cap_wr_word == '0) begin
      waiting <= 1'b0;
      running <= 1'b1;
    end else if (running) begin
      slot <= slot + 13'd1;
      if (slot == SLOT_LAST) begin
        running <= 1'b0;
      end
    end
  end

  assign pass_busy = waiting || running;

  // Read word j in slot 4j, load it in slot 4j+1
  assign read_slot = running && slot[1:0] == 2'd0 && !slot[12];
  assign load_slot = running && slot[1:0] == 2'd1 && !slot[12];
  assign pairs_follow = running && slot != '0 && (!slot[12] || slot == SLOT_FINAL_PAIRS);

  assign pass_bank = slot[3:2];
  assign pass_row = slot[11:4];

  // Arbitrate the banks
  assign cap_bank = cap_wr_word[1:0];
  assign host_grant = host_pending && !(cap_wr_valid && cap_bank == host_bank);

  assign read_request = read_slot || (running && stall_q);
  assign word_ready = {1'b0, slot[11:2]} < words_written;
  assign bank_taken = (cap_wr_valid && cap_bank == pass_bank) || (host_grant && host_bank == pass_bank);
  assign pass_grant = read_request && word_ready && !bank_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= read_request && !pass_grant;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_we[b] = cap_wr_valid && cap_bank == 2'(b);
      bank_ce[b] = bank_we[b] || (host_grant && host_bank == 2'(b)) || (pass_grant && pass_bank == 2'(b));
      if (bank_we[b]) begin
        bank_addr[b] = cap_wr_word[9:2];
      end else if (host_grant && host_bank == 2'(b)) begin
        bank_addr[b] = host_row;
      end else begin
        bank_addr[b] = pass_row;
      end
    end
  end

  // Banks
  tpa_buffer_ram u_bank0 (
    .clk(clk),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_addr[0]),
    .wd(cap_wr_data),
    .rd(bank_rd[0])
  );

  tpa_buffer_ram u_bank1 (
    .clk(clk),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_addr[1]),
    .wd(cap_wr_data),
    .rd(bank_rd[1])
  );

  tpa_buffer_ram u_bank2 (
    .clk(clk),
    .ce(bank_ce[2]),
    .we(bank_we[2]),
    .addr(bank_addr[2]),
    .wd(cap_wr_data),
    .rd(bank_rd[2])
  );

  tpa_buffer_ram u_bank3 (
    .clk(clk),
    .ce(bank_ce[3]),
    .we(bank_we[3]),
    .addr(bank_addr[3]),
    .wd(cap_wr_data),
    .rd(bank_rd[3])
  );

  // Broadcast register, loaded straight from the bank
  always_ff @(posedge broadcast_low_clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      op_last <= 1'b0;
    end else begin
      op_valid <= pairs_follow;
      op_last <= running && slot == SLOT_FINAL_PAIRS;
    end
  end

  always_ff @(posedge broadcast_low_clk) begin
    if (load_slot) begin
      broadcast_low <= bank_rd[pass_bank][31:0];
    end else begin
      broadcast_low <= {broadcast_high[15:0], broadcast_low[31:16]};
    end
  end

  always_ff @(posedge broadcast_high_clk) begin
    if (load_slot) begin
      broadcast_high <= bank_rd[pass_bank][63:32];
    end else begin
      broadcast_high <= {16'h0000, broadcast_high[31:16]};
    end
  end

  assign op_pairs = broadcast_low[15:0];

  // Register the host request
  always_ff @(posedge clk) begin
    if (rst) begin
      host_req_q <= 1'b0;
    end else begin
      host_req_q <= host_req && !axi_rst;
    end
  end

  always_ff @(posedge clk) begin
    host_addr_q <= host_addr[13:2];
  end

  // Decode the host window
  assign window_buffer = host_addr_q[13];
  assign window_store = host_addr_q[13:11] == 3'b001;

  assign host_idle = !host_pending && !host_fetch && !store_wait && !host_ack;
  assign host_start = host_req_q && host_idle && !axi_rst;
  assign store_issue = host_start && window_store && stores_free;
  assign answer_now = host_start && !window_buffer && !store_issue;

  always_ff @(posedge clk) begin
    if (host_start) begin
      host_bank <= host_addr_q[4:3];
      host_row <= host_addr_q[12:5];
      host_half <= host_addr_q[2];
    end
  end

  // Retry a buffer read until the capture leaves its bank
  always_ff @(posedge clk) begin
    if (rst || axi_rst) begin
      host_pending <= 1'b0;
      host_fetch <= 1'b0;
    end else begin
      host_pending <= (host_start && window_buffer) || (host_pending && !host_grant);
      host_fetch <= host_grant;
    end
  end

  // Forward store reads to the solver
  always_ff @(posedge clk) begin
    if (rst) begin
      st_req <= 1'b0;
    end else begin
      st_req <= store_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (store_issue) begin
      st_sel <= host_addr_q[10];
      st_addr <= host_addr_q[9:2];
    end
  end

  // Keep waiting for a store answer across an AXI reset, but drop it
  always_ff @(posedge clk) begin
    if (rst) begin
      store_wait <= 1'b0;
      store_drop <= 1'b0;
    end else if (store_issue) begin
      store_wait <= 1'b1;
      store_drop <= 1'b0;
    end else if (st_valid) begin
      store_wait <= 1'b0;
      store_drop <= 1'b0;
    end else if (axi_rst && store_wait) begin
      store_drop <= 1'b1;
    end
  end

  // Hold the answer until the request drops
  always_ff @(posedge clk) begin
    if (rst || axi_rst) begin
      host_ack <= 1'b0;
    end else if (host_fetch || answer_now || (store_wait && st_valid && !store_drop)) begin
      host_ack <= 1'b1;
    end else if (!host_req_q) begin
      host_ack <= 1'b0;
    end
  end

  assign host_word = bank_rd[host_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      host_data <= '0;
      host_err <= 1'b0;
    end else if (host_fetch) begin
      host_data <= host_half ? host_word[63:32] : host_word[31:0];
      host_err <= 1'b0;
    end else if (answer_now) begin
      host_data <= '0;
      host_err <= window_store;
    end else if (store_wait && st_valid) begin
      host_data <= st_data;
      host_err <= 1'b0;
    end
  end

endmodule
