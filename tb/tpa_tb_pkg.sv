// Parana-TPA bench constants

package tpa_tb_pkg;

  // Register map
  localparam logic [13:0] ADDR_ID = 14'h000;
  localparam logic [13:0] ADDR_CONTROL = 14'h004;
  localparam logic [13:0] ADDR_CONFIG = 14'h008;
  localparam logic [13:0] ADDR_STATUS = 14'h00C;
  localparam logic [13:0] ADDR_IRQ_STATUS = 14'h010;
  localparam logic [13:0] ADDR_IRQ_ENABLE = 14'h014;
  localparam logic [13:0] ADDR_ADAPT_CYCLES = 14'h018;
  localparam logic [13:0] ADDR_STALL_CYCLES = 14'h01C;
  localparam logic [13:0] ADDR_MATRIX = 14'h0800;
  localparam logic [13:0] ADDR_FACTOR = 14'h0C00;
  localparam logic [13:0] ADDR_BUFFER = 14'h2000;

  localparam logic [31:0] ID_BASE = 32'h54504100;
  localparam int STORE_WORDS = 256;

  // Responses
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // STATUS fields
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;
  localparam logic [31:0] STATUS_ERRORS = 32'h0000FF08;

  // Coefficient ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_TRICKLE = 3;

endpackage
