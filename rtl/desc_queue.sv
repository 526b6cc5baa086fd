// Descriptor queue, job slots and port-symbol sequencing.
module desc_queue
  import ulrs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_early,

  // SCHEDULER PORT
  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [127:0]          desc_data,
  input  logic                  sym_strobe,

  // JOB SLOTS
  output job_t [1:0][SLOTS-1:0] jobs,
  output logic [1:0][1:0]       set_port,
  output logic [1:0][3:0]       set_symbol,
  output logic [1:0][9:0]       set_w0,

  // MAP BUILD
  output logic [1:0]            map_start,
  input  logic [1:0]            map_done,
  input  logic [9:0]            map_w0,
  input  logic [SLOTS-1:0]      map_refused,
  input  logic [2:0]            map_status,     // OVERLAP, SOURCE, DFT

  // SOURCE PREPARATION
  output logic [1:0]            prep_start,
  input  logic [1:0]            zc_prep_done,
  input  logic [1:0]            short_prep_done,

  // DFT LOOK-AHEAD
  output logic [1:0]            dft_start,
  output logic [2:0]            dft_slot,
  input  logic [1:0]            dft_done,

  // SWEEP
  output logic                  prime,
  output logic                  prime_set,
  input  logic                  prime_done,
  output logic                  sweep_go,
  output logic                  sweep_set,
  input  logic                  head_done,
  input  logic                  head_done_set,
  input  logic                  sweep_done,
  input  logic                  sweep_done_set,

  // UCI QUEUE
  output logic                  uci_release,
  output logic [5:0]            uci_release_ptr,
  input  logic [5:0]            uci_received,
  input  logic                  refused_beats,
  output logic                  uci_decoded,
  output logic [3:0]            uci_decoded_beats,
  output logic                  uci_drop,
  input  logic                  uci_drop_full,

  // EVENTS
  output logic [6:0]            status_set,
  output logic                  symbols_inc,
  output logic                  late_inc,

  // ROOT GATE REQUESTS
  output logic                  gate_map_request,
  output logic                  gate_seq_request,
  output logic                  gate_mod_request,
  output logic                  gate_dft_request,
  output logic                  gate_lane_request,
  output logic                  gate_bank_request
);

  localparam int FIFO_DEPTH = 4;
  localparam int DESC_BITS = 119;       // bits 127:119 are reserved

  // INPUT REGISTERS
  logic                 desc_valid_in;
  logic                 desc_ready_last;
  logic [DESC_BITS-1:0] desc_data_in;
  logic                 strobe_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid_in <= 1'b0;
      desc_ready_last <= 1'b0;
      strobe_in <= 1'b0;
    end else begin
      desc_valid_in <= desc_valid;
      desc_ready_last <= desc_ready;
      strobe_in <= sym_strobe;
    end
  end

  // The data register loads only with a valid beat, so that its clock stops while the port is idle.
  always_ff @(posedge clk) begin
    if (desc_valid) begin
      desc_data_in <= desc_data[DESC_BITS-1:0];
    end
  end

  logic desc_take;
  assign desc_take = desc_valid_in && desc_ready_last;

  // DESCRIPTOR FIFO
  logic [FIFO_DEPTH-1:0][DESC_BITS-1:0] fifo_data;
  logic [1:0]                           fifo_write_ptr;
  logic [1:0]                           fifo_read_ptr;
  logic [2:0]                           fifo_count;
  logic                                 fifo_pop;

  always_ff @(posedge clk) begin
    if (desc_take) begin
      fifo_data[fifo_write_ptr] <= desc_data_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr <= '0;
      fifo_count <= '0;
    end else begin
      if (desc_take) begin
        fifo_write_ptr <= fifo_write_ptr + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_ptr <= fifo_read_ptr + 2'd1;
      end
      fifo_count <= fifo_count + 3'(desc_take) - 3'(fifo_pop);
    end
  end

  // Ready is granted only when the FIFO can hold the beat in the input register and one more,
  // because a beat taken now reaches the FIFO two cycles later. The pop of this cycle is left
  // out to keep the decode off this path, which costs a cycle of ready at most.
  logic [3:0] fifo_claimed;
  assign fifo_claimed = 4'(fifo_count) + 4'(desc_take) + 4'(desc_ready);

  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= fifo_claimed < 4'(FIFO_DEPTH);
    end
  end

  // DECODE STAGE 0
  // The FIFO head is registered with its start after hopping. Stage 1 adds the allocation end
  // and the job length, the field checks are formed from stage 1, and stage 2 takes a slot.
  logic                  d0_valid;
  logic [11:0]           d0_flags;      // bits 11:0 of the descriptor
  logic [8:0]            d0_nprb;
  logic [DESC_BITS-1:44] d0_fields;     // comb and above
  logic [8:0]            d0_start_eff;
  logic                  d0_advance;
  logic                  d1_valid;
  logic                  d1_advance;
  logic                  d2_valid;
  logic                  d2_advance;

  logic [DESC_BITS-1:0] fifo_head;

  assign fifo_head = fifo_data[fifo_read_ptr];
  assign d0_advance = d0_valid && (!d1_valid || d1_advance);
  assign d1_advance = d1_valid && (!d2_valid || d2_advance);
  assign fifo_pop = (fifo_count != 3'd0) && (!d0_valid || d0_advance);

  always_ff @(posedge clk) begin
    if (rst) begin
      d0_valid <= 1'b0;
      d1_valid <= 1'b0;
    end else begin
      if (fifo_pop) begin
        d0_valid <= 1'b1;
      end else if (d0_advance) begin
        d0_valid <= 1'b0;
      end
      if (d0_advance) begin
        d1_valid <= 1'b1;
      end else if (d1_advance) begin
        d1_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      d0_flags <= fifo_head[11:0];
      d0_nprb <= fifo_head[29:21];
      d0_fields <= fifo_head[DESC_BITS-1:44];
      d0_start_eff <= (fifo_head[30] && fifo_head[9:6] >= fifo_head[43:40]) ? fifo_head[39:31] : fifo_head[20:12];
    end
  end

  // DECODE STAGE 1
  logic [11:0]           d1_flags;
  logic [8:0]            d1_nprb;
  logic [DESC_BITS-1:44] d1_fields;
  logic [8:0]            d1_start_eff;
  logic [9:0]            d1_prb_end;
  logic [11:0]           d1_job_length;
  logic [11:0]           d0_elements;

  assign d0_elements = {d0_nprb, 3'b000} + {1'b0, d0_nprb, 2'b00};

  always_ff @(posedge clk) begin
    if (d0_advance) begin
      d1_flags <= d0_flags;
      d1_nprb <= d0_nprb;
      d1_fields <= d0_fields;
      d1_start_eff <= d0_start_eff;
      d1_prb_end <= 10'(d0_start_eff) + 10'(d0_nprb);
      d1_job_length <= d0_elements >> d0_fields[45:44];
    end
  end

  // Descriptor fields
  logic [3:0]  field_kind;
  logic [1:0]  field_port;
  logic [3:0]  field_symbol;
  logic        field_last_job;
  logic        field_last_port;
  logic [8:0]  field_nprb;
  logic [1:0]  field_comb;
  logic [1:0]  field_comb_offset;
  logic [11:0] field_zc_prime;
  logic [11:0] field_zc_root;
  logic        field_bpsk;

  assign field_kind = d1_flags[3:0];
  assign field_port = d1_flags[5:4];
  assign field_symbol = d1_flags[9:6];
  assign field_last_job = d1_flags[10];
  assign field_last_port = d1_flags[11];
  assign field_nprb = d1_nprb;
  assign field_comb = d1_fields[45:44];
  assign field_comb_offset = d1_fields[47:46];
  assign field_zc_prime = d1_fields[75:64];
  assign field_zc_root = d1_fields[87:76];
  assign field_bpsk = d1_fields[113];

  // Field checks
  logic kind_reserved;
  logic common_bad;
  logic zc_bad;
  logic group_bad;
  logic short_bad;
  logic single_prb_bad;
  logic f2_bad;
  logic f3_size_ok;
  logic f3_bad;
  logic kind_bad;
  logic field_bad;

  assign kind_reserved = field_kind[3] && field_kind != KIND_EMPTY;
  assign common_bad = field_nprb == 9'd0
                   || d1_prb_end > 10'd273
                   || field_comb == 2'd3
                   || (field_comb == 2'd0 && field_comb_offset != 2'd0)
                   || (field_comb == 2'd1 && field_comb_offset[1]);
  assign zc_bad = d1_job_length < 12'd36
               || field_zc_prime < 12'd3
               || field_zc_prime > d1_job_length
               || field_zc_root == 12'd0
               || field_zc_root >= field_zc_prime;
  assign group_bad = field_zc_prime[4:0] > 5'd29;
  assign short_bad = !(d1_job_length == 12'd6 || d1_job_length == 12'd12 || d1_job_length == 12'd18 || d1_job_length == 12'd24)
                  || group_bad;
  assign single_prb_bad = field_nprb != 9'd1 || field_comb != 2'd0;
  assign f2_bad = field_comb != 2'd0 || field_nprb > 9'd16;

  always_comb begin
    case (field_nprb)
      9'd1, 9'd2, 9'd3, 9'd4, 9'd5, 9'd6, 9'd8, 9'd9, 9'd10, 9'd12, 9'd15, 9'd16: f3_size_ok = 1'b1;
      default: f3_size_ok = 1'b0;
    endcase
  end

  assign f3_bad = field_comb != 2'd0 || !f3_size_ok;

  always_comb begin
    case (field_kind)
      KIND_ZC: kind_bad = zc_bad;
      KIND_SHORT: kind_bad = short_bad;
      KIND_F0, KIND_F1: kind_bad = single_prb_bad || group_bad;
      KIND_F4: kind_bad = single_prb_bad;
      KIND_F2: kind_bad = f2_bad;
      KIND_F3: kind_bad = f3_bad;
      default: kind_bad = 1'b0;
    endcase
  end

  assign field_bad = kind_reserved || common_bad || kind_bad;

  // UCI beats of the job
  logic [5:0] nprb_times3;
  logic [3:0] uci_beats;

  assign nprb_times3 = {1'b0, field_nprb[4:0]} + {field_nprb[4:0], 1'b0};

  always_comb begin
    case (field_kind)
      KIND_F2: uci_beats = 4'((6'(field_nprb[4:0]) + 6'd3) >> 2);
      KIND_F3: uci_beats = field_bpsk ? 4'((7'(nprb_times3) + 7'd15) >> 4) : 4'((7'(nprb_times3) + 7'd7) >> 3);
      KIND_F4: uci_beats = 4'd1;
      default: uci_beats = 4'd0;
    endcase
  end

  // The beats that every UCI descriptor takes with REFUSED_BEATS. The six-bit product above wraps
  // for the format 3 sizes above 21 PRBs, which decode refuses, so their count is formed again here.
  logic [6:0] wide_times3;
  logic [3:0] stream_beats;

  assign wide_times3 = {2'b0, field_nprb[4:0]} + {1'b0, field_nprb[4:0], 1'b0};

  always_comb begin
    if (field_kind == KIND_F3) begin
      stream_beats = field_bpsk ? 4'((wide_times3 + 7'd15) >> 4) : 4'((wide_times3 + 7'd7) >> 3);
    end else begin
      stream_beats = uci_beats;
    end
  end

  // DECODE STAGE 2
  job_t       d2_job;
  logic [3:0] d2_stream_beats;
  logic       d2_empty;
  logic       d2_bad;
  logic       d2_dft;
  logic       d2_last_job;
  logic       d2_last_port;
  logic [1:0] d2_port;
  logic [3:0] d2_symbol;

  always_ff @(posedge clk) begin
    if (rst) begin
      d2_valid <= 1'b0;
    end else if (d1_advance) begin
      d2_valid <= 1'b1;
    end else if (d2_advance) begin
      d2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (d1_advance) begin
      d2_job.valid <= 1'b1;
      d2_job.kind <= field_kind;
      d2_job.start <= d1_start_eff;
      d2_job.nprb <= field_nprb;
      d2_job.comb <= field_comb;
      d2_job.comb_offset <= field_comb_offset;
      d2_job.ramp <= d1_fields[63:48];
      d2_job.zc_prime <= field_zc_prime;
      d2_job.zc_root <= field_zc_root;
      d2_job.amplitude <= d1_fields[103:88];
      d2_job.cover_profile <= d1_fields[106:104];
      d2_job.gold_a <= d1_fields[109:107];
      d2_job.gold_b <= d1_fields[112:110];
      d2_job.bpsk <= field_bpsk;
      d2_job.payload <= d1_fields[115:114];
      d2_job.sf4 <= d1_fields[116];
      d2_job.occ <= d1_fields[118:117];
      d2_job.uci_first <= '0;
      d2_job.uci_count <= uci_beats;
      d2_stream_beats <= stream_beats;
      d2_empty <= field_kind == KIND_EMPTY;
      d2_bad <= field_bad;
      d2_dft <= field_kind == KIND_F3 || field_kind == KIND_F4;
      d2_last_job <= field_last_job;
      d2_last_port <= field_last_port;
      d2_port <= field_port;
      d2_symbol <= field_symbol;
    end
  end

  // SLOT ALLOCATION
  // The set being filled is always empty when its filling starts, so one pair of counters serves.
  logic       fill_set;
  logic [1:0] closed;
  logic [3:0] fill_slots;
  logic [3:0] fill_room;                // UCI beats still free in the set
  logic [5:0] uci_alloc;

  logic       slot_full;
  logic       beats_over;
  logic       take_slot;
  logic       refuse_bad;
  logic       refuse_slots;
  logic [2:0] new_slot;

  // With REFUSED_BEATS a refused UCI job waits here while the drop queue is full.
  logic uci_refusal;

  assign uci_refusal = d2_stream_beats != 4'd0 && (d2_bad || slot_full || beats_over);
  assign d2_advance = d2_valid && !closed[fill_set] && !(refused_beats && uci_drop_full && uci_refusal);
  assign slot_full = fill_slots == 4'd8;
  assign beats_over = d2_job.uci_count > fill_room;
  assign take_slot = d2_advance && !d2_empty && !d2_bad && !slot_full && !beats_over;
  assign refuse_slots = d2_advance && !d2_empty && !d2_bad && slot_full;
  assign refuse_bad = d2_advance && !d2_empty && (d2_bad || (!slot_full && beats_over));
  assign new_slot = fill_slots[2:0];

  logic       close_set;
  logic [5:0] uci_alloc_next;
  logic       set_takes_slot;

  assign close_set = d2_advance && d2_last_job;
  assign uci_alloc_next = take_slot ? uci_alloc + 6'(d2_job.uci_count) : uci_alloc;
  assign set_takes_slot = take_slot || fill_slots != 4'd0;

  // Beats of every decoded UCI job, and the drop of a refused one. A job that takes a slot has
  // the same count in both forms.
  assign uci_decoded = take_slot || (refused_beats && d2_advance);
  assign uci_decoded_beats = d2_stream_beats;
  assign uci_drop = refused_beats && d2_advance && !take_slot && d2_stream_beats != 4'd0;

  // PORT-SYMBOL STATE
  logic [1:0]      has_slots;
  logic [1:0]      last_port;
  logic [1:0][5:0] uci_end;
  logic [1:0]      map_started;
  logic [1:0]      map_finished;
  logic [1:0]      prep_started;
  logic [1:0]      zc_prepared;
  logic [1:0]      short_prepared;
  logic [1:0]      dft_needed;
  logic [1:0][2:0] dft_job_slot;
  logic [1:0][5:0] dft_uci_end;
  logic [1:0]      dft_started;
  logic [1:0]      dft_finished;
  logic [1:0]      dft_cancelled;
  logic [1:0]      prime_started;
  logic [1:0]      primed;
  logic [1:0]      released;
  logic [1:0]      head_finished;
  logic            late_waiting;
  logic            release_set;
  logic            symbol_open;
  logic [1:0]      strobe_count;
  logic            map_running;
  logic            prep_running;
  logic            prep_running_set;
  logic            dft_running;
  logic            prime_running;

  // UCI arrival against the end of a range, in a 6-bit ring
  logic [1:0] uci_complete;
  logic [1:0] dft_uci_complete;

  for (genvar s = 0; s < 2; s++) begin : g_uci_check
    assign uci_complete[s] = 6'(uci_received - uci_end[s]) < 6'd32;
    assign dft_uci_complete[s] = 6'(uci_received - dft_uci_end[s]) < 6'd32;
  end

  // Readiness
  logic [1:0] sources_ready;
  logic [1:0] dft_ready;
  logic [1:0] ready;
  logic [1:0] releasable;

  for (genvar s = 0; s < 2; s++) begin : g_ready
    assign sources_ready[s] = map_finished[s] && zc_prepared[s] && short_prepared[s];
    assign dft_ready[s] = !dft_needed[s] || dft_finished[s] || dft_cancelled[s];
    assign ready[s] = closed[s] && has_slots[s] && sources_ready[s] && uci_complete[s] && dft_ready[s];
    assign releasable[s] = closed[s] && !released[s] && (!has_slots[s] || primed[s]);
  end

  // MAP, PREPARATION AND DFT STARTS
  // Each engine takes one port-symbol at a time, the older set first.
  logic       older_set;
  logic [1:0] map_wanted;
  logic [1:0] prep_wanted;
  logic [1:0] dft_wanted;
  logic       map_decide;
  logic       map_decide_set;
  logic       prep_decide;
  logic       prep_decide_set;
  logic       dft_decide;
  logic       dft_decide_set;

  assign older_set = release_set;

  for (genvar s = 0; s < 2; s++) begin : g_wanted
    assign map_wanted[s] = closed[s] && has_slots[s] && !map_started[s];
    assign prep_wanted[s] = closed[s] && has_slots[s] && !prep_started[s];
    assign dft_wanted[s] = dft_needed[s] && !dft_started[s] && !dft_cancelled[s] && dft_uci_complete[s];
  end

  assign map_decide = !map_running && (map_wanted != 2'b00);
  assign map_decide_set = map_wanted[older_set] ? older_set : !older_set;
  assign prep_decide = !prep_running && (prep_wanted != 2'b00);
  assign prep_decide_set = prep_wanted[older_set] ? older_set : !older_set;
  assign dft_decide = !dft_running && (dft_wanted != 2'b00);
  assign dft_decide_set = dft_wanted[older_set] ? older_set : !older_set;

  // PRIME
  // Sets are primed in release order, so the next set waits until the older one is primed or has no slots.
  logic prime_decide;
  logic prime_decide_set;
  logic older_clear;

  assign older_clear = closed[older_set] && (!has_slots[older_set] || prime_started[older_set]);

  always_comb begin
    prime_decide = 1'b0;
    prime_decide_set = older_set;
    if (!prime_running) begin
      if (ready[older_set] && !prime_started[older_set]) begin
        prime_decide = 1'b1;
      end else if (older_clear && ready[!older_set] && !prime_started[!older_set]) begin
        prime_decide = 1'b1;
        prime_decide_set = !older_set;
      end
    end
  end

  // RELEASE
  logic       engine_free;
  logic       due;
  logic       release_now;
  logic       release_sweep;
  logic       release_empty;
  logic       strobe_consume;
  logic       late_now;
  logic [2:0] strobe_total;

  // Readiness of the next port-symbol is registered, so the strobe meets a flop. It is taken
  // again a cycle after each release, when release_set has moved on.
  logic release_ready;
  logic release_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_ready <= 1'b0;
      release_last <= 1'b0;
    end else begin
      release_ready <= releasable[release_set] && !release_now;
      release_last <= release_now;
    end
  end

  assign engine_free = !(released[0] && !head_finished[0]) && !(released[1] && !head_finished[1]);
  assign due = symbol_open || strobe_count != 2'd0 || strobe_in;
  assign release_now = due && release_ready;
  assign release_sweep = release_now && has_slots[release_set];
  assign release_empty = release_now && !has_slots[release_set];
  assign strobe_consume = release_now && !symbol_open;
  assign late_now = due && engine_free && !release_ready && !release_last && !late_waiting;
  assign strobe_total = 3'(strobe_count) + 3'(strobe_in) - 3'(strobe_consume);

  // RETIRE
  logic retire_sweep;
  logic retire_sweep_set;

  assign retire_sweep = sweep_done;
  assign retire_sweep_set = sweep_done_set;

  logic [1:0] retire;

  for (genvar s = 0; s < 2; s++) begin : g_retire
    assign retire[s] = (retire_sweep && retire_sweep_set == 1'(s)) || (release_empty && release_set == 1'(s));
  end

  // SET STATE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_set <= 1'b0;
      uci_alloc <= '0;
      release_set <= 1'b0;
      symbol_open <= 1'b0;
      strobe_count <= '0;
      map_running <= 1'b0;
      prep_running <= 1'b0;
      prep_running_set <= 1'b0;
      dft_running <= 1'b0;
      prime_running <= 1'b0;
      closed <= '0;
      fill_slots <= '0;
      fill_room <= 4'd8;
      has_slots <= '0;
      last_port <= '0;
      map_started <= '0;
      map_finished <= '0;
      prep_started <= '0;
      zc_prepared <= '0;
      short_prepared <= '0;
      dft_needed <= '0;
      dft_started <= '0;
      dft_finished <= '0;
      dft_cancelled <= '0;
      prime_started <= '0;
      primed <= '0;
      released <= '0;
      head_finished <= '0;
      late_waiting <= 1'b0;
    end else begin
      uci_alloc <= uci_alloc_next;

      // Slot allocation and close
      if (take_slot) begin
        fill_slots <= fill_slots + 4'd1;
        fill_room <= fill_room - d2_job.uci_count;
        if (d2_dft && !dft_needed[fill_set]) begin
          dft_needed[fill_set] <= 1'b1;
        end
      end
      if (close_set) begin
        fill_slots <= '0;
        fill_room <= 4'd8;
        closed[fill_set] <= 1'b1;
        has_slots[fill_set] <= set_takes_slot;
        last_port[fill_set] <= d2_last_port;
        fill_set <= !fill_set;
      end

      // Engine starts and completions
      if (map_decide) begin
        map_running <= 1'b1;
        map_started[map_decide_set] <= 1'b1;
      end
      for (int s = 0; s < 2; s++) begin
        if (map_done[s]) begin
          map_running <= 1'b0;
          map_finished[s] <= 1'b1;
          if (dft_needed[s] && !dft_started[s] && map_refused[dft_job_slot[s]]) begin
            dft_cancelled[s] <= 1'b1;
          end
        end
      end

      if (prep_decide) begin
        prep_running <= 1'b1;
        prep_running_set <= prep_decide_set;
        prep_started[prep_decide_set] <= 1'b1;
      end
      // A done level is taken only after the source has seen its start, since it may still
      // show the previous port-symbol of the set in the cycle of the start pulse.
      for (int s = 0; s < 2; s++) begin
        if (prep_started[s] && !prep_start[s]) begin
          if (zc_prep_done[s]) begin
            zc_prepared[s] <= 1'b1;
          end
          if (short_prep_done[s]) begin
            short_prepared[s] <= 1'b1;
          end
        end
      end
      if (prep_running && zc_prepared[prep_running_set] && short_prepared[prep_running_set]) begin
        prep_running <= 1'b0;
      end

      if (dft_decide) begin
        dft_running <= 1'b1;
        dft_started[dft_decide_set] <= 1'b1;
      end
      for (int s = 0; s < 2; s++) begin
        if (dft_done[s] && dft_started[s]) begin
          dft_running <= 1'b0;
          dft_finished[s] <= 1'b1;
        end
      end

      if (prime_decide) begin
        prime_running <= 1'b1;
        prime_started[prime_decide_set] <= 1'b1;
      end
      if (prime_done) begin
        prime_running <= 1'b0;
        primed[prime_set] <= 1'b1;
      end

      // Strobes and release
      strobe_count <= strobe_total > 3'd3 ? 2'd3 : strobe_total[1:0];
      if (release_now) begin
        release_set <= !release_set;
        symbol_open <= !last_port[release_set];
        released[release_set] <= 1'b1;
      end
      if (late_now) begin
        late_waiting <= 1'b1;
      end
      if (release_now) begin
        late_waiting <= 1'b0;
      end
      if (head_done) begin
        head_finished[head_done_set] <= 1'b1;
      end

      // A set is cleared when its sweep has written its last word, or at once when it has no slots.
      for (int s = 0; s < 2; s++) begin
        if (retire[s]) begin
          closed[s] <= 1'b0;
          has_slots[s] <= 1'b0;
          map_started[s] <= 1'b0;
          map_finished[s] <= 1'b0;
          prep_started[s] <= 1'b0;
          zc_prepared[s] <= 1'b0;
          short_prepared[s] <= 1'b0;
          dft_needed[s] <= 1'b0;
          dft_started[s] <= 1'b0;
          dft_finished[s] <= 1'b0;
          dft_cancelled[s] <= 1'b0;
          prime_started[s] <= 1'b0;
          primed[s] <= 1'b0;
          released[s] <= 1'b0;
          head_finished[s] <= 1'b0;
        end
      end
    end
  end

  // SET CONTENTS
  always_ff @(posedge clk) begin
    if (take_slot && d2_dft && !dft_needed[fill_set]) begin
      dft_job_slot[fill_set] <= new_slot;
      dft_uci_end[fill_set] <= uci_alloc_next;
    end
    if (close_set) begin
      set_port[fill_set] <= d2_port;
      set_symbol[fill_set] <= d2_symbol;
      uci_end[fill_set] <= uci_alloc_next;
    end
    for (int s = 0; s < 2; s++) begin
      if (map_done[s]) begin
        set_w0[s] <= map_w0;
      end
    end
  end

  // JOB SLOTS
  job_t [1:0][SLOTS-1:0] job_store;
  logic [1:0][SLOTS-1:0] job_valid;

  always_ff @(posedge clk) begin
    if (take_slot) begin
      job_store[fill_set][new_slot] <= d2_job;
      job_store[fill_set][new_slot].uci_first <= uci_alloc[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= '0;
    end else begin
      if (take_slot) begin
        job_valid[fill_set][new_slot] <= 1'b1;
      end
      for (int s = 0; s < 2; s++) begin
        if (retire[s]) begin
          job_valid[s] <= '0;
        end
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_jobs_set
    for (genvar k = 0; k < SLOTS; k++) begin : g_jobs_slot
      always_comb begin
        jobs[s][k] = job_store[s][k];
        jobs[s][k].valid = job_valid[s][k];
      end
    end
  end

  // OUTPUT PULSES
  logic [2:0] map_status_seen;

  assign map_status_seen = (map_done != 2'b00) ? map_status : 3'b000;

  always_ff @(posedge clk) begin
    if (rst) begin
      map_start <= '0;
      prep_start <= '0;
      dft_start <= '0;
      dft_slot <= '0;
      prime <= 1'b0;
      prime_set <= 1'b0;
      sweep_go <= 1'b0;
      sweep_set <= 1'b0;
      uci_release <= 1'b0;
      uci_release_ptr <= '0;
      status_set <= '0;
      symbols_inc <= 1'b0;
      late_inc <= 1'b0;
    end else begin
      map_start <= map_decide ? (map_decide_set ? 2'b10 : 2'b01) : 2'b00;
      prep_start <= prep_decide ? (prep_decide_set ? 2'b10 : 2'b01) : 2'b00;
      dft_start <= dft_decide ? (dft_decide_set ? 2'b10 : 2'b01) : 2'b00;
      if (dft_decide) begin
        dft_slot <= dft_job_slot[dft_decide_set];
      end
      prime <= prime_decide;
      if (prime_decide) begin
        prime_set <= prime_decide_set;
      end
      sweep_go <= release_sweep;
      if (release_sweep) begin
        sweep_set <= release_set;
      end
      uci_release <= retire_sweep;
      if (retire_sweep) begin
        uci_release_ptr <= uci_end[retire_sweep_set];
      end
      status_set[ST_OVERLAP] <= map_status_seen[0];
      status_set[ST_SOURCE] <= map_status_seen[1];
      status_set[ST_DFT] <= map_status_seen[2];
      status_set[ST_LATE] <= late_now;
      status_set[ST_BAD_DESC] <= refuse_bad;
      status_set[ST_SLOTS] <= refuse_slots;
      status_set[ST_STROBE] <= strobe_total > 3'd3;
      symbols_inc <= head_done;
      late_inc <= late_now;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int s = 0; s < 2; s++) begin
        assert (!map_done[s] || (map_started[s] && !map_finished[s])) else $error("desc_queue: map_done without a build");
      end
      assert (!sweep_done || (released[sweep_done_set] && head_finished[sweep_done_set])) else $error("desc_queue: sweep_done of a set not swept");
      assert (!head_done || (released[head_done_set] && !head_finished[head_done_set])) else $error("desc_queue: head_done of a set not released");
      assert (!prime_done || prime_running) else $error("desc_queue: prime_done without a prime");
    end
  end

  // ROOT GATE REQUESTS
  // A request rises in the cycle of the decision, one cycle ahead of the registered start,
  // because the enable register beside the gate adds a cycle.
  logic sweeping;

  assign sweeping = released[0] || released[1];

  assign gate_map_request = map_decide || map_running;
  assign gate_seq_request = prep_decide || prep_running || prime_decide || prime_running || release_sweep || sweeping;
  assign gate_mod_request = dft_decide || dft_running || release_sweep || sweeping;
  assign gate_dft_request = dft_decide || dft_running || release_sweep || sweeping;
  assign gate_lane_request = prime_decide || prime_running || release_sweep || sweeping;
  assign gate_bank_request = release_sweep || sweeping;

endmodule
