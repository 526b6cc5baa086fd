// Zadoff-Chu phase source with one modular recursion per lane slot.
module zc_gen
  import ulrs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // JOB SLOTS
  input  job_t [1:0][SLOTS-1:0]  jobs,

  // PREPARATION
  input  logic [1:0]             prep_start,
  output logic [1:0]             prep_done,      // level, cleared by the next prep_start of the set

  // SWEEP
  input  logic                   zc_valid,
  input  logic                   zc_set,
  input  logic [2:0]             zc_slot,
  input  logic                   zc_first,
  input  logic [3:0]             zc_mask,
  output logic [3:0][15:0]       zc_phase
);

  // Returns (a + b) mod n for a and b below n. Both sums are formed side by side, and the
  // sign of a + b - n picks one.
  function automatic logic [11:0] add_mod(logic [11:0] a, logic [11:0] b, logic [11:0] n);
    logic [12:0] sum;
    logic [13:0] reduced;
    sum = {1'b0, a} + {1'b0, b};
    reduced = {2'b00, a} + {2'b00, b} - {2'b00, n};
    return reduced[13] ? sum[11:0] : reduced[11:0];
  endfunction

  // SLOT CONSTANTS
  // For each ZC slot: the reciprocal R_N, the start values r_i(0) of lane slots 2 and 3
  // (r_0(0) is 0 and r_1(0) is q), the start steps d_i(0) and the step increment q c^2.
  logic [26:0] reciprocal [2][SLOTS];
  logic [11:0] start_r2 [2][SLOTS];
  logic [11:0] start_r3 [2][SLOTS];
  logic [11:0] start_d [2][SLOTS][4];
  logic [11:0] step_d [2][SLOTS];

  // PREPARATION CONTROL
  logic [1:0]  prep_pending;
  logic        prep_busy;
  logic        prep_set;
  logic [2:0]  prep_slot;
  logic [4:0]  prep_count;                       // cycle of the slot's division, 0 to 28
  logic [11:0] remainder;
  logic [25:0] quotient;
  logic [11:0] multiple;                         // prep_count times q, mod N

  job_t        prep_job;
  logic        prep_is_zc;
  logic        slot_end;
  logic        set_end;
  logic [12:0] partial;
  logic        dividend_bit;
  logic        quotient_bit;
  logic [11:0] next_remainder;
  logic [11:0] next_multiple;
  logic [4:0]  multiple_index;

  assign prep_job = jobs[prep_set][prep_slot];
  assign prep_is_zc = prep_job.valid && prep_job.kind == KIND_ZC;
  assign slot_end = !prep_is_zc || prep_count == 5'd28;
  assign set_end = slot_end && prep_slot == 3'(SLOTS - 1);

  // RESTORING DIVISION
  // The dividend 2^28 + floor(N/2) enters from its top bit, one bit a cycle. R_N fits in 27 bits
  // only for N of 3 and up, which decode ensures, since R_2 is 2^27.
  logic [31:0] dividend;

  assign dividend = {3'b000, 1'b1, 17'd0, prep_job.zc_prime[11:1]};

  always_comb begin
    dividend_bit = dividend[5'd28 - prep_count];
    partial = {remainder, dividend_bit};
    quotient_bit = partial >= {1'b0, prep_job.zc_prime};
    next_remainder = quotient_bit ? 12'(partial - {1'b0, prep_job.zc_prime}) : partial[11:0];
    next_multiple = add_mod(multiple, prep_job.zc_root, prep_job.zc_prime);
    multiple_index = prep_count + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prep_pending <= '0;
      prep_busy <= 1'b0;
      prep_set <= 1'b0;
      prep_slot <= '0;
      prep_count <= '0;
      prep_done <= '0;
    end else begin
      prep_pending <= prep_pending | prep_start;
      prep_done <= prep_done & ~prep_start;

      if (!prep_busy) begin
        if (prep_pending[0] || prep_pending[1]) begin
          prep_busy <= 1'b1;
          prep_set <= !prep_pending[0];
          prep_slot <= '0;
          prep_count <= '0;
          prep_pending[!prep_pending[0]] <= prep_start[!prep_pending[0]];
        end
      end else if (set_end) begin
        prep_busy <= 1'b0;
        prep_done[prep_set] <= !prep_start[prep_set] && !prep_pending[prep_set];
      end else if (slot_end) begin
        prep_slot <= prep_slot + 3'd1;
        prep_count <= '0;
      end else begin
        prep_count <= prep_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!prep_busy || slot_end) begin
      remainder <= '0;
      quotient <= '0;
      multiple <= '0;
    end else begin
      remainder <= next_remainder;
      quotient <= {quotient[24:0], quotient_bit};
      multiple <= next_multiple;
    end
  end

  // CONSTANT CAPTURE
  // The running multiple k q mod N is taken at the k that each constant needs for the comb:
  // comb 1 (c = 4) r(0) 3q and 6q, d(0) 10q, 14q, 18q and 22q, step 16q;
  // comb 2 (c = 2) d(0) 3q and 5q, step 4q; comb 4 (c = 1) d(0) and step q.
  always_ff @(posedge clk) begin
    if (prep_busy && prep_is_zc) begin
      case (prep_job.comb)
        2'd0: begin
          case (multiple_index)
            5'd3: start_r2[prep_set][prep_slot] <= next_multiple;
            5'd6: start_r3[prep_set][prep_slot] <= next_multiple;
            5'd10: start_d[prep_set][prep_slot][0] <= next_multiple;
            5'd14: start_d[prep_set][prep_slot][1] <= next_multiple;
            5'd16: step_d[prep_set][prep_slot] <= next_multiple;
            5'd18: start_d[prep_set][prep_slot][2] <= next_multiple;
            5'd22: start_d[prep_set][prep_slot][3] <= next_multiple;
            default: ;
          endcase
        end
        2'd1: begin
          case (multiple_index)
            5'd3: start_d[prep_set][prep_slot][0] <= next_multiple;
            5'd4: step_d[prep_set][prep_slot] <= next_multiple;
            5'd5: start_d[prep_set][prep_slot][1] <= next_multiple;
            default: ;
          endcase
        end
        default: begin
          if (multiple_index == 5'd1) begin
            start_d[prep_set][prep_slot][0] <= next_multiple;
            step_d[prep_set][prep_slot] <= next_multiple;
          end
        end
      endcase

      if (prep_count == 5'd28) begin
        reciprocal[prep_set][prep_slot] <= {quotient, quotient_bit};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && prep_busy && prep_is_zc) begin
      assert (prep_job.zc_prime >= 12'd3) else $error("zc_gen: ZC job with N below 3 in preparation");
    end
  end

  // SWEEP STEP
  // The recursion of every lane slot advances once a word of the job. This add-and-correct
  // loop closes in one cycle and can't be pipelined.
  job_t        sweep_job;
  logic [11:0] modulus;
  logic [11:0] step_increment;
  logic [26:0] job_reciprocal;
  logic [15:0] ramp_step;
  logic [11:0] sequence_r [4];
  logic [11:0] sequence_d [4];
  logic [15:0] ramp_phase [4];

  assign sweep_job = jobs[zc_set][zc_slot];

  // The job's constants load while its first word waits at the head, not only when it is issued,
  // because the issue arrives late. Every earlier word has been issued by then, and the last use of
  // the constants is one cycle after an issue.
  always_ff @(posedge clk) begin
    if (zc_first && zc_mask != 4'b0000) begin
      modulus <= sweep_job.zc_prime;
      step_increment <= step_d[zc_set][zc_slot];
      job_reciprocal <= reciprocal[zc_set][zc_slot];
      ramp_step <= sweep_job.ramp << (3'd2 - {1'b0, sweep_job.comb});
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [1:0] sub_slot;
    logic [11:0] first_r;

    assign sub_slot = 2'(lane >> sweep_job.comb);

    always_comb begin
      case (sub_slot)
        2'd0: first_r = '0;
        2'd1: first_r = sweep_job.zc_root;
        2'd2: first_r = start_r2[zc_set][zc_slot];
        default: first_r = start_r3[zc_set][zc_slot];
      endcase
    end

    always_ff @(posedge clk) begin
      if (zc_valid && zc_mask[lane]) begin
        if (zc_first) begin
          sequence_r[lane] <= first_r;
          sequence_d[lane] <= start_d[zc_set][zc_slot][sub_slot];
          ramp_phase[lane] <= 16'(sweep_job.ramp * sub_slot);
        end else begin
          sequence_r[lane] <= add_mod(sequence_r[lane], sequence_d[lane], modulus);
          sequence_d[lane] <= add_mod(sequence_d[lane], step_increment, modulus);
          ramp_phase[lane] <= ramp_phase[lane] + ramp_step;
        end
      end
    end
  end

  // PHASE OF r
  // P(r) = rnd(r R_N, 12) mod 65536 needs only the low 28 bits of the product, which is
  // formed from the two 6-bit halves of r in one cycle and summed in the next. The ramp is
  // taken in the same sum: ramp - floor(S / 4096) is the top of 4096 ramp - S + 4095, and
  // -S is the sum of the complemented products plus 2, so the stage has one carry chain.
  localparam logic [27:0] PHASE_CONSTANT = 28'd4095 - 28'd2048 + 28'd2;

  logic [27:0] product_low [4];
  logic [21:0] product_high [4];
  logic [15:0] ramp_delayed [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_phase
    logic [27:0] phase_sum;

    always_ff @(posedge clk) begin
      product_low[lane] <= {22'd0, sequence_r[lane][5:0]} * {1'b0, job_reciprocal};
      product_high[lane] <= {16'd0, sequence_r[lane][11:6]} * job_reciprocal[21:0];
      ramp_delayed[lane] <= ramp_phase[lane];
    end

    assign phase_sum = {ramp_delayed[lane], 12'd0} + ~{product_high[lane], 6'd0}
                       + ~product_low[lane] + PHASE_CONSTANT;

    always_ff @(posedge clk) begin
      zc_phase[lane] <= phase_sum[27:12];
    end
  end

endmodule
