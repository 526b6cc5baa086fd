// Sweep head, lane steering and word assembly of the RE mapper.
module re_mapper
  import ulrs_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,

  // JOB SLOTS AND PROFILES
  input  job_t [1:0][SLOTS-1:0] jobs,
  input  logic [1:0][1:0]       set_port,
  input  logic [1:0][3:0]       set_symbol,
  input  logic [1:0][9:0]       set_w0,
  input  logic [7:0][31:0]      cover_coef,   // {cQ, cI}

  // SEQUENCING
  input  logic                  prime,
  input  logic                  prime_set,
  output logic                  prime_done,
  input  logic                  sweep_go,
  input  logic                  sweep_set,
  output logic                  head_done,
  output logic                  head_done_set,
  output logic                  sweep_done,
  output logic                  sweep_done_set,
  output logic                  mapper_busy,

  // MAP READ PORT
  output logic                  map_rd_en,
  output logic                  map_rd_set,
  output logic [7:0]            map_rd_addr,
  input  logic [1:0][63:0]      map_rd_data,  // map RAM outputs, set 0 and 1

  // SOURCE REQUESTS
  output logic                  zc_valid,
  output logic                  zc_set,
  output logic [2:0]            zc_slot,
  output logic                  zc_first,
  output logic [3:0]            zc_mask,
  output logic                  short_valid,
  output logic                  short_set,
  output logic [2:0]            short_slot,
  output logic                  short_first,
  output logic [3:0]            short_mask,
  output logic                  golda_valid,
  output logic                  golda_set,
  output logic [2:0]            golda_slot,
  output logic                  golda_first,
  output logic [3:0]            golda_mask,
  output logic                  f2data_valid,
  output logic                  f2data_set,
  output logic [2:0]            f2data_slot,
  output logic                  f2data_first,
  output logic [3:0]            f2data_mask,
  output logic                  dft_valid,
  output logic                  dft_set,
  output logic [2:0]            dft_slot,
  output logic                  dft_first,
  output logic [3:0]            dft_mask,

  // SOURCE RESULTS
  input  logic [3:0][15:0]      zc_phase,
  input  logic [3:0][15:0]      short_phase,
  input  logic [3:0][15:0]      mod_phase,
  input  logic [3:0][31:0]      dft_iq,

  // BANK GUARD AND WRITE PORT
  output logic                  hd_bank,
  output logic [9:0]            hd_word,
  output logic                  hd_start,     // that word is released, once a port-symbol
  input  logic                  hd_ok,
  input  logic                  read_drained,
  output logic                  bw_valid,
  output logic                  bw_bank,
  output logic [9:0]            bw_word,
  output logic [127:0]          bw_data,
  output logic                  bw_first,
  output logic                  bw_last,
  output logic [1:0]            bw_port,
  output logic [3:0]            bw_symbol,
  output logic [9:0]            bw_w0
);

  // LANE SCHEDULE
  // The lanes take the sweep's elements in order, LANES a beat. A group of BEATS beats holds a
  // whole number of words (one at two and four lanes, three at three lanes). A beat starts at
  // most one new word and completes at most one. The functions give, for beat b of the group,
  // the last word that the beat touches and the number of words complete after it.
  localparam int GROUP_ELEMENTS = (LANES == 3) ? 12 : 4;
  localparam int BEATS = GROUP_ELEMENTS / LANES;

  function automatic int last_word(int beat);
    return (LANES * beat + LANES - 1) / 4;
  endfunction

  function automatic int done_words(int beat);
    return (LANES * beat + LANES) / 4;
  endfunction

  function automatic logic new_word(int beat);
    return beat == 0 || last_word(beat) != last_word(beat - 1);
  endfunction

  function automatic logic completes(int beat);
    return done_words(beat) > (beat == 0 ? 0 : done_words(beat - 1));
  endfunction

  // The completing word arrived in this beat, not in an earlier one
  function automatic logic completes_direct(int beat);
    return completes(beat) && new_word(beat) && done_words(beat) - 1 == last_word(beat);
  endfunction

  // Lane that gives element k of the word completing in beat b, or -1 when an earlier beat gave it
  function automatic int completing_lane(int beat, int slot);
    int element;
    if (!completes(beat)) begin
      return -1;
    end
    element = 4 * (done_words(beat) - 1) + slot;
    if (element >= LANES * beat && element < LANES * beat + LANES) begin
      return element - LANES * beat;
    end
    return -1;
  endfunction

  // Lane that gives element k of a word still open after beat b, or -1
  function automatic int holding_lane(int beat, int slot);
    for (int lane = 0; lane < LANES; lane++) begin
      if ((LANES * beat + lane) % 4 == slot && completing_lane(beat, slot) != lane) begin
        return lane;
      end
    end
    return -1;
  endfunction

  function automatic logic [3:0] beat_mask(int kind);
    logic [3:0] mask;
    mask = '0;
    for (int beat = 0; beat < BEATS; beat++) begin
      case (kind)
        0: mask[beat] = new_word(beat);
        1: mask[beat] = completes(beat);
        default: mask[beat] = completes_direct(beat);
      endcase
    end
    return mask;
  endfunction

  localparam logic [3:0] NEW_BEATS = beat_mask(0);
  localparam logic [3:0] COMPLETE_BEATS = beat_mask(1);
  localparam logic [3:0] DIRECT_BEATS = beat_mask(2);

  localparam int LAST_WORD = WORDS - 1;
  localparam int LAST_MAP_WORD = MAP_WORDS - 1;

  // At four lanes the sweep and the readout move a word a cycle each, so a rotated sweep's lag
  // never shrinks. A sweep that starts while a readout runs therefore starts at word 0, and the map
  // buffer holds a third word, since map word 204 leaves no cycle in hand with two.
  localparam bit ZERO_START = LANES == 4;
  localparam int MAP_AHEAD = (LANES == 2) ? 2 : 3;

  localparam logic [1:0] SOURCE_ZC = 2'd0;
  localparam logic [1:0] SOURCE_SHORT = 2'd1;
  localparam logic [1:0] SOURCE_MOD = 2'd2;
  localparam logic [1:0] SOURCE_DFT = 2'd3;

  typedef struct packed {
    logic            set;
    logic            bank;
    logic [9:0]      word;
    logic            first;
    logic            last;
    logic [3:0]      owned;
    logic [3:0][2:0] slot;
    logic [3:0][1:0] source;
  } word_info_t;

  typedef struct packed {
    logic            set;
    logic            bank;
    logic [9:0]      word;
    logic            first;
    logic            last;
  } word_tag_t;

  // SWEEP CONTEXTS
  // Each set has its own word pointer and a two-entry buffer of map words, so the next
  // port-symbol is primed while the current one is swept.
  logic [1:0]            ctx_priming;
  logic [1:0][9:0]       ctx_word;
  logic [1:0][9:0]       ctx_count;
  logic [1:0][1:0]       ctx_third;       // word modulo 3, the PRB position of the word
  logic [1:0][7:0]       ctx_fetch_addr;
  logic [1:0][7:0]       ctx_fetch_left;
  logic [1:0][1:0]       ctx_inflight;
  logic [1:0][MAP_AHEAD-1:0][63:0] ctx_buffer;
  logic [1:0][1:0]       ctx_head;
  logic [1:0][1:0]       ctx_held;
  logic [1:0][SLOTS-1:0] ctx_seen;
  logic [1:0]            ctx_zero;        // prepared for a start at word 0
  logic [1:0]            ctx_started;     // first word announced to the bank guard
  logic [1:0]            ctx_restart;     // prepared again from w0

  // Order of primed sets
  logic [1:0] order_set;
  logic [1:0] order_count;
  logic       feed_set;
  logic       feed_ok;

  assign feed_set = order_set[0];
  assign feed_ok = order_count != 2'd0 && ctx_held[feed_set] != 2'd0;

  // WORD FETCH
  // The owner codes of the next words are taken from the context buffer into a two-entry queue,
  // and decoded from its head into the head register. The queue is filled by its registered
  // count alone, so the issue decision does not reach the context and fetch logic.
  logic [63:0] feed_map_word;
  logic [9:0]  feed_word;
  logic [9:0]  feed_count;
  logic        feed_first;
  logic        feed_last;
  logic        pre_load;
  logic        head_load;

  assign feed_map_word = ctx_buffer[feed_set][ctx_head[feed_set]];
  assign feed_word = ctx_word[feed_set];
  assign feed_count = ctx_count[feed_set];
  assign feed_first = feed_count == 10'd0;
  assign feed_last = feed_count == 10'(LAST_WORD);

  typedef struct packed {
    logic        set;
    logic [9:0]  word;
    logic        first;
    logic        last;
    logic [1:0]  third;
    logic [15:0] codes;
  } pre_word_t;

  pre_word_t [1:0] pre_entry;
  logic            pre_write;
  logic            pre_read;
  logic [1:0]      pre_count;
  logic            pre_valid;
  logic            pre_set;
  logic [9:0]      pre_word;
  logic            pre_first;
  logic            pre_last;
  logic [1:0]      pre_third;
  logic [15:0]     pre_codes;

  assign pre_load = feed_ok && pre_count != 2'd2;
  assign pre_valid = pre_count != 2'd0;

  always_ff @(posedge clk) begin
    if (rst || ctx_restart != 2'b00) begin
      pre_count <= '0;
      pre_write <= 1'b0;
      pre_read <= 1'b0;
    end else begin
      pre_count <= pre_count + 2'(pre_load) - 2'(head_load);
      if (pre_load) begin
        pre_write <= !pre_write;
      end
      if (head_load) begin
        pre_read <= !pre_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pre_load) begin
      pre_entry[pre_write].set <= feed_set;
      pre_entry[pre_write].word <= feed_word;
      pre_entry[pre_write].first <= feed_first;
      pre_entry[pre_write].last <= feed_last;
      pre_entry[pre_write].third <= ctx_third[feed_set];
      pre_entry[pre_write].codes <= feed_map_word[16*feed_word[1:0] +: 16];
    end
  end

  assign pre_set = pre_entry[pre_read].set;
  assign pre_word = pre_entry[pre_read].word;
  assign pre_first = pre_entry[pre_read].first;
  assign pre_last = pre_entry[pre_read].last;
  assign pre_third = pre_entry[pre_read].third;
  assign pre_codes = pre_entry[pre_read].codes;

  // WORD DECODE
  logic [3:0] dmrs_lanes;

  // Format 2 carries its DMRS on subcarriers 1, 4, 7 and 10.
  always_comb begin
    case (pre_third)
      2'd0: dmrs_lanes = 4'b0010;
      2'd1: dmrs_lanes = 4'b1001;
      default: dmrs_lanes = 4'b0100;
    endcase
  end

  // Source of each slot, decoded from the job kinds ahead of the word decode. Bits: ZC,
  // short sequence, Gold stream A or format 2, DFT.
  logic [1:0][SLOTS-1:0][3:0] slot_class;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < SLOTS; k++) begin
        case (jobs[s][k].kind)
          KIND_ZC: slot_class[s][k] <= 4'b0001;
          KIND_SHORT, KIND_F0, KIND_F1: slot_class[s][k] <= 4'b0010;
          KIND_GOLD, KIND_F2: slot_class[s][k] <= 4'b0100;
          default: slot_class[s][k] <= 4'b1000;
        endcase
      end
    end
  end

  logic [1:0][SLOTS-1:0] slot_format2;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < SLOTS; k++) begin
        slot_format2[s][k] <= jobs[s][k].kind == KIND_F2;
      end
    end
  end

  logic [3:0]       element_owned;
  logic [3:0][2:0]  element_slot;
  logic [3:0][1:0]  element_source;
  logic [3:0]       element_first;
  logic [4:0][3:0]  source_mask;        // zc, short, golda, f2data, dft
  logic [4:0][2:0]  source_slot;
  logic [4:0]       source_first;

  for (genvar k = 0; k < 4; k++) begin : g_element
    logic [3:0] class_bits;
    logic       format2;

    assign element_owned[k] = pre_codes[4*k + 3];
    assign element_slot[k] = pre_codes[4*k +: 3];
    assign element_first[k] = !ctx_seen[pre_set][element_slot[k]];
    assign class_bits = slot_class[pre_set][element_slot[k]];
    assign format2 = slot_format2[pre_set][element_slot[k]];

    assign element_source[k] = class_bits[0] ? SOURCE_ZC
                             : class_bits[1] ? SOURCE_SHORT
                             : class_bits[2] ? SOURCE_MOD
                             : SOURCE_DFT;
    assign source_mask[0][k] = element_owned[k] && class_bits[0];
    assign source_mask[1][k] = element_owned[k] && class_bits[1];
    assign source_mask[2][k] = element_owned[k] && class_bits[2] && (!format2 || dmrs_lanes[k]);
    assign source_mask[3][k] = element_owned[k] && class_bits[2] && format2 && !dmrs_lanes[k];
    assign source_mask[4][k] = element_owned[k] && class_bits[3];
  end

  // A word holds at most one job of each source, so the lanes of a source agree on its slot
  // and on whether this is the job's first word, and an OR over the lanes gives both.
  for (genvar x = 0; x < 5; x++) begin : g_source
    always_comb begin
      source_slot[x] = 3'd0;
      source_first[x] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        source_slot[x] = source_slot[x] | (source_mask[x][k] ? element_slot[k] : 3'd0);
        source_first[x] = source_first[x] | (source_mask[x][k] && element_first[k]);
      end
    end
  end

  logic [SLOTS-1:0] word_slots;

  always_comb begin
    word_slots = '0;
    for (int k = 0; k < 4; k++) begin
      if (element_owned[k]) begin
        word_slots[element_slot[k]] = 1'b1;
      end
    end
  end

  // HEAD REGISTER
  logic             head_valid;
  logic             head_set;
  logic             head_bank;
  logic [9:0]       head_word;
  logic             head_first;
  logic             head_last;
  logic [3:0]       head_owned;
  logic [3:0][2:0]  head_slot;
  logic [3:0][1:0]  head_source;
  logic [4:0][3:0]  head_mask;
  logic [4:0][2:0]  head_source_slot;
  logic [4:0]       head_source_first;
  logic             next_bank;
  logic [1:0]       go;
  logic             go_now;
  logic             pace_ok;
  logic             issue;

  // The release takes effect in the cycle of sweep_go, not a cycle later through the flag.
  assign go_now = go[head_set] || (sweep_go && sweep_set == head_set);
  // A sweep prepared for word 0 must not start once the readout has drained, since it is then
  // prepared again from w0.
  logic zero_block;

  assign zero_block = ZERO_START && head_first && ctx_zero[head_set] && read_drained;
  assign issue = head_valid && go_now && hd_ok && pace_ok && !zero_block;
  assign head_load = pre_valid && (!head_valid || issue);

  // The bank guard counts a port-symbol from the first cycle in which its first word is released,
  // whether or not hd_ok lets it go, so that hd_start never depends on hd_ok.
  logic announced;

  assign hd_start = head_valid && head_first && go_now && pace_ok && !announced && !zero_block;

  always_ff @(posedge clk) begin
    if (rst || ctx_restart != 2'b00) begin
      announced <= 1'b0;
    end else if (head_load) begin
      announced <= 1'b0;
    end else if (hd_start) begin
      announced <= 1'b1;
    end
  end

  // A restart empties the head and gives back the bank that its first word took.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      next_bank <= 1'b0;
    end else if (ctx_restart != 2'b00) begin
      head_valid <= 1'b0;
      if (head_valid && head_first) begin
        next_bank <= head_bank;
      end
    end else if (head_load) begin
      head_valid <= 1'b1;
      if (pre_first) begin
        next_bank <= !next_bank;
      end
    end else if (issue) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_set <= pre_set;
      head_word <= pre_word;
      head_first <= pre_first;
      head_last <= pre_last;
      head_owned <= element_owned;
      head_slot <= element_slot;
      head_source <= element_source;
      head_mask <= source_mask;
      head_source_slot <= source_slot;
      head_source_first <= source_first;
      if (pre_first) begin
        head_bank <= next_bank;
      end
    end
  end

  // Pacing: a word is issued only in a beat that starts one, and a beat that starts none is
  // passed over in one cycle, so the head keeps step with the lanes three cycles later.
  if (BEATS > 1) begin : g_head_beat
    logic [1:0] head_beat;

    assign pace_ok = NEW_BEATS[head_beat];

    always_ff @(posedge clk) begin
      if (rst) begin
        head_beat <= '0;
      end else if (issue || !NEW_BEATS[head_beat]) begin
        head_beat <= (head_beat == 2'(BEATS - 1)) ? 2'd0 : head_beat + 2'd1;
      end
    end
  end else begin : g_head_word
    assign pace_ok = 1'b1;
  end

  // GO FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      go <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (sweep_go && sweep_set == 1'(s)) begin
          go[s] <= 1'b1;
        end else if (issue && head_last && head_set == 1'(s)) begin
          go[s] <= 1'b0;
        end
      end
    end
  end

  // SOURCE REQUESTS
  assign zc_valid = issue && head_mask[0] != 4'b0000;
  assign zc_set = head_set;
  assign zc_slot = head_source_slot[0];
  assign zc_first = head_source_first[0];
  assign zc_mask = head_mask[0];
  assign short_valid = issue && head_mask[1] != 4'b0000;
  assign short_set = head_set;
  assign short_slot = head_source_slot[1];
  assign short_first = head_source_first[1];
  assign short_mask = head_mask[1];
  assign golda_valid = issue && head_mask[2] != 4'b0000;
  assign golda_set = head_set;
  assign golda_slot = head_source_slot[2];
  assign golda_first = head_source_first[2];
  assign golda_mask = head_mask[2];
  assign f2data_valid = issue && head_mask[3] != 4'b0000;
  assign f2data_set = head_set;
  assign f2data_slot = head_source_slot[3];
  assign f2data_first = head_source_first[3];
  assign f2data_mask = head_mask[3];
  assign dft_valid = issue && head_mask[4] != 4'b0000;
  assign dft_set = head_set;
  assign dft_slot = head_source_slot[4];
  assign dft_first = head_source_first[4];
  assign dft_mask = head_mask[4];

  assign hd_bank = head_bank;
  assign hd_word = head_word;

  // MAP FETCH
  // One read a cycle serves both contexts, the one being fed first. A read decided in cycle t
  // leaves the request register in t+1, and its word enters the context buffer, which sits at
  // the pins of that context's map RAM, at the edge that ends t+2. The fetch follows the pop by
  // a cycle. With two entries that still meets map word 204, the shortest at three words, when
  // the feed takes a word every second cycle. With three entries there are four cycles in hand at
  // a word a cycle.
  logic [1:0] ctx_pop;
  logic [1:0] fetch_want;
  logic [1:0] restart_next;
  logic [1:0] restart_wait;
  logic       fetch;
  logic       fetch_set;

  for (genvar s = 0; s < 2; s++) begin : g_fetch_want
    assign ctx_pop[s] = pre_load && feed_set == 1'(s) && (feed_word[1:0] == 2'd3 || feed_word == 10'(LAST_WORD) || feed_last);
    assign fetch_want[s] = ctx_fetch_left[s] != 8'd0 && (3'(ctx_held[s]) + 3'(ctx_inflight[s])) < 3'(MAP_AHEAD)
                        && !restart_wait[s];
  end

  always_comb begin
    fetch = 1'b0;
    fetch_set = feed_set;
    if (fetch_want[feed_set] && order_count != 2'd0) begin
      fetch = 1'b1;
    end else if (fetch_want != 2'b00) begin
      fetch = 1'b1;
      fetch_set = fetch_want[1];
    end
  end

  logic read_return;
  logic read_return_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      map_rd_en <= 1'b0;
      read_return <= 1'b0;
    end else begin
      map_rd_en <= fetch;
      read_return <= map_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    map_rd_set <= fetch_set;
    map_rd_addr <= ctx_fetch_addr[fetch_set];
    read_return_set <= map_rd_set;
  end

  // CONTEXT STATE
  logic [1:0] ctx_primed_now;
  logic       older_active;

  // Position a steps after entry a of a context buffer
  function automatic logic [1:0] buffer_step(logic [1:0] entry, logic [1:0] steps);
    logic [2:0] sum;
    sum = 3'(entry) + 3'(steps);
    return sum >= 3'(MAP_AHEAD) ? 2'(sum - 3'(MAP_AHEAD)) : sum[1:0];
  endfunction

  // A port-symbol prepared while an earlier one is swept, read out or waiting will follow a running
  // readout, unless that readout drains first.
  assign older_active = !read_drained || order_count != 2'd0 || pre_valid || head_valid;

  for (genvar s = 0; s < 2; s++) begin : g_restart
    assign restart_next[s] = ZERO_START && ctx_zero[s] && !ctx_started[s]
                          && (order_count == 2'd0 || order_set[0] == 1'(s));
    assign restart_wait[s] = restart_next[s] && read_drained;
    assign ctx_restart[s] = restart_wait[s] && ctx_inflight[s] == 2'd0;
  end

  for (genvar s = 0; s < 2; s++) begin : g_context
    logic       start_here;
    logic       push;
    logic       load_here;
    logic       seen_here;
    logic [9:0] word_next;
    logic [1:0] third_next;
    logic [9:0] w0;
    logic       zero_here;
    logic [9:0] start_word;

    assign start_here = prime && prime_set == 1'(s);
    assign zero_here = ZERO_START && older_active;
    assign start_word = zero_here ? 10'd0 : w0;
    assign push = read_return && read_return_set == 1'(s);
    assign load_here = pre_load && feed_set == 1'(s);
    assign seen_here = head_load && pre_set == 1'(s);
    assign word_next = ctx_word[s] == 10'(LAST_WORD) ? 10'd0 : ctx_word[s] + 10'd1;
    assign third_next = ctx_third[s] == 2'd2 ? 2'd0 : ctx_third[s] + 2'd1;
    assign w0 = set_w0[s];
    assign ctx_primed_now[s] = ctx_priming[s] && ctx_held[s] == 2'd2;

    always_ff @(posedge clk) begin
      if (rst) begin
        ctx_priming[s] <= 1'b0;
        ctx_fetch_left[s] <= '0;
        ctx_inflight[s] <= '0;
        ctx_held[s] <= '0;
        ctx_head[s] <= '0;
      end else if (start_here) begin
        ctx_priming[s] <= 1'b1;
        ctx_fetch_left[s] <= start_word[1:0] == 2'd0 ? 8'(MAP_WORDS) : 8'(MAP_WORDS + 1);
        ctx_inflight[s] <= '0;
        ctx_held[s] <= '0;
        ctx_head[s] <= '0;
      end else if (ctx_restart[s]) begin
        if (ctx_primed_now[s]) begin
          ctx_priming[s] <= 1'b0;
        end
        ctx_fetch_left[s] <= w0[1:0] == 2'd0 ? 8'(MAP_WORDS) : 8'(MAP_WORDS + 1);
        ctx_held[s] <= '0;
        ctx_head[s] <= '0;
      end else begin
        if (ctx_primed_now[s]) begin
          ctx_priming[s] <= 1'b0;
        end
        if (fetch && fetch_set == 1'(s)) begin
          ctx_fetch_left[s] <= ctx_fetch_left[s] - 8'd1;
        end
        ctx_inflight[s] <= ctx_inflight[s] + 2'((fetch && fetch_set == 1'(s))) - 2'(push);
        ctx_held[s] <= ctx_held[s] + 2'(push) - 2'(ctx_pop[s]);
        if (ctx_pop[s]) begin
          ctx_head[s] <= buffer_step(ctx_head[s], 2'd1);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        ctx_zero[s] <= 1'b0;
        ctx_started[s] <= 1'b0;
      end else if (start_here) begin
        ctx_zero[s] <= zero_here;
        ctx_started[s] <= 1'b0;
      end else begin
        if (ctx_restart[s]) begin
          ctx_zero[s] <= 1'b0;
        end
        if (hd_start && head_set == 1'(s)) begin
          ctx_started[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (start_here || ctx_restart[s]) begin
        ctx_word[s] <= start_here ? start_word : w0;
        ctx_count[s] <= '0;
        ctx_third[s] <= 2'd0;
        ctx_fetch_addr[s] <= start_here ? start_word[9:2] : w0[9:2];
        ctx_seen[s] <= '0;
      end else begin
        if (fetch && fetch_set == 1'(s)) begin
          ctx_fetch_addr[s] <= ctx_fetch_addr[s] == 8'(LAST_MAP_WORD) ? 8'd0 : ctx_fetch_addr[s] + 8'd1;
        end
        if (load_here) begin
          ctx_word[s] <= word_next;
          ctx_count[s] <= ctx_count[s] + 10'd1;
          ctx_third[s] <= third_next;
        end
        if (seen_here) begin
          ctx_seen[s] <= ctx_seen[s] | word_slots;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        ctx_buffer[s][buffer_step(ctx_head[s], ctx_held[s])] <= map_rd_data[s];
      end
    end
  end

  // Primed sets queue in prime order, and the head feeds from the oldest.
  logic order_push;
  logic order_pop;

  assign order_push = ctx_primed_now != 2'b00;
  assign order_pop = pre_load && feed_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_count <= '0;
      order_set <= '0;
    end else begin
      order_count <= order_count + 2'(order_push) - 2'(order_pop);
      if (order_pop) begin
        order_set[0] <= order_set[1];
      end
      if (order_push) begin
        if (order_pop) begin
          order_set[order_count == 2'd2 ? 1 : 0] <= ctx_primed_now[1];
        end else begin
          order_set[order_count[0]] <= ctx_primed_now[1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prime_done <= 1'b0;
      head_done <= 1'b0;
      head_done_set <= 1'b0;
    end else begin
      prime_done <= order_push;
      head_done <= issue && head_last;
      if (issue && head_last) begin
        head_done_set <= head_set;
      end
    end
  end

  // SOURCE LATENCY
  word_info_t               issued_info;
  logic [SRC_LAT:1]         source_stage_valid;
  word_info_t [SRC_LAT:1]   source_stage_info;

  assign issued_info.set = head_set;
  assign issued_info.bank = head_bank;
  assign issued_info.word = head_word;
  assign issued_info.first = head_first;
  assign issued_info.last = head_last;
  assign issued_info.owned = head_owned;
  assign issued_info.slot = head_slot;
  assign issued_info.source = head_source;

  always_ff @(posedge clk) begin
    if (rst) begin
      source_stage_valid <= '0;
    end else begin
      source_stage_valid <= {source_stage_valid[SRC_LAT-1:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    source_stage_info <= {source_stage_info[SRC_LAT-1:1], issued_info};
  end

  // LANE BEATS
  // A beat comes with each arriving word, and by itself in a beat that starts no word. The last
  // word to arrive is held, since a beat can still take elements of it.
  logic                  arrival;
  logic [1:0]            lane_beat;
  logic                  step_valid;
  logic                  step_completes;
  word_info_t            direct_info;
  word_info_t            held_info;
  logic [3:0][15:0]      held_zc;
  logic [3:0][15:0]      held_short;
  logic [3:0][15:0]      held_mod;
  logic [3:0][31:0]      held_dft;

  assign arrival = source_stage_valid[SRC_LAT];
  assign direct_info = source_stage_info[SRC_LAT];
  assign step_valid = arrival || !NEW_BEATS[lane_beat];
  assign step_completes = COMPLETE_BEATS[lane_beat];

  if (BEATS > 1) begin : g_lane_beat
    always_ff @(posedge clk) begin
      if (rst) begin
        lane_beat <= '0;
      end else if (step_valid) begin
        lane_beat <= (lane_beat == 2'(BEATS - 1)) ? 2'd0 : lane_beat + 2'd1;
      end
    end
  end else begin : g_lane_word
    assign lane_beat = 2'd0;
  end

  if (BEATS > 1) begin : g_held
    always_ff @(posedge clk) begin
      if (arrival) begin
        held_info <= direct_info;
        held_zc <= zc_phase;
        held_short <= short_phase;
        held_mod <= mod_phase;
        held_dft <= dft_iq;
      end
    end
  end else begin : g_no_held
    assign held_info = direct_info;
    assign held_zc = zc_phase;
    assign held_short = short_phase;
    assign held_mod = mod_phase;
    assign held_dft = dft_iq;
  end

  // Word context of the beat: the word that completes in it
  word_tag_t direct_tag;
  word_tag_t held_tag;
  word_tag_t step_tag;

  assign direct_tag = '{direct_info.set, direct_info.bank, direct_info.word, direct_info.first, direct_info.last};
  assign held_tag = '{held_info.set, held_info.bank, held_info.word, held_info.first, held_info.last};
  assign step_tag = DIRECT_BEATS[lane_beat] ? direct_tag : held_tag;

  // LANES
  // Stages after the step: the selected phase is registered, the converter follows, the cover
  // input is registered, then the cover and amplitude multiply. Both registers keep a
  // multiplexer out of the first stage of the converter and of the multiplier, which have no
  // room for it.
  localparam int IQ_STAGE = 1 + IQ_LAT;
  localparam int COVER_STAGE = IQ_STAGE + 1;
  localparam int LANE_DEPTH = COVER_STAGE + COVER_LAT;

  // Word context beside the lanes
  logic [LANE_DEPTH:1]       lane_stage_valid;
  logic [LANE_DEPTH:1]       lane_stage_end;
  word_tag_t [LANE_DEPTH:1]  lane_stage_info;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_stage_valid <= '0;
    end else begin
      lane_stage_valid <= {lane_stage_valid[LANE_DEPTH-1:1], step_valid};
    end
  end

  always_ff @(posedge clk) begin
    lane_stage_end <= {lane_stage_end[LANE_DEPTH-1:1], step_completes};
    lane_stage_info <= {lane_stage_info[LANE_DEPTH-1:1], step_tag};
  end

  logic [LANES-1:0][15:0] lane_out_i;
  logic [LANES-1:0][15:0] lane_out_q;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    // Element LANES * b + j of the group in beat b
    logic        lane_owned;
    logic [1:0]  lane_source;
    logic        lane_set;
    logic [2:0]  lane_slot;
    logic [15:0] lane_phase;
    logic [31:0] lane_sample;

    always_comb begin
      lane_owned = 1'b0;
      lane_source = SOURCE_ZC;
      lane_set = 1'b0;
      lane_slot = 3'd0;
      lane_phase = 16'd0;
      lane_sample = 32'd0;
      for (int beat = 0; beat < BEATS; beat++) begin
        if (lane_beat == 2'(beat)) begin
          if (new_word(beat) && (LANES * beat + j) / 4 == last_word(beat)) begin
            lane_owned = direct_info.owned[(LANES * beat + j) % 4];
            lane_source = direct_info.source[(LANES * beat + j) % 4];
            lane_set = direct_info.set;
            lane_slot = direct_info.slot[(LANES * beat + j) % 4];
            lane_sample = dft_iq[(LANES * beat + j) % 4];
            case (direct_info.source[(LANES * beat + j) % 4])
              SOURCE_ZC: lane_phase = zc_phase[(LANES * beat + j) % 4];
              SOURCE_SHORT: lane_phase = short_phase[(LANES * beat + j) % 4];
              default: lane_phase = mod_phase[(LANES * beat + j) % 4];
            endcase
          end else begin
            lane_owned = held_info.owned[(LANES * beat + j) % 4];
            lane_source = held_info.source[(LANES * beat + j) % 4];
            lane_set = held_info.set;
            lane_slot = held_info.slot[(LANES * beat + j) % 4];
            lane_sample = held_dft[(LANES * beat + j) % 4];
            case (held_info.source[(LANES * beat + j) % 4])
              SOURCE_ZC: lane_phase = held_zc[(LANES * beat + j) % 4];
              SOURCE_SHORT: lane_phase = held_short[(LANES * beat + j) % 4];
              default: lane_phase = held_mod[(LANES * beat + j) % 4];
            endcase
          end
        end
      end
    end

    logic [15:0] select_phase;

    always_ff @(posedge clk) begin
      select_phase <= lane_phase;
    end

    // Phase to I/Q, with the DFT sample and the slot carried alongside
    logic signed [15:0]      iq_i;
    logic signed [15:0]      iq_q;
    logic [IQ_STAGE:1]       use_iq;
    logic [IQ_STAGE-1:1]     owned;
    logic [IQ_STAGE:1][31:0] sample;
    logic [IQ_STAGE-1:1][2:0] slot;
    logic [IQ_STAGE-1:1]      set;

    phase_iq u_phase_iq (
      .clk   (clk),
      .phase (select_phase),
      .i     (iq_i),
      .q     (iq_q)
    );

    always_ff @(posedge clk) begin
      use_iq <= {use_iq[IQ_STAGE-1:1], lane_source != SOURCE_DFT};
      owned <= {owned[IQ_STAGE-2:1], lane_owned};
      sample <= {sample[IQ_STAGE-1:1], lane_sample};
      slot <= {slot[IQ_STAGE-2:1], lane_slot};
      set <= {set[IQ_STAGE-2:1], lane_set};
    end

    // Cover input, coefficient and amplitude. The slot's profile and gain are read a cycle
    // before the coefficient. An unowned element gets a gain of zero, which makes the
    // multiplier give exactly zero.
    job_t               slot_job;
    logic [2:0]         profile;
    logic [15:0]        gain;
    logic signed [15:0] cover_in_i;
    logic signed [15:0] cover_in_q;
    logic [31:0]        coef;
    logic [15:0]        amp;

    assign slot_job = jobs[set[IQ_STAGE-1]][slot[IQ_STAGE-1]];

    always_ff @(posedge clk) begin
      profile <= slot_job.cover_profile;
      gain <= owned[IQ_STAGE-1] ? slot_job.amplitude : 16'd0;
    end

    always_ff @(posedge clk) begin
      cover_in_i <= use_iq[IQ_STAGE] ? iq_i : sample[IQ_STAGE][15:0];
      cover_in_q <= use_iq[IQ_STAGE] ? iq_q : sample[IQ_STAGE][31:16];
      coef <= cover_coef[profile];
      amp <= gain;
    end

    cover_amp u_cover_amp (
      .clk    (clk),
      .in_i   (cover_in_i),
      .in_q   (cover_in_q),
      .coef_i (coef[15:0]),
      .coef_q (coef[31:16]),
      .amp    (amp),
      .out_i  (lane_out_i[j]),
      .out_q  (lane_out_q[j])
    );
  end

  // WORD ASSEMBLY
  // Element k of the word completing in beat b left its lane in this beat or in the one before.
  // The multiplier outputs of this beat drive the bank write port directly, and those that belong
  // to a word still open wait in a register.
  word_tag_t        out_info;
  logic             out_valid;
  logic             out_end;
  logic [3:0][31:0] element_value;

  assign out_info = lane_stage_info[LANE_DEPTH];
  assign out_valid = lane_stage_valid[LANE_DEPTH];
  assign out_end = lane_stage_end[LANE_DEPTH];

  if (BEATS > 1) begin : g_beats
    logic [LANE_DEPTH:1][1:0] lane_stage_beat;
    logic [1:0]               out_beat;
    logic [3:0][31:0]         element_held;

    always_ff @(posedge clk) begin
      lane_stage_beat <= {lane_stage_beat[LANE_DEPTH-1:1], lane_beat};
    end

    assign out_beat = lane_stage_beat[LANE_DEPTH];

    for (genvar k = 0; k < 4; k++) begin : g_element
      logic [BEATS-1:0]       take;
      logic [BEATS-1:0][31:0] value;
      logic [BEATS-1:0][31:0] choice;

      for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
        if (holding_lane(beat, k) >= 0) begin : g_take
          assign take[beat] = out_beat == 2'(beat);
          assign value[beat] = {lane_out_q[holding_lane(beat, k)], lane_out_i[holding_lane(beat, k)]};
        end else begin : g_pass
          assign take[beat] = 1'b0;
          assign value[beat] = '0;
        end
        if (completing_lane(beat, k) >= 0) begin : g_now
          assign choice[beat] = {lane_out_q[completing_lane(beat, k)], lane_out_i[completing_lane(beat, k)]};
        end else begin : g_earlier
          assign choice[beat] = element_held[k];
        end
      end

      always_ff @(posedge clk) begin
        if (out_valid && take != '0) begin
          element_held[k] <= value[out_beat];
        end
      end

      assign element_value[k] = choice[out_beat];
    end
  end else begin : g_word
    for (genvar k = 0; k < 4; k++) begin : g_element
      assign element_value[k] = {lane_out_q[k], lane_out_i[k]};
    end
  end

  assign bw_valid = out_valid && out_end;
  assign bw_bank = out_info.bank;
  assign bw_word = out_info.word;
  assign bw_first = out_info.first;
  assign bw_last = out_info.last;
  assign bw_port = set_port[out_info.set];
  assign bw_symbol = set_symbol[out_info.set];
  assign bw_w0 = ctx_zero[out_info.set] ? 10'd0 : set_w0[out_info.set];
  assign bw_data = element_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_done <= 1'b0;
      sweep_done_set <= 1'b0;
    end else begin
      sweep_done <= bw_valid && bw_last;
      if (bw_valid && bw_last) begin
        sweep_done_set <= out_info.set;
      end
    end
  end

  // CHECKS
  // The lowest owned word starts a PRB, so the PRB position of the first word is 0. A context is
  // primed only when its previous sweep has fetched and used all of its map words. Between the
  // first and the last word of a sweep the head always holds a word, so the sweep never waits for
  // the map.
  logic in_sweep;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_sweep <= 1'b0;
    end else if (issue) begin
      in_sweep <= !head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!in_sweep || head_valid) else $error("re_mapper: sweep head waits for its next word");
      assert (!(ZERO_START && hd_start && !ctx_zero[head_set] && head_word != 10'd0) || read_drained)
        else $error("re_mapper: rotated sweep starts behind a running readout");
      if (prime) begin
        assert (set_w0[prime_set] % 10'd3 == 10'd0) else $error("re_mapper: w0 is not on a PRB boundary");
        assert (ctx_fetch_left[prime_set] == 8'd0 && ctx_inflight[prime_set] == 2'd0) else $error("re_mapper: prime of a context in use");
      end
      for (int s = 0; s < 2; s++) begin
        assert (3'(ctx_held[s]) + 3'(ctx_inflight[s]) <= 3'(MAP_AHEAD)) else $error("re_mapper: map buffer overrun");
      end
      assert (!(pre_load && pre_count == 2'd2)) else $error("re_mapper: word queue overrun");
    end
  end

  // BUSY
  // The lane gate may close while a primed word waits in the head register for its release. A
  // set prepared for word 0 keeps it open only while it is the oldest, because only then can the
  // readout drain under it and start its restart, and a later set becomes the oldest only in a
  // cycle of the sweep before it.
  assign mapper_busy = ctx_priming != 2'b00
                    || fetch_want != 2'b00
                    || map_rd_en
                    || read_return
                    || (feed_ok && pre_count != 2'd2)
                    || (pre_valid && !head_valid)
                    || go != 2'b00
                    || restart_next != 2'b00
                    || source_stage_valid != '0
                    || lane_stage_valid != '0
                    || prime_done
                    || head_done
                    || sweep_done;

endmodule
