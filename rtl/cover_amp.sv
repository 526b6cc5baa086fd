// Cover and amplitude multiply of one lane, each rounded half up and saturated.
module cover_amp (
  input  logic               clk,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic signed [15:0] coef_i,    // cover coefficient, Q15
  input  logic signed [15:0] coef_q,
  input  logic [15:0]        amp,       // gain in units of 1/4096
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  function automatic logic signed [15:0] saturate(logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -21'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Signed 16-bit value times an unsigned byte.
  function automatic logic signed [24:0] times_byte(logic signed [15:0] value, logic [7:0] factor);
    return 25'(value * $signed({1'b0, factor}));
  endfunction

  // Signed 16-bit value times a signed byte.
  function automatic logic signed [23:0] times_signed_byte(logic signed [15:0] value, logic signed [7:0] factor);
    return 24'(value * factor);
  endfunction

  // COVER STAGE 1: PARTIAL PRODUCTS
  // Each coefficient is split into its signed high byte and unsigned low byte, and the
  // products of each half are summed, so that the stage holds a 16-row multiply.
  logic signed [25:0] cover_low_i;
  logic signed [25:0] cover_low_q;
  logic signed [24:0] cover_high_i;
  logic signed [24:0] cover_high_q;
  logic [15:0] amp_cover1;

  always_ff @(posedge clk) begin
    cover_low_i <= 26'(times_byte(in_i, coef_i[7:0])) - 26'(times_byte(in_q, coef_q[7:0]));
    cover_low_q <= 26'(times_byte(in_i, coef_q[7:0])) + 26'(times_byte(in_q, coef_i[7:0]));
    cover_high_i <= 25'(times_signed_byte(in_i, coef_i[15:8])) - 25'(times_signed_byte(in_q, coef_q[15:8]));
    cover_high_q <= 25'(times_signed_byte(in_i, coef_q[15:8])) + 25'(times_signed_byte(in_q, coef_i[15:8]));
    amp_cover1 <= amp;
  end

  // COVER STAGE 2: SUM AND ROUND
  logic signed [33:0] cover_sum_i;
  logic signed [33:0] cover_sum_q;
  logic signed [18:0] cover_round_i;
  logic signed [18:0] cover_round_q;
  logic [15:0] amp_cover2;

  assign cover_sum_i = {{1{cover_high_i[24]}}, cover_high_i, 8'd0} + 34'(cover_low_i) + 34'sd16384;
  assign cover_sum_q = {{1{cover_high_q[24]}}, cover_high_q, 8'd0} + 34'(cover_low_q) + 34'sd16384;

  always_ff @(posedge clk) begin
    cover_round_i <= cover_sum_i[33:15];
    cover_round_q <= cover_sum_q[33:15];
    amp_cover2 <= amp_cover1;
  end

  // COVER STAGE 3: SATURATE
  logic signed [15:0] covered_i;
  logic signed [15:0] covered_q;
  logic [15:0] amp_cover3;

  always_ff @(posedge clk) begin
    covered_i <= saturate(21'(cover_round_i));
    covered_q <= saturate(21'(cover_round_q));
    amp_cover3 <= amp_cover2;
  end

  // AMPLITUDE STAGE 1: PARTIAL PRODUCTS
  logic signed [24:0] gain_low_i;
  logic signed [24:0] gain_low_q;
  logic signed [24:0] gain_high_i;
  logic signed [24:0] gain_high_q;

  always_ff @(posedge clk) begin
    gain_low_i <= times_byte(covered_i, amp_cover3[7:0]);
    gain_low_q <= times_byte(covered_q, amp_cover3[7:0]);
    gain_high_i <= times_byte(covered_i, amp_cover3[15:8]);
    gain_high_q <= times_byte(covered_q, amp_cover3[15:8]);
  end

  // AMPLITUDE STAGE 2: SUM AND ROUND
  logic signed [32:0] gain_sum_i;
  logic signed [32:0] gain_sum_q;
  logic signed [20:0] gain_round_i;
  logic signed [20:0] gain_round_q;

  assign gain_sum_i = {gain_high_i, 8'd0} + 33'(gain_low_i) + 33'sd2048;
  assign gain_sum_q = {gain_high_q, 8'd0} + 33'(gain_low_q) + 33'sd2048;

  always_ff @(posedge clk) begin
    gain_round_i <= gain_sum_i[32:12];
    gain_round_q <= gain_sum_q[32:12];
  end

  // AMPLITUDE STAGE 3: SATURATE
  always_ff @(posedge clk) begin
    out_i <= saturate(gain_round_i);
    out_q <= saturate(gain_round_q);
  end

endmodule
