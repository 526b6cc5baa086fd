// Unit bench of dft_lane against the reference model's stage sum at full scale.
`timescale 1ns / 1ps
module dft_lane_tb;

  localparam int OPERAND_AT = 4;        // cycles from the twiddle index to the operands
  localparam int RESULT_AT = 6;         // cycles from the twiddle index to the result
  localparam int MAX_STEPS = 8192;

  logic clk = 1'b0;

  always #0.37 clk = ~clk;

  // DEVICE
  logic [7:0]         twiddle;
  logic [23:0]        scale;
  logic signed [15:0] data_a;
  logic signed [15:0] data_b;
  logic signed [16:0] data_a_plus_b;
  logic signed [15:0] first_a;
  logic signed [15:0] first_b;
  logic               step_valid;
  logic               step_first;
  logic [1:0]         step_slot;
  logic [1:0]         step_shift;
  logic [15:0]        result_i;
  logic [15:0]        result_q;
  logic [15:0]        partner_i;
  logic [15:0]        partner_q;

  dft_lane dut (
    .clk           (clk),
    .twiddle       (twiddle),
    .scale         (scale),
    .data_a        (data_a),
    .data_b        (data_b),
    .data_a_plus_b (data_a_plus_b),
    .first_a       (first_a),
    .first_b       (first_b),
    .step_valid    (step_valid),
    .step_first    (step_first),
    .step_slot     (step_slot),
    .step_shift    (step_shift),
    .result_i      (result_i),
    .result_q      (result_q),
    .partner_i     (partner_i),
    .partner_q     (partner_q)
  );

  // VECTORS
  logic [63:0] vectors [3 * MAX_STEPS + 1];
  string       path;
  int          count;
  int          checked = 0;
  int          limited = 0;
  int          errors = 0;
  int          limit_hits [4][2];       // result I, result Q, partner I, partner Q; low, high

  function automatic logic [63:0] field(int step, int part);
    return vectors[1 + 3 * step + part];
  endfunction

  // A part at a limit counts for the saturation arm of its output.
  function automatic logic count_limit(int part, logic [15:0] value);
    if (value == 16'h8000) begin
      limit_hits[part][0]++;
    end
    if (value == 16'h7fff) begin
      limit_hits[part][1]++;
    end
    return value == 16'h8000 || value == 16'h7fff;
  endfunction

  // One step a cycle. The step whose twiddle is applied in loop cycle n gets its operands in
  // cycle n + OPERAND_AT and is checked just after the edge that ends cycle n + RESULT_AT - 1.
  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    for (int line = 0; line <= 3 * MAX_STEPS; line++) begin
      vectors[line] = 'x;
    end
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    if (count < 1 || count > MAX_STEPS || $isunknown(field(count - 1, 2))) begin
      $fatal(1, "vector file %s is short or has no count", path);
    end

    step_valid <= 1'b0;
    for (int cycle = 0; cycle < count + RESULT_AT; cycle++) begin
      if (cycle < count) begin
        twiddle <= field(cycle, 0)[31:24];
        scale <= field(cycle, 0)[23:0];
      end
      if (cycle >= OPERAND_AT && cycle - OPERAND_AT < count) begin
        automatic logic [63:0] control = field(cycle - OPERAND_AT, 0);
        automatic logic [63:0] operands = field(cycle - OPERAND_AT, 1);
        data_a <= operands[47:32];
        data_b <= operands[63:48];
        data_a_plus_b <= 17'(signed'(operands[47:32])) + 17'(signed'(operands[63:48]));
        first_a <= operands[15:0];
        first_b <= operands[31:16];
        step_valid <= 1'b1;
        step_first <= control[38];
        step_slot <= control[37:36];
        step_shift <= control[35:34];
      end else begin
        step_valid <= 1'b0;
      end
      @(posedge clk);
      #0.1;
      if (cycle >= RESULT_AT - 1 && cycle - RESULT_AT + 1 < count) begin
        automatic int step = cycle - RESULT_AT + 1;
        automatic logic [63:0] control = field(step, 0);
        automatic logic [63:0] expected = field(step, 2);
        automatic logic pair = control[39];
        if (control[40]) begin
          automatic logic any_limit = 1'b0;
          checked++;
          for (int part = 0; part < (pair ? 4 : 2); part++) begin
            any_limit |= count_limit(part, expected[16 * part +: 16]);
          end
          if (any_limit) begin
            limited++;
          end
          if (result_i !== expected[15:0] || result_q !== expected[31:16]
              || (pair && (partner_i !== expected[47:32] || partner_q !== expected[63:48]))) begin
            errors++;
            if (errors <= 10) begin
              $display("MISMATCH step %0d (twiddle %0d, scale %0d, operands %h): got %h %h %h %h, expected %h %h %h %h",
                       step, control[31:24], control[23:0], field(step, 1),
                       result_i, result_q, partner_i, partner_q,
                       expected[15:0], expected[31:16], expected[47:32], expected[63:48]);
            end
          end
        end
      end
    end

    $display("dft_lane: %0d outputs checked, %0d of them with a part at a limit, %0d mismatches",
             checked, limited, errors);

    // Every output part must reach both limits, so that each clip arm is checked.
    for (int part = 0; part < 4; part++) begin
      for (int side = 0; side < 2; side++) begin
        if (limit_hits[part][side] == 0) begin
          $display("dft_lane: output part %0d never expected at its %s limit", part, side ? "upper" : "lower");
          errors++;
        end
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
