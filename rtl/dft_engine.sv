// Look-ahead modulation and mixed-radix DFT of formats 3 and 4, with the two DFT buffers.
module dft_engine
  import ulrs_pkg::*;
#(
  parameter int LANES = 2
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
  logic       transform_done;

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
          if (transform_done) begin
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
  logic                  step_pair;
  logic [1:0]            step_slot;
  logic [LANES-1:0]      step_lanes;
  logic [1:0]            step_radix;
  logic [1:0]            step_span;
  logic                  step_bank;
  logic [LANES-1:0][7:0] step_twiddle;
  logic [23:0]           step_scale;
  logic [1:0]            stream_slot;
  logic [LANES-1:0]      stream_pick;
  logic [LANES-1:0][2:0] stream_position;
  logic                  read_valid;
  logic [5:0]            read_word;
  logic                  load_stream;
  logic                  stream_target;
  logic                  load_low;
  logic                  load_high;
  logic                  half_low;
  logic                  half_high;
  logic                  write_valid;
  logic [5:0]            write_word;
  logic                  write_bank;
  logic                  write_high;

  dft_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk           (clk),
    .rst           (rst),
    .start         (transform_start),
    .nprb          (job_nprb),
    .block_region  (block_region),
    .finish        (transform_done),
    .step_valid    (step_valid),
    .step_first    (step_first),
    .step_last     (step_last),
    .step_pair     (step_pair),
    .step_slot     (step_slot),
    .step_lanes    (step_lanes),
    .step_radix    (step_radix),
    .step_span     (step_span),
    .step_bank     (step_bank),
    .step_twiddle  (step_twiddle),
    .step_scale    (step_scale),
    .stream_slot     (stream_slot),
    .stream_pick     (stream_pick),
    .stream_position (stream_position),
    .read_valid    (read_valid),
    .read_word     (read_word),
    .load_stream   (load_stream),
    .stream_target (stream_target),
    .load_low      (load_low),
    .load_high     (load_high),
    .half_low      (half_low),
    .half_high     (half_high),
    .write_valid   (write_valid),
    .write_word    (write_word),
    .write_bank    (write_bank),
    .write_high    (write_high)
  );

  // STEP PIPELINE
  // Index k holds the step of cycle E + k. The port takes the step's read or write at E + 1, the
  // read word is at the pins at E + 2, the lanes take their operands at E + 4 and their results
  // are in the output bank after E + 6.
  localparam int LAND_AT = 2;
  localparam int SELECT_AT = 3;
  localparam int OPERAND_AT = 4;
  localparam int RESULT_AT = 6;

  logic [RESULT_AT:1]           valid_at;
  logic [LAND_AT:1]             read_at;
  logic [LAND_AT:1]             load_stream_at;
  logic [LAND_AT:1]             stream_target_at;
  logic [LAND_AT:1]             load_low_at;
  logic [LAND_AT:1]             load_high_at;
  logic [LAND_AT:1]             half_low_at;
  logic [LAND_AT:1]             half_high_at;
  logic [SELECT_AT:1][1:0]            stream_slot_at;
  logic [SELECT_AT:1][LANES-1:0]      stream_pick_at;
  logic [SELECT_AT:1][LANES-1:0][2:0] stream_position_at;
  logic [RESULT_AT:1][LANES-1:0]      lanes_at;
  logic [RESULT_AT:1][1:0]      slot_at;
  logic [OPERAND_AT:1]          first_at;
  logic [OPERAND_AT:1][1:0]     radix_at;
  logic [RESULT_AT:1]           last_at;
  logic [RESULT_AT:1]           pair_at;
  logic [RESULT_AT:1][1:0]      span_at;
  logic [RESULT_AT:1]           bank_at;
  logic [5:0]                   port_read_word;
  logic                         port_write;
  logic [5:0]                   port_write_word;
  logic                         port_write_bank;
  logic                         port_write_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_at <= '0;
      read_at <= '0;
      port_write <= 1'b0;
    end else begin
      valid_at <= {valid_at[RESULT_AT-1:1], step_valid};
      read_at <= {read_at[LAND_AT-1:1], read_valid};
      port_write <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_stream_at <= {load_stream_at[LAND_AT-1:1], load_stream};
    load_low_at <= {load_low_at[LAND_AT-1:1], load_low};
    load_high_at <= {load_high_at[LAND_AT-1:1], load_high};
    half_low_at <= {half_low_at[LAND_AT-1:1], half_low};
    half_high_at <= {half_high_at[LAND_AT-1:1], half_high};
    stream_target_at <= {stream_target_at[LAND_AT-1:1], stream_target};
    stream_slot_at <= {stream_slot_at[SELECT_AT-1:1], stream_slot};
    stream_pick_at <= {stream_pick_at[SELECT_AT-1:1], stream_pick};
    stream_position_at <= {stream_position_at[SELECT_AT-1:1], stream_position};
    lanes_at <= {lanes_at[RESULT_AT-1:1], step_lanes};
    slot_at <= {slot_at[RESULT_AT-1:1], step_slot};
    first_at <= {first_at[OPERAND_AT-1:1], step_first};
    radix_at <= {radix_at[OPERAND_AT-1:1], step_radix};
    last_at <= {last_at[RESULT_AT-1:1], step_last};
    pair_at <= {pair_at[RESULT_AT-1:1], step_pair};
    span_at <= {span_at[RESULT_AT-1:1], step_span};
    bank_at <= {bank_at[RESULT_AT-1:1], step_bank};
    port_read_word <= read_word;
    port_write_word <= write_word;
    port_write_bank <= write_bank;
    port_write_high <= write_high;
  end

  // OPERANDS
  logic [1:0][255:0]       buffer_rdata;
  logic [LANES-1:0][15:0]  operand_a;
  logic [LANES-1:0][15:0]  operand_b;
  logic [LANES-1:0][16:0]  operand_sum;
  logic [LANES-1:0][15:0]  first_a;
  logic [LANES-1:0][15:0]  first_b;

  dft_operand #(
    .LANES (LANES)
  ) u_operand (
    .clk           (clk),
    .word          (buffer_rdata[job_set]),
    .load_stream   (read_at[LAND_AT] && load_stream_at[LAND_AT]),
    .stream_target (stream_target_at[LAND_AT]),
    .load_low      (read_at[LAND_AT] && load_low_at[LAND_AT]),
    .load_high     (read_at[LAND_AT] && load_high_at[LAND_AT]),
    .half_low      (half_low_at[LAND_AT]),
    .half_high     (half_high_at[LAND_AT]),
    .stream_slot     (stream_slot_at[SELECT_AT]),
    .stream_pick     (stream_pick_at[SELECT_AT]),
    .stream_position (stream_position_at[SELECT_AT]),
    .step_slot     (slot_at[SELECT_AT]),
    .operand_a     (operand_a),
    .operand_b     (operand_b),
    .operand_sum   (operand_sum),
    .first_a       (first_a),
    .first_b       (first_b)
  );

  // LANES
  logic [LANES-1:0][15:0] result_i;
  logic [LANES-1:0][15:0] result_q;
  logic [LANES-1:0][15:0] partner_i;
  logic [LANES-1:0][15:0] partner_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dft_lane #(
      .SUMS ((8 + LANES - 1) / LANES)
    ) u_lane (
      .clk           (clk),
      .twiddle       (step_twiddle[lane]),
      .scale         (step_scale),
      .data_a        (operand_a[lane]),
      .data_b        (operand_b[lane]),
      .data_a_plus_b (operand_sum[lane]),
      .first_a       (first_a[lane]),
      .first_b       (first_b[lane]),
      .step_valid    (valid_at[OPERAND_AT]),
      .step_first    (first_at[OPERAND_AT]),
      .step_slot     (slot_at[OPERAND_AT]),
      .step_shift    (radix_at[OPERAND_AT]),
      .result_i      (result_i[lane]),
      .result_q      (result_q[lane]),
      .partner_i     (partner_i[lane]),
      .partner_q     (partner_q[lane])
    );
  end

  // OUTPUT BANKS
  // A bank holds the sixteen outputs of a radix-2 chunk (two words) or the eight of a radix-3
  // or radix-5 chunk. Lane l of step p holds item LANES p + l of the chunk, and radix 2 places a
  // butterfly's two outputs by the stage span. A lane past the chunk's items writes nothing, and
  // two lanes always fill their pair.
  logic [1:0][15:0][31:0] bank;

  function automatic logic [3:0] place(logic [1:0] span, logic [2:0] item, logic upper);
    case (span)
      2'd0: return {item, upper};
      2'd1: return {item[2:1], upper, item[0]};
      2'd2: return {item[2], upper, item[1:0]};
      default: return {upper, item};
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (valid_at[RESULT_AT] && last_at[RESULT_AT]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [2:0] item;
        item = 3'(LANES * int'(slot_at[RESULT_AT]) + lane);
        if ((LANES == 2 || lanes_at[RESULT_AT][lane]) && pair_at[RESULT_AT]) begin
          bank[bank_at[RESULT_AT]][place(span_at[RESULT_AT], item, 1'b0)]
            <= {result_q[lane], result_i[lane]};
          bank[bank_at[RESULT_AT]][place(span_at[RESULT_AT], item, 1'b1)]
            <= {partner_q[lane], partner_i[lane]};
        end else if (LANES == 2 || lanes_at[RESULT_AT][lane]) begin
          bank[bank_at[RESULT_AT]][{1'b0, item}] <= {result_q[lane], result_i[lane]};
        end
      end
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

  assign engine_ce = modulate_write || read_at[1] || port_write;
  assign engine_we = modulate_write || port_write;

  always_comb begin
    engine_wdata = port_write_high ? bank[port_write_bank][15:8] : bank[port_write_bank][7:0];
    if (modulate_write) begin
      engine_addr = modulate_word;
      engine_wdata = modulated;
    end else if (port_write) begin
      engine_addr = port_write_word;
    end else begin
      engine_addr = port_read_word;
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

  // The half word is taken at the macro pins, and nothing else happens in that cycle.
  logic [3:0][31:0] sweep_word;

  always_ff @(posedge clk) begin
    sweep_word <= buffer_rdata[sweep_set_at[1]][128 * sweep_half_at[1] +: 128];
  end

  always_ff @(posedge clk) begin
    for (int sample = 0; sample < 4; sample++) begin
      dft_iq[sample] <= sweep_valid_at[2] && sweep_mask_at[2][sample] ? sweep_word[sample] : 32'd0;
    end
  end

  // CHECKS
  // The sweep never reads the buffer of the job in progress, and the port takes one access.
  logic [1:0][2:0] finished_slot;

  always_ff @(posedge clk) begin
    if (transform_done) begin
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
      assert (32'(modulate_write) + 32'(read_at[1]) + 32'(port_write) <= 1)
        else $error("dft_engine: two accesses to buffer %0d in one cycle", job_set);
      assert (!(dft_start != 2'b00 && dft_busy))
        else $error("dft_engine: start while busy");
    end
  end

endmodule
