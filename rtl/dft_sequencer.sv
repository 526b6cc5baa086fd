// Stage and step sequencing of the mixed-radix transform in one single-port buffer.
module dft_sequencer (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,            // modulated block is in the buffer
  input  logic [4:0]            nprb,
  output logic                  block_region,     // words 24 to 47 hold the modulated block

  // STEP, IN CYCLE E
  output logic                  step_valid,
  output logic                  step_first,       // first term of an output
  output logic                  step_last,        // last term of an output
  output logic                  step_complete,    // last term of an output that ends a word
  output logic                  step_final,       // last step of the transform
  output logic                  step_fresh,       // the window is read from the buffer
  output logic [5:0]            step_read_word,
  output logic [1:0]            step_offset,
  output logic [1:0]            step_keep,
  output logic [1:0]            step_radix,       // 0, 1, 2 for radix 2, 3, 5
  output logic                  step_pair_mode,
  output logic                  step_single_span,
  output logic [5:0]            step_write_word,
  output logic                  step_odd_quad,    // output quad in the upper half of its word
  output logic [3:0][7:0]       step_twiddle,
  output logic [23:0]           step_scale
);

  localparam logic [1:0] KEEP_WINDOW = 2'd0;
  localparam logic [1:0] KEEP_UPPER = 2'd1;
  localparam logic [1:0] KEEP_NEXT_PAIR = 2'd2;
  localparam int DRAIN = 5;             // read at E + 1, write at E + 6
  localparam int WRITE_LEAD = 4;        // a write of step E lands in the read slot of step E + 5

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
  logic [6:0] half_points;
  logic [5:0] quads;
  logic [2:0] twos_left;
  logic [1:0] threes_left;
  logic       five_left;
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

  // STAGE STATE
  logic        running;
  logic        load_pending;
  logic [2:0]  drain_count;
  logic        out_region;            // words 24 to 47 when set
  logic [1:0]  radix_code;
  logic [2:0]  radix_last;            // R - 1
  logic [6:0]  span;                  // Ns
  logic [7:0]  size;                  // D = R Ns
  logic [7:0]  stride;                // L = M / R
  logic [23:0] scale;
  logic        pair_mode;
  logic        single_span;
  logic [3:0]  run_last;              // quads of a block, less one
  logic [2:0]  unit_last;             // outputs u of a group, less one
  logic [7:0]  group_step;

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
  logic [2:0]       term;             // r
  logic [3:0]       run_quad;         // kq
  logic [2:0]       unit;             // u
  logic [7:0]       group_base;       // first input sample of the group
  logic [7:0]       unit_base;        // u Ns
  logic [7:0]       stream_offset;    // r L
  logic [5:0]       quad;             // output quad
  logic [4:0]       held;             // the delay line holds the stream's next window
  logic [3:0][7:0]  twiddle_last;

  // CURRENT STEP
  logic [7:1]      position;         // input sample pair
  logic [7:0]      twiddle_base;
  logic [3:0][7:0] twiddle;
  logic            fresh;
  logic            recirculate;
  logic            next_adjacent;
  logic            keeps_next;
  logic [1:0]      keep;
  logic            last_term;
  logic            last_quad;
  logic            last_of_stage;
  logic            write_in_read_slot;
  logic            emit;
  logic [5:0]      read_word;
  logic [5:0]      write_word;

  assign position = 7'((group_base + {2'b00, run_quad, 2'b00} + stream_offset) >> 1);
  assign twiddle_base = {2'b00, run_quad, 2'b00} + unit_base;
  assign last_term = term == radix_last;
  assign last_quad = quad == quads - 6'd1;
  assign last_of_stage = last_term && last_quad;
  assign fresh = !held[term];
  assign read_word = (out_region ? 6'd0 : 6'd24) + 6'(position[7:3]);
  assign write_word = (out_region ? 6'd24 : 6'd0) + 6'(quad[5:1]);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [8:0] factor;
      logic [8:0] sum;
      factor = 9'(twiddle_base) + 9'(single_span ? lane % 2 : lane);
      sum = 9'(twiddle_last[lane]) + factor;
      if (term == 3'd0) begin
        twiddle[lane] = 8'd0;
      end else if (sum >= 9'(size)) begin
        twiddle[lane] = 8'(sum - 9'(size));
      end else begin
        twiddle[lane] = 8'(sum);
      end
    end
  end

  // Delay line use. In pair mode the window holds the next pair unless it starts at the last
  // pair of the word. In quad mode a block of one quad reuses its window for every output u,
  // and a fresh window in the lower half leaves the upper half for the next quad. The delay
  // line is three steps long, so radix 5 reads every window.
  always_comb begin
    recirculate = !pair_mode && run_last == 4'd0 && unit != unit_last;
    next_adjacent = run_quad != run_last || unit == unit_last;
    if (pair_mode) begin
      keeps_next = fresh && position[2:1] != 2'd3;
      keep = KEEP_NEXT_PAIR;
    end else if (radix_code == 2'd2) begin
      keeps_next = 1'b0;
      keep = KEEP_UPPER;
    end else begin
      keeps_next = recirculate || (next_adjacent && fresh && !position[2]);
      keep = recirculate ? KEEP_WINDOW : KEEP_UPPER;
    end
  end

  // PORT SLOTS
  // A step reads one cycle after it and writes six cycles after it, so the write of a step
  // takes the read slot of the step five cycles later. A fresh step waits a cycle when its
  // slot is taken.
  logic [WRITE_LEAD:1] write_history;

  assign write_in_read_slot = write_history[WRITE_LEAD];
  assign emit = running && !load_pending && drain_count == 3'd0 && !(fresh && write_in_read_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_history <= '0;
    end else begin
      write_history <= {write_history[WRITE_LEAD-1:1], step_valid && step_complete};
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      load_pending <= 1'b0;
      drain_count <= '0;
      step_valid <= 1'b0;
    end else begin
      step_valid <= emit;
      if (drain_count != 3'd0) begin
        drain_count <= drain_count - 3'd1;
      end
      if (start) begin
        running <= 1'b1;
        load_pending <= 1'b1;
        drain_count <= 3'd2;
      end else if (load_pending) begin
        load_pending <= 1'b0;
      end else if (emit && last_of_stage) begin
        if (more_stages) begin
          load_pending <= 1'b1;
          drain_count <= 3'(DRAIN);
        end else begin
          running <= 1'b0;
        end
      end
    end
  end

  // Job shape and stages left
  always_ff @(posedge clk) begin
    if (rst) begin
      twos_left <= '0;
      threes_left <= '0;
      five_left <= 1'b0;
      out_region <= 1'b0;
    end else if (start) begin
      twos_left <= start_twos;
      threes_left <= start_threes;
      five_left <= start_five;
      out_region <= block_region;
    end else if (load_pending) begin
      case (next_radix_code)
        2'd0: twos_left <= twos_left - 3'd1;
        2'd1: threes_left <= threes_left - 2'd1;
        default: five_left <= 1'b0;
      endcase
      out_region <= !out_region;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_points <= '0;
      quads <= '0;
      span <= '0;
    end else if (start) begin
      half_points <= 7'(nprb) * 7'd6;
      quads <= 6'(nprb) * 6'd3;
      span <= 7'd1;
    end else if (emit && last_of_stage) begin
      span <= size[6:0];
    end
  end

  // Stage parameters
  always_ff @(posedge clk) begin
    if (rst) begin
      radix_code <= '0;
      radix_last <= '0;
      pair_mode <= 1'b0;
      single_span <= 1'b0;
      run_last <= '0;
      unit_last <= '0;
    end else if (load_pending) begin
      radix_code <= next_radix_code;
      radix_last <= next_radix_last;
      pair_mode <= span < 7'd4;
      single_span <= span == 7'd1;
      run_last <= span < 7'd4 ? 4'd0 : 4'(span[6:2] - 5'd1);
      unit_last <= span < 7'd4 ? 3'd0 : next_radix_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load_pending) begin
      size <= next_size;
      stride <= next_stride;
      group_step <= span < 7'd4 ? 8'd2 : {1'b0, span};
    end
  end

  // The table follows the stage size a cycle later, inside the drain.
  always_ff @(posedge clk) begin
    scale <= twiddle_step(size);
  end

  // Loop counters
  always_ff @(posedge clk) begin
    if (rst) begin
      term <= '0;
      run_quad <= '0;
      unit <= '0;
      quad <= '0;
      held <= '0;
    end else if (load_pending) begin
      term <= '0;
      run_quad <= '0;
      unit <= '0;
      quad <= '0;
      held <= '0;
    end else if (emit) begin
      held[term] <= keeps_next;
      if (last_term) begin
        term <= '0;
        quad <= quad + 6'd1;
        if (run_quad == run_last) begin
          run_quad <= '0;
          if (unit != unit_last) begin
            unit <= unit + 3'd1;
          end else begin
            unit <= '0;
          end
        end else begin
          run_quad <= run_quad + 4'd1;
        end
      end else begin
        term <= term + 3'd1;
      end
    end
  end

  // Input and twiddle positions
  always_ff @(posedge clk) begin
    if (load_pending) begin
      group_base <= '0;
      unit_base <= '0;
      stream_offset <= '0;
    end else if (emit) begin
      twiddle_last <= twiddle;
      if (last_term) begin
        stream_offset <= '0;
        if (run_quad == run_last) begin
          if (unit != unit_last) begin
            unit_base <= unit_base + {1'b0, span};
          end else begin
            unit_base <= '0;
            group_base <= group_base + group_step;
          end
        end
      end else begin
        stream_offset <= stream_offset + stride;
      end
    end
  end

  // STEP REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      step_first <= 1'b0;
      step_last <= 1'b0;
      step_complete <= 1'b0;
      step_final <= 1'b0;
      step_fresh <= 1'b0;
    end else if (emit) begin
      step_first <= term == 3'd0;
      step_last <= last_term;
      step_complete <= last_term && (quad[0] || last_quad);
      step_final <= last_of_stage && !more_stages;
      step_fresh <= fresh;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      step_read_word <= read_word;
      step_offset <= position[2:1];
      step_keep <= keep;
      step_radix <= radix_code;
      step_pair_mode <= pair_mode;
      step_single_span <= single_span;
      step_write_word <= write_word;
      step_odd_quad <= quad[0];
      step_twiddle <= twiddle;
      step_scale <= scale;
    end
  end

endmodule
