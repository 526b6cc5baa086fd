// Exhaustive check of phase_iq against the reference model's vectors.
`timescale 1ns / 1ps
module phase_iq_tb;
  import ulrs_pkg::IQ_LAT;

  localparam int PHASES = 65536;

  logic clk = 1'b0;
  logic [15:0] phase;
  logic signed [15:0] i;
  logic signed [15:0] q;
  logic [47:0] vectors [PHASES];
  string path;
  int errors = 0;

  phase_iq dut (
    .clk(clk),
    .phase(phase),
    .i(i),
    .q(q)
  );

  always #0.37 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    $readmemh(path, vectors);
    for (int index = 0; index < PHASES; index++) begin
      if (vectors[index][47:32] !== 16'(index)) begin
        $fatal(1, "vector file %s is short or out of order at line %0d", path, index + 1);
      end
    end

    // One new phase a cycle. The phase applied in cycle t must show in cycle t + IQ_LAT, which
    // is seen just after the edge that ends cycle t + IQ_LAT - 1.
    for (int cycle = 0; cycle < PHASES + IQ_LAT - 1; cycle++) begin
      phase <= 16'(cycle);
      @(posedge clk);
      #0.1;
      if (cycle >= IQ_LAT - 1) begin
        automatic int index = cycle - IQ_LAT + 1;
        if (i !== vectors[index][31:16] || q !== vectors[index][15:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH phase %0d: got (%0d, %0d), expected (%0d, %0d)", index, i, q,
                     $signed(vectors[index][31:16]), $signed(vectors[index][15:0]));
          end
        end
      end
    end

    if (errors != 0) begin
      $error("phase_iq: %0d of %0d phases differ", errors, PHASES);
      $display("UNIT FAIL");
    end else begin
      $display("phase_iq: all %0d phases match", PHASES);
      $display("UNIT PASS");
    end
    $finish;
  end

endmodule
