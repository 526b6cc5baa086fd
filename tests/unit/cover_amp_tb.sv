// Random check of cover_amp against the reference model's vectors.
`timescale 1ns / 1ps
module cover_amp_tb;
  import ulrs_pkg::COVER_LAT;

  localparam int MAX_VECTORS = 1 << 20;

  logic clk = 1'b0;
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic signed [15:0] coef_i;
  logic signed [15:0] coef_q;
  logic [15:0] amp;
  logic signed [15:0] out_i;
  logic signed [15:0] out_q;
  logic [111:0] vectors [MAX_VECTORS];
  int count;
  int errors = 0;
  string path;

  cover_amp dut (.*);

  always #0.37 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    if (!$value$plusargs("count=%d", count)) begin
      $fatal(1, "no +count=N given");
    end
    // All ones is no valid vector (its result is zero), so it marks the lines not read.
    for (int index = 0; index < MAX_VECTORS; index++) begin
      vectors[index] = '1;
    end
    $readmemh(path, vectors);
    if (vectors[count - 1] == '1 || (count < MAX_VECTORS && vectors[count] != '1)) begin
      $fatal(1, "vector file %s does not hold exactly %0d vectors", path, count);
    end

    // The inputs of cycle t must show in cycle t + COVER_LAT.
    for (int cycle = 0; cycle < count + COVER_LAT - 1; cycle++) begin
      if (cycle < count) begin
        {in_i, in_q, coef_i, coef_q, amp} <= vectors[cycle][111:32];
      end
      @(posedge clk);
      #0.1;
      if (cycle >= COVER_LAT - 1) begin
        automatic int index = cycle - COVER_LAT + 1;
        if (out_i !== vectors[index][31:16] || out_q !== vectors[index][15:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH vector %0d: got (%0d, %0d), expected (%0d, %0d)", index, out_i, out_q,
                     $signed(vectors[index][31:16]), $signed(vectors[index][15:0]));
          end
        end
      end
    end

    if (errors != 0) begin
      $error("cover_amp: %0d of %0d vectors differ", errors, count);
      $display("UNIT FAIL");
    end else begin
      $display("cover_amp: all %0d vectors match", count);
      $display("UNIT PASS");
    end
    $finish;
  end

endmodule
