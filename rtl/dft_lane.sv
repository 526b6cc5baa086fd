// Butterfly lane of the transform: one complex multiplier, the r = 0 term and its sums.
module dft_lane #(
  parameter int SUMS = 4                        // steps of a pass, one accumulator each
) (
  input  logic               clk,

  // TWIDDLE, IN THE STEP CYCLE E
  input  logic [7:0]         twiddle,           // index t of W(t, D)
  input  logic [23:0]        scale,             // S_D of the stage

  // OPERANDS, AT E + 4
  input  logic signed [15:0] data_a,            // I of x_r
  input  logic signed [15:0] data_b,            // Q of x_r
  input  logic signed [16:0] data_a_plus_b,
  input  logic signed [15:0] first_a,           // I of x_0
  input  logic signed [15:0] first_b,           // Q of x_0

  // CONTROL, AT E + 4
  input  logic               step_valid,
  input  logic               step_first,        // pass r = 1 of the output
  input  logic [1:0]         step_slot,         // sum of the output
  input  logic [1:0]         step_shift,        // s_R - 1

  // RESULT, AT E + 6
  output logic [15:0]        result_i,
  output logic [15:0]        result_q,
  output logic [15:0]        partner_i,         // radix 2, u = 1
  output logic [15:0]        partner_q
);

  localparam int ACC_BITS = 36;

  // TWIDDLE
  logic signed [15:0] factor_c;
  logic signed [16:0] factor_d_minus_c;
  logic signed [16:0] factor_c_plus_d;
  logic [1:0]         correction;

  dft_twiddle u_twiddle (
    .clk              (clk),
    .index            (twiddle),
    .scale            (scale),
    .factor_c         (factor_c),
    .factor_d_minus_c (factor_d_minus_c),
    .factor_c_plus_d  (factor_c_plus_d),
    .correction       (correction)
  );

  // PRODUCTS, E + 5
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

  // FIRST TERM, E + 5
  // W(0) is (32766, 1) at every stage size, so x_0 W(0) needs shifts and adds only. The first
  // term carries the rounding bias, and in radix 2 the other output also carries x_r times the
  // half-turn correction.
  logic signed [ACC_BITS-1:0] bias;
  logic signed [ACC_BITS-1:0] scaled_a;
  logic signed [ACC_BITS-1:0] scaled_b;
  logic signed [16:0]         fix_i;
  logic signed [16:0]         fix_q;
  logic signed [ACC_BITS-1:0] first_i;
  logic signed [ACC_BITS-1:0] first_q;
  logic signed [16:0]         other_i;
  logic signed [16:0]         other_q;
  logic                       valid_5;
  logic                       first_5;
  logic [1:0]                 slot_5;
  logic [1:0]                 shift_5;

  assign bias = ACC_BITS'(1) <<< (5'd15 + 5'(step_shift));
  assign scaled_a = (ACC_BITS'(first_a) <<< 15) - (ACC_BITS'(first_a) <<< 1);
  assign scaled_b = (ACC_BITS'(first_b) <<< 15) - (ACC_BITS'(first_b) <<< 1);
  assign fix_i = (correction[0] ? 17'(data_a) : '0) - (correction[1] ? 17'(data_b) : '0);
  assign fix_q = (correction[1] ? 17'(data_a) : '0) + (correction[0] ? 17'(data_b) : '0);

  always_ff @(posedge clk) begin
    first_i <= scaled_a - ACC_BITS'(first_b) + bias;
    first_q <= scaled_b + ACC_BITS'(first_a) + bias;
    other_i <= fix_i;
    other_q <= fix_q;
    valid_5 <= step_valid;
    first_5 <= step_first;
    slot_5 <= step_slot;
    shift_5 <= step_shift;
  end

  // SUMS, E + 6
  // The product's two parts are added with the sum, so the carry-propagate add of the multiply
  // shares a cycle with the accumulation.
  logic signed [SUMS-1:0][ACC_BITS-1:0] acc_i;
  logic signed [SUMS-1:0][ACC_BITS-1:0] acc_q;
  logic signed [ACC_BITS-1:0]      product_i;
  logic signed [ACC_BITS-1:0]      product_q;
  logic signed [ACC_BITS-1:0]      start_i;
  logic signed [ACC_BITS-1:0]      start_q;
  logic signed [ACC_BITS-1:0]      sum_i;
  logic signed [ACC_BITS-1:0]      sum_q;
  logic signed [ACC_BITS-1:0]      partner_sum_i;
  logic signed [ACC_BITS-1:0]      partner_sum_q;
  logic [1:0]                      shift_6;

  assign product_i = ACC_BITS'(shared_low) + (ACC_BITS'(shared_high) <<< 8)
                     - ACC_BITS'(in_phase_low) - (ACC_BITS'(in_phase_high) <<< 8);
  assign product_q = ACC_BITS'(shared_low) + (ACC_BITS'(shared_high) <<< 8)
                     + ACC_BITS'(quadrature_low) + (ACC_BITS'(quadrature_high) <<< 8);
  assign start_i = first_5 ? first_i : acc_i[slot_5];
  assign start_q = first_5 ? first_q : acc_q[slot_5];

  always_ff @(posedge clk) begin
    if (valid_5) begin
      acc_i[slot_5] <= start_i + product_i;
      acc_q[slot_5] <= start_q + product_q;
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= start_i + product_i;
    sum_q <= start_q + product_q;
    partner_sum_i <= first_i + ACC_BITS'(other_i) - product_i;
    partner_sum_q <= first_q + ACC_BITS'(other_q) - product_q;
    shift_6 <= shift_5;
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

  assign result_i = clip(sum_i, shift_6);
  assign result_q = clip(sum_q, shift_6);
  assign partner_i = clip(partner_sum_i, shift_6);
  assign partner_q = clip(partner_sum_q, shift_6);
endmodule
