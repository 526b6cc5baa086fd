// Pair checks and RE map build for one port-symbol at a time.
module map_build
  import ulrs_pkg::*;
(
  input  logic                  clk,
  input  logic                  ram_clk,
  input  logic                  rst,

  // JOB SLOTS
  input  job_t [1:0][SLOTS-1:0] jobs,

  // CONTROL
  input  logic [1:0]            map_start,
  output logic [1:0]            map_done,
  output logic [9:0]            map_w0,
  output logic [SLOTS-1:0]      map_refused,
  output logic [2:0]            map_status,   // OVERLAP, SOURCE, DFT
  output logic                  map_busy,

  // SWEEP READ PORT
  input  logic                  map_rd_en,
  input  logic                  map_rd_set,
  input  logic [7:0]            map_rd_addr,
  output logic [1:0][63:0]      map_rd_data   // raw macro outputs, set 0 and 1
);

  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    BUILD,
    FINISH
  } phase_t;

  phase_t     phase;
  logic       build_set;
  logic [2:0] slot_i;
  logic [2:0] slot_j;
  logic [4:0] pair_count;
  logic       pair_issue;
  logic [7:0] word_count;
  logic       word_issue;
  logic       pipe_empty;

  // SEQUENCER
  logic start;
  logic start_set;

  assign start = map_start != 2'b00;
  assign start_set = map_start[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      build_set <= 1'b0;
      slot_i <= '0;
      slot_j <= '0;
      pair_count <= '0;
      word_count <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= CHECK;
            build_set <= start_set;
            slot_i <= 3'd0;
            slot_j <= 3'd1;
            pair_count <= '0;
          end
        end
        CHECK: begin
          if (pair_issue) begin
            pair_count <= pair_count + 5'd1;
            if (slot_j == 3'(SLOTS - 1)) begin
              slot_i <= slot_i + 3'd1;
              slot_j <= slot_i + 3'd2;
            end else begin
              slot_j <= slot_j + 3'd1;
            end
          end else if (pipe_empty) begin
            phase <= BUILD;
            word_count <= '0;
          end
        end
        BUILD: begin
          if (word_issue) begin
            word_count <= word_count + 8'd1;
          end else if (pipe_empty) begin
            phase <= FINISH;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign pair_issue = phase == CHECK && pair_count != 5'(PAIRS);
  assign word_issue = phase == BUILD && word_count != 8'(MAP_WORDS);

  // SOURCE CLASSES
  // Bits: ZC, short sequence, Gold stream A, Gold stream B, DFT.
  function automatic logic [4:0] source_class(input logic [3:0] kind);
    case (kind)
      KIND_ZC: return 5'b00001;
      KIND_SHORT, KIND_F0, KIND_F1: return 5'b00010;
      KIND_GOLD: return 5'b00100;
      KIND_F2: return 5'b01100;
      KIND_F3, KIND_F4: return 5'b11000;
      default: return 5'b00000;
    endcase
  endfunction

  // PAIR CHECKS
  // Stage 1 holds the two jobs' fields, stage 2 their PRB ranges, and the compare follows.
  job_t       job_i;
  job_t       job_j;

  assign job_i = jobs[build_set][slot_i];
  assign job_j = jobs[build_set][slot_j];

  typedef struct packed {
    logic       valid;
    logic [8:0] start;
    logic [8:0] size;
    logic [1:0] comb;
    logic [1:0] offset;
    logic [4:0] sources;
  } pair_job_t;

  typedef struct packed {
    logic       valid;
    logic [8:0] start;
    logic [9:0] stop;                   // first PRB after the allocation
    logic [1:0] comb;
    logic [1:0] offset;
    logic [4:0] sources;
  } pair_range_t;

  logic        pair_valid;
  logic [2:0]  pair_slot;
  logic        pair_first_row;
  pair_job_t   lower_job;
  pair_job_t   higher_job;
  logic        range_pair_valid;
  logic [2:0]  range_slot;
  logic        range_first_row;
  pair_range_t lower;
  pair_range_t higher;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      range_pair_valid <= 1'b0;
    end else begin
      pair_valid <= pair_issue;
      range_pair_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_slot <= slot_j;
    pair_first_row <= slot_i == 3'd0;
    lower_job <= '{job_i.valid, job_i.start, job_i.nprb, job_i.comb, job_i.comb_offset, source_class(job_i.kind)};
    higher_job <= '{job_j.valid, job_j.start, job_j.nprb, job_j.comb, job_j.comb_offset, source_class(job_j.kind)};
  end

  always_ff @(posedge clk) begin
    range_slot <= pair_slot;
    range_first_row <= pair_first_row;
    lower <= '{lower_job.valid, lower_job.start, 10'(lower_job.start) + 10'(lower_job.size), lower_job.comb,
               lower_job.offset, lower_job.sources};
    higher <= '{higher_job.valid, higher_job.start, 10'(higher_job.start) + 10'(higher_job.size), higher_job.comb,
                higher_job.offset, higher_job.sources};
  end

  // Combs are powers of two and a PRB holds a whole number of comb periods, so two jobs that
  // share a PRB share an element exactly when their offsets agree modulo the smaller comb.
  logic       share_prb;
  logic [1:0] smaller_comb;
  logic [1:0] offset_mask;
  logic       share_element;
  logic       share_source;
  logic       both_dft;
  logic [2:0] pair_conflict;

  assign share_prb = 10'(lower.start) < higher.stop && 10'(higher.start) < lower.stop;
  assign smaller_comb = (lower.comb < higher.comb) ? lower.comb : higher.comb;
  assign offset_mask = {smaller_comb[1], smaller_comb[1] || smaller_comb[0]};
  assign share_element = share_prb && ((lower.offset ^ higher.offset) & offset_mask) == 2'b00;
  assign share_source = share_prb && (lower.sources & higher.sources) != 5'b00000;
  assign both_dft = lower.sources[4] && higher.sources[4];
  assign pair_conflict = (range_pair_valid && lower.valid && higher.valid) ? {both_dft, share_source, share_element} : 3'b000;

  logic [SLOTS-1:0] refused;
  logic [2:0]       status;

  always_ff @(posedge clk) begin
    if (rst || (phase == IDLE && start)) begin
      refused <= '0;
      status <= '0;
    end else if (pair_conflict != 3'b000) begin
      refused[range_slot] <= 1'b1;
      status <= status | pair_conflict;
    end
  end

  // SLOT EXTENTS
  // Element bounds of each slot, taken from the registered pairs of the first row: slot j as the
  // higher job of pair (0, j), and slot 0 as the lower job of pair (0, 1).
  logic [SLOTS-1:0][11:0] slot_low;
  logic [SLOTS-1:0][11:0] slot_high;

  always_ff @(posedge clk) begin
    if (range_pair_valid && range_first_row) begin
      slot_low[range_slot] <= {higher.start, 3'b000} + {1'b0, higher.start, 2'b00};
      slot_high[range_slot] <= {higher.stop[8:0], 3'b000} + {higher.stop, 2'b00};
      if (range_slot == 3'd1) begin
        slot_low[0] <= {lower.start, 3'b000} + {1'b0, lower.start, 2'b00};
        slot_high[0] <= {lower.stop[8:0], 3'b000} + {lower.stop, 2'b00};
      end
    end
  end

  // WORD MASKS
  // Element n of map word a is element 16a + n. A slot's bound splits into the map word that
  // holds it and the position inside that word, so each word needs only 8-bit compares, which
  // are registered before the masks are formed.
  logic [SLOTS-1:0]       past_low;
  logic [SLOTS-1:0]       at_low;
  logic [SLOTS-1:0]       before_high;
  logic [SLOTS-1:0]       at_high;
  logic                   range_valid;
  logic [7:0]             range_word;
  logic [SLOTS-1:0]       slot_owner;
  logic [SLOTS-1:0][15:0] word_mask;
  logic [7:0]             mask_word;
  logic                   mask_valid;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      past_low[k] <= word_count > slot_low[k][11:4];
      at_low[k] <= word_count == slot_low[k][11:4];
      before_high[k] <= word_count < slot_high[k][11:4];
      at_high[k] <= word_count == slot_high[k][11:4];
    end
    range_word <= word_count;
    mask_word <= range_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      range_valid <= 1'b0;
      mask_valid <= 1'b0;
    end else begin
      range_valid <= word_issue;
      mask_valid <= range_valid;
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot_mask
    logic [15:0] from_low;
    logic [15:0] below_high;
    logic [15:0] comb_mask;

    assign slot_owner[k] = jobs[build_set][k].valid && !refused[k];

    always_comb begin
      if (past_low[k]) begin
        from_low = 16'hffff;
      end else if (at_low[k]) begin
        from_low = 16'hffff << slot_low[k][3:0];
      end else begin
        from_low = 16'h0000;
      end
      if (before_high[k]) begin
        below_high = 16'hffff;
      end else if (at_high[k]) begin
        below_high = ~(16'hffff << slot_high[k][3:0]);
      end else begin
        below_high = 16'h0000;
      end
    end

    always_comb begin
      case (jobs[build_set][k].comb)
        2'd1: comb_mask = 16'h5555 << jobs[build_set][k].comb_offset[0];
        2'd2: comb_mask = 16'h1111 << jobs[build_set][k].comb_offset;
        default: comb_mask = 16'hffff;
      endcase
    end

    always_ff @(posedge clk) begin
      word_mask[k] <= (slot_owner[k] && range_valid) ? (from_low & below_high & comb_mask) : 16'h0000;
    end
  end

  // OWNER CODES
  logic [63:0] owner_codes;
  logic [15:0] element_owned;

  for (genvar n = 0; n < 16; n++) begin : g_owner
    always_comb begin
      owner_codes[4*n +: 4] = 4'b0000;
      for (int k = SLOTS - 1; k >= 0; k--) begin
        if (word_mask[k][n]) begin
          owner_codes[4*n +: 4] = {1'b1, 3'(k)};
        end
      end
    end
    assign element_owned[n] = owner_codes[4*n + 3];
  end

  // Lowest owned word within the map word
  logic [1:0] lowest_quarter;

  always_comb begin
    lowest_quarter = 2'd0;
    for (int q = 3; q >= 0; q--) begin
      if (element_owned[4*q +: 4] != 4'b0000) begin
        lowest_quarter = 2'(q);
      end
    end
  end

  // RAM WRITE AND LOWEST WORD
  logic        write_valid;
  logic [7:0]  write_addr;
  logic [63:0] write_data;
  logic        found;
  logic [9:0]  lowest_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= mask_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= mask_word;
    write_data <= owner_codes;
  end

  always_ff @(posedge clk) begin
    if (rst || (phase == IDLE && start)) begin
      found <= 1'b0;
      lowest_word <= '0;
    end else if (mask_valid && !found && element_owned != 16'h0000) begin
      found <= 1'b1;
      lowest_word <= {mask_word, lowest_quarter};
    end
  end

  assign pipe_empty = !pair_valid && !range_pair_valid && !range_valid && !mask_valid && !write_valid;

  // RESULTS
  always_ff @(posedge clk) begin
    if (rst) begin
      map_done <= '0;
    end else begin
      map_done <= (phase == FINISH) ? (build_set ? 2'b10 : 2'b01) : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == FINISH) begin
      map_w0 <= lowest_word;
      map_refused <= refused;
      map_status <= status;
    end
  end

  assign map_busy = phase != IDLE || map_done != 2'b00;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!start || phase == IDLE) else $error("map_build: start while a build runs");
      assert (map_start != 2'b11) else $error("map_build: start of both sets at once");
    end
  end

  // MAP RAMS
  // The RAMs run on the free clock, because the sweep reads them while this unit's gate is closed.
  logic [1:0]       write_here;
  logic [1:0]       ram_ce;
  logic [1:0][7:0]  ram_addr;

  for (genvar s = 0; s < 2; s++) begin : g_remap_port
    logic read_here;
    assign write_here[s] = write_valid && build_set == 1'(s);
    assign read_here = map_rd_en && map_rd_set == 1'(s);
    assign ram_ce[s] = write_here[s] || read_here;
    assign ram_addr[s] = write_here[s] ? write_addr : map_rd_addr;
  end

  sram_256x64 u_remap0 (
    .clk   (ram_clk),
    .ce    (ram_ce[0]),
    .we    (write_here[0]),
    .addr  (ram_addr[0]),
    .wdata (write_data),
    .rdata (map_rd_data[0])
  );

  sram_256x64 u_remap1 (
    .clk   (ram_clk),
    .ce    (ram_ce[1]),
    .we    (write_here[1]),
    .addr  (ram_addr[1]),
    .wdata (write_data),
    .rdata (map_rd_data[1])
  );

endmodule
