// Command-stream check of zc_gen against the closed form of the ZC phase.
`timescale 1ns / 1ps
module zc_gen_tb;
  import ulrs_pkg::*;

  localparam int PREP_TIMEOUT = 400;

  logic clk = 1'b0;
  logic rst = 1'b1;
  job_t [1:0][SLOTS-1:0] jobs = '0;
  logic [1:0] prep_start = '0;
  logic [1:0] prep_done;
  logic zc_valid = 1'b0;
  logic zc_set = 1'b0;
  logic [2:0] zc_slot = '0;
  logic zc_first = 1'b0;
  logic [3:0] zc_mask = '0;
  logic [3:0][15:0] zc_phase;

  zc_gen dut (.*);

  always #0.37 clk = ~clk;

  // EXPECTED WORDS
  typedef struct {
    longint due;
    logic [3:0] mask;
    logic [3:0][15:0] phase;
  } expected_t;

  expected_t expected [$];
  longint edges = 0;
  int errors = 0;
  int checked = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // The word issued in the cycle after edge e shows in the cycle after edge e + SRC_LAT.
  always @(posedge clk) begin
    #0.1;
    while (expected.size() > 0 && expected[0].due == edges) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (expected[0].mask[lane]) begin
          checked++;
          if (zc_phase[lane] !== expected[0].phase[lane]) begin
            errors++;
            if (errors <= 10) begin
              $display("MISMATCH at edge %0d lane %0d: got %0d, expected %0d", edges, lane,
                       zc_phase[lane], expected[0].phase[lane]);
            end
          end
        end
      end
      void'(expected.pop_front());
    end
  end

  task automatic idle_cycle();
    @(posedge clk);
    #0.2;
    zc_valid = 1'b0;
    zc_first = 1'b0;
    prep_start = '0;
  endtask

  initial begin
    string path;
    string line;
    int file;
    int set_index;
    int slot;
    int valid;
    int kind;
    int comb;
    int offset;
    int modulus;
    int root;
    int ramp;
    int first;
    int mask;
    int gap;
    int phases [4];
    int waited;
    expected_t word;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "can't open %s", path);
    end

    repeat (4) idle_cycle();
    rst = 1'b0;

    forever begin
      if ($fgets(line, file) == 0) begin
        $fatal(1, "vector file ends without E");
      end
      case (line[0])
        "J": begin
          if ($sscanf(line, "J %d %d %d %d %d %d %d %d %d", set_index, slot, valid, kind, comb,
                      offset, modulus, root, ramp) != 9) begin
            $fatal(1, "bad line: %s", line);
          end
          jobs[set_index][slot] = '0;
          jobs[set_index][slot].valid = 1'(valid);
          jobs[set_index][slot].kind = 4'(kind);
          jobs[set_index][slot].comb = 2'(comb);
          jobs[set_index][slot].comb_offset = 2'(offset);
          jobs[set_index][slot].zc_prime = 12'(modulus);
          jobs[set_index][slot].zc_root = 12'(root);
          jobs[set_index][slot].ramp = 16'(ramp);
        end
        "P": begin
          if ($sscanf(line, "P %d", mask) != 1) begin
            $fatal(1, "bad line: %s", line);
          end
          prep_start = 2'(mask);
          idle_cycle();
          if ((prep_done & 2'(mask)) !== 2'b00) begin
            $error("prep_done still high after prep_start %0d", mask);
            errors++;
          end
        end
        "D": begin
          void'($sscanf(line, "D %d", set_index));
          waited = 0;
          while (prep_done[set_index] !== 1'b1) begin
            idle_cycle();
            waited++;
            if (waited > PREP_TIMEOUT) begin
              $fatal(1, "prep_done[%0d] not seen within %0d cycles", set_index, PREP_TIMEOUT);
            end
          end
        end
        "W": begin
          if ($sscanf(line, "W %d %d %d %d %d %d %d %d %d", set_index, slot, first, mask,
                      phases[0], phases[1], phases[2], phases[3], gap) != 9) begin
            $fatal(1, "bad line: %s", line);
          end
          repeat (gap) idle_cycle();
          zc_valid = 1'b1;
          zc_set = 1'(set_index);
          zc_slot = 3'(slot);
          zc_first = 1'(first);
          zc_mask = 4'(mask);
          word.due = edges + SRC_LAT;
          word.mask = 4'(mask);
          for (int lane = 0; lane < 4; lane++) begin
            word.phase[lane] = 16'(phases[lane]);
          end
          expected.push_back(word);
          idle_cycle();
        end
        "E": break;
        default: $fatal(1, "bad line: %s", line);
      endcase
    end

    repeat (SRC_LAT + 2) idle_cycle();
    if (expected.size() != 0) begin
      $error("%0d words not checked", expected.size());
      errors++;
    end
    if (errors != 0 || checked == 0) begin
      $error("zc_gen: %0d errors in %0d checked phases", errors, checked);
      $display("BENCH FAIL");
    end else begin
      $display("zc_gen: %0d phases match", checked);
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $fatal(1, "watchdog");
  end

endmodule
