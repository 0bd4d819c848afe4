// Coefficient port

module tpa_coef_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        cw_valid,
  input  logic [7:0]  cw_index,
  input  logic [15:0] cw_value,
  output logic        cw_ready,
  output logic        coef_valid,
  output logic [7:0]  coef_index,
  output logic [15:0] coef_value,
  input  logic        coef_ready,
  output logic        coef_empty,
  output logic        coef_accept
);

  logic [23:0] skid [2];
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        push;
  logic        output_free;
  logic        direct;
  logic        skid_push;
  logic        skid_pop;
  logic        skid_slot;
  logic        output_load;

  // Route the incoming word past the skid buffer when it is empty
  assign push = cw_valid && cw_ready;
  assign output_free = !coef_valid || coef_ready;
  assign skid_pop = output_free && skid_count != 2'd0;
  assign direct = push && output_free && skid_count == 2'd0;
  assign skid_push = push && !direct;
  assign output_load = skid_pop || direct;
  assign skid_slot = skid_count[1] || (skid_count[0] && !skid_pop);

  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_valid <= 1'b0;
    end else if (output_free) begin
      coef_valid <= output_load;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      {coef_index, coef_value} <= skid[0];
    end else if (direct) begin
      {coef_index, coef_value} <= {cw_index, cw_value};
    end
  end

  // Skid buffer, oldest word in entry 0
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push && !skid_slot) begin
      skid[0] <= {cw_index, cw_value};
    end else if (skid_pop) begin
      skid[0] <= skid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push && skid_slot) begin
      skid[1] <= {cw_index, cw_value};
    end
  end

  // Take a word only while both entries could still be filled
  always_ff @(posedge clk) begin
    if (rst) begin
      cw_ready <= 1'b0;
    end else begin
      cw_ready <= skid_count_next != 2'd2;
    end
  end

  assign coef_empty = !coef_valid && skid_count == 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_accept <= 1'b0;
    end else begin
      coef_accept <= coef_valid && coef_ready;
    end
  end

endmodule
