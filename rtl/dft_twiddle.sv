// Twiddle factor W(t, D) of the transform from a table of the converter's results.
module dft_twiddle (
  input  logic               clk,

  // INDEX, IN CYCLE E
  input  logic [7:0]         index,             // t
  input  logic [23:0]        scale,             // S_D

  // FACTORS, AT E + 4
  output logic signed [15:0] factor_c,          // I of the twiddle
  output logic signed [16:0] factor_d_minus_c,  // Q - I
  output logic signed [16:0] factor_c_plus_d,   // Q + I
  output logic [1:0]         correction         // W(t + D/2) + W(t), Q in bit 1, I in bit 0
);

  // TABLE
  // The 1218 twiddles of the eighteen stage sizes share 167 residual angles, and the phase
  // converter rounds only after its quadrant turn. So the table keeps the rounded rotation of
  // each residual, built at elaboration by the converter's steps, with a flag where the value
  // before rounding is 2 modulo 4, since a negated value then rounds one step higher.
  localparam int SIZES = 18;
  localparam int SIZE [SIZES] = '{
    2, 4, 8, 12, 16, 24, 32, 36, 48, 60, 64, 72, 96, 108, 120, 144, 180, 192
  };
  localparam int STEPS = 15;
  localparam int ANGLE [STEPS] = '{
    131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10
  };
  localparam int START_X = 79590;

  function automatic int residual_of(int t, int size);
    int step;
    int phase;
    step = ((1 << 24) + size / 2) / size;
    phase = (-((t * step + 128) >>> 8)) & 65535;
    return phase[13] ? (phase & 16383) - 16384 : phase & 16383;
  endfunction

  function automatic logic [33:0] rotation(int residual);
    int x;
    int y;
    int angle;
    int turned_x;
    x = START_X;
    y = 0;
    angle = 16 * residual;
    for (int step = 0; step < STEPS; step++) begin
      if (angle >= 0) begin
        turned_x = x - (y >>> step);
        y = y + (x >>> step);
        angle = angle - ANGLE[step];
      end else begin
        turned_x = x + (y >>> step);
        y = y - (x >>> step);
        angle = angle + ANGLE[step];
      end
      x = turned_x;
    end
    return {16'((x + 2) >>> 2), 16'((y + 2) >>> 2), (x & 3) == 2, (y & 3) == 2};
  endfunction

  function automatic int residual_count();
    int residuals [192 * SIZES];
    int count;
    count = 0;
    for (int size = 0; size < SIZES; size++) begin
      for (int t = 0; t < SIZE[size]; t++) begin
        int residual;
        logic seen;
        residual = residual_of(t, SIZE[size]);
        seen = 1'b0;
        for (int entry = 0; entry < count; entry++) begin
          seen |= residuals[entry] == residual;
        end
        if (!seen) begin
          residuals[count] = residual;
          count++;
        end
      end
    end
    return count;
  endfunction

  localparam int ENTRIES = residual_count();

  // Entry: residual in bits 47:34, then I, Q and the two flags.
  typedef logic [ENTRIES-1:0][47:0] table_t;

  function automatic table_t build();
    table_t result;
    int count;
    count = 0;
    for (int size = 0; size < SIZES; size++) begin
      for (int t = 0; t < SIZE[size]; t++) begin
        int residual;
        logic seen;
        residual = residual_of(t, SIZE[size]);
        seen = 1'b0;
        for (int entry = 0; entry < count; entry++) begin
          seen |= result[entry][47:34] == 14'(residual);
        end
        if (!seen) begin
          result[count] = {14'(residual), rotation(residual)};
          count++;
        end
      end
    end
    return result;
  endfunction

  localparam table_t TABLE = build();

  // PHASE
  // The phase -rnd(t S_D, 8) equals bits 23:8 of 127 - t S_D, so one increment of the inverted
  // product replaces the round and the negation.
  logic [23:7] product;
  logic [15:0] phase;

  always_ff @(posedge clk) begin
    product <= 17'(24'(index * scale) >> 7);
  end

  always_ff @(posedge clk) begin
    phase <= 16'((~product + 17'd1) >> 1);
  end

  // LOOKUP
  logic [33:0] found;
  logic [33:0] value;
  logic [1:0]  quadrant;

  // The residuals are distinct, so the lookup is an OR of the matching entries.
  always_comb begin
    found = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      found |= {34{phase[13:0] == TABLE[entry][47:34]}} & TABLE[entry][33:0];
    end
  end

  always_ff @(posedge clk) begin
    value <= found;
    quadrant <= phase[15:14] + {1'b0, phase[13]};
  end

  // QUADRANT TURN
  logic signed [15:0] base_i;
  logic signed [15:0] base_q;
  logic               tie_i;
  logic               tie_q;
  logic signed [15:0] twiddle_i;
  logic signed [15:0] twiddle_q;

  assign {base_i, base_q, tie_i, tie_q} = value;

  always_comb begin
    case (quadrant)
      2'd0: begin
        twiddle_i = base_i;
        twiddle_q = base_q;
      end
      2'd1: begin
        twiddle_i = -base_q + 16'(tie_q);
        twiddle_q = base_i;
      end
      2'd2: begin
        twiddle_i = -base_i + 16'(tie_i);
        twiddle_q = -base_q + 16'(tie_q);
      end
      default: begin
        twiddle_i = base_q;
        twiddle_q = -base_i + 16'(tie_i);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    factor_c <= twiddle_i;
    factor_d_minus_c <= 17'(twiddle_q) - 17'(twiddle_i);
    factor_c_plus_d <= 17'(twiddle_i) + 17'(twiddle_q);
  end

  // HALF-TURN CORRECTION
  // Where D is a power of two, t + D/2 has the same residual two quadrants on, so its twiddle is
  // -W(t) plus the two flags, which change places in quadrants 1 and 3.
  always_ff @(posedge clk) begin
    correction <= quadrant[0] ? {tie_i, tie_q} : {tie_q, tie_i};
  end

endmodule
