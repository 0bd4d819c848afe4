// Valid-ready register slice

module tpa_register_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             in_accept;
  logic             out_free;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;

  // Form the handshakes
  assign in_accept = in_valid && in_ready;
  assign out_free = out_ready || !out_valid;

  // Refill the output register, oldest word first
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid || in_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && skid_valid) begin
      out_data <= skid_data;
    end else if (out_free && in_accept) begin
      out_data <= in_data;
    end
  end

  // Park a word that arrives while the output is held
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (out_free) begin
      skid_valid <= 1'b0;
    end else if (in_accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && in_accept) begin
      skid_data <= in_data;
    end
  end

  // Register ready from the skid occupancy of the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= out_free || !(skid_valid || in_accept);
    end
  end

endmodule
