// Check of the twiddle table against the reference model at every stage size and index.
`timescale 1ns / 1ps
module dft_twiddle_tb;

  localparam int LATENCY = 4;
  localparam int MAX_VECTORS = 4096;

  logic clk = 1'b0;

  always #0.37 clk = ~clk;

  logic [7:0]         index;
  logic [23:0]        scale;
  logic signed [15:0] factor_c;
  logic signed [16:0] factor_d_minus_c;
  logic signed [16:0] factor_c_plus_d;

  dft_twiddle dut (
    .clk              (clk),
    .index            (index),
    .scale            (scale),
    .factor_c         (factor_c),
    .factor_d_minus_c (factor_d_minus_c),
    .factor_c_plus_d  (factor_c_plus_d)
  );

  logic [63:0] vectors [MAX_VECTORS + 1];
  string       path;
  int          count;
  int          errors = 0;

  // One index a cycle. The index applied in cycle n is checked just after the edge that ends
  // cycle n + LATENCY - 1.
  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    for (int line = 0; line <= MAX_VECTORS; line++) begin
      vectors[line] = 'x;
    end
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    if (count < 1 || count > MAX_VECTORS || $isunknown(vectors[count])) begin
      $fatal(1, "vector file %s is short or has no count", path);
    end

    for (int cycle = 0; cycle < count + LATENCY - 1; cycle++) begin
      if (cycle < count) begin
        index <= vectors[1 + cycle][63:56];
        scale <= vectors[1 + cycle][55:32];
      end
      @(posedge clk);
      #0.1;
      if (cycle >= LATENCY - 1) begin
        automatic logic [63:0] expected = vectors[cycle - LATENCY + 2];
        automatic logic signed [15:0] want_i = expected[15:0];
        automatic logic signed [15:0] want_q = expected[31:16];
        if (factor_c !== want_i || factor_d_minus_c !== 17'(want_q) - 17'(want_i)
            || factor_c_plus_d !== 17'(want_q) + 17'(want_i)) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH t %0d scale %0d: got I %0d, Q - I %0d, expected (%0d, %0d)",
                     expected[63:56], expected[55:32], factor_c, factor_d_minus_c, want_i,
                     want_q);
          end
        end
      end
    end

    if (errors != 0) begin
      $error("dft_twiddle: %0d of %0d twiddles differ", errors, count);
      $display("UNIT FAIL");
    end else begin
      $display("dft_twiddle: all %0d twiddles match", count);
      $display("UNIT PASS");
    end
    $finish;
  end

endmodule
