// Unit testbench of the bank controller with a guarded writer and IFFT back-pressure.
module bank_ctrl_tb;

  localparam int WORDS = 819;
  localparam int WRITE_DEPTH = 15;      // head issue to bank write, as in the lanes
  localparam int READ_DEPTH = 5;        // bank write cycle to the first cycle its beat is offered
  localparam int MAX_SYMBOLS = 32;
  localparam int RESET_CYCLES = 32;

  // CLOCK, RESET AND ROOT GATE
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst;
  logic rst_early;
  logic gate_enable = 1'b0;
  logic gated_clk;
  logic request;
  logic bank_busy;
  int   cycle = 0;

  always #370 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  reset_sync u_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst),
    .rst_early   (rst_early)
  );

  // The enable register opens the gate one cycle after request or busy, as at the top.
  always @(posedge clk) begin
    gate_enable <= rst || request || bank_busy;
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  // TEST SETUP
  string test_name;
  int    seed;
  int    epoch = 0;
  int    epochs;
  int    symbol_count;
  logic  symbol_bank [MAX_SYMBOLS];
  int    symbol_w0 [MAX_SYMBOLS];
  logic [1:0] symbol_port [MAX_SYMBOLS];
  logic [3:0] symbol_symbol [MAX_SYMBOLS];

  function automatic logic [127:0] word_data(int run, int index, int word);
    return {16'(run), 16'(index), 16'(word), 16'(index * 37 + word * 11), 32'(word * 40503) ^ 32'(index << 20), ~32'(word)};
  endfunction

  initial begin
    for (int k = 0; k < MAX_SYMBOLS; k++) begin
      symbol_bank[k] = 1'b0;
      symbol_w0[k] = 0;
      symbol_port[k] = '0;
      symbol_symbol[k] = '0;
    end
  end

  task automatic plan_symbols();
    logic bank = 1'($urandom_range(0, 1));
    symbol_count = (test_name == "flow") ? 6 : $urandom_range(4, 10);
    for (int k = 0; k < symbol_count; k++) begin
      if (test_name == "samebank") begin
        bank = 1'($urandom_range(0, 1));
      end else begin
        bank = !bank;
      end
      symbol_bank[k] = bank;
      symbol_port[k] = 2'($urandom_range(0, 3));
      symbol_symbol[k] = 4'($urandom_range(0, 15));
      if (test_name == "lanes4" && k == 0) begin
        symbol_w0[k] = 3;
      end else if (test_name == "flow" || k == 0) begin
        symbol_w0[k] = 0;
      end else if (k == 1) begin
        symbol_w0[k] = WORDS - 1;
      end else if ($urandom_range(0, 3) == 0) begin
        symbol_w0[k] = ($urandom_range(0, 1) == 0) ? 0 : WORDS - 1;
      end else begin
        symbol_w0[k] = $urandom_range(0, WORDS - 1);
      end
    end
  endtask

  // SWEEP HEAD
  typedef enum logic [1:0] {HEAD_IDLE, HEAD_WAKE, HEAD_RUN, HEAD_DONE} head_state_t;

  head_state_t head_state = HEAD_DONE;
  int          head_index;
  int          head_count;
  int          head_gap;
  logic        head_first;
  logic        head_pause = 1'b0;
  logic        head_issue;
  logic        hd_start;
  logic        hd_bank;
  logic [9:0]  hd_word;
  logic        hd_ok;

  assign hd_start = head_state == HEAD_RUN && head_first;
  assign hd_bank = symbol_bank[head_index];
  assign hd_word = 10'((symbol_w0[head_index] + head_count) % WORDS);
  assign head_issue = head_state == HEAD_RUN && hd_ok && !head_pause;

  function automatic int next_gap();
    if (test_name == "flow" || test_name == "rotate" || test_name == "lanes4") begin
      return 0;
    end
    return ($urandom_range(0, 2) == 0) ? $urandom_range(0, 300) : 0;
  endfunction

  // WRITE PIPELINE
  logic [WRITE_DEPTH-1:0] pipe_valid = '0;
  int                     pipe_index [WRITE_DEPTH];
  int                     pipe_count [WRITE_DEPTH];
  logic                   bw_valid;
  logic                   bw_bank;
  logic [9:0]             bw_word;
  logic [127:0]           bw_data;
  logic                   bw_first;
  logic                   bw_last;
  logic [1:0]             bw_port;
  logic [3:0]             bw_symbol;
  logic [9:0]             bw_w0;
  int                     write_index;
  int                     write_count;

  assign write_index = pipe_index[WRITE_DEPTH-1];
  assign write_count = pipe_count[WRITE_DEPTH-1];
  assign bw_valid = pipe_valid[WRITE_DEPTH-1];
  assign bw_bank = symbol_bank[write_index];
  assign bw_word = 10'((symbol_w0[write_index] + write_count) % WORDS);
  assign bw_data = word_data(epoch, write_index, int'(bw_word));
  assign bw_first = write_count == 0;
  assign bw_last = write_count == WORDS - 1;
  assign bw_port = symbol_port[write_index];
  assign bw_symbol = symbol_symbol[write_index];
  assign bw_w0 = 10'(symbol_w0[write_index]);

  assign request = head_state == HEAD_WAKE || head_state == HEAD_RUN || pipe_valid != '0;

  always @(posedge clk) begin
    if (rst) begin
      head_state <= HEAD_DONE;
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[WRITE_DEPTH-2:0], head_issue};
      for (int i = WRITE_DEPTH - 1; i > 0; i--) begin
        pipe_index[i] <= pipe_index[i-1];
        pipe_count[i] <= pipe_count[i-1];
      end
      pipe_index[0] <= head_index;
      pipe_count[0] <= head_count;
      case (test_name)
        "flow", "rotate", "lanes4": head_pause <= 1'b0;
        "lanes2": head_pause <= !head_pause;
        "lanes3": head_pause <= cycle % 4 == 0;
        default: head_pause <= $urandom_range(0, 9) == 0;
      endcase

      case (head_state)
        HEAD_IDLE: begin
          if (head_gap == 0) begin
            head_state <= HEAD_WAKE;
          end else begin
            head_gap <= head_gap - 1;
          end
        end
        HEAD_WAKE: begin
          head_state <= HEAD_RUN;
          head_first <= 1'b1;
          head_count <= 0;
        end
        HEAD_RUN: begin
          head_first <= 1'b0;
          if (head_issue) begin
            head_count <= head_count + 1;
            if (head_count == WORDS - 1) begin
              head_index <= head_index + 1;
              head_count <= 0;
              head_first <= 1'b1;
              head_gap <= next_gap();
              // At four lanes a sweep that follows another starts at word 0.
              if (test_name == "lanes4" && head_index + 1 < symbol_count) begin
                symbol_w0[head_index + 1] = 0;
              end
              if (head_index + 1 == symbol_count) begin
                head_state <= HEAD_DONE;
              end else if (head_gap != 0) begin
                head_state <= HEAD_IDLE;
              end
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // DEVICE UNDER TEST
  logic         ifft_valid;
  logic         ifft_ready = 1'b0;
  logic [127:0] ifft_data;
  logic [1:0]   ifft_port;
  logic [3:0]   ifft_symbol;
  logic         ifft_last;
  logic         read_drained;

  bank_ctrl dut (
    .clk         (gated_clk),
    .rst         (rst),
    .rst_early   (rst_early),
    .bw_valid    (bw_valid),
    .bw_bank     (bw_bank),
    .bw_word     (bw_word),
    .bw_data     (bw_data),
    .bw_first    (bw_first),
    .bw_last     (bw_last),
    .bw_port     (bw_port),
    .bw_symbol   (bw_symbol),
    .bw_w0       (bw_w0),
    .hd_start    (hd_start),
    .hd_bank     (hd_bank),
    .hd_word     (hd_word),
    .hd_ok       (hd_ok),
    .ifft_valid  (ifft_valid),
    .ifft_ready  (ifft_ready),
    .ifft_data   (ifft_data),
    .ifft_port   (ifft_port),
    .ifft_symbol (ifft_symbol),
    .ifft_last   (ifft_last),
    .read_drained (read_drained),
    .bank_busy   (bank_busy)
  );

  // EXPECTED BEAT
  int expect_index = 0;
  int expect_word = 0;

  // IFFT BACK-PRESSURE
  // Segments of steady, short, 3 mod 4, long and toggling stalls. A stall also holds the last
  // beat of every run in the output register after the readout has finished.
  int ready_left = 0;
  int ready_kind = 0;
  int tail_stall = 0;

  always @(posedge clk) begin
    if (tail_stall != 0) begin
      tail_stall <= tail_stall - 1;
    end else if (ifft_valid && ifft_ready && expect_index == symbol_count - 1 && expect_word == WORDS - 3) begin
      tail_stall <= 40;
    end
  end

  always @(posedge clk) begin
    if (tail_stall != 0) begin
      ifft_ready <= 1'b0;
    end else if (test_name != "random" && test_name != "samebank" && test_name != "reset") begin
      ifft_ready <= 1'b1;
    end else if (ready_left == 0) begin
      ready_kind <= $urandom_range(0, 19);
      ready_left <= $urandom_range(1, 60);
      ifft_ready <= 1'b1;
    end else begin
      ready_left <= ready_left - 1;
      case (ready_kind)
        0, 1, 2, 3, 4, 5, 6, 7: ifft_ready <= 1'b1;
        8, 9, 10: ifft_ready <= 1'($urandom_range(0, 1));
        11, 12: begin
          ifft_ready <= 1'b0;
          ready_left <= 4 * $urandom_range(0, 3) + 2;
          ready_kind <= 0;
        end
        13, 14: begin
          ifft_ready <= 1'b0;
          ready_left <= $urandom_range(0, 3);
          ready_kind <= 0;
        end
        15: begin
          ifft_ready <= 1'b0;
          ready_left <= $urandom_range(820, 1700);
          ready_kind <= 16;
        end
        16: ifft_ready <= 1'b0;
        default: ifft_ready <= ($urandom_range(0, 3) != 0);
      endcase
    end
  end

  // WRITE TIMES
  int write_cycle [MAX_SYMBOLS][WORDS];

  always @(posedge clk) begin
    if (!rst && bw_valid) begin
      write_cycle[write_index][int'(bw_word)] = cycle;
    end
  end

  // BEAT CHECKS
  int          errors = 0;
  int          beats = 0;
  int          depth_min = 1 << 30;
  int          depth_max = 0;
  int          first_beat_cycle [MAX_SYMBOLS];
  logic        held = 1'b0;
  logic [127:0] held_data;
  logic [6:0]  held_tags;
  logic        offered_before = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    if (rst !== 1'b0) begin
      if (rst === 1'b1 && ifft_valid) begin
        fail("ifft_valid high during reset");
      end
      held <= 1'b0;
      offered_before <= 1'b0;
    end else begin
      if ($isunknown({ifft_valid, ifft_port, ifft_symbol, ifft_last, hd_ok, bank_busy})) begin
        fail($sformatf("control output unknown after reset: %b %b %b %b %b %b", ifft_valid, ifft_port, ifft_symbol, ifft_last, hd_ok, bank_busy));
      end
      if (held && !ifft_valid) begin
        fail("ifft_valid fell without a transfer");
      end
      if (held && ifft_valid && (ifft_data != held_data || {ifft_port, ifft_symbol, ifft_last} != held_tags)) begin
        fail("beat changed while held");
      end
      held <= ifft_valid && !ifft_ready;
      held_data <= ifft_data;
      held_tags <= {ifft_port, ifft_symbol, ifft_last};
      offered_before <= ifft_valid && !ifft_ready;

      if (ifft_valid && !offered_before) begin
        if (expect_index < symbol_count) begin
          int depth;
          depth = cycle - write_cycle[expect_index][expect_word];
          if (depth < depth_min) depth_min = depth;
          if (depth > depth_max) depth_max = depth;
          if (depth < READ_DEPTH) begin
            fail($sformatf("word %0d of port-symbol %0d offered %0d cycles after its write", expect_word, expect_index, depth));
          end
          if (test_name == "flow" && depth != READ_DEPTH) begin
            fail($sformatf("readout depth %0d, expected %0d", depth, READ_DEPTH));
          end
        end
      end

      if (ifft_valid && ifft_ready) begin
        if (expect_index >= symbol_count) begin
          fail("beat after the last port-symbol");
        end else begin
          if (expect_word == 0) begin
            first_beat_cycle[expect_index] = cycle;
          end
          if (ifft_data != word_data(epoch, expect_index, expect_word)) begin
            fail($sformatf("data of word %0d of port-symbol %0d", expect_word, expect_index));
          end
          if (ifft_port != symbol_port[expect_index] || ifft_symbol != symbol_symbol[expect_index]) begin
            fail($sformatf("tags of word %0d of port-symbol %0d", expect_word, expect_index));
          end
          if (ifft_last != (expect_word == WORDS - 1)) begin
            fail($sformatf("ifft_last on word %0d", expect_word));
          end
          beats++;
          if (expect_word == WORDS - 1) begin
            expect_word = 0;
            expect_index++;
          end else begin
            expect_word++;
          end
        end
      end
    end
  end

  // GUARD ACTIVITY
  int guard_holds = 0;

  always @(posedge clk) begin
    if (!rst && head_state == HEAD_RUN && !hd_ok) begin
      guard_holds++;
    end
  end

  // SEQUENCE
  task automatic start_epoch();
    plan_symbols();
    expect_index = 0;
    expect_word = 0;
    head_index = 0;
    head_count = 0;
    head_gap = 0;
    head_state = HEAD_IDLE;
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #10 rst_n = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    epochs = (test_name == "reset") ? 4 : 1;

    apply_reset();
    @(negedge rst);
    @(posedge clk);
    #10 start_epoch();

    for (int run = 0; run < epochs; run++) begin
      if (run + 1 < epochs) begin
        repeat ($urandom_range(300, 4000)) @(posedge clk);
        #10 apply_reset();
        @(negedge rst);
        epoch++;
        #10 start_epoch();
      end else begin
        wait (expect_index == symbol_count);
      end
    end
    repeat (20) @(posedge clk);

    if (ifft_valid || bank_busy) begin
      fail("block not idle at the end");
    end
    if (test_name == "flow" || test_name == "rotate" || test_name == "lanes4") begin
      for (int k = 1; k < symbol_count; k++) begin
        int interval;
        interval = first_beat_cycle[k] - first_beat_cycle[k-1];
        if (interval < WORDS || (test_name != "rotate" && interval != WORDS)) begin
          fail($sformatf("port-symbol interval %0d", interval));
        end
      end
      $display("first beat of the last port-symbol %0d cycles after the first", first_beat_cycle[symbol_count-1] - first_beat_cycle[0]);
    end
    if (test_name == "lanes4" && guard_holds != 0) begin
      fail($sformatf("the bank guard held sweeps that start at word 0 for %0d cycles", guard_holds));
    end
    $display("test %s seed %0d: %0d beats, readout depth %0d to %0d cycles, head held by the guard %0d cycles", test_name, seed, beats, depth_min, depth_max, guard_holds);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(740 * 200000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
