// Complex multiply-accumulate lane of the transform with its own twiddle table.
module dft_lane (
  input  logic               clk,

  // TWIDDLE, IN THE STEP CYCLE E
  input  logic [7:0]         twiddle,           // index t of W(t, D)
  input  logic [23:0]        scale,             // S_D of the stage

  // OPERAND, AT E + 4
  input  logic signed [15:0] data_a,            // I
  input  logic signed [15:0] data_b,            // Q
  input  logic signed [16:0] data_a_plus_b,

  // ACCUMULATION CONTROL, AT E + 4
  input  logic               accumulate_valid,
  input  logic               accumulate_first,
  input  logic [1:0]         accumulate_shift,  // s_R - 1

  // RESULT, AT E + 6
  input  logic [1:0]         result_shift,
  output logic [31:0]        result             // Q in 31:16, I in 15:0
);

  // TWIDDLE
  logic signed [15:0] factor_c;
  logic signed [16:0] factor_d_minus_c;
  logic signed [16:0] factor_c_plus_d;

  dft_twiddle u_twiddle (
    .clk              (clk),
    .index            (twiddle),
    .scale            (scale),
    .factor_c         (factor_c),
    .factor_d_minus_c (factor_d_minus_c),
    .factor_c_plus_d  (factor_c_plus_d)
  );

  // PRODUCTS
  // (a + jb)(c + jd) is taken as c(a + b) - b(c + d) and c(a + b) + a(d - c), three products.
  logic signed [24:0] shared_low;
  logic signed [24:0] shared_high;
  logic signed [24:0] in_phase_low;
  logic signed [24:0] in_phase_high;
  logic signed [24:0] quadrature_low;
  logic signed [24:0] quadrature_high;

  dft_multiplier u_shared (
    .clk          (clk),
    .multiplicand (factor_c),
    .multiplier   (data_a_plus_b),
    .low          (shared_low),
    .high         (shared_high)
  );

  dft_multiplier u_in_phase (
    .clk          (clk),
    .multiplicand (data_b),
    .multiplier   (factor_c_plus_d),
    .low          (in_phase_low),
    .high         (in_phase_high)
  );

  dft_multiplier u_quadrature (
    .clk          (clk),
    .multiplicand (data_a),
    .multiplier   (factor_d_minus_c),
    .low          (quadrature_low),
    .high         (quadrature_high)
  );

  // ACCUMULATION
  // The first term of an output starts from half an output step instead of zero, so the
  // result needs only a shift and a clip.
  localparam int ACC_BITS = 36;

  logic signed [ACC_BITS-1:0] acc_i;
  logic signed [ACC_BITS-1:0] acc_q;
  logic signed [ACC_BITS-1:0] base_i;
  logic signed [ACC_BITS-1:0] base_q;
  logic signed [ACC_BITS-1:0] bias;
  logic                       term_valid;
  logic                       term_first;
  logic [1:0]                 term_shift;

  // Each lane keeps its own copy of the controls, since every sum bit loads them.
  always_ff @(posedge clk) begin
    term_valid <= accumulate_valid;
    term_first <= accumulate_first;
    term_shift <= accumulate_shift;
  end

  assign bias = ACC_BITS'(1) <<< (5'd15 + 5'(term_shift));
  assign base_i = term_first ? bias : acc_i;
  assign base_q = term_first ? bias : acc_q;

  // A bubble between the terms of an output must leave the sums alone.
  always_ff @(posedge clk) begin
    if (term_valid) begin
      acc_i <= base_i
               + ACC_BITS'(shared_low) + (ACC_BITS'(shared_high) <<< 8)
               - ACC_BITS'(in_phase_low) - (ACC_BITS'(in_phase_high) <<< 8);
      acc_q <= base_q
               + ACC_BITS'(shared_low) + (ACC_BITS'(shared_high) <<< 8)
               + ACC_BITS'(quadrature_low) + (ACC_BITS'(quadrature_high) <<< 8);
    end
  end

  // ROUND AND SATURATE
  function automatic logic [15:0] clip(logic signed [ACC_BITS-1:0] value, logic [1:0] shift);
    logic signed [ACC_BITS-1:0] scaled;
    scaled = value >>> (5'd16 + 5'(shift));
    if (scaled > 32767) begin
      return 16'h7fff;
    end
    if (scaled < -32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  assign result = {clip(acc_q, result_shift), clip(acc_i, result_shift)};

endmodule
