// Look-ahead modulation and mixed-radix DFT of formats 3 and 4, with the two DFT buffers.
module dft_engine
  import ulrs_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,

  // JOBS
  input  job_t [1:0][SLOTS-1:0] jobs,
  input  logic [1:0]            dft_start,
  input  logic [2:0]            dft_slot,
  output logic [1:0]            dft_done,
  output logic                  dft_busy,

  // UCI QUEUE
  output logic [3:0]            dft_uci_addr,
  input  logic [63:0]           dft_uci_data,

  // GOLD STREAM B LOOK-AHEAD
  output logic                  la_load,
  output logic [2:0]            la_profile,
  output logic                  la_req,
  input  logic                  la_grant,
  input  logic [63:0]           la_bits,

  // SWEEP READ PORT
  input  logic                  sw_valid,
  input  logic                  sw_set,
  input  logic [2:0]            sw_slot,
  input  logic                  sw_first,
  input  logic [3:0]            sw_mask,
  output logic [3:0][31:0]      dft_iq
);

  // The transform keeps four lanes of its own at every LANES, since a step moves one
  // four-sample window and the 192-point job must fit the lead time.
  localparam int STEP_SAMPLES = 4;
  localparam logic [15:0] LEVEL = 16'd23170;   // QPSK_LEVEL

  // JOB
  typedef enum logic [1:0] {
    IDLE,
    MODULATE,
    TRANSFORM
  } state_t;

  state_t     state;
  logic       job_set;
  logic [2:0] job_slot;
  logic       job_format4;
  logic [4:0] job_nprb;
  logic       job_bpsk;
  logic       job_sf4;
  logic [1:0] job_occ;
  logic [3:0] job_uci_first;
  logic [2:0] job_gold;
  logic       modulate_start;
  logic       modulate_done;
  logic       transform_start;
  logic       block_region;
  logic       write_valid;
  logic       write_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      job_set <= 1'b0;
      job_slot <= '0;
      modulate_start <= 1'b0;
      dft_done <= '0;
    end else begin
      modulate_start <= 1'b0;
      dft_done <= '0;
      case (state)
        IDLE: begin
          if (dft_start != 2'b00) begin
            state <= MODULATE;
            job_set <= dft_start[1];
            job_slot <= dft_slot;
            modulate_start <= 1'b1;
          end
        end
        MODULATE: begin
          if (modulate_done) begin
            state <= TRANSFORM;
          end
        end
        default: begin
          if (write_valid && write_final) begin
            state <= IDLE;
            dft_done[job_set] <= 1'b1;
          end
        end
      endcase
    end
  end

  // Formats 3 and 4 have at most 16 PRBs, so nprb fits five bits.
  always_ff @(posedge clk) begin
    if (state == IDLE && dft_start != 2'b00) begin
      job_format4 <= jobs[dft_start[1]][dft_slot].kind == KIND_F4;
      job_nprb <= jobs[dft_start[1]][dft_slot].nprb[4:0];
      job_bpsk <= jobs[dft_start[1]][dft_slot].bpsk;
      job_sf4 <= jobs[dft_start[1]][dft_slot].sf4;
      job_occ <= jobs[dft_start[1]][dft_slot].occ;
      job_uci_first <= jobs[dft_start[1]][dft_slot].uci_first;
      job_gold <= jobs[dft_start[1]][dft_slot].gold_b;
    end
  end

  assign dft_busy = state != IDLE;
  assign transform_start = modulate_done;
  assign la_profile = job_gold;

  // MODULATION
  logic        modulate_write;
  logic [5:0]  modulate_word;
  logic [15:0] modulate_signs;

  dft_modulator u_modulator (
    .clk         (clk),
    .rst         (rst),
    .start       (modulate_start),
    .format4     (job_format4),
    .bpsk        (job_bpsk),
    .sf4         (job_sf4),
    .occ         (job_occ),
    .nprb        (job_nprb),
    .uci_first   (job_uci_first),
    .region      (block_region),
    .uci_addr    (dft_uci_addr),
    .uci_data    (dft_uci_data),
    .la_load     (la_load),
    .la_req      (la_req),
    .la_grant    (la_grant),
    .la_bits     (la_bits),
    .write       (modulate_write),
    .write_word  (modulate_word),
    .write_signs (modulate_signs),
    .done        (modulate_done)
  );

  // STEP SEQUENCE
  logic                  step_valid;
  logic                  step_first;
  logic                  step_last;
  logic                  step_complete;
  logic                  step_final;
  logic                  step_fresh;
  logic [5:0]            step_read_word;
  logic [1:0]            step_offset;
  logic [1:0]            step_keep;
  logic [1:0]            step_radix;
  logic                  step_pair_mode;
  logic                  step_single_span;
  logic [5:0]            step_write_word;
  logic                  step_odd_quad;
  logic [STEP_SAMPLES-1:0][7:0] step_twiddle;
  logic [23:0]           step_scale;

  dft_sequencer u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .start            (transform_start),
    .nprb             (job_nprb),
    .block_region     (block_region),
    .step_valid       (step_valid),
    .step_first       (step_first),
    .step_last        (step_last),
    .step_complete    (step_complete),
    .step_final       (step_final),
    .step_fresh       (step_fresh),
    .step_read_word   (step_read_word),
    .step_offset      (step_offset),
    .step_keep        (step_keep),
    .step_radix       (step_radix),
    .step_pair_mode   (step_pair_mode),
    .step_single_span (step_single_span),
    .step_write_word  (step_write_word),
    .step_odd_quad    (step_odd_quad),
    .step_twiddle     (step_twiddle),
    .step_scale       (step_scale)
  );

  // STEP PIPELINE
  // Index k holds the step of cycle E + k. The read is issued at E + 1, the window is formed
  // at E + 3, the lanes take their sum controls at E + 4 and write the result at E + 6.
  localparam int WINDOW_AT = 3;
  localparam int ACCUMULATE_AT = 4;
  localparam int RESULT_AT = 6;

  logic [RESULT_AT:1]                valid_at;
  logic [WINDOW_AT:1]                fresh_at;
  logic [5:0]                        read_word;
  logic [WINDOW_AT:1][1:0]           offset_at;
  logic [WINDOW_AT:1][1:0]           keep_at;
  logic [WINDOW_AT:1]                pair_mode_at;
  logic [WINDOW_AT:1]                single_span_at;
  logic [RESULT_AT:1][1:0]           radix_at;
  logic [ACCUMULATE_AT:1]            first_at;
  logic [RESULT_AT:1]                last_at;
  logic [RESULT_AT:1]                complete_at;
  logic [RESULT_AT:1]                final_at;
  logic [RESULT_AT:1][5:0]           write_word_at;
  logic [RESULT_AT:1]                odd_quad_at;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_at <= '0;
    end else begin
      valid_at <= {valid_at[RESULT_AT-1:1], step_valid};
    end
  end

  always_ff @(posedge clk) begin
    fresh_at <= {fresh_at[WINDOW_AT-1:1], step_fresh};
    read_word <= step_read_word;
    offset_at <= {offset_at[WINDOW_AT-1:1], step_offset};
    keep_at <= {keep_at[WINDOW_AT-1:1], step_keep};
    pair_mode_at <= {pair_mode_at[WINDOW_AT-1:1], step_pair_mode};
    single_span_at <= {single_span_at[WINDOW_AT-1:1], step_single_span};
    radix_at <= {radix_at[RESULT_AT-1:1], step_radix};
    first_at <= {first_at[ACCUMULATE_AT-1:1], step_first};
    last_at <= {last_at[RESULT_AT-1:1], step_last};
    complete_at <= {complete_at[RESULT_AT-1:1], step_complete};
    final_at <= {final_at[RESULT_AT-1:1], step_final};
    write_word_at <= {write_word_at[RESULT_AT-1:1], step_write_word};
    odd_quad_at <= {odd_quad_at[RESULT_AT-1:1], step_odd_quad};
  end

  // OPERANDS
  logic [1:0][7:0][31:0]         captured;
  logic [STEP_SAMPLES-1:0][15:0] operand_a;
  logic [STEP_SAMPLES-1:0][15:0] operand_b;
  logic [STEP_SAMPLES-1:0][16:0] operand_sum;

  dft_operand u_operand (
    .clk         (clk),
    .step_valid  (valid_at[WINDOW_AT]),
    .fresh       (fresh_at[WINDOW_AT]),
    .offset      (offset_at[WINDOW_AT]),
    .keep        (keep_at[WINDOW_AT]),
    .radix_code  (radix_at[WINDOW_AT]),
    .pair_mode   (pair_mode_at[WINDOW_AT]),
    .single_span (single_span_at[WINDOW_AT]),
    .word        (captured[job_set]),
    .operand_a   (operand_a),
    .operand_b   (operand_b),
    .operand_sum (operand_sum)
  );

  // LANES
  logic [STEP_SAMPLES-1:0][31:0] result;

  for (genvar lane = 0; lane < STEP_SAMPLES; lane++) begin : g_lane
    dft_lane u_lane (
      .clk              (clk),
      .twiddle          (step_twiddle[lane]),
      .scale            (step_scale),
      .data_a           (operand_a[lane]),
      .data_b           (operand_b[lane]),
      .data_a_plus_b    (operand_sum[lane]),
      .accumulate_valid (valid_at[ACCUMULATE_AT]),
      .accumulate_first (first_at[ACCUMULATE_AT]),
      .accumulate_shift (radix_at[ACCUMULATE_AT]),
      .result_shift     (radix_at[RESULT_AT]),
      .result           (result[lane])
    );
  end

  // OUTPUT WORDS
  // An even quad waits for its odd partner, which is written with it straight from the lanes.
  // The last quad of an odd count is written alone.
  logic [STEP_SAMPLES-1:0][31:0] holding;

  assign write_valid = valid_at[RESULT_AT] && complete_at[RESULT_AT];
  assign write_final = valid_at[RESULT_AT] && final_at[RESULT_AT];

  always_ff @(posedge clk) begin
    if (valid_at[RESULT_AT] && last_at[RESULT_AT] && !odd_quad_at[RESULT_AT]) begin
      holding <= result;
    end
  end

  // BUFFER PORTS
  logic         engine_ce;
  logic         engine_we;
  logic [5:0]   engine_addr;
  logic [255:0] engine_wdata;
  logic [255:0] modulated;

  always_comb begin
    for (int sample = 0; sample < 8; sample++) begin
      modulated[32 * sample +: 16] = modulate_signs[2 * sample] ? -LEVEL : LEVEL;
      modulated[32 * sample + 16 +: 16] = modulate_signs[2 * sample + 1] ? -LEVEL : LEVEL;
    end
  end

  logic read_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= step_valid && step_fresh;
    end
  end

  assign engine_ce = modulate_write || read_valid || write_valid;
  assign engine_we = modulate_write || write_valid;

  always_comb begin
    engine_wdata = {result, odd_quad_at[RESULT_AT] ? holding : result};
    if (modulate_write) begin
      engine_addr = modulate_word;
      engine_wdata = modulated;
    end else if (write_valid) begin
      engine_addr = write_word_at[RESULT_AT];
    end else begin
      engine_addr = read_word;
    end
  end

  // Sweep words count four samples from the job's first word.
  logic [5:0] sweep_next;
  logic [5:0] sweep_index;

  assign sweep_index = sw_first ? 6'd0 : sweep_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_next <= '0;
    end else if (sw_valid) begin
      sweep_next <= sweep_index + 6'd1;
    end
  end

  logic [1:0]         buffer_ce;
  logic [1:0]         buffer_we;
  logic [1:0][5:0]    buffer_addr;
  logic [1:0][255:0]  buffer_rdata;

  for (genvar set = 0; set < 2; set++) begin : g_buffer
    logic owned;

    assign owned = dft_busy && job_set == set;
    assign buffer_ce[set] = owned ? engine_ce : sw_valid && sw_set == set;
    assign buffer_we[set] = owned && engine_we;
    assign buffer_addr[set] = owned ? engine_addr : {1'b0, sweep_index[5:1]};
  end

  sram_64x256 u_dftbuf0 (
    .clk   (clk),
    .ce    (buffer_ce[0]),
    .we    (buffer_we[0]),
    .addr  (buffer_addr[0]),
    .wdata (engine_wdata),
    .rdata (buffer_rdata[0])
  );

  sram_64x256 u_dftbuf1 (
    .clk   (clk),
    .ce    (buffer_ce[1]),
    .we    (buffer_we[1]),
    .addr  (buffer_addr[1]),
    .wdata (engine_wdata),
    .rdata (buffer_rdata[1])
  );

  // Read data is captured at the macro pins, and nothing else happens in that cycle. The
  // registers load in every cycle, since the macro holds its read data between accesses.
  always_ff @(posedge clk) begin
    captured <= buffer_rdata;
  end

  // SWEEP READ PORT
  logic [2:1]       sweep_valid_at;
  logic [2:1]       sweep_set_at;
  logic [2:1]       sweep_half_at;
  logic [2:1][3:0]  sweep_mask_at;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_valid_at <= '0;
    end else begin
      sweep_valid_at <= {sweep_valid_at[1], sw_valid};
    end
  end

  always_ff @(posedge clk) begin
    sweep_set_at <= {sweep_set_at[1], sw_set};
    sweep_half_at <= {sweep_half_at[1], sweep_index[0]};
    sweep_mask_at <= {sweep_mask_at[1], sw_mask};
  end

  always_ff @(posedge clk) begin
    for (int sample = 0; sample < 4; sample++) begin
      logic [31:0] value;
      value = captured[sweep_set_at[2]][4 * sweep_half_at[2] + sample];
      dft_iq[sample] <= sweep_valid_at[2] && sweep_mask_at[2][sample] ? value : 32'd0;
    end
  end

  // CHECKS
  // The sweep never reads the buffer of the job in progress, and the port takes one access.
  logic [1:0][2:0] finished_slot;

  always_ff @(posedge clk) begin
    if (write_valid && write_final) begin
      finished_slot[job_set] <= job_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(sw_valid && dft_busy && sw_set == job_set))
        else $error("dft_engine: sweep read of buffer %0d during its transform", sw_set);
      assert (!(sw_valid && sw_first && sw_slot != finished_slot[sw_set]))
        else $error("dft_engine: sweep of slot %0d, buffer %0d holds slot %0d", sw_slot, sw_set,
                    finished_slot[sw_set]);
      assert (32'(modulate_write) + 32'(read_valid) + 32'(write_valid) <= 1)
        else $error("dft_engine: two accesses to buffer %0d in one cycle", job_set);
      assert (!(dft_start != 2'b00 && dft_busy))
        else $error("dft_engine: start while busy");
    end
  end

endmodule
