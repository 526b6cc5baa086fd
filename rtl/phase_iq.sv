// Phase to I/Q converter, a 15-step rotation over five pipeline stages.
module phase_iq (
  input  logic               clk,
  input  logic [15:0]        phase,     // fraction of a turn
  output logic signed [15:0] i,
  output logic signed [15:0] q
);

  // ROTATION ANGLES
  // Units of 2^-20 turn. Steps 0 to 3 run in stage 1, 4 to 6 in stage 2, 7 to 9 in stage 3,
  // 10 to 12 in stage 4 and 13 to 14 with the quadrant and rounding in stage 5.
  localparam int STEPS = 15;
  localparam logic signed [18:0] ANGLE [STEPS] = '{
    19'sd131072, 19'sd77376, 19'sd40884, 19'sd20753, 19'sd10417,
    19'sd5213, 19'sd2607, 19'sd1304, 19'sd652, 19'sd326,
    19'sd163, 19'sd81, 19'sd41, 19'sd20, 19'sd10
  };
  localparam logic signed [18:0] START_X = 19'sd79590;    // 4 * 32767 / K

  // The residual angle z runs one stage ahead of x and y. Each stage takes the directions of
  // its own steps from registers, so no carry chain of z sits in front of the x and y adders.
  function automatic logic signed [18:0] turn(logic signed [18:0] z, int step);
    return z[18] ? z + ANGLE[step] : z - ANGLE[step];
  endfunction

  // Two turns at once. All four outcomes are summed from z beside the first turn, and the sign
  // after the first turn only selects, so a pair costs one carry chain instead of two.
  function automatic logic signed [18:0] turn_pair(logic signed [18:0] z, logic second_negative, int step);
    logic signed [18:0] down_down;
    logic signed [18:0] down_up;
    logic signed [18:0] up_down;
    logic signed [18:0] up_up;
    down_down = z - 19'(ANGLE[step] + ANGLE[step + 1]);
    down_up = z - 19'(ANGLE[step] - ANGLE[step + 1]);
    up_down = z + 19'(ANGLE[step] - ANGLE[step + 1]);
    up_up = z + 19'(ANGLE[step] + ANGLE[step + 1]);
    if (z[18]) begin
      return second_negative ? up_up : up_down;
    end
    return second_negative ? down_up : down_down;
  endfunction

  typedef struct packed {
    logic signed [18:0] x;
    logic signed [18:0] y;
  } point_t;

  // One step, towards z = 0. A negative residual turns the vector clockwise.
  function automatic point_t rotate(point_t value, logic negative, int step);
    point_t result;
    logic signed [18:0] shifted_x;
    logic signed [18:0] shifted_y;
    shifted_x = value.x >>> step;
    shifted_y = value.y >>> step;
    if (negative) begin
      result.x = value.x + shifted_y;
      result.y = value.y - shifted_x;
    end else begin
      result.x = value.x - shifted_y;
      result.y = value.y + shifted_x;
    end
    return result;
  endfunction

  // Two steps in one sum. The second step needs floor(v / 2^k) of a sum v = a + t + n that the
  // first step has not carried out. It equals (a >>> k) + (t >>> k) plus the carry out of the
  // low k bits, so x and y of both steps come out of one multi-operand adder each.
  function automatic logic carry_out(logic [18:0] a, logic [18:0] t, logic n, int k);
    logic [19:0] mask;
    logic [19:0] low_sum;
    mask = (20'd1 << k) - 20'd1;
    low_sum = ({1'b0, a} & mask) + ({1'b0, t} & mask) + 20'(n);
    return low_sum[k];
  endfunction

  function automatic point_t rotate_pair(point_t value, logic first_negative, logic second_negative,
                                         int step);
    point_t result;
    logic negate_x;
    logic negate_y;
    logic signed [18:0] term_x;
    logic signed [18:0] term_y;
    logic signed [18:0] high_x;
    logic signed [18:0] high_y;
    logic signed [18:0] high_term_x;
    logic signed [18:0] high_term_y;
    logic [18:0] flip;
    logic carry_x;
    logic carry_y;
    logic [1:0] extra_x;
    logic [1:0] extra_y;

    // first step: x + term_x + negate_x and y + term_y + negate_y
    negate_x = !first_negative;
    negate_y = first_negative;
    term_x = value.y >>> step;
    term_x = term_x ^ {19{negate_x}};
    term_y = value.x >>> step;
    term_y = term_y ^ {19{negate_y}};

    // second step on the uncarried sums
    flip = {19{!second_negative}};
    high_x = value.x >>> (step + 1);
    high_y = value.y >>> (step + 1);
    high_term_x = term_x >>> (step + 1);
    high_term_y = term_y >>> (step + 1);
    carry_y = carry_out(value.y, term_y, negate_y, step + 1);
    carry_x = carry_out(value.x, term_x, negate_x, step + 1);
    extra_x = second_negative ? {1'b0, carry_y} : 2'd2 - {1'b0, carry_y};
    extra_y = second_negative ? 2'd2 - {1'b0, carry_x} : {1'b0, carry_x};

    result.x = value.x + term_x + 19'(negate_x) + (high_y ^ flip) + (high_term_y ^ flip) + 19'(extra_x);
    result.y = value.y + term_y + 19'(negate_y) + (high_x ^ ~flip) + (high_term_x ^ ~flip) + 19'(extra_y);
    return result;
  endfunction

  // The stage registers are narrower than the arithmetic. Their widths hold every value that
  // the 65536 phases produce (x below 131069, y below 94049 in magnitude, z as in the comments).
  logic signed [17:0] x1, x2, x3, x4;
  logic signed [17:0] y1, y2, y3, y4;
  logic signed [13:0] z1;               // |z| <= 5211 after step 5
  logic signed [10:0] z2;               // |z| <= 652 after step 8
  logic signed [7:0]  z3;               // |z| <= 82 after step 11
  logic [2:0] negative1, negative2, negative3;
  logic [1:0] negative4;
  logic [1:0] quadrant1, quadrant2, quadrant3, quadrant4;

  // STAGE 1: QUADRANT, STEPS 0 TO 3, DIRECTIONS OF 4 TO 6
  // The residual angle is the low 14 bits of the phase as a signed number, and the quadrant
  // is the rounded top two bits.
  logic signed [18:0] angle1 [7];
  point_t point1;

  always_comb begin
    angle1[0] = {{1{phase[13]}}, phase[13:0], 4'b0000};
    for (int step = 0; step < 6; step += 2) begin
      angle1[step + 1] = turn(angle1[step], step);
      angle1[step + 2] = turn_pair(angle1[step], angle1[step + 1][18], step);
    end
    point1.x = START_X;
    point1.y = '0;
    for (int step = 0; step < 4; step++) begin
      point1 = rotate(point1, angle1[step][18], step);
    end
  end

  always_ff @(posedge clk) begin
    x1 <= point1.x[17:0];
    y1 <= point1.y[17:0];
    z1 <= angle1[6][13:0];
    negative1 <= {angle1[6][18], angle1[5][18], angle1[4][18]};
    quadrant1 <= phase[15:14] + {1'b0, phase[13]};
  end

  // STAGE 2: STEPS 4 TO 6, DIRECTIONS OF 7 TO 9
  logic signed [18:0] angle2 [4];
  point_t point2;

  always_comb begin
    angle2[0] = 19'(z1);
    for (int step = 6; step < 9; step++) begin
      angle2[step - 5] = turn(angle2[step - 6], step);
    end
    point2.x = 19'(x1);
    point2.y = 19'(y1);
    point2 = rotate_pair(point2, negative1[0], negative1[1], 4);
    point2 = rotate(point2, negative1[2], 6);
  end

  always_ff @(posedge clk) begin
    x2 <= point2.x[17:0];
    y2 <= point2.y[17:0];
    z2 <= angle2[3][10:0];
    negative2 <= {angle2[3][18], angle2[2][18], angle2[1][18]};
    quadrant2 <= quadrant1;
  end

  // STAGE 3: STEPS 7 TO 9, DIRECTIONS OF 10 TO 12
  logic signed [18:0] angle3 [4];
  point_t point3;

  always_comb begin
    angle3[0] = 19'(z2);
    for (int step = 9; step < 12; step++) begin
      angle3[step - 8] = turn(angle3[step - 9], step);
    end
    point3.x = 19'(x2);
    point3.y = 19'(y2);
    point3 = rotate_pair(point3, negative2[0], negative2[1], 7);
    point3 = rotate(point3, negative2[2], 9);
  end

  always_ff @(posedge clk) begin
    x3 <= point3.x[17:0];
    y3 <= point3.y[17:0];
    z3 <= angle3[3][7:0];
    negative3 <= {angle3[3][18], angle3[2][18], angle3[1][18]};
    quadrant3 <= quadrant2;
  end

  // STAGE 4: STEPS 10 TO 12, DIRECTIONS OF 13 AND 14
  logic signed [18:0] angle4 [3];
  point_t point4;

  always_comb begin
    angle4[0] = 19'(z3);
    for (int step = 12; step < 14; step++) begin
      angle4[step - 11] = turn(angle4[step - 12], step);
    end
    point4.x = 19'(x3);
    point4.y = 19'(y3);
    point4 = rotate_pair(point4, negative3[0], negative3[1], 10);
    point4 = rotate(point4, negative3[2], 12);
  end

  always_ff @(posedge clk) begin
    x4 <= point4.x[17:0];
    y4 <= point4.y[17:0];
    negative4 <= {angle4[2][18], angle4[1][18]};
    quadrant4 <= quadrant3;
  end

  // STAGE 5: STEPS 13 AND 14, QUADRANT, ROUND AND SATURATE
  // A negated output is rounded as ~v + 3, which equals -v + 2, so the quadrant and the
  // rounding share one carry chain.
  point_t point5;
  logic               swap;
  logic               negate_x;
  logic               negate_y;
  logic signed [18:0] chosen_x;
  logic signed [18:0] chosen_y;
  logic signed [16:0] rounded_x;
  logic signed [16:0] rounded_y;

  always_comb begin
    point5.x = 19'(x4);
    point5.y = 19'(y4);
    point5 = rotate_pair(point5, negative4[0], negative4[1], 13);

    swap = quadrant4[0];
    negate_x = quadrant4 == 2'd1 || quadrant4 == 2'd2;
    negate_y = quadrant4[1];
    chosen_x = swap ? point5.y : point5.x;
    chosen_y = swap ? point5.x : point5.y;
    rounded_x = 17'(((chosen_x ^ {19{negate_x}}) + (negate_x ? 19'sd3 : 19'sd2)) >>> 2);
    rounded_y = 17'(((chosen_y ^ {19{negate_y}}) + (negate_y ? 19'sd3 : 19'sd2)) >>> 2);
  end

  function automatic logic signed [15:0] saturate(logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -17'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    i <= saturate(rounded_x);
    q <= saturate(rounded_y);
  end

endmodule
