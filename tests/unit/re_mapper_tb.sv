// Unit testbench of the sweep at two, three and four lanes, each checked against the sweep schedule and the others.
`timescale 1ns / 1ps
module re_mapper_tb;
  import ulrs_pkg::*;

  localparam int COUNTS = 3;            // instances at 2, 3 and 4 lanes
  localparam int REFERENCE = 2;         // the four-lane instance, whose assembly is direct
  localparam int SYMBOLS = 8;           // port-symbols of a run
  localparam int READ_DEPTH = 4;        // write edge to the first offer of the beat
  localparam int TIMEOUT = 80000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   seed = 1;
  bit   gaps = 1'b0;
  int   errors = 0;

  always #0.37 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // PORT-SYMBOL CONTENTS
  // Jobs lie on disjoint PRB ranges, some on a comb, so that elements inside a job's range are
  // unowned too. A port-symbol has at most one DFT job.
  job_t [SLOTS-1:0]   jobs_of   [SYMBOLS];
  logic [63:0]        map_of    [SYMBOLS][MAP_WORDS];
  logic [9:0]         w0_of     [SYMBOLS];
  logic [3:0][WORDS-1:0] owned_of [SYMBOLS];
  logic [7:0][31:0]   cover_coef;

  function automatic logic [3:0] random_kind(ref bit dft_used);
    logic [3:0] kind;
    case ($urandom_range(5))
      0: kind = KIND_ZC;
      1: kind = KIND_SHORT;
      2: kind = KIND_GOLD;
      3: kind = KIND_F2;
      4: kind = KIND_F0;
      default: kind = dft_used ? KIND_GOLD : KIND_F3;
    endcase
    if (kind == KIND_F3) begin
      dft_used = 1'b1;
    end
    return kind;
  endfunction

  task automatic make_symbol(int p);
    bit          taken [273];
    bit          dft_used;
    int          jobs;
    int          lowest;
    int          start;
    int          nprb;
    int          step;
    int          offset;
    int          element;
    logic [3:0]  kind;

    for (int m = 0; m < MAP_WORDS; m++) begin
      map_of[p][m] = '0;
    end
    owned_of[p] = '0;
    jobs_of[p] = '0;
    dft_used = 1'b0;
    lowest = 273;
    jobs = $urandom_range(1, SLOTS);
    for (int slot = 0; slot < jobs; slot++) begin
      kind = random_kind(dft_used);
      nprb = (kind == KIND_F0) ? 1 : $urandom_range(1, 16);
      // One port-symbol in four has a job at PRB 0, and one at PRB 272.
      if (slot == 0 && p % 4 == 1) begin
        start = 0;
      end else if (slot == 0 && p % 4 == 2) begin
        start = 272;
        nprb = 1;
      end else begin
        start = $urandom_range(0, 273 - nprb);
      end
      for (int prb = start; prb < start + nprb; prb++) begin
        if (taken[prb]) begin
          nprb = 0;
        end
      end
      if (nprb == 0) begin
        continue;
      end
      step = 1;
      offset = 0;
      if (kind == KIND_ZC || kind == KIND_SHORT || kind == KIND_GOLD) begin
        step = 1 << $urandom_range(0, 2);
        offset = $urandom_range(0, step - 1);
      end
      jobs_of[p][slot].valid = 1'b1;
      jobs_of[p][slot].kind = kind;
      jobs_of[p][slot].start = 9'(start);
      jobs_of[p][slot].nprb = 9'(nprb);
      jobs_of[p][slot].amplitude = 16'($urandom_range(2048, 8192));
      jobs_of[p][slot].cover_profile = 3'($urandom_range(0, 7));
      for (int prb = start; prb < start + nprb; prb++) begin
        taken[prb] = 1'b1;
        for (int k = offset; k < 12; k += step) begin
          element = 12 * prb + k;
          map_of[p][element / 16][4 * (element % 16) +: 4] = {1'b1, 3'(slot)};
          owned_of[p][element % 4][element / 4] = 1'b1;
        end
      end
      if (start < lowest) begin
        lowest = start;
      end
    end
    if (lowest == 273) begin
      // Every draw collided: keep a one-PRB Gold job in slot 0.
      jobs_of[p][0].valid = 1'b1;
      jobs_of[p][0].kind = KIND_GOLD;
      jobs_of[p][0].start = 9'd100;
      jobs_of[p][0].nprb = 9'd1;
      jobs_of[p][0].amplitude = 16'd4096;
      for (int k = 0; k < 12; k++) begin
        element = 1200 + k;
        map_of[p][element / 16][4 * (element % 16) +: 4] = 4'b1000;
        owned_of[p][element % 4][element / 4] = 1'b1;
      end
      lowest = 100;
    end
    w0_of[p] = 10'(3 * lowest);
  endtask

  // SOURCE VALUES
  // A value depends on the port-symbol, the source, the slot, the job's word count and the
  // element slot, so every instance gets the same values for the same requests. Elements
  // outside the request mask, and cycles without a request, get random values.
  function automatic logic [31:0] source_value(int p, int source, int slot, int count, int element);
    logic [31:0] value;
    value = 32'h9E3779B9 * (32'(p) + 32'd1);
    value ^= 32'(source) * 32'h85EBCA6B;
    value ^= 32'(slot) * 32'hC2B2AE35;
    value ^= 32'(count) * 32'h27D4EB2F;
    value ^= 32'(element) * 32'h165667B1;
    value ^= value >> 15;
    value *= 32'h2C1B3C6D;
    value ^= value >> 12;
    return value;
  endfunction

  // RESULTS
  logic [127:0] data_of  [COUNTS][SYMBOLS][WORDS];
  bit           wrote_of [COUNTS][SYMBOLS][WORDS];
  int           swept    [COUNTS];
  int           rotated  [COUNTS];
  int           first_write [COUNTS][SYMBOLS];

  for (genvar i = 0; i < COUNTS; i++) begin : g_count
    localparam int LANES = i + 2;
    localparam int T = (4 * WORDS + LANES - 1) / LANES;
    localparam int H = (LANES == 4) ? 17 : 18;

    // Position k of a sweep is written c(k) cycles after its first word.
    function automatic int sweep_cycles(int k);
      return (4 * k + 3) / LANES - 3 / LANES;
    endfunction

    // DUT PORTS
    job_t [1:0][SLOTS-1:0] jobs;
    logic [1:0][1:0]       set_port;
    logic [1:0][3:0]       set_symbol;
    logic [1:0][9:0]       set_w0;
    logic                  prime = 1'b0;
    logic                  prime_set = 1'b0;
    logic                  prime_done;
    logic                  sweep_go = 1'b0;
    logic                  sweep_set = 1'b0;
    logic                  head_done;
    logic                  head_done_set;
    logic                  sweep_done;
    logic                  sweep_done_set;
    logic                  mapper_busy;
    logic                  map_rd_en;
    logic                  map_rd_set;
    logic [7:0]            map_rd_addr;
    logic [1:0][63:0]      map_rd_data;
    logic                  zc_valid;
    logic                  zc_set;
    logic [2:0]            zc_slot;
    logic                  zc_first;
    logic [3:0]            zc_mask;
    logic                  short_valid;
    logic                  short_set;
    logic [2:0]            short_slot;
    logic                  short_first;
    logic [3:0]            short_mask;
    logic                  golda_valid;
    logic                  golda_set;
    logic [2:0]            golda_slot;
    logic                  golda_first;
    logic [3:0]            golda_mask;
    logic                  f2data_valid;
    logic                  f2data_set;
    logic [2:0]            f2data_slot;
    logic                  f2data_first;
    logic [3:0]            f2data_mask;
    logic                  dft_valid;
    logic                  dft_set;
    logic [2:0]            dft_slot;
    logic                  dft_first;
    logic [3:0]            dft_mask;
    logic [3:0][15:0]      zc_phase;
    logic [3:0][15:0]      short_phase;
    logic [3:0][15:0]      mod_phase;
    logic [3:0][31:0]      dft_iq;
    logic                  hd_bank;
    logic [9:0]            hd_word;
    logic                  hd_start;
    logic                  read_drained;
    logic                  bw_valid;
    logic                  bw_bank;
    logic [9:0]            bw_word;
    logic [127:0]          bw_data;
    logic                  bw_first;
    logic                  bw_last;
    logic [1:0]            bw_port;
    logic [3:0]            bw_symbol;
    logic [9:0]            bw_w0;

    re_mapper #(
      .LANES (LANES)
    ) dut (
      .clk            (clk),
      .rst            (rst),
      .jobs           (jobs),
      .set_port       (set_port),
      .set_symbol     (set_symbol),
      .set_w0         (set_w0),
      .cover_coef     (cover_coef),
      .prime          (prime),
      .prime_set      (prime_set),
      .prime_done     (prime_done),
      .sweep_go       (sweep_go),
      .sweep_set      (sweep_set),
      .head_done      (head_done),
      .head_done_set  (head_done_set),
      .sweep_done     (sweep_done),
      .sweep_done_set (sweep_done_set),
      .mapper_busy    (mapper_busy),
      .map_rd_en      (map_rd_en),
      .map_rd_set     (map_rd_set),
      .map_rd_addr    (map_rd_addr),
      .map_rd_data    (map_rd_data),
      .zc_valid       (zc_valid),
      .zc_set         (zc_set),
      .zc_slot        (zc_slot),
      .zc_first       (zc_first),
      .zc_mask        (zc_mask),
      .short_valid    (short_valid),
      .short_set      (short_set),
      .short_slot     (short_slot),
      .short_first    (short_first),
      .short_mask     (short_mask),
      .golda_valid    (golda_valid),
      .golda_set      (golda_set),
      .golda_slot     (golda_slot),
      .golda_first    (golda_first),
      .golda_mask     (golda_mask),
      .f2data_valid   (f2data_valid),
      .f2data_set     (f2data_set),
      .f2data_slot    (f2data_slot),
      .f2data_first   (f2data_first),
      .f2data_mask    (f2data_mask),
      .dft_valid      (dft_valid),
      .dft_set        (dft_set),
      .dft_slot       (dft_slot),
      .dft_first      (dft_first),
      .dft_mask       (dft_mask),
      .zc_phase       (zc_phase),
      .short_phase    (short_phase),
      .mod_phase      (mod_phase),
      .dft_iq         (dft_iq),
      .hd_bank        (hd_bank),
      .hd_word        (hd_word),
      .hd_start       (hd_start),
      .hd_ok          (1'b1),
      .read_drained   (read_drained),
      .bw_valid       (bw_valid),
      .bw_bank        (bw_bank),
      .bw_word        (bw_word),
      .bw_data        (bw_data),
      .bw_first       (bw_first),
      .bw_last        (bw_last),
      .bw_port        (bw_port),
      .bw_symbol      (bw_symbol),
      .bw_w0          (bw_w0)
    );

    // SETS
    // set_symbol_of[s] is the port-symbol that set s holds. It moves on a cycle after the
    // previous occupant's last write, as the job slots do.
    int set_symbol_of [2] = '{0, 1};

    always_comb begin
      for (int s = 0; s < 2; s++) begin
        jobs[s] = jobs_of[set_symbol_of[s]];
        set_port[s] = 2'(set_symbol_of[s]);
        set_symbol[s] = 4'(set_symbol_of[s] / 4);
        set_w0[s] = w0_of[set_symbol_of[s]];
      end
    end

    // MAP RAMS
    always @(posedge clk) begin
      if (map_rd_en) begin
        map_rd_data[map_rd_set] <= map_of[set_symbol_of[map_rd_set]][map_rd_addr];
      end
    end

    // SOURCES
    int               source_count [5][2][SLOTS];
    logic [3:0][15:0] zc_stage    [1:SRC_LAT];
    logic [3:0][15:0] short_stage [1:SRC_LAT];
    logic [3:0][15:0] mod_stage   [1:SRC_LAT];
    logic [3:0][31:0] dft_stage   [1:SRC_LAT];

    task automatic source_word(input int source, input logic valid, input logic set, input logic [2:0] slot,
                               input logic first, input logic [3:0] mask, output logic [3:0][31:0] value);
      if (valid && first) begin
        source_count[source][set][slot] = 0;
      end
      for (int k = 0; k < 4; k++) begin
        value[k] = (valid && mask[k]) ? source_value(set_symbol_of[set], source, slot, source_count[source][set][slot], k)
                                      : $urandom;
      end
      if (valid) begin
        source_count[source][set][slot]++;
      end
    endtask

    always @(posedge clk) begin
      logic [3:0][31:0] zc_word;
      logic [3:0][31:0] short_word;
      logic [3:0][31:0] golda_word;
      logic [3:0][31:0] f2data_word;
      logic [3:0][31:0] dft_word;

      source_word(0, zc_valid, zc_set, zc_slot, zc_first, zc_mask, zc_word);
      source_word(1, short_valid, short_set, short_slot, short_first, short_mask, short_word);
      source_word(2, golda_valid, golda_set, golda_slot, golda_first, golda_mask, golda_word);
      source_word(3, f2data_valid, f2data_set, f2data_slot, f2data_first, f2data_mask, f2data_word);
      source_word(4, dft_valid, dft_set, dft_slot, dft_first, dft_mask, dft_word);
      for (int k = 0; k < 4; k++) begin
        zc_stage[1][k] <= zc_word[k][15:0];
        short_stage[1][k] <= short_word[k][15:0];
        mod_stage[1][k] <= (f2data_valid && f2data_mask[k]) ? f2data_word[k][15:0] : golda_word[k][15:0];
        dft_stage[1][k] <= dft_word[k];
      end
      for (int stage = 2; stage <= SRC_LAT; stage++) begin
        zc_stage[stage] <= zc_stage[stage - 1];
        short_stage[stage] <= short_stage[stage - 1];
        mod_stage[stage] <= mod_stage[stage - 1];
        dft_stage[stage] <= dft_stage[stage - 1];
      end
    end

    assign zc_phase = zc_stage[SRC_LAT];
    assign short_phase = short_stage[SRC_LAT];
    assign mod_phase = mod_stage[SRC_LAT];
    assign dft_iq = dft_stage[SRC_LAT];

    // READOUT
    // The readout of a sweep offers word w from READ_DEPTH cycles after its write edge, a word a
    // cycle and in natural order, after the previous readout. It drains in the cycle after the
    // last offer of word 818.
    int  write_cycle [WORDS];
    int  readout_end = -1;
    bit  sweep_open = 1'b0;

    assign read_drained = !sweep_open && cycle > readout_end;

    // SEQUENCING
    // Port-symbols are primed and released in order. A set is given to its next port-symbol a
    // cycle after its sweep's last write, and primed a few cycles later, so that the registered
    // slot classes see the new jobs. With +test=gaps the steps also wait at random.
    int done = 0;
    int primed = 0;

    always @(posedge clk) begin
      if (!rst && sweep_done) begin
        done <= done + 1;
      end
      if (!rst && prime_done) begin
        primed <= primed + 1;
      end
    end

    task automatic pause();
      if (gaps && $urandom_range(1) == 0) begin
        repeat ($urandom_range(1, 1500)) @(posedge clk);
      end
    endtask

    initial begin : sequencer
      wait (!rst);
      for (int p = 0; p < SYMBOLS; p++) begin
        if (p >= 2) begin
          while (done < p - 1) @(posedge clk);
          @(posedge clk);
          set_symbol_of[p % 2] = p;
        end
        repeat (3) @(posedge clk);
        pause();
        #0.1;
        prime = 1'b1;
        prime_set = 1'(p % 2);
        @(posedge clk);
        #0.1;
        prime = 1'b0;
        while (primed < p + 1) @(posedge clk);
        pause();
        #0.1;
        sweep_go = 1'b1;
        sweep_set = 1'(p % 2);
        @(posedge clk);
        #0.1;
        sweep_go = 1'b0;
      end
    end

    // WRITE CHECKS
    int  sweep = -1;
    int  start_word;
    int  position;
    int  start_cycle;
    int  start_sweep = -1;
    bit  start_drained [SYMBOLS];
    int  start_issue [SYMBOLS];
    logic bank = 1'b1;

    always @(posedge clk) begin
      if (!rst && hd_start) begin
        start_sweep <= start_sweep + 1;
        start_issue[start_sweep + 1] = cycle;
        start_drained[start_sweep + 1] = read_drained;
      end
    end

    always @(posedge clk) begin
      if (!rst && bw_valid) begin
        if (bw_first) begin
          if (sweep_open) begin
            fail($sformatf("%0d lanes: port-symbol %0d starts before the last write of the one before", LANES, sweep + 1));
          end
          sweep = sweep + 1;
          sweep_open = 1'b1;
          start_word = int'(bw_word);
          position = 0;
          start_cycle = cycle;
          bank = !bank;
          first_write[i][sweep] = cycle;
          if (start_word != 0) begin
            rotated[i]++;
          end
          if (start_word != int'(w0_of[sweep]) && !(LANES == 4 && start_word == 0)) begin
            fail($sformatf("%0d lanes: port-symbol %0d starts at word %0d, w0 is %0d", LANES, sweep, start_word, w0_of[sweep]));
          end
          if (LANES == 4 && start_word != 0 && !start_drained[sweep]) begin
            fail($sformatf("4 lanes: port-symbol %0d starts at word %0d behind a running readout", sweep, start_word));
          end
          if (int'(bw_w0) != start_word) begin
            fail($sformatf("%0d lanes: port-symbol %0d gives w0 %0d and starts at word %0d", LANES, sweep, bw_w0, start_word));
          end
          // The release is sampled at the edge that ends its cycle, and the write at its write edge.
          if (cycle - start_issue[sweep] != H - 1) begin
            fail($sformatf("%0d lanes: port-symbol %0d first write edge %0d cycles after its release, not %0d",
                           LANES, sweep, cycle - start_issue[sweep] + 1, H));
          end
          if (sweep > 0 && !gaps && cycle - first_write[i][sweep - 1] != T) begin
            fail($sformatf("%0d lanes: port-symbol %0d starts %0d cycles after the one before, not %0d",
                           LANES, sweep, cycle - first_write[i][sweep - 1], T));
          end
        end else begin
          position = position + 1;
        end

        if (sweep < 0 || sweep >= SYMBOLS) begin
          fail($sformatf("%0d lanes: write of word %0d outside a sweep", LANES, bw_word));
        end else begin
          if (int'(bw_word) != (start_word + position) % WORDS) begin
            fail($sformatf("%0d lanes: port-symbol %0d writes word %0d at position %0d", LANES, sweep, bw_word, position));
          end
          if (cycle - start_cycle != sweep_cycles(position)) begin
            fail($sformatf("%0d lanes: port-symbol %0d writes position %0d %0d cycles after its first word, not %0d",
                           LANES, sweep, position, cycle - start_cycle, sweep_cycles(position)));
          end
          if (bw_last != (position == WORDS - 1)) begin
            fail($sformatf("%0d lanes: port-symbol %0d has bw_last %b at position %0d", LANES, sweep, bw_last, position));
          end
          if (bw_bank != bank || int'(bw_port) != sweep % 4 || int'(bw_symbol) != sweep / 4) begin
            fail($sformatf("%0d lanes: port-symbol %0d word %0d has bank %b port %0d symbol %0d", LANES, sweep,
                           bw_word, bw_bank, bw_port, bw_symbol));
          end
          if (wrote_of[i][sweep][bw_word]) begin
            fail($sformatf("%0d lanes: port-symbol %0d writes word %0d twice", LANES, sweep, bw_word));
          end
          wrote_of[i][sweep][bw_word] = 1'b1;
          data_of[i][sweep][bw_word] = bw_data;
          write_cycle[bw_word] = cycle;

          // An unowned element is exactly zero, and an owned one is not.
          for (int k = 0; k < 4; k++) begin
            if ((bw_data[32 * k +: 32] != 32'd0) != owned_of[sweep][k][bw_word]) begin
              fail($sformatf("%0d lanes: port-symbol %0d word %0d element %0d is %h, owned %b", LANES, sweep,
                             bw_word, k, bw_data[32 * k +: 32], owned_of[sweep][k][bw_word]));
            end
          end
        end

        if (bw_last) begin
          int offer;
          offer = readout_end;
          for (int w = 0; w < WORDS; w++) begin
            offer = (write_cycle[w] + READ_DEPTH > offer + 1) ? write_cycle[w] + READ_DEPTH : offer + 1;
          end
          readout_end = offer;
          sweep_open = 1'b0;
          swept[i] = sweep + 1;
        end
      end
    end
  end

  // RUN
  initial begin
    string test;
    int    started;

    if (!$value$plusargs("test=%s", test)) begin
      $fatal(1, "no +test=NAME given");
    end
    void'($value$plusargs("seed=%d", seed));
    gaps = test == "gaps";
    if (test != "flow" && test != "gaps") begin
      $fatal(1, "unknown test %s", test);
    end
    void'($urandom(seed));
    for (int profile = 0; profile < 8; profile++) begin
      cover_coef[profile] = {16'($urandom_range(12000, 32767)), 16'($urandom_range(12000, 32767))};
    end
    for (int p = 0; p < SYMBOLS; p++) begin
      make_symbol(p);
    end
    $display("start words: %p", w0_of);

    repeat (8) @(posedge clk);
    #0.1;
    rst = 1'b0;
    started = cycle;
    while ((swept[0] < SYMBOLS || swept[1] < SYMBOLS || swept[2] < SYMBOLS) && cycle - started < TIMEOUT) begin
      @(posedge clk);
    end
    for (int i = 0; i < COUNTS; i++) begin
      if (swept[i] != SYMBOLS) begin
        fail($sformatf("%0d lanes: %0d of %0d port-symbols swept", i + 2, swept[i], SYMBOLS));
      end
    end

    // Every word against the four-lane instance
    for (int i = 0; i < COUNTS; i++) begin
      int differ;
      differ = 0;
      for (int p = 0; p < SYMBOLS; p++) begin
        for (int w = 0; w < WORDS; w++) begin
          if (!wrote_of[i][p][w]) begin
            fail($sformatf("%0d lanes: port-symbol %0d never writes word %0d", i + 2, p, w));
          end else if (i != REFERENCE && data_of[i][p][w] != data_of[REFERENCE][p][w]) begin
            differ++;
            if (differ <= 3) begin
              $display("ERROR: %0d lanes: port-symbol %0d word %0d is %h, four lanes give %h", i + 2, p, w,
                       data_of[i][p][w], data_of[REFERENCE][p][w]);
            end
          end
        end
      end
      if (differ != 0) begin
        fail($sformatf("%0d lanes: %0d words differ from four lanes", i + 2, differ));
      end
      $display("%0d lanes: %0d port-symbols, %0d of them started above word 0", i + 2, swept[i], rotated[i]);
    end

    $display("re_mapper %s seed %0d: %0d port-symbols at 2, 3 and 4 lanes, %0d errors", test, seed, SYMBOLS, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
