// AXI4-Lite register interface

module tpa_axi
  import tpa_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_rst,
  input  logic        core_rst,

  // Address bits 1:0, data bits 31:2 and strobes 3:1 are not read, because every writable bit is in byte lane 0
  input  logic        s_axi_awvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0] s_axi_awaddr,
  output logic        s_axi_awready,
  input  logic        s_axi_wvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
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
  output logic        irq,

  output logic        start_pulse,
  output logic [1:0]  cfg,
  output logic        host_req,
  output logic [13:0] host_addr,

  input  logic        host_ack,
  input  logic [31:0] host_data,
  input  logic        host_err,
  input  logic        busy,
  input  logic [2:0]  phase,
  input  logic        solve_error,
  input  logic [7:0]  bin_error,
  input  logic        done_evt,
  input  logic [31:0] adapt_cycles,
  input  logic [31:0] stall_cycles
);

  // Register word offsets
  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CONTROL = 3'd1;
  localparam logic [2:0] REG_CONFIG = 3'd2;
  localparam logic [2:0] REG_STATUS = 3'd3;
  localparam logic [2:0] REG_IRQ_STATUS = 3'd4;
  localparam logic [2:0] REG_IRQ_ENABLE = 3'd5;
  localparam logic [2:0] REG_ADAPT_CYCLES = 3'd6;
  localparam logic [2:0] REG_STALL_CYCLES = 3'd7;

  localparam logic [31:0] ID_VALUE = 32'h5450_4100 + 32'(TAPS);
  localparam logic [1:0] CONFIG_RESET = 2'b11;

  // Responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        aw_accept;
  logic        w_accept;
  logic        write_address_valid;
  logic        write_data_valid;
  logic        write_fire;
  logic        write_address_valid_next;
  logic        write_data_valid_next;
  logic        bvalid_next;
  logic [13:2] write_address;
  logic [1:0]  write_data;
  logic        write_lane;
  logic        write_register;
  logic        write_window;
  logic        write_low_byte;

  logic        ar_accept;
  logic        read_address_valid;
  logic        read_register;
  logic        read_window;
  logic        read_local;
  logic        read_forward;
  logic        host_answer;
  logic        read_respond;
  logic        host_req_next;
  logic        rvalid_next;
  logic [31:0] register_data;
  logic [31:0] response_data;
  logic        response_error;

  logic [1:0]  config_bits;
  logic        irq_enable;
  logic        irq_status;
  logic        status_done;
  logic        start_issue;
  logic        irq_clear;
  logic [31:0] status_word;

  // Track the write handshakes
  assign aw_accept = s_axi_awvalid && s_axi_awready;
  assign w_accept = s_axi_wvalid && s_axi_wready;
  assign write_fire = write_address_valid && write_data_valid;

  assign write_address_valid_next = aw_accept || (write_address_valid && !write_fire);
  assign write_data_valid_next = w_accept || (write_data_valid && !write_fire);
  assign bvalid_next = write_fire || (s_axi_bvalid && !s_axi_bready);

  // Hold the write address and data until both have arrived
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      write_address_valid <= 1'b0;
      write_data_valid <= 1'b0;
    end else begin
      write_address_valid <= write_address_valid_next;
      write_data_valid <= write_data_valid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_accept) begin
      write_address <= s_axi_awaddr[13:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (w_accept) begin
      write_data <= s_axi_wdata[1:0];
      write_lane <= s_axi_wstrb[0];
    end
  end

  // Accept one write at a time and hold ready low until its response is taken
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      s_axi_awready <= !write_address_valid_next && !bvalid_next;
      s_axi_wready <= !write_data_valid_next && !bvalid_next;
      s_axi_bvalid <= bvalid_next;
    end
  end

  // Decode the write
  assign write_register = write_address[13:5] == '0;
  assign write_window = write_address[13] || write_address[13:11] == 3'b001;
  assign write_low_byte = write_fire && write_register && write_lane;

  // Refuse writes into the windows
  always_ff @(posedge axi_clk) begin
    if (write_fire) begin
      s_axi_bresp <= write_window ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // Store configuration and interrupt enable
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      config_bits <= CONFIG_RESET;
    end else if (write_low_byte && write_address[4:2] == REG_CONFIG) begin
      config_bits <= write_data;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      irq_enable <= 1'b0;
    end else if (write_low_byte && write_address[4:2] == REG_IRQ_ENABLE) begin
      irq_enable <= write_data[0];
    end
  end

  assign cfg = config_bits;

  // Start only an idle core that is out of reset
  assign start_issue = write_low_byte && write_address[4:2] == REG_CONTROL && write_data[0] && !busy && !core_rst;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      start_pulse <= 1'b0;
    end else begin
      start_pulse <= start_issue;
    end
  end

  // Set and clear STATUS.DONE
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      status_done <= 1'b0;
    end else if (start_issue) begin
      status_done <= 1'b0;
    end else if (done_evt) begin
      status_done <= 1'b1;
    end
  end

  // Set the done event ahead of a clear in the same cycle so that no event is lost
  assign irq_clear = write_low_byte && write_address[4:2] == REG_IRQ_STATUS && write_data[0];

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      irq_status <= 1'b0;
    end else if (done_evt) begin
      irq_status <= 1'b1;
    end else if (irq_clear) begin
      irq_status <= 1'b0;
    end
  end

  // Drive the interrupt
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_status && irq_enable;
    end
  end

  // Capture the read address
  assign ar_accept = s_axi_arvalid && s_axi_arready;

  always_ff @(posedge axi_clk) begin
    if (ar_accept) begin
      host_addr <= s_axi_araddr;
    end
  end

  // Decode the read
  assign read_register = host_addr[13:5] == '0;
  assign read_window = host_addr[13] || host_addr[13:11] == 3'b001;

  // Answer registers here, and windows too while the core is in reset
  assign read_local = read_address_valid && (!read_window || core_rst);

  // Raise a request without looking at host_ack. The core drops host_ack two clk cycles after host_req falls,
  // and the next request comes at least three axi_clk edges later.
  assign read_forward = read_address_valid && read_window && !core_rst;

  // A core reset ends a request in flight at once
  assign host_answer = host_req && (host_ack || core_rst);

  assign read_respond = read_local || host_answer;
  assign host_req_next = read_forward || (host_req && !host_answer);
  assign rvalid_next = read_respond || (s_axi_rvalid && !s_axi_rready);

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      read_address_valid <= 1'b0;
      host_req <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      read_address_valid <= ar_accept;
      host_req <= host_req_next;
      s_axi_arready <= !ar_accept && !host_req_next && !rvalid_next;
      s_axi_rvalid <= rvalid_next;
    end
  end

  // Assemble the status word
  assign status_word = {16'h0000, bin_error, 1'b0, phase, solve_error, core_rst, status_done, busy && !core_rst};

  // Select register read data
  always_comb begin
    register_data = '0;
    if (read_register) begin
      case (host_addr[4:2])
        REG_ID: register_data = ID_VALUE;
        REG_CONFIG: register_data = {30'h0, config_bits};
        REG_STATUS: register_data = status_word;
        REG_IRQ_STATUS: register_data = {31'h0, irq_status};
        REG_IRQ_ENABLE: register_data = {31'h0, irq_enable};
        REG_ADAPT_CYCLES: register_data = adapt_cycles;
        REG_STALL_CYCLES: register_data = stall_cycles;
        default: register_data = '0;
      endcase
    end
  end

  // Choose the response
  always_comb begin
    if (host_req && core_rst) begin
      response_data = '0;
      response_error = 1'b1;
    end else if (host_req) begin
      response_data = host_data;
      response_error = host_err;
    end else if (read_window) begin
      response_data = '0;
      response_error = 1'b1;
    end else begin
      response_data = register_data;
      response_error = 1'b0;
    end
  end

  // Load the response
  always_ff @(posedge axi_clk) begin
    if (read_respond) begin
      s_axi_rdata <= response_data;
      s_axi_rresp <= response_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule
