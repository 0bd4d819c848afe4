// Register slice bench

module tpa_register_slice_tb;

  localparam int WIDTH = 24;

  logic             clk;
  logic             rst;
  logic             in_valid;
  logic [WIDTH-1:0] in_data;
  logic             in_ready;
  logic             out_valid;
  logic [WIDTH-1:0] out_data;
  logic             out_ready;

  int checks = 0;
  int errors = 0;
  int cycle = 0;

  initial begin
    clk = 1'b0;
    forever begin
      #0.5;
      clk = !clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  tpa_register_slice #(
    .WIDTH(WIDTH)
  ) u_slice (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready)
  );

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at cycle %0d: %s", cycle, what);
    end
  endtask

  // Source: a counter, held until accepted; inputs move 0.2 ns after an edge
  int valid_percent = 100;
  int ready_percent = 100;
  logic [WIDTH-1:0] next_word = '0;

  initial begin
    logic accepted;
    in_valid = 1'b0;
    in_data = '0;
    forever begin
      @(posedge clk);
      accepted = in_valid && in_ready && !rst;
      #0.2;
      if (accepted) begin
        next_word = next_word + 1'b1;
      end
      if (!in_valid || accepted) begin
        in_valid = $urandom_range(0, 99) < valid_percent;
      end
      in_data = next_word;
    end
  end

  // Sink with a random ready
  initial begin
    out_ready = 1'b0;
    forever begin
      @(posedge clk);
      #0.2;
      out_ready = $urandom_range(0, 99) < ready_percent;
    end
  end

  // Scoreboard of accepted words; a reset drops every word inside the slice
  logic [WIDTH-1:0] in_flight[$];
  int transfers = 0;
  logic             held_valid = 1'b0;
  logic [WIDTH-1:0] held_data;

  always @(posedge clk) begin
    if (rst) begin
      in_flight.delete();
      held_valid = 1'b0;
    end else begin
      if (held_valid) begin
        check(out_valid && out_data == held_data, "output changed while it was held");
      end
      if (out_valid && out_ready) begin
        if (in_flight.size() == 0) begin
          check(1'b0, $sformatf("word 0x%06h came out but none was sent", out_data));
        end else begin
          check(out_data == in_flight[0], $sformatf("word 0x%06h came out, expected 0x%06h", out_data, in_flight[0]));
          void'(in_flight.pop_front());
        end
        transfers++;
      end
      if (in_valid && in_ready) begin
        in_flight.push_back(in_data);
      end
      held_valid = out_valid && !out_ready;
      held_data = out_data;
    end
  end

  // Outputs stay low while in reset
  logic rst_previous = 1'b1;

  always @(posedge clk) begin
    rst_previous <= rst;
    if (rst_previous) begin
      check(!in_ready && !out_valid, "ready or valid high during reset");
    end
  end

  task automatic run(input int cycles, input int valid_chance, input int ready_chance);
    int start_transfers;
    start_transfers = transfers;
    valid_percent = valid_chance;
    ready_percent = ready_chance;
    repeat (cycles) @(posedge clk);
    $display("  valid %0d%%, ready %0d%%: %0d words in %0d cycles", valid_chance, ready_chance,
             transfers - start_transfers, cycles);
  endtask

  int start_transfers;

  initial begin
    $display("tpa_register_slice_tb: WIDTH %0d", WIDTH);
    rst = 1'b1;
    repeat (4) @(posedge clk);
    #0.2;
    rst = 1'b0;

    // Full rate once the slice is filled
    $display("test: throughput");
    repeat (4) @(posedge clk);
    #0.3;
    start_transfers = transfers;
    repeat (200) @(posedge clk);
    #0.3;
    check(transfers - start_transfers == 200, $sformatf("%0d words in 200 cycles at full rate", transfers - start_transfers));
    $display("  valid and ready always high: %0d words in 200 cycles", transfers - start_transfers);

    // Random valid and ready
    $display("test: random valid and ready");
    run(3000, 50, 50);
    run(3000, 90, 30);
    run(3000, 30, 90);
    run(3000, 95, 95);

    // Reset in mid-traffic, then traffic in the first cycle after release
    $display("test: reset in mid-traffic");
    for (int round = 0; round < 20; round++) begin
      valid_percent = 80;
      ready_percent = 60;
      repeat ($urandom_range(5, 60)) @(posedge clk);
      valid_percent = 100;
      ready_percent = 100;
      #0.2;
      rst = 1'b1;
      repeat ($urandom_range(1, 4)) @(posedge clk);
      #0.2;
      rst = 1'b0;
      start_transfers = transfers;
      repeat (3) @(posedge clk);
      #0.3;
      check(transfers - start_transfers == 1, "first word after reset did not come out at the third edge after release");
      if (round % 5 == 4) begin
        $display("  %0d resets", round + 1);
      end
    end

    // Drain
    $display("test: drain");
    valid_percent = 0;
    ready_percent = 100;
    repeat (10) @(posedge clk);
    check(in_flight.size() == 0, $sformatf("%0d words never came out", in_flight.size()));

    $display("tpa_register_slice_tb: %0d words, %0d checks, %0d errors", transfers, checks, errors);
    if (errors != 0) begin
      $fatal(1, "tpa_register_slice_tb FAILED");
    end
    $display("tpa_register_slice_tb PASSED");
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "tpa_register_slice_tb: time-out");
  end

endmodule
