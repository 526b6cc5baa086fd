// Stage, chunk and step sequencing of the transform on one single-port buffer.
module dft_sequencer #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,            // modulated block is in the buffer
  input  logic [4:0]            nprb,
  output logic                  block_region,     // words 24 to 47 hold the modulated block
  output logic                  finish,           // last word of the transform is written

  // STEP, IN CYCLE E
  output logic                  step_valid,
  output logic                  step_first,       // r = 1, the sum starts from x_0 W(0)
  output logic                  step_last,        // the sum is final and goes to the output word
  output logic                  step_pair,        // radix 2: both outputs of the butterfly
  output logic [1:0]            step_slot,        // step p of the pass, items from LANES p on
  output logic [LANES-1:0]      step_lanes,       // lanes whose item is in the chunk
  output logic [1:0]            step_radix,       // 0, 1, 2 for radix 2, 3, 5
  output logic [1:0]            step_span,        // radix 2: Ns of 1, 2, 4, or 8 and more
  output logic                  step_bank,        // output bank, the chunk's parity
  output logic [LANES-1:0][7:0] step_twiddle,
  output logic [23:0]           step_scale,

  // OPERAND SOURCE, IN CYCLE E
  output logic [1:0]            stream_slot,      // two lanes: sample pair of the step in the xr word
  output logic [LANES-1:0]      stream_pick,      // xr word register of each lane
  output logic [LANES-1:0][2:0] stream_position,  // sample of each lane in that word

  // PORT, IN CYCLE E, ISSUED AT E + 1
  output logic                  read_valid,
  output logic [5:0]            read_word,
  output logic                  load_stream,
  output logic                  stream_target,    // xr word register that takes the word
  output logic                  load_low,
  output logic                  load_high,
  output logic                  half_low,
  output logic                  half_high,
  output logic                  write_valid,
  output logic [5:0]            write_word,
  output logic                  write_bank,
  output logic                  write_high       // second word of the bank
);

  localparam int LAND = 7;              // a result is in the output bank seven cycles after E
  localparam int WINDOW = 5;            // port decisions left before a chunk overwrites its bank
  localparam int SLOTS = (8 + LANES - 1) / LANES;   // steps of a pass over the eight items
  localparam int STREAM_WORDS = LANES == 2 ? 1 : 2; // xr words held
  localparam int SETTLE = 3;            // decisions before a chunk's bank takes the next chunk

  // TWIDDLE STEP TABLE
  // S_D = floor((2^24 + floor(D / 2)) / D) for every stage size D of the twelve transforms.
  function automatic logic [23:0] twiddle_step(logic [7:0] size);
    case (size)
      8'd2: return 24'd8388608;
      8'd4: return 24'd4194304;
      8'd8: return 24'd2097152;
      8'd12: return 24'd1398101;
      8'd16: return 24'd1048576;
      8'd24: return 24'd699051;
      8'd32: return 24'd524288;
      8'd36: return 24'd466034;
      8'd48: return 24'd349525;
      8'd60: return 24'd279620;
      8'd64: return 24'd262144;
      8'd72: return 24'd233017;
      8'd96: return 24'd174763;
      8'd108: return 24'd155345;
      8'd120: return 24'd139810;
      8'd144: return 24'd116508;
      8'd180: return 24'd93207;
      default: return 24'd87381;        // 192
    endcase
  endfunction

  // JOB SHAPE
  // M = 12 nprb = 4 * 3 * nprb, so every transform has two radix-2 stages and one radix-3
  // stage, plus those of nprb.
  logic [2:0] start_twos;
  logic [1:0] start_threes;
  logic       start_five;

  always_comb begin
    start_twos = 3'd2;
    start_threes = 2'd1;
    start_five = 1'b0;
    case (nprb)
      5'd2: start_twos = 3'd3;
      5'd3: start_threes = 2'd2;
      5'd4: start_twos = 3'd4;
      5'd5: start_five = 1'b1;
      5'd6: begin
        start_twos = 3'd3;
        start_threes = 2'd2;
      end
      5'd8: start_twos = 3'd5;
      5'd9: start_threes = 2'd3;
      5'd10: begin
        start_twos = 3'd3;
        start_five = 1'b1;
      end
      5'd12: begin
        start_twos = 3'd4;
        start_threes = 2'd2;
      end
      5'd15: begin
        start_threes = 2'd2;
        start_five = 1'b1;
      end
      5'd16: start_twos = 3'd6;
      default: ;
    endcase
  end

  assign block_region = start_twos[0] ^ start_threes[0] ^ start_five;

  // QUADS
  // A radix-3 or radix-5 chunk is two quads of outputs in their natural order. A quad is four
  // consecutive k of one group g and output u; its inputs start at sample g Ns + k0.
  typedef struct packed {
    logic [6:0] group_base;             // g Ns
    logic [6:0] k0;
    logic [6:0] sample;                 // g Ns + k0
    logic [2:0] unit;                   // u
    logic [7:0] unit_base;              // u Ns
  } quad_t;

  logic [6:0] span;                     // Ns
  logic [2:0] radix_last;               // R - 1

  function automatic quad_t next_quad(quad_t quad, logic [6:0] span, logic [2:0] radix_last);
    quad_t result;
    result = quad;
    if (quad.k0 + 7'd4 != span) begin
      result.k0 = quad.k0 + 7'd4;
    end else begin
      result.k0 = '0;
      if (quad.unit != radix_last) begin
        result.unit = quad.unit + 3'd1;
        result.unit_base = quad.unit_base + 8'(span);
      end else begin
        result.unit = '0;
        result.unit_base = '0;
        result.group_base = quad.group_base + span;
      end
    end
    result.sample = result.group_base + result.k0;
    return result;
  endfunction

  // STAGE STATE
  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    SETUP,
    RUN
  } phase_t;

  phase_t      phase;
  logic [2:0]  twos_left;
  logic [1:0]  threes_left;
  logic        five_left;
  logic        out_region;              // output in words 24 to 47 when set
  logic [6:0]  half_points;             // M / 2
  logic [5:0]  quads;                   // M / 4
  logic [1:0]  radix_code;
  logic [7:0]  size;                    // D
  logic [7:0]  stride;                  // L
  logic [23:0] scale;
  logic [1:0]  span_code;
  logic [2:0]  span_words;              // Ns / 8, at least 1
  logic [1:0]  pass_last;               // R - 2
  logic        running;                 // steps are left in the stage

  // Next stage
  logic [1:0] next_radix_code;
  logic [2:0] next_radix_last;
  logic [7:0] next_size;
  logic [7:0] next_stride;
  logic       more_stages;

  assign more_stages = twos_left != 3'd0 || threes_left != 2'd0 || five_left;

  always_comb begin
    if (twos_left != 3'd0) begin
      next_radix_code = 2'd0;
      next_radix_last = 3'd1;
      next_size = {span, 1'b0};
      next_stride = {1'b0, half_points};
    end else if (threes_left != 2'd0) begin
      next_radix_code = 2'd1;
      next_radix_last = 3'd2;
      next_size = {1'b0, span} + {span, 1'b0};
      next_stride = {1'b0, nprb, 2'b00};
    end else begin
      next_radix_code = 2'd2;
      next_radix_last = 3'd4;
      next_size = {1'b0, span} + {span[5:0], 2'b00};
      case (nprb)
        5'd5: next_stride = 8'd12;
        5'd10: next_stride = 8'd24;
        default: next_stride = 8'd36;
      endcase
    end
  end

  // LOOP STATE
  logic [4:0]                     chunk;
  logic [1:0]                     pass;         // r - 1
  logic [1:0]                     slot;         // p
  logic [7:0]                     pair_sample;  // radix 2: j of lane 0
  logic [7:0]                     stream_low;   // x_r sample of quad A, or of lane 0 in radix 2
  logic [7:0]                     stream_high;  // x_r sample of quad B
  logic [5:0]                     stream_low_word;
  logic [5:0]                     stream_high_word;
  quad_t                          quad_a;
  quad_t                          quad_b;
  quad_t                          quad_n;
  quad_t                          quad_m;
  logic [SLOTS-1:0][LANES-1:0][7:0] twiddle_last;

  // OPERAND BOOKKEEPING
  // What the operand registers will hold once the reads issued so far have landed.
  logic [STREAM_WORDS-1:0]       stream_held;
  logic [STREAM_WORDS-1:0][5:0]  stream_word;
  logic                          stream_newest;   // register loaded last
  logic       first_low_held;           // x_0 of quad A, or of the whole radix-2 chunk
  logic       first_high_held;          // x_0 of quad B
  logic       next_low_held;            // x_0 of the next chunk, fetched ahead
  logic       next_high_held;

  // OUTPUT BANKS
  logic [1:0]       pending_low;
  logic [1:0]       pending_high;
  logic [1:0][5:0]  pending_low_word;
  logic [1:0][5:0]  pending_high_word;
  logic [1:0][2:0]  window;             // decisions left before the bank is overwritten
  logic [LAND:1]    landing;            // last steps of chunks, by age
  logic [LAND:1]    landing_bank;

  // CURRENT STEP
  logic [5:0]            in_base;
  logic [5:0]            out_base;
  logic                  radix2;
  logic                  chunk_half;    // radix 3 and 5: the chunk has quad A alone
  logic                  last_slot;
  logic                  last_pass;
  logic                  last_chunk;
  logic                  chunk_start;
  logic [LANES-1:0][3:0] item;          // LANES p + lane, 8 and above is past the chunk
  logic [LANES-1:0]      lane_valid;
  logic                  uses_a;        // radix 3 and 5: some lane is in quad A
  logic                  uses_b;        // some lane is in quad B
  logic [LANES-1:0][7:0] twiddle;
  logic [5:0]            output_low;
  logic [5:0]            output_high;

  assign in_base = out_region ? 6'd0 : 6'd24;
  assign out_base = out_region ? 6'd24 : 6'd0;
  assign radix2 = radix_code == 2'd0;
  assign chunk_half = {chunk, 1'b1} >= quads;
  assign last_pass = radix2 || pass == pass_last;
  assign last_chunk = radix2 ? {chunk, 3'b000} + 8'd8 >= 8'(half_points)
                             : {chunk, 1'b0} + 6'd2 >= quads;
  assign chunk_start = slot == 2'd0 && (radix2 || pass == 2'd0);

  always_comb begin
    if (radix2) begin
      last_slot = slot == 2'(SLOTS - 1) || pair_sample + 8'(LANES) >= 8'(half_points);
    end else begin
      last_slot = slot == 2'(SLOTS - 1) || (chunk_half && LANES * (int'(slot) + 1) >= 4);
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      item[lane] = 4'(LANES * int'(slot) + lane);
      if (LANES == 2) begin
        lane_valid[lane] = 1'b1;
      end else if (radix2) begin
        lane_valid[lane] = item[lane] < 4'd8 && pair_sample + 8'(lane) < 8'(half_points);
      end else begin
        lane_valid[lane] = item[lane] < 4'd8 && !(chunk_half && item[lane] >= 4'd4);
      end
    end
    uses_a = LANES * int'(slot) < 4;
    uses_b = LANES * int'(slot) + LANES > 4 && !chunk_half;
  end

  // Stream words of the step
  // Lane 0 and the last lane of the step in the chunk name the words of x_r. A quad of radix 3 or
  // 5 lies in one half word, and at two lanes a radix-2 pair never crosses a word. The last lane
  // is not cut at the end of the stage, so the short last chunk of a radix-2 stage can read a
  // word that it does not need, because the cut would lengthen the step's decision.
  logic [5:0]            stream_last_word;
  logic [5:0]            need_a;
  logic [5:0]            need_b;
  logic [LANES-1:0][5:0] lane_word;
  logic [LANES-1:0][2:0] lane_position;

  function automatic logic [7:0] last_offset(logic [1:0] step);
    return 8'(LANES * int'(step) + LANES > 8 ? 7 - LANES * int'(step) : LANES - 1);
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [7:0] sample;
      sample = stream_low + 8'(lane);
      if (radix2) begin
        lane_word[lane] = stream_low_word + 6'(sample[7:3] != stream_low[7:3]);
        lane_position[lane] = sample[2:0];
      end else if (item[lane] < 4'd4) begin
        lane_word[lane] = stream_low_word;
        lane_position[lane] = {stream_low[2], item[lane][1:0]};
      end else begin
        lane_word[lane] = stream_high_word;
        lane_position[lane] = {stream_high[2], item[lane][1:0]};
      end
    end
    if (LANES == 2) begin
      need_a = radix2 || !slot[1] ? stream_low_word : stream_high_word;
      need_b = need_a;
    end else if (radix2) begin
      need_a = stream_low_word;
      need_b = stream_last_word;
    end else begin
      need_a = uses_a ? stream_low_word : stream_high_word;
      need_b = uses_b ? stream_high_word : stream_low_word;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [7:0] index;
      logic [8:0] sum;
      quad_t      lane_quad;
      lane_quad = item[lane] < 4'd4 ? quad_a : quad_b;
      sum = '0;
      if (radix2) begin
        index = (pair_sample + 8'(lane)) & 8'(span - 7'd1);
        twiddle[lane] = index;
      end else begin
        index = 8'(lane_quad.k0) + 8'(item[lane][1:0]) + lane_quad.unit_base;
        sum = 9'(index) + (pass == 2'd0 ? 9'd0 : 9'(twiddle_last[slot][lane]));
        twiddle[lane] = sum >= 9'(size) ? 8'(sum - 9'(size)) : 8'(sum);
      end
    end
  end

  // Radix-2 outputs of chunk c: words 2c and 2c + 1 while Ns < 8, else the u = 0 word of the
  // group and the u = 1 word Ns / 8 words on.
  assign output_low = out_base + (radix2 ? {chunk, 1'b0} - 6'(chunk & 5'(span_words - 3'd1))
                                         : 6'(chunk));
  assign output_high = output_low + 6'(span_words);

  // Fetch ahead of the next chunk's x_0
  logic [6:0] ahead_low_sample;
  logic [6:0] ahead_high_sample;
  logic       ahead_exists;
  logic       ahead_high_exists;
  logic       ahead_need;

  assign ahead_low_sample = quad_n.sample;
  assign ahead_high_sample = quad_m.sample;
  assign ahead_exists = {chunk, 1'b0} + 6'd2 < quads;
  assign ahead_high_exists = {chunk, 1'b0} + 6'd3 < quads;
  assign ahead_need = !radix2 && pass != 2'd0 && ahead_exists
                      && (!next_low_held || (ahead_high_exists && !next_high_held));

  // MISSING WORDS
  // x_0 halves of quads A and B, then the x_r words of the first and the last lane.
  logic [5:0] first_low_word;
  logic [5:0] first_high_word;
  logic       first_same;               // quad B's x_0 is in quad A's word
  logic       first_need;
  logic       miss_first_low;
  logic       miss_first_high;
  logic       hit_a;
  logic       hit_b;
  logic       miss_a;
  logic       miss_b;
  logic [2:0] missing;

  function automatic logic holds(logic [STREAM_WORDS-1:0] held,
                                 logic [STREAM_WORDS-1:0][5:0] words, logic [5:0] word);
    logic found;
    found = 1'b0;
    for (int entry = 0; entry < STREAM_WORDS; entry++) begin
      found |= held[entry] && words[entry] == word;
    end
    return found;
  endfunction

  assign first_low_word = in_base + (radix2 ? 6'(chunk) : 6'(quad_a.sample[6:3]));
  assign first_high_word = in_base + 6'(quad_b.sample[6:3]);
  assign first_same = radix2 || (!chunk_half && quad_b.sample[6:3] == quad_a.sample[6:3]);
  assign first_need = radix2 || pass == 2'd0;
  assign miss_first_low = first_need && (radix2 || uses_a) && !first_low_held;
  assign miss_first_high = first_need && !radix2 && uses_b && !first_high_held
                           && !(miss_first_low && first_same);
  assign hit_a = holds(stream_held, stream_word, need_a);
  assign hit_b = holds(stream_held, stream_word, need_b);
  assign miss_a = !hit_a;
  assign miss_b = !hit_b && need_b != need_a;
  assign missing = 3'(miss_first_low) + 3'(miss_first_high) + 3'(miss_a) + 3'(miss_b);

  // A chunk starts only once the last results of the chunk before it in the same bank are close
  // enough to pending that the window can still write both words. Chunks of three steps or more
  // are always far enough apart, so only the two-step passes of four lanes have the check.
  logic start_hold;

  always_comb begin
    start_hold = 1'b0;
    for (int age = 1; age <= SETTLE; age++) begin
      start_hold |= SLOTS == 2 && chunk_start && landing[age] && landing_bank[age] == chunk[0];
    end
  end

  // PORT DECISION
  // A step whose operand words are all held but one reads that one in its own slot. Two or more
  // missing words take cycles without a step. Finished words are written in free slots, and ahead
  // of the step reads once a chunk that reuses their bank is close to its first result.
  logic [1:0] pending_count [2];
  logic       forced;
  logic       forced_bank;
  logic       write_any;
  logic       write_pick;
  logic       emit;
  logic       read_any;
  logic       read_first_low;
  logic       read_first_high;
  logic       read_stream;
  logic       read_ahead;
  logic       write_now;
  logic       stage_empty;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      pending_count[bank] = 2'(pending_low[bank]) + 2'(pending_high[bank]);
    end
    forced = 1'b0;
    forced_bank = 1'b0;
    for (int bank = 0; bank < 2; bank++) begin
      if (window[bank] != 3'd0 && 3'(pending_count[bank]) >= window[bank]) begin
        forced = 1'b1;
        forced_bank = 1'(bank);
      end
    end
    write_any = pending_count[0] != 2'd0 || pending_count[1] != 2'd0;
    write_pick = forced ? forced_bank : (pending_count[0] == 2'd0);

    emit = 1'b0;
    read_any = 1'b0;
    read_ahead = 1'b0;
    write_now = 1'b0;
    if (phase == RUN && running && !start_hold) begin
      if (forced) begin
        write_now = 1'b1;
        emit = missing == 3'd0;
      end else if (missing >= 3'd2) begin
        read_any = 1'b1;
      end else if (missing == 3'd1) begin
        emit = 1'b1;
        read_any = 1'b1;
      end else begin
        emit = 1'b1;
        read_ahead = ahead_need;
        write_now = !ahead_need && write_any;
      end
    end else if (phase == RUN) begin
      write_now = write_any;
    end
    read_first_low = read_any && miss_first_low;
    read_first_high = read_any && !miss_first_low && miss_first_high;
    read_stream = read_any && !miss_first_low && !miss_first_high;
  end

  assign stage_empty = !running && landing == '0 && !write_any;

  // Stream register choice
  // A read replaces the register that the step does not need, else the older one.
  logic [5:0]                   stream_need;
  logic                         target;
  logic [STREAM_WORDS-1:0][5:0] word_after;

  always_comb begin
    logic [5:0] keep;
    logic       keep_needed;
    stream_need = miss_a ? need_a : need_b;
    keep = miss_a ? need_b : need_a;
    keep_needed = need_b != need_a;
    target = 1'b0;
    if (STREAM_WORDS == 2) begin
      target = !stream_newest;
      for (int entry = 0; entry < STREAM_WORDS; entry++) begin
        if (keep_needed && stream_held[entry] && stream_word[entry] == keep) begin
          target = !1'(entry);
        end
      end
    end
    word_after = stream_word;
    if (read_stream) begin
      word_after[target] = stream_need;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      running <= 1'b0;
      finish <= 1'b0;
      twos_left <= '0;
      threes_left <= '0;
      five_left <= 1'b0;
      out_region <= 1'b0;
    end else begin
      finish <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= LOAD;
            twos_left <= start_twos;
            threes_left <= start_threes;
            five_left <= start_five;
            out_region <= block_region;
          end
        end
        LOAD: begin
          phase <= SETUP;
          case (next_radix_code)
            2'd0: twos_left <= twos_left - 3'd1;
            2'd1: threes_left <= threes_left - 2'd1;
            default: five_left <= 1'b0;
          endcase
          out_region <= !out_region;
        end
        SETUP: begin
          phase <= RUN;
          running <= 1'b1;
        end
        default: begin
          if (emit && last_slot && last_pass && last_chunk) begin
            running <= 1'b0;
          end
          if (stage_empty) begin
            if (more_stages) begin
              phase <= LOAD;
            end else begin
              phase <= IDLE;
              finish <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // Stage parameters
  always_ff @(posedge clk) begin
    if (phase == IDLE && start) begin
      half_points <= 7'(nprb) * 7'd6;
      quads <= 6'(nprb) * 6'd3;
      span <= 7'd1;
    end else if (phase == RUN && stage_empty) begin
      span <= size[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (phase == LOAD) begin
      radix_code <= next_radix_code;
      radix_last <= next_radix_last;
      pass_last <= 2'(next_radix_last - 3'd1);
      size <= next_size;
      stride <= next_stride;
      span_code <= span >= 7'd8 ? 2'd3 : span[2] ? 2'd2 : span[1] ? 2'd1 : 2'd0;
      span_words <= span >= 7'd8 ? 3'(span[6:3]) : 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    scale <= twiddle_step(size);
  end

  // Loop counters
  // A radix-2 step moves LANES samples on, and a chunk's last step moves to the next eight.
  quad_t      first_quad_b;
  logic [7:0] pair_step;
  logic [7:0] stream_low_next;
  logic [7:0] stream_high_next;
  logic [1:0] slot_next;

  assign first_quad_b = next_quad('0, span, radix_last);
  assign pair_step = LANES == 2 || !last_slot ? 8'(LANES) : 8'd8 - 8'(LANES * int'(slot));

  always_comb begin
    stream_low_next = stream_low;
    stream_high_next = stream_high;
    if (phase == SETUP) begin
      stream_low_next = stride;
      stream_high_next = 8'(first_quad_b.sample) + stride;
    end else if (emit && radix2) begin
      stream_low_next = stream_low + pair_step;
    end else if (emit && last_slot && !last_pass) begin
      stream_low_next = stream_low + stride;
      stream_high_next = stream_high + stride;
    end else if (emit && last_slot) begin
      stream_low_next = 8'(quad_n.sample) + stride;
      stream_high_next = 8'(quad_m.sample) + stride;
    end
  end

  always_comb begin
    slot_next = slot;
    if (phase == SETUP) begin
      slot_next = '0;
    end else if (emit) begin
      slot_next = last_slot ? 2'd0 : slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    stream_low <= stream_low_next;
    stream_high <= stream_high_next;
    stream_low_word <= in_base + 6'(stream_low_next[7:3]);
    stream_high_word <= in_base + 6'(stream_high_next[7:3]);
    stream_last_word <= in_base + 6'((stream_low_next + last_offset(slot_next)) >> 3);
  end

  always_ff @(posedge clk) begin
    if (phase == SETUP) begin
      chunk <= '0;
      pass <= '0;
      slot <= '0;
      pair_sample <= '0;
      quad_a <= '0;
      quad_b <= first_quad_b;
      quad_n <= next_quad(first_quad_b, span, radix_last);
      quad_m <= next_quad(next_quad(first_quad_b, span, radix_last), span, radix_last);
    end else if (emit) begin
      twiddle_last[slot] <= twiddle;
      if (radix2) begin
        pair_sample <= pair_sample + pair_step;
        slot <= last_slot ? 2'd0 : slot + 2'd1;
        if (last_slot) begin
          chunk <= chunk + 5'd1;
        end
      end else if (!last_slot) begin
        slot <= slot + 2'd1;
      end else begin
        slot <= '0;
        if (!last_pass) begin
          pass <= pass + 2'd1;
        end else begin
          pass <= '0;
          chunk <= chunk + 5'd1;
          quad_a <= quad_n;
          quad_b <= quad_m;
          quad_n <= next_quad(quad_m, span, radix_last);
          quad_m <= next_quad(next_quad(quad_m, span, radix_last), span, radix_last);
        end
      end
    end
  end

  // Operand bookkeeping
  always_ff @(posedge clk) begin
    if (phase != RUN) begin
      stream_held <= '0;
      stream_newest <= 1'b0;
      first_low_held <= 1'b0;
      first_high_held <= 1'b0;
      next_low_held <= 1'b0;
      next_high_held <= 1'b0;
    end else begin
      if (read_stream) begin
        stream_held[target] <= 1'b1;
        stream_word[target] <= stream_need;
        stream_newest <= target;
      end
      if (read_first_low) begin
        first_low_held <= 1'b1;
        if (first_same) begin
          first_high_held <= 1'b1;
        end
      end
      if (read_first_high) begin
        first_high_held <= 1'b1;
      end
      if (read_ahead) begin
        if (!next_low_held) begin
          next_low_held <= 1'b1;
          if (ahead_high_exists && ahead_high_sample[6:3] == ahead_low_sample[6:3]) begin
            next_high_held <= 1'b1;
          end
        end else begin
          next_high_held <= 1'b1;
        end
      end
      if (emit && last_slot && last_pass) begin
        first_low_held <= radix2 ? 1'b0 : next_low_held;
        first_high_held <= radix2 ? 1'b0 : next_high_held;
        next_low_held <= 1'b0;
        next_high_held <= 1'b0;
      end
    end
  end

  // STEP REGISTER
  logic read_low_now;
  logic read_high_now;
  logic read_half_low;
  logic read_half_high;
  logic [5:0] read_need;
  logic [LANES-1:0] lane_pick;

  always_comb begin
    read_low_now = 1'b0;
    read_high_now = 1'b0;
    read_half_low = 1'b0;
    read_half_high = 1'b1;
    read_need = stream_need;
    if (read_first_low) begin
      read_need = first_low_word;
      read_low_now = 1'b1;
      read_high_now = first_same;
      read_half_low = radix2 ? 1'b0 : quad_a.sample[2];
      read_half_high = radix2 ? 1'b1 : quad_b.sample[2];
    end else if (read_first_high) begin
      read_need = first_high_word;
      read_high_now = 1'b1;
      read_half_low = quad_b.sample[2];
      read_half_high = quad_b.sample[2];
    end else if (read_ahead) begin
      if (!next_low_held) begin
        read_need = in_base + 6'(ahead_low_sample[6:3]);
        read_low_now = 1'b1;
        read_high_now = ahead_high_exists && ahead_high_sample[6:3] == ahead_low_sample[6:3];
      end else begin
        read_need = in_base + 6'(ahead_high_sample[6:3]);
        read_high_now = 1'b1;
      end
      read_half_low = ahead_low_sample[2];
      read_half_high = ahead_high_sample[2];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pick[lane] = STREAM_WORDS == 2 && lane_word[lane] == word_after[STREAM_WORDS-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
      read_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      step_valid <= emit;
      read_valid <= read_first_low || read_first_high || read_stream || read_ahead;
      write_valid <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    step_first <= radix2 || pass == 2'd0;
    step_last <= last_pass;
    step_pair <= radix2;
    step_slot <= slot;
    step_lanes <= lane_valid;
    step_radix <= radix_code;
    step_span <= span_code;
    step_bank <= chunk[0];
    step_twiddle <= twiddle;
    step_scale <= scale;
    stream_slot <= lane_position[0][2:1];
    stream_pick <= lane_pick;
    stream_position <= lane_position;
    read_word <= read_need;
    load_stream <= read_stream;
    stream_target <= target;
    load_low <= read_low_now;
    load_high <= read_high_now;
    half_low <= read_half_low;
    half_high <= read_half_high;
    write_bank <= write_pick;
    write_high <= !pending_low[write_pick];
    write_word <= pending_low[write_pick] ? pending_low_word[write_pick]
                                          : pending_high_word[write_pick];
  end

  // OUTPUT BANKS
  // A chunk's last step fills its words; they are pending from the cycle after they land.
  logic [LAND:1]           landing_high;
  logic [LAND:1][5:0]      landing_low_word;
  logic [LAND:1][5:0]      landing_high_word;

  always_ff @(posedge clk) begin
    if (rst || phase == IDLE) begin
      landing <= '0;
    end else begin
      landing <= {landing[LAND-1:1], emit && last_slot && last_pass};
    end
  end

  always_ff @(posedge clk) begin
    landing_high <= {landing_high[LAND-1:1], radix2};
    landing_bank <= {landing_bank[LAND-1:1], chunk[0]};
    landing_low_word <= {landing_low_word[LAND-1:1], output_low};
    landing_high_word <= {landing_high_word[LAND-1:1], output_high};
  end

  always_ff @(posedge clk) begin
    if (rst || phase == IDLE) begin
      pending_low <= '0;
      pending_high <= '0;
      window <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (window[bank] != 3'd0) begin
          window[bank] <= window[bank] - 3'd1;
        end
      end
      if (emit && chunk_start) begin
        window[chunk[0]] <= 3'(WINDOW);
      end
      if (write_now) begin
        if (pending_low[write_pick]) begin
          pending_low[write_pick] <= 1'b0;
        end else begin
          pending_high[write_pick] <= 1'b0;
        end
      end
      if (landing[LAND]) begin
        pending_low[landing_bank[LAND]] <= 1'b1;
        pending_low_word[landing_bank[LAND]] <= landing_low_word[LAND];
        if (landing_high[LAND]) begin
          pending_high[landing_bank[LAND]] <= 1'b1;
          pending_high_word[landing_bank[LAND]] <= landing_high_word[LAND];
        end
      end
    end
  end

  // CHECKS
  // The decision before a chunk's first result lands in its bank, every earlier word of that
  // bank has been given the port. Nothing outside reaches the sequencer during a transform, so
  // its schedule depends on nprb alone and a run of every size checks every decision.
  logic [LAND-1:1] opening;
  logic [LAND-1:1] opening_bank;

  always_ff @(posedge clk) begin
    if (rst || phase == IDLE) begin
      opening <= '0;
    end else begin
      opening <= {opening[LAND-2:1], emit && chunk_start};
    end
    opening_bank <= {opening_bank[LAND-2:1], chunk[0]};
  end

  always_ff @(posedge clk) begin
    if (!rst && opening[LAND-1]) begin
      assert (pending_count[opening_bank[LAND-1]] == 2'd0
              && !(landing[LAND] && landing_bank[LAND] == opening_bank[LAND-1]))
        else $error("dft_sequencer: bank %0d still holds unwritten words", opening_bank[LAND-1]);
    end
  end

  initial begin
    assert (LANES >= 2 && LANES <= 4)
      else $fatal(1, "dft_sequencer: %0d lanes, the schedule is written for 2, 3 and 4", LANES);
  end

endmodule
