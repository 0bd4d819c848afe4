// Solver datapath testbench

module tb_solver_datapath;

  localparam int MAX_VECTORS = 400000;
  localparam logic [31:0] OP_FMA = 32'd0;
  localparam logic [31:0] OP_CVT = 32'd1;
  localparam logic [31:0] OP_Q16 = 32'd2;
  localparam logic [31:0] OP_RSQRT = 32'd3;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  logic [159:0] vectors [MAX_VECTORS];
  int           count;
  int           errors = 0;
  int           checked [4];

  // units under test
  logic [31:0] fma_a;
  logic [31:0] fma_b;
  logic [31:0] fma_c;
  logic [31:0] fma_result;
  logic [31:0] cvt_value;
  logic [31:0] cvt_result;
  logic [31:0] q16_value;
  logic [4:0]  q16_fraction;
  logic [15:0] q16_result;
  logic [31:0] seed_value;

  tpa_solver_fma u_fma (
    .clk       (clk),
    .operand_a (fma_a),
    .operand_b (fma_b),
    .operand_c (fma_c),
    .result    (fma_result)
  );

  tpa_solver_int2fp u_int2fp (
    .clk    (clk),
    .value  (cvt_value),
    .result (cvt_result)
  );

  tpa_solver_quantizer u_quantizer (
    .clk           (clk),
    .value         (q16_value),
    .fraction_bits (q16_fraction),
    .result        (q16_result)
  );

  tpa_solver_seed u_seed (
    .biased_exp   (fma_a[30:23]),
    .fraction_top (fma_a[22:17]),
    .seed         (seed_value)
  );

  // compare one result
  task automatic check(input int index, input logic [31:0] got);
    logic [31:0] op;
    logic [31:0] expected;
    op = vectors[index + 1][159:128];
    expected = vectors[index + 1][31:0];
    checked[op] = checked[op] + 1;
    if (got !== expected) begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("MISMATCH vector %0d op %0d a %08x b %08x c %08x: got %08x expected %08x", index, op,
                 vectors[index + 1][127:96], vectors[index + 1][95:64], vectors[index + 1][63:32], got, expected);
      end
    end
  endtask

  // one FMA operation, waiting for its result
  task automatic fma_serial(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c, output logic [31:0] r);
    @(negedge clk);
    fma_a = a;
    fma_b = b;
    fma_c = c;
    repeat (6) @(posedge clk);
    #0.5;
    r = fma_result;
  endtask

  // rsqrt as the solver sequences it
  task automatic rsqrt_serial(input logic [31:0] x, output logic [31:0] y);
    logic [31:0] h;
    logic [31:0] t;
    logic [31:0] u;
    logic [31:0] seed;
    @(negedge clk);
    fma_a = x;
    #0.1;
    seed = seed_value;
    fma_serial(x, 32'h3F00_0000, 32'h8000_0000, h);
    y = seed;
    for (int iteration = 0; iteration < 2; iteration++) begin
      fma_serial(y, y, 32'h8000_0000, t);
      fma_serial(h ^ 32'h8000_0000, t, 32'h3FC0_0000, u);
      fma_serial(y, u, 32'h8000_0000, y);
    end
  endtask

  initial begin
    string path;
    int    rsqrt_first;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL no +vectors=FILE");
      $fatal(1);
    end
    $readmemh(path, vectors);
    count = int'(vectors[0][31:0]);
    if (count <= 0 || count >= MAX_VECTORS) begin
      $display("FAIL vector file %s unreadable or too large (%0d)", path, count);
      $fatal(1);
    end
    $display("tb_solver_datapath: %0d vectors from %s", count, path);
    for (int op = 0; op < 4; op++) begin
      checked[op] = 0;
    end

    // stream FMA, conversion and quantizer vectors, one per cycle
    rsqrt_first = count;
    for (int cycle = 0; cycle < count + 8; cycle++) begin
      @(negedge clk);
      if (cycle < count) begin
        if (vectors[cycle + 1][159:128] == OP_RSQRT && rsqrt_first == count) begin
          rsqrt_first = cycle;
        end
        fma_a = vectors[cycle + 1][127:96];
        fma_b = vectors[cycle + 1][95:64];
        fma_c = vectors[cycle + 1][63:32];
        cvt_value = vectors[cycle + 1][127:96];
        q16_value = vectors[cycle + 1][127:96];
        q16_fraction = vectors[cycle + 1][68:64];
      end
      if (cycle >= 6 && cycle - 6 < count && vectors[cycle - 5][159:128] == OP_FMA) begin
        check(cycle - 6, fma_result);
      end
      if (cycle >= 3 && cycle - 3 < count && vectors[cycle - 2][159:128] == OP_CVT) begin
        check(cycle - 3, cvt_result);
      end
      if (cycle >= 2 && cycle - 2 < count && vectors[cycle - 1][159:128] == OP_Q16) begin
        check(cycle - 2, {16'd0, q16_result});
      end
      if (cycle % 50000 == 0) begin
        $display("tb_solver_datapath: streamed %0d of %0d, %0d errors", cycle, count, errors);
      end
    end

    // reciprocal square roots through the FMA
    for (int index = rsqrt_first; index < count; index++) begin
      logic [31:0] y;
      if (vectors[index + 1][159:128] == OP_RSQRT) begin
        rsqrt_serial(vectors[index + 1][127:96], y);
        check(index, y);
      end
      if ((index - rsqrt_first) % 5000 == 0) begin
        $display("tb_solver_datapath: rsqrt %0d, %0d errors", index - rsqrt_first, errors);
      end
    end

    $display("tb_solver_datapath: checked fma %0d, cvt %0d, q16 %0d, rsqrt %0d", checked[0], checked[1], checked[2], checked[3]);
    if (errors == 0 && checked[0] + checked[1] + checked[2] + checked[3] == count) begin
      $display("PASS tb_solver_datapath %0d vectors", count);
    end else begin
      $display("FAIL tb_solver_datapath %0d errors, %0d of %0d vectors checked", errors, checked[0] + checked[1] + checked[2] + checked[3], count);
      $fatal(1);
    end
    $finish;
  end

endmodule
