// Command-stream check of pucch_mod with both scramblers against the reference model.
`timescale 1ns / 1ps
module pucch_mod_tb;
  import ulrs_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  job_t [1:0][SLOTS-1:0] jobs = '0;
  logic golda_valid = 1'b0;
  logic golda_set = 1'b0;
  logic [2:0] golda_slot = '0;
  logic golda_first = 1'b0;
  logic [3:0] golda_mask = '0;
  logic f2data_valid = 1'b0;
  logic f2data_set = 1'b0;
  logic [2:0] f2data_slot = '0;
  logic f2data_first = 1'b0;
  logic [3:0] f2data_mask = '0;
  logic a_sw_load;
  logic [2:0] a_sw_profile;
  logic a_sw_step;
  logic [63:0] a_sw_bits;
  logic b_sw_load;
  logic [2:0] b_sw_profile;
  logic b_sw_step;
  logic [63:0] b_sw_bits;
  logic [3:0] f2_uci_addr;
  logic [63:0] f2_uci_data;
  logic [3:0][15:0] mod_phase;
  logic [7:0][30:0] gold_x1;
  logic [7:0][30:0] gold_x2;
  logic la_load = 1'b0;
  logic [2:0] la_profile = '0;
  logic la_req = 1'b0;
  logic la_grant_a;
  logic la_grant_b;
  logic [63:0] la_bits_a;
  logic [63:0] la_bits_b;
  logic [63:0] beats [16];
  int look_ahead_steps = 0;

  pucch_mod dut (.*);

  gold_scr u_gold_a (
    .clk(clk), .gold_x1(gold_x1), .gold_x2(gold_x2),
    .sw_load(a_sw_load), .sw_profile(a_sw_profile), .sw_step(a_sw_step), .sw_bits(a_sw_bits),
    .la_load(1'b0), .la_profile(3'd0), .la_req(1'b0), .la_grant(la_grant_a), .la_bits(la_bits_a)
  );

  // The look-ahead context of stream B runs random traffic, which must not disturb the sweep.
  gold_scr u_gold_b (
    .clk(clk), .gold_x1(gold_x1), .gold_x2(gold_x2),
    .sw_load(b_sw_load), .sw_profile(b_sw_profile), .sw_step(b_sw_step), .sw_bits(b_sw_bits),
    .la_load(la_load), .la_profile(la_profile), .la_req(la_req), .la_grant(la_grant_b), .la_bits(la_bits_b)
  );

  always @(posedge clk) begin
    f2_uci_data <= beats[f2_uci_addr];
    if (la_grant_b) begin
      look_ahead_steps++;
    end
    la_load <= $urandom_range(0, 15) == 0;
    la_req <= $urandom_range(0, 1) == 0;
    la_profile <= 3'($urandom());
  end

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

  always @(posedge clk) begin
    #0.1;
    while (expected.size() > 0 && expected[0].due == edges) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (expected[0].mask[lane]) begin
          checked++;
          if (mod_phase[lane] !== expected[0].phase[lane]) begin
            errors++;
            if (errors <= 10) begin
              $display("MISMATCH at edge %0d lane %0d: got %0d, expected %0d", edges, lane,
                       mod_phase[lane], expected[0].phase[lane]);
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
    golda_valid = 1'b0;
    golda_first = 1'b0;
    f2data_valid = 1'b0;
    f2data_first = 1'b0;
  endtask

  initial begin
    string path;
    string line;
    int file;
    int set_index;
    int slot;
    int kind;
    int nprb;
    int comb;
    int offset;
    int gold_a;
    int gold_b;
    int uci_first;
    int first;
    int a_mask;
    int b_mask;
    int gap;
    int profile;
    longint x1;
    longint x2;
    logic [63:0] data;
    int phases [4];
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
        "G": begin
          if ($sscanf(line, "G %d %d %d", profile, x1, x2) != 3) begin
            $fatal(1, "bad line: %s", line);
          end
          gold_x1[profile] = 31'(x1);
          gold_x2[profile] = 31'(x2);
        end
        "U": begin
          if ($sscanf(line, "U %d %h", slot, data) != 2) begin
            $fatal(1, "bad line: %s", line);
          end
          beats[slot] = data;
        end
        "J": begin
          if ($sscanf(line, "J %d %d %d %d %d %d %d %d %d", set_index, slot, kind, nprb, comb, offset,
                      gold_a, gold_b, uci_first) != 9) begin
            $fatal(1, "bad line: %s", line);
          end
          jobs[set_index][slot] = '0;
          jobs[set_index][slot].valid = 1'b1;
          jobs[set_index][slot].kind = 4'(kind);
          jobs[set_index][slot].nprb = 9'(nprb);
          jobs[set_index][slot].comb = 2'(comb);
          jobs[set_index][slot].comb_offset = 2'(offset);
          jobs[set_index][slot].gold_a = 3'(gold_a);
          jobs[set_index][slot].gold_b = 3'(gold_b);
          jobs[set_index][slot].uci_first = 4'(uci_first);
        end
        "W": begin
          if ($sscanf(line, "W %d %d %d %d %d %d %d %d %d %d", set_index, slot, first, a_mask, b_mask,
                      phases[0], phases[1], phases[2], phases[3], gap) != 10) begin
            $fatal(1, "bad line: %s", line);
          end
          repeat (gap) idle_cycle();
          golda_valid = a_mask != 0;
          golda_set = 1'(set_index);
          golda_slot = 3'(slot);
          golda_first = 1'(first);
          golda_mask = 4'(a_mask);
          f2data_valid = b_mask != 0;
          f2data_set = 1'(set_index);
          f2data_slot = 3'(slot);
          f2data_first = 1'(first);
          f2data_mask = 4'(b_mask);
          word.due = edges + SRC_LAT;
          word.mask = 4'(a_mask | b_mask);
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
    if (errors != 0 || checked == 0 || look_ahead_steps == 0) begin
      $error("pucch_mod: %0d errors in %0d checked phases", errors, checked);
      $display("BENCH FAIL");
    end else begin
      $display("pucch_mod: %0d phases match, %0d look-ahead steps beside the sweep", checked,
               look_ahead_steps);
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
