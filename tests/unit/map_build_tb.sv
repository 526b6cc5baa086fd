// Check of map_build against the reference model's pair checks and RE map.
`timescale 1ns / 1ps
module map_build_tb;
  import ulrs_pkg::*;

  localparam int BUILD_TIMEOUT = 400;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  job_t [1:0][SLOTS-1:0] jobs = '0;
  logic [1:0]            map_start = '0;
  logic [1:0]            map_done;
  logic [9:0]            map_w0;
  logic [SLOTS-1:0]      map_refused;
  logic [2:0]            map_status;
  logic                  map_busy;
  logic                  map_rd_en = 1'b0;
  logic                  map_rd_set = 1'b0;
  logic [7:0]            map_rd_addr = '0;
  logic [1:0][63:0]      map_rd_data;

  map_build dut (
    .clk         (clk),
    .ram_clk     (clk),
    .rst         (rst),
    .jobs        (jobs),
    .map_start   (map_start),
    .map_done    (map_done),
    .map_w0      (map_w0),
    .map_refused (map_refused),
    .map_status  (map_status),
    .map_busy    (map_busy),
    .map_rd_en   (map_rd_en),
    .map_rd_set  (map_rd_set),
    .map_rd_addr (map_rd_addr),
    .map_rd_data (map_rd_data)
  );

  always #0.37 clk = ~clk;

  int errors = 0;
  int cases = 0;
  int words_checked = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("MISMATCH %s", text);
    end
  endtask

  // Slots above the job count hold stale jobs that are not valid, which the build must ignore.
  task automatic load_jobs(int set_index, int count, int kinds[8], int starts[8], int sizes[8],
                           int combs[8], int offsets[8]);
    for (int slot = 0; slot < SLOTS; slot++) begin
      jobs[set_index][slot] = '0;
      jobs[set_index][slot].kind = 4'($urandom_range(0, 7));
      jobs[set_index][slot].start = 9'($urandom_range(0, 272));
      jobs[set_index][slot].nprb = 9'($urandom_range(1, 40));
      if (slot < count) begin
        jobs[set_index][slot].valid = 1'b1;
        jobs[set_index][slot].kind = 4'(kinds[slot]);
        jobs[set_index][slot].start = 9'(starts[slot]);
        jobs[set_index][slot].nprb = 9'(sizes[slot]);
        jobs[set_index][slot].comb = 2'(combs[slot]);
        jobs[set_index][slot].comb_offset = 2'(offsets[slot]);
      end
    end
  endtask

  // Reads of the other set run during the build, to show that the read port stays free.
  task automatic build(int set_index, int count, logic [7:0] refused, logic [2:0] status, int w0);
    int waited;
    @(negedge clk);
    map_start[set_index] = 1'b1;
    @(negedge clk);
    map_start = '0;
    waited = 0;
    while (!map_done[set_index] && waited < BUILD_TIMEOUT) begin
      map_rd_en = 1'b1;
      map_rd_set = 1'(!set_index);
      map_rd_addr = 8'($urandom_range(0, MAP_WORDS - 1));
      @(negedge clk);
      waited++;
    end
    map_rd_en = 1'b0;
    if (!map_done[set_index]) begin
      fail($sformatf("case %0d: no map_done within %0d cycles", cases, BUILD_TIMEOUT));
      return;
    end
    if (map_refused !== refused) begin
      fail($sformatf("case %0d: refused %b, expected %b", cases, map_refused, refused));
    end
    if (map_status !== status) begin
      fail($sformatf("case %0d: status %b, expected %b", cases, map_status, status));
    end
    if (map_w0 !== 10'(w0)) begin
      fail($sformatf("case %0d: w0 %0d, expected %0d", cases, map_w0, w0));
    end
    @(negedge clk);
    if (map_busy) begin
      fail($sformatf("case %0d: still busy after map_done", cases));
    end
  endtask

  task automatic check_map(int set_index, logic [63:0] expected [MAP_WORDS]);
    for (int address = 0; address < MAP_WORDS; address++) begin
      map_rd_en = 1'b1;
      map_rd_set = 1'(set_index);
      map_rd_addr = 8'(address);
      @(negedge clk);
      map_rd_en = 1'b0;
      @(negedge clk);
      words_checked++;
      if (map_rd_data[set_index] !== expected[address]) begin
        fail($sformatf("case %0d: set %0d word %0d reads %h, expected %h", cases, set_index, address,
                       map_rd_data[set_index], expected[address]));
      end
    end
  endtask

  // MAIN
  initial begin
    string path;
    int file;
    string tag;
    int set_index;
    int count;
    int refused;
    int status;
    int w0;
    int kinds[8];
    int starts[8];
    int sizes[8];
    int combs[8];
    int offsets[8];
    logic [63:0] expected [MAP_WORDS];

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    forever begin
      if ($fscanf(file, "%s", tag) != 1) begin
        fail("vector file ends without E");
        break;
      end
      if (tag == "E") begin
        break;
      end
      if (tag != "C" || $fscanf(file, "%d %d %h %h %d", set_index, count, refused, status, w0) != 5) begin
        fail($sformatf("unreadable case header after case %0d", cases));
        break;
      end
      for (int slot = 0; slot < count; slot++) begin
        if ($fscanf(file, " J %d %d %d %d %d", kinds[slot], starts[slot], sizes[slot], combs[slot],
                    offsets[slot]) != 5) begin
          fail($sformatf("unreadable job line in case %0d", cases));
        end
      end
      if ($fscanf(file, " %s", tag) != 1 || tag != "M") begin
        fail($sformatf("no map line in case %0d", cases));
        break;
      end
      for (int address = 0; address < MAP_WORDS; address++) begin
        if ($fscanf(file, "%h", expected[address]) != 1) begin
          fail($sformatf("short map line in case %0d", cases));
        end
      end
      load_jobs(set_index, count, kinds, starts, sizes, combs, offsets);
      build(set_index, count, 8'(refused), 3'(status), w0);
      check_map(set_index, expected);
      cases++;
    end
    $fclose(file);

    $display("%0d cases, %0d map words, %0d errors", cases, words_checked, errors);
    if (errors == 0 && cases > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("map_build_tb failed");
    end
    $finish;
  end

endmodule
