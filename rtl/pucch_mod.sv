// QPSK phases of the Gold-sequence RS and of PUCCH format 2 for the sweep.
module pucch_mod
  import ulrs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // JOB SLOTS
  input  job_t [1:0][SLOTS-1:0]  jobs,

  // SWEEP: GOLD STREAM A ELEMENTS (GOLD RS, FORMAT 2 DMRS)
  input  logic                   golda_valid,
  input  logic                   golda_set,
  input  logic [2:0]             golda_slot,
  input  logic                   golda_first,
  input  logic [3:0]             golda_mask,

  // SWEEP: FORMAT 2 DATA ELEMENTS
  input  logic                   f2data_valid,
  input  logic                   f2data_set,
  input  logic [2:0]             f2data_slot,
  input  logic                   f2data_first,
  input  logic [3:0]             f2data_mask,

  // GOLD STREAM A, SWEEP CONTEXT
  output logic                   a_sw_load,
  output logic [2:0]             a_sw_profile,
  output logic                   a_sw_step,
  input  logic [63:0]            a_sw_bits,

  // GOLD STREAM B, SWEEP CONTEXT
  output logic                   b_sw_load,
  output logic [2:0]             b_sw_profile,
  output logic                   b_sw_step,
  input  logic [63:0]            b_sw_bits,

  // UCI READ PORT
  output logic [3:0]             f2_uci_addr,
  input  logic [63:0]            f2_uci_data,

  output logic [3:0][15:0]       mod_phase
);

  // Element j of a job takes bits 2j and 2j+1 of its streams, counted over the lanes of the
  // source only, so each word uses 2, 4, 6 or 8 bits. A job starts at bit 0 of its first
  // 64-bit word, and no word of the Gold RS or of format 2 crosses a 64-bit boundary.
  function automatic logic [6:0] word_bits(logic [3:0] mask);
    return 7'({mask[0], 1'b0}) + 7'({mask[1], 1'b0}) + 7'({mask[2], 1'b0}) + 7'({mask[3], 1'b0});
  endfunction

  function automatic logic [15:0] qpsk(logic x0, logic x1);
    return {x1, x0 ^ x1, 14'h2000};
  endfunction

  // ISSUE CYCLE
  // The streams are loaded or stepped in the issue cycle, so that the word that needs them
  // finds them in sw_bits and f2_uci_data one cycle later.
  logic [5:0] a_position;                        // next unused bit of a_sw_bits
  logic [5:0] b_position;                        // next unused bit of b_sw_bits and of the beat
  logic [5:0] a_word_position;
  logic [5:0] b_word_position;
  logic [3:0] uci_beat;
  job_t       a_job;
  job_t       b_job;

  assign a_job = jobs[golda_set][golda_slot];
  assign b_job = jobs[f2data_set][f2data_slot];

  assign a_sw_load = golda_valid && golda_first;
  assign a_sw_step = golda_valid && !golda_first && a_position == 6'd0;
  assign a_sw_profile = a_job.gold_a;
  assign a_word_position = golda_first ? 6'd0 : a_position;

  assign b_sw_load = f2data_valid && f2data_first;
  assign b_sw_step = f2data_valid && !f2data_first && b_position == 6'd0;
  assign b_sw_profile = b_job.gold_b;
  assign b_word_position = f2data_first ? 6'd0 : b_position;

  // The beat read is used only after a word is issued, so the address leaves the late issue out
  // and is formed from the head registers alone.
  always_comb begin
    if (f2data_first) begin
      f2_uci_addr = b_job.uci_first;
    end else if (b_position == 6'd0) begin
      f2_uci_addr = uci_beat + 4'd1;
    end else begin
      f2_uci_addr = uci_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_position <= '0;
      b_position <= '0;
      uci_beat <= '0;
    end else begin
      if (golda_valid) begin
        a_position <= 6'(a_word_position + word_bits(golda_mask));
      end
      if (f2data_valid) begin
        b_position <= 6'(b_word_position + word_bits(f2data_mask));
        uci_beat <= f2_uci_addr;
      end
    end
  end

  // BITS STAGE
  logic       a_valid1;
  logic       b_valid1;
  logic [3:0] a_mask1;
  logic [3:0] b_mask1;
  logic [5:0] a_position1;
  logic [5:0] b_position1;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid1 <= 1'b0;
      b_valid1 <= 1'b0;
    end else begin
      a_valid1 <= golda_valid;
      b_valid1 <= f2data_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_mask1 <= golda_mask;
    b_mask1 <= f2data_mask;
    a_position1 <= a_word_position;
    b_position1 <= b_word_position;
  end

  // PHASE STAGE
  logic [63:0] b_scrambled;
  logic [3:0][15:0] lane_phase;

  assign b_scrambled = f2_uci_data ^ b_sw_bits;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [6:0] a_bit;
    logic [6:0] b_bit;
    logic [15:0] a_phase;
    logic [15:0] b_phase;

    assign a_bit = 7'(a_position1) + word_bits(a_mask1 & 4'((1 << lane) - 1));
    assign b_bit = 7'(b_position1) + word_bits(b_mask1 & 4'((1 << lane) - 1));
    assign a_phase = qpsk(a_sw_bits[6'(a_bit)], a_sw_bits[6'(a_bit + 7'd1)]);
    assign b_phase = qpsk(b_scrambled[6'(b_bit)], b_scrambled[6'(b_bit + 7'd1)]);

    always_ff @(posedge clk) begin
      if (a_valid1 && a_mask1[lane]) begin
        lane_phase[lane] <= a_phase;
      end else if (b_valid1 && b_mask1[lane]) begin
        lane_phase[lane] <= b_phase;
      end else begin
        lane_phase[lane] <= '0;
      end
    end

    always_ff @(posedge clk) begin
      mod_phase[lane] <= lane_phase[lane];
    end
  end

endmodule
