// First stage of a signed 16 by 17 bit multiply, kept as two partial products.
module dft_multiplier (
  input  logic               clk,
  input  logic signed [15:0] multiplicand,
  input  logic signed [16:0] multiplier,
  output logic signed [24:0] low,       // multiplicand times bits 7:0
  output logic signed [24:0] high       // multiplicand times bits 16:8, weight 256
);

  // The product is low + 256 * high. The accumulator adds the two parts, so the carry
  // propagate add of the multiply shares a cycle with the accumulation.
  always_ff @(posedge clk) begin
    low <= multiplicand * $signed({1'b0, multiplier[7:0]});
    high <= multiplicand * $signed(multiplier[16:8]);
  end

endmodule
