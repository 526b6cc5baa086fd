// Unit bench of dft_engine against the reference model's modulated transforms.
`timescale 1ns / 1ps
module dft_engine_tb;
  import ulrs_pkg::*;

  parameter int LANES = 2;              // run.sh builds 2, 3 and 4

  localparam int CASES = 60;
  localparam int BEATS = 16;
  localparam int GOLD_WORDS = 8;
  localparam int SAMPLE_WORDS = 96;
  localparam int RECORD = 1 + BEATS + GOLD_WORDS + SAMPLE_WORDS;
  localparam int TIMEOUT = 4000;        // cycles a job may take
  localparam int RESET_TRIALS = 8;
  localparam int PAUSE_CYCLES = 8;      // stream B cycles that one sweep can take

  // PASSES
  typedef enum int {
    PASS_FREE,
    PASS_PAUSE,
    PASS_STALLS
  } pass_t;

  localparam int PASSES = 3;
  localparam string PASS_NAMES [PASSES] = '{"free", "pause", "stalls"};

  logic clk = 1'b0;
  logic rst;

  always #0.37 clk = ~clk;

  // DEVICE
  job_t [1:0][SLOTS-1:0] jobs;
  logic [1:0]            dft_start;
  logic [2:0]            dft_slot;
  logic [1:0]            dft_done;
  logic                  dft_busy;
  logic [3:0]            dft_uci_addr;
  logic [63:0]           dft_uci_data;
  logic                  la_load;
  logic [2:0]            la_profile;
  logic                  la_req;
  logic                  la_grant;
  logic [63:0]           la_bits;
  logic                  sw_valid;
  logic                  sw_set;
  logic [2:0]            sw_slot;
  logic                  sw_first;
  logic [3:0]            sw_mask;
  logic [3:0][31:0]      dft_iq;

  dft_engine #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .jobs         (jobs),
    .dft_start    (dft_start),
    .dft_slot     (dft_slot),
    .dft_done     (dft_done),
    .dft_busy     (dft_busy),
    .dft_uci_addr (dft_uci_addr),
    .dft_uci_data (dft_uci_data),
    .la_load      (la_load),
    .la_profile   (la_profile),
    .la_req       (la_req),
    .la_grant     (la_grant),
    .la_bits      (la_bits),
    .sw_valid     (sw_valid),
    .sw_set       (sw_set),
    .sw_slot      (sw_slot),
    .sw_first     (sw_first),
    .sw_mask      (sw_mask),
    .dft_iq       (dft_iq)
  );

  // VECTORS
  logic [63:0] vectors [CASES * RECORD];
  string       path;
  int          errors = 0;
  pass_t       pass_mode = PASS_FREE;
  int          expected_profile;

  function automatic logic [63:0] field(int index, int word);
    return vectors[index * RECORD + word];
  endfunction

  // UCI QUEUE AND STREAM B
  // The UCI port answers one cycle after its address. Stream B grants in the cycle of the
  // request unless the sweep takes the generator, and the bits follow a cycle later.
  logic [63:0] beats [BEATS];
  logic [63:0] gold [GOLD_WORDS];
  logic        sweep_takes;
  logic        stall_draw;
  int          gold_step;
  logic        request;

  assign request = la_load || la_req;
  assign la_grant = request && !sweep_takes;

  // PAUSE
  // In the pause pass the sweep holds stream B for exactly PAUSE_CYCLES cycles once a job,
  // from the request of a chunk drawn at the start. The request must stay up through the hold.
  logic pause_armed = 1'b0;
  int   pause_chunk = 0;
  int   pause_left = 0;
  int   pause_held = 0;
  int   requests_granted = 0;

  always_comb begin
    case (pass_mode)
      PASS_PAUSE: sweep_takes = pause_left != 0 || (pause_armed && request && requests_granted == pause_chunk);
      PASS_STALLS: sweep_takes = stall_draw;
      default: sweep_takes = 1'b0;
    endcase
  end

  always @(posedge clk) begin
    stall_draw <= int'($urandom_range(99)) < 70;
    if (pass_mode == PASS_PAUSE) begin
      if (pause_armed && request && requests_granted == pause_chunk) begin
        pause_armed <= 1'b0;
        pause_left <= PAUSE_CYCLES - 1;
      end else if (pause_left != 0) begin
        pause_left <= pause_left - 1;
      end
      if (sweep_takes && request) begin
        pause_held <= pause_held + 1;
      end
    end
    if (la_grant) begin
      requests_granted <= requests_granted + 1;
    end
  end

  always @(posedge clk) begin
    dft_uci_data <= beats[dft_uci_addr];
    if (la_grant) begin
      la_bits <= gold[la_load ? 0 : gold_step];
      gold_step <= la_load ? 1 : gold_step + 1;
      if (la_load && la_profile != 3'(expected_profile)) begin
        errors++;
        $display("MISMATCH stream B profile %0d, expected %0d", la_profile, expected_profile);
      end
    end
  end

  // SWEEP READ CHECK
  // An issued word must show at the outputs three cycles later, with unowned lanes zero.
  logic [3:0][31:0]      issue_data;
  int                    issue_case;
  int                    issue_word;
  logic [3:1]            check_valid;
  logic [3:1][3:0]       check_mask;
  logic [3:1][3:0][31:0] check_data;
  int                    check_case [1:3];
  int                    check_word [1:3];

  always @(posedge clk) begin
    check_valid <= rst ? 3'b000 : {check_valid[2:1], sw_valid};
    check_mask <= {check_mask[2:1], sw_mask};
    check_data <= {check_data[2:1], issue_data};
    check_case <= '{issue_case, check_case[1], check_case[2]};
    check_word <= '{issue_word, check_word[1], check_word[2]};
    if (check_valid[3]) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] want;
        want = check_mask[3][lane] ? check_data[3][lane] : 32'd0;
        if (dft_iq[lane] !== want) begin
          errors++;
          if (errors <= 2000) begin
            $display("MISMATCH case %0d sample %0d: got %08x, expected %08x", check_case[3],
                     4 * check_word[3] + lane, dft_iq[lane], want);
          end
        end
      end
    end
  end

  task automatic read_back(int index, logic [2:0] slot);
    logic [63:0] header;
    int quads;
    header = field(index, 0);
    quads = 3 * int'(header[9:5]);
    for (int word = 0; word < quads; word++) begin
      while ($urandom_range(3) == 0) begin
        sw_valid <= 1'b0;
        @(posedge clk);
      end
      sw_valid <= 1'b1;
      sw_set <= header[14];
      sw_slot <= slot;
      sw_first <= word == 0;
      sw_mask <= $urandom_range(3) == 0 ? 4'($urandom) : 4'hf;
      issue_case <= index;
      issue_word <= word;
      for (int lane = 0; lane < 4; lane++) begin
        logic [63:0] samples;
        samples = field(index, 1 + BEATS + GOLD_WORDS + (4 * word + lane) / 2);
        issue_data[lane] <= (4 * word + lane) % 2 == 1 ? samples[63:32] : samples[31:0];
      end
      @(posedge clk);
    end
    sw_valid <= 1'b0;
  endtask

  // JOBS
  task automatic start_case(int index);
    logic [63:0] header;
    job_t job;
    header = field(index, 0);
    job = '0;
    job.valid = 1'b1;
    job.kind = header[0] ? KIND_F4 : KIND_F3;
    job.bpsk = header[1];
    job.sf4 = header[2];
    job.occ = header[4:3];
    job.nprb = 9'(header[9:5]);
    job.uci_first = header[13:10];
    job.gold_b = header[20:18];
    job.uci_count = header[24:21];
    expected_profile = int'(header[20:18]);
    for (int beat = 0; beat < BEATS; beat++) begin
      beats[beat] = field(index, 1 + beat);
    end
    for (int step = 0; step < GOLD_WORDS; step++) begin
      gold[step] = field(index, 1 + BEATS + step);
    end
    jobs[header[14]] = '0;
    jobs[header[14]][header[17:15]] = job;

    @(posedge clk);
    requests_granted <= 0;
    pause_held <= 0;
    pause_left <= 0;
    pause_armed <= pass_mode == PASS_PAUSE;
    pause_chunk <= $urandom_range(int'(header[24:21]) - 1);
    dft_start <= header[14] ? 2'b10 : 2'b01;
    dft_slot <= header[17:15];
    @(posedge clk);
    dft_start <= 2'b00;
  endtask

  // Waits for the done pulse of the case's set for at most the given number of cycles.
  task automatic wait_done(int index, int limit, output int cycles);
    logic [63:0] header;
    header = field(index, 0);
    cycles = 1;
    @(negedge clk);
    while (dft_done == 2'b00 && cycles < limit) begin
      if (!dft_busy) begin
        errors++;
        $display("MISMATCH case %0d: busy low before done", index);
      end
      @(negedge clk);
      cycles++;
    end
    @(posedge clk);
  endtask

  // RELEASED SCHEDULE
  // Cycles from start to done of each size in the free pass of release 1.2, which two lanes keep.
  function automatic int released_cycles(int nprb);
    case (nprb)
      1: return 63;
      2: return 101;
      3: return 152;
      4: return 179;
      5: return 275;
      6: return 275;
      8: return 335;
      9: return 464;
      10: return 533;
      12: return 563;
      15: return 916;
      default: return 665;
    endcase
  endfunction

  task automatic run_case(int index, output int cycles);
    logic [63:0] header;
    header = field(index, 0);
    start_case(index);
    wait_done(index, TIMEOUT, cycles);
    if (LANES == 2 && pass_mode == PASS_FREE && cycles != released_cycles(int'(header[9:5]))) begin
      errors++;
      $display("MISMATCH case %0d: %0d cycles at two lanes, release 1.2 takes %0d", index, cycles,
               released_cycles(int'(header[9:5])));
    end
    if (dft_done != (header[14] ? 2'b10 : 2'b01)) begin
      errors++;
      $display("MISMATCH case %0d: done %b after %0d cycles", index, dft_done, cycles);
    end
    if (pass_mode == PASS_PAUSE && (pause_armed || pause_held != PAUSE_CYCLES)) begin
      errors++;
      $display("MISMATCH case %0d: stream B held a request for %0d cycles, not %0d", index,
               pause_held, PAUSE_CYCLES);
    end
  endtask

  // A reset in the middle of a job leaves the engine idle, and the next job is whole.
  task automatic reset_case(int index);
    int cycles;
    logic [63:0] header;
    header = field(index, 0);
    start_case(index);
    wait_done(index, 1 + $urandom_range(3 * int'(header[9:5]) * 40), cycles);
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(negedge clk);
    if (dft_busy || dft_done != 2'b00 || la_load || la_req) begin
      errors++;
      $display("MISMATCH case %0d: not idle after a reset %0d cycles into the job", index,
               cycles);
    end
    run_case(index, cycles);
    read_back(index, header[17:15]);
  endtask

  // CYCLE SUMMARY
  // One line per job, then the worst start-to-done count of each size and format in every pass,
  // and the size that is worst with the pause.
  int job_cycles [PASSES][CASES];

  task automatic report_cycles();
    int worst [2][32][PASSES];
    int count [2][32];
    int worst_format;
    int worst_nprb;
    for (int format = 0; format < 2; format++) begin
      for (int nprb = 0; nprb < 32; nprb++) begin
        count[format][nprb] = 0;
        for (int pass = 0; pass < PASSES; pass++) begin
          worst[format][nprb][pass] = 0;
        end
      end
    end
    for (int index = 0; index < CASES; index++) begin
      logic [63:0] header;
      int format;
      int nprb;
      header = field(index, 0);
      format = int'(header[0]);
      nprb = int'(header[9:5]);
      $display("case %2d: %s nprb %2d %s sf4 %0d occ %0d: %0d cycles, %0d with the pause, %0d with stalls",
               index, header[0] ? "format 4" : "format 3", nprb, header[1] ? "pi/2-BPSK" : "QPSK",
               header[2], header[4:3], job_cycles[PASS_FREE][index], job_cycles[PASS_PAUSE][index],
               job_cycles[PASS_STALLS][index]);
      count[format][nprb]++;
      for (int pass = 0; pass < PASSES; pass++) begin
        if (job_cycles[pass][index] > worst[format][nprb][pass]) begin
          worst[format][nprb][pass] = job_cycles[pass][index];
        end
      end
    end

    worst_format = 0;
    worst_nprb = 0;
    for (int format = 0; format < 2; format++) begin
      for (int nprb = 1; nprb < 32; nprb++) begin
        if (count[format][nprb] == 0) begin
          continue;
        end
        $display("DFT_CYCLES lanes %0d format %0d points %0d nprb %0d jobs %0d free %0d pause %0d stalls %0d",
                 LANES, format + 3, 12 * nprb, nprb, count[format][nprb], worst[format][nprb][PASS_FREE],
                 worst[format][nprb][PASS_PAUSE], worst[format][nprb][PASS_STALLS]);
        if (worst[format][nprb][PASS_PAUSE] > worst[worst_format][worst_nprb][PASS_PAUSE]) begin
          worst_format = format;
          worst_nprb = nprb;
        end
      end
    end
    $display("DFT_CYCLES_WORST lanes %0d format %0d points %0d nprb %0d free %0d pause %0d", LANES,
             worst_format + 3, 12 * worst_nprb, worst_nprb, worst[worst_format][worst_nprb][PASS_FREE],
             worst[worst_format][worst_nprb][PASS_PAUSE]);
  endtask

  initial begin
    int cycles;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    for (int line = 0; line < CASES * RECORD; line++) begin
      vectors[line] = 'x;
    end
    $readmemh(path, vectors);
    if ($isunknown(vectors[CASES * RECORD - 1])) begin
      $fatal(1, "vector file %s is short", path);
    end

    jobs = '0;
    dft_start = '0;
    dft_slot = '0;
    sw_valid = 1'b0;
    sw_set = 1'b0;
    sw_slot = '0;
    sw_first = 1'b0;
    sw_mask = '0;
    rst = 1'b1;
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // Each job runs while the previous one is read back from the other buffer.
    for (int pass = 0; pass < PASSES; pass++) begin
      pass_mode = pass_t'(pass);
      for (int index = 0; index <= CASES; index++) begin
        fork
          if (index > 0) begin
            logic [63:0] previous;
            previous = field(index - 1, 0);
            read_back(index - 1, previous[17:15]);
          end
          if (index < CASES) begin
            run_case(index, cycles);
            job_cycles[pass][index] = cycles;
          end
        join
      end
    end

    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
      reset_case($urandom_range(CASES - 1));
    end

    report_cycles();
    // The simulator stops at $error, so the verdict line goes out first.
    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("dft_engine: %0d mismatches", errors);
    end else begin
      $display("dft_engine: %0d jobs match at %0d lanes in %0d passes (%s, %s, %s), and %0d after resets",
               CASES, LANES, PASSES, PASS_NAMES[0], PASS_NAMES[1], PASS_NAMES[2], RESET_TRIALS);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
