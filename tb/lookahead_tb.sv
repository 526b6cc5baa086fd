`timescale 1ns/1ps

module lookahead_tb;

  // SPECIFICATION FIGURES
  localparam int INTERVAL = 819;                  // ceil(3276 / 4)
  localparam int LEAD_DESC = 320;
  localparam int LEAD_DFT = 1024;
  localparam int DECODE_LEAD = 6;                 // the 6 of L + B + 6 with REFUSED_BEATS set
  localparam int RESET_CYCLES = 32;
  localparam int CFG_RESET_CYCLES = 16;
  localparam int READY_RISE_CYCLES = 8;
  localparam int ACK_CYCLES = 8;
  localparam logic [31:0] PARAMS_FOUR_LANES = 32'h00001084;
  localparam logic [31:0] STATUS_FIXED = 32'h0000003B;
  localparam logic [31:0] STATUS_LATE = 32'h00000004;
  localparam logic [31:0] STATUS_STROBE = 32'h00000040;

  localparam logic [15:0] ADDR_PARAMS = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_SYMBOLS = 16'h000C;
  localparam logic [15:0] ADDR_LATE_COUNT = 16'h0010;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [127:0] desc_data = '0;
  logic         uci_valid = 1'b0;
  logic         uci_ready;
  logic [63:0]  uci_data = '0;
  logic         sym_strobe = 1'b0;
  logic         ifft_valid;
  logic         ifft_ready = 1'b0;
  logic [127:0] ifft_data;
  logic [1:0]   ifft_port;
  logic [3:0]   ifft_symbol;
  logic         ifft_last;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  ulrs_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .uci_valid   (uci_valid),
    .uci_ready   (uci_ready),
    .uci_data    (uci_data),
    .sym_strobe  (sym_strobe),
    .ifft_valid  (ifft_valid),
    .ifft_ready  (ifft_ready),
    .ifft_data   (ifft_data),
    .ifft_port   (ifft_port),
    .ifft_symbol (ifft_symbol),
    .ifft_last   (ifft_last),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN OPTIONS AND RESULTS
  string case_dir = "";
  int    seed = 1;
  real   period_ns = 0.74;
  int    error_count = 0;
  bit    finished = 1'b0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0)
      period_ns = 0.74;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    real phase_ns;
    void'($value$plusargs("seed=%d", seed));
    phase_ns = 0.113 + real'((seed * 7919) % 3701) / 1000.0;
    #(phase_ns);
    forever #(2.0) cfg_clk = ~cfg_clk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // CASE DATA
  logic [15:0]  setup_addr[$];
  logic [31:0]  setup_data[$];
  logic [127:0] desc_list[$];
  logic [63:0]  uci_list[$];
  logic [1:0]   expect_port[$];
  logic [3:0]   expect_symbol[$];
  logic         expect_last[$];
  logic [127:0] expect_data[$];
  logic [31:0]  expect_status = '0;
  int           interval_index[$];
  int           interval_extra[$];
  int           late_expected = -1;

  // Each symbol's first port-symbol, whose last descriptor and beats the strobe waits for. A beat
  // belongs to the descriptor listed before it.
  int sym_first_ps_desc[$];
  int sym_first_ps_uci[$];
  int sym_first_ps_beats[$];

  function automatic string case_file(string name);
    return {case_dir, "/", name};
  endfunction

  task automatic read_setup();
    int fd;
    string token;
    logic [15:0] address;
    logic [31:0] data;
    fd = $fopen(case_file("setup.txt"), "r");
    if (fd == 0) begin
      fail({"cannot open ", case_file("setup.txt")});
      return;
    end
    while ($fscanf(fd, "%s", token) == 1) begin
      if (token != "W" || $fscanf(fd, "%h %h", address, data) != 2) begin
        fail($sformatf("setup.txt: unreadable line '%s'", token));
        break;
      end
      setup_addr.push_back(address);
      setup_data.push_back(data);
    end
    $fclose(fd);
  endtask

  // A symbol's first port-symbol ends at its first descriptor with last_job, and the symbol at the
  // first with last_job and last_port.
  task automatic read_stim();
    int fd;
    string token;
    logic [127:0] value;
    bit ended;
    bit symbol_open;
    bit first_open;
    bit in_first;
    ended = 1'b0;
    symbol_open = 1'b0;
    first_open = 1'b0;
    in_first = 1'b0;
    fd = $fopen(case_file("stim.txt"), "r");
    if (fd == 0) begin
      fail({"cannot open ", case_file("stim.txt")});
      return;
    end
    while (!ended && $fscanf(fd, "%s", token) == 1) begin
      case (token)
        "D": begin
          if ($fscanf(fd, "%h", value) != 1) begin
            fail("stim.txt: unreadable D line");
            break;
          end
          if (!symbol_open) begin
            sym_first_ps_desc.push_back(-1);
            sym_first_ps_uci.push_back(0);
            sym_first_ps_beats.push_back(0);
            symbol_open = 1'b1;
            first_open = 1'b1;
          end
          desc_list.push_back(value);
          in_first = first_open;
          if (first_open && value[10]) begin
            sym_first_ps_desc[$] = desc_list.size() - 1;
            first_open = 1'b0;
          end
          if (value[10] && value[11])
            symbol_open = 1'b0;
        end
        "U": begin
          if ($fscanf(fd, "%h", value) != 1) begin
            fail("stim.txt: unreadable U line");
            break;
          end
          uci_list.push_back(value[63:0]);
          if (in_first) begin
            sym_first_ps_uci[$] = uci_list.size();
            sym_first_ps_beats[$]++;
          end
        end
        "S": ;
        "E": ended = 1'b1;
        default: begin
          fail($sformatf("stim.txt: line '%s' is not one that this bench runs", token));
          break;
        end
      endcase
    end
    $fclose(fd);
    if (!ended)
      fail("stim.txt: no E line");
  endtask

  task automatic read_expect();
    int fd;
    string token;
    string name;
    logic [3:0] symbol;
    logic [3:0] last;
    logic [127:0] data;
    fd = $fopen(case_file("expect.txt"), "r");
    if (fd == 0) begin
      fail({"cannot open ", case_file("expect.txt")});
      return;
    end
    while ($fscanf(fd, "%s", token) == 1) begin
      if (token == "X") begin
        if ($fscanf(fd, "%s %h", name, expect_status) != 2 || name != "STATUS") begin
          fail("expect.txt: unreadable X line");
          break;
        end
      end else if (token == "0" || token == "1" || token == "2" || token == "3") begin
        if ($fscanf(fd, "%h %h %h", symbol, last, data) != 3 || last > 1) begin
          fail($sformatf("expect.txt: unreadable beat line %0d", expect_data.size() + 1));
          break;
        end
        expect_port.push_back(2'(token.atoi()));
        expect_symbol.push_back(symbol);
        expect_last.push_back(last[0]);
        expect_data.push_back(data);
      end else begin
        fail($sformatf("expect.txt: line '%s' is not one that this bench runs", token));
        break;
      end
    end
    $fclose(fd);
  endtask

  // timing.txt: 'I N EXTRA', port-symbol N ends INTERVAL + EXTRA cycles after port-symbol N - 1,
  // and 'L COUNT', the LATE_COUNT at the end.
  task automatic read_timing();
    int fd;
    string token;
    int index;
    int extra;
    fd = $fopen(case_file("timing.txt"), "r");
    if (fd == 0) begin
      fail({"cannot open ", case_file("timing.txt")});
      return;
    end
    while ($fscanf(fd, "%s", token) == 1) begin
      if (token == "I" && $fscanf(fd, "%d %d", index, extra) == 2) begin
        interval_index.push_back(index);
        interval_extra.push_back(extra);
      end else if (token == "L" && $fscanf(fd, "%d", late_expected) == 1) begin
      end else begin
        fail($sformatf("timing.txt: unreadable line '%s'", token));
        break;
      end
    end
    $fclose(fd);
    if (late_expected < 0)
      fail("timing.txt: no L line");
  endtask

  // CONFIGURATION PORT
  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge cfg_clk);
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= wdata;
    cfg_req <= 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (!cfg_ack && waited <= 4 * ACK_CYCLES);
    if (!cfg_ack)
      fail($sformatf("no cfg_ack for address %h", address));
    rdata = cfg_rdata;
    cfg_req <= 1'b0;
    waited = 0;
    while (cfg_ack && waited <= 4 * ACK_CYCLES) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (cfg_ack)
      fail($sformatf("cfg_ack stays high after the request for %h", address));
  endtask

  task automatic cfg_write_reg(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic cfg_read_reg(logic [15:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, '0, data);
  endtask

  // STREAMS
  // The scheduler offers each descriptor and the encoder each beat from the first cycle that ready
  // allows, each stream in the order of stim.txt.
  int     desc_accepted = 0;
  int     uci_accepted = 0;
  longint desc_accept_cycle[$];
  longint uci_accept_cycle[$];
  bit     streams_on = 1'b0;

  always @(posedge clk) begin
    if (streams_on && desc_valid && desc_ready) begin
      desc_accept_cycle.push_back(cycle);
      desc_accepted <= desc_accepted + 1;
    end
    if (streams_on && uci_valid && uci_ready) begin
      uci_accept_cycle.push_back(cycle);
      uci_accepted <= uci_accepted + 1;
    end
  end

  always @(negedge clk) begin
    desc_valid <= streams_on && desc_accepted < desc_list.size();
    if (desc_accepted < desc_list.size())
      desc_data <= desc_list[desc_accepted];
    uci_valid <= streams_on && uci_accepted < uci_list.size();
    if (uci_accepted < uci_list.size())
      uci_data <= uci_list[uci_accepted];
  end

  // STROBES
  // The first symbol is strobed once its first port-symbol has its leads, with REFUSED_BEATS set
  // (L + B + 6 after the descriptors, LEAD_DFT after the last beat, LEAD_DESC after the last
  // descriptor). Every later strobe is counted ahead: it waits for the descriptors and beats of
  // its first port-symbol and until fewer than two earlier strobes can still be waiting.
  int     strobes_sent = 0;
  int     symbols_started = 0;
  longint strobe_cycle[$];

  task automatic strobe_driver();
    longint ready_at;
    for (int s = 0; s < sym_first_ps_desc.size() && !finished; s++) begin
      while (!finished && (desc_accepted <= sym_first_ps_desc[s] || uci_accepted < sym_first_ps_uci[s]
                           || strobes_sent - symbols_started >= 2))
        @(negedge clk);
      if (s == 0) begin
        ready_at = desc_accept_cycle[sym_first_ps_desc[0]] + LEAD_DFT + sym_first_ps_beats[0] + DECODE_LEAD;
        if (desc_accept_cycle[sym_first_ps_desc[0]] + LEAD_DESC > ready_at)
          ready_at = desc_accept_cycle[sym_first_ps_desc[0]] + LEAD_DESC;
        if (sym_first_ps_uci[0] > 0 && uci_accept_cycle[sym_first_ps_uci[0] - 1] + LEAD_DFT > ready_at)
          ready_at = uci_accept_cycle[sym_first_ps_uci[0] - 1] + LEAD_DFT;
        while (!finished && cycle < ready_at)
          @(negedge clk);
      end
      sym_strobe <= 1'b1;
      @(negedge clk);
      sym_strobe <= 1'b0;
      strobe_cycle.push_back(cycle);
      strobes_sent++;
    end
  endtask

  // IFFT PORT
  // ifft_ready stays high. Every beat is checked against the model, and the cycle of each last
  // beat is kept for the intervals.
  int     beats_seen = 0;
  int     port_symbols_seen = 0;
  int     mismatches = 0;
  longint last_beat_cycle[$];
  longint last_progress = 0;
  bit     port_symbol_open = 1'b0;

  always @(posedge clk) begin
    if (streams_on && ifft_valid === 1'b1 && ifft_ready) begin
      last_progress = cycle;
      if (beats_seen >= expect_data.size()) begin
        fail("IFFT beat after the last expected one");
      end else begin
        if (ifft_data !== expect_data[beats_seen] || ifft_port !== expect_port[beats_seen] ||
            ifft_symbol !== expect_symbol[beats_seen] || ifft_last !== expect_last[beats_seen]) begin
          mismatches++;
          if (mismatches <= 10)
            fail($sformatf("beat %0d: port %0d symbol %h last %0d data %h, expected port %0d symbol %h last %0d data %h",
                           beats_seen, ifft_port, ifft_symbol, ifft_last, ifft_data, expect_port[beats_seen],
                           expect_symbol[beats_seen], expect_last[beats_seen], expect_data[beats_seen]));
        end
        if (!port_symbol_open && (port_symbols_seen == 0 || expect_symbol[beats_seen] != expect_symbol[beats_seen - 1])) begin
          if (symbols_started >= strobes_sent)
            fail($sformatf("port-symbol %0d leaves before the strobe of its symbol", port_symbols_seen));
          symbols_started++;
        end
        port_symbol_open = !expect_last[beats_seen];
        if (expect_last[beats_seen]) begin
          last_beat_cycle.push_back(cycle);
          port_symbols_seen++;
        end
        beats_seen++;
      end
    end
  end

  // CHECKS AT THE END
  task automatic check_intervals();
    longint interval;
    longint expected;
    foreach (interval_index[i]) begin
      if (interval_index[i] < 1 || interval_index[i] >= last_beat_cycle.size()) begin
        fail($sformatf("timing.txt names port-symbol %0d, which did not end", interval_index[i]));
        continue;
      end
      interval = last_beat_cycle[interval_index[i]] - last_beat_cycle[interval_index[i] - 1];
      expected = INTERVAL + interval_extra[i];
      $display("lookahead: port-symbol %0d ends %0d cycles after the one before it, the look-ahead limit gives %0d",
               interval_index[i], interval, expected);
      if (interval != expected)
        fail($sformatf("port-symbol %0d ends %0d cycles after the one before it, the look-ahead limit gives %0d",
                       interval_index[i], interval, expected));
    end
  endtask

  task automatic check_registers();
    logic [31:0] data;
    cfg_read_reg(ADDR_STATUS, data);
    if ((data & STATUS_FIXED) !== expect_status)
      fail($sformatf("STATUS reads %h, the model gives %h in bits %h", data, expect_status, STATUS_FIXED));
    if (((data & STATUS_LATE) != 0) != (late_expected > 0))
      fail($sformatf("STATUS reads %h, LATE should be %0d", data, late_expected > 0));
    if ((data & STATUS_STROBE) != 0)
      fail($sformatf("STATUS reads %h with STROBE set", data));
    cfg_read_reg(ADDR_LATE_COUNT, data);
    $display("lookahead: LATE_COUNT %0d, the look-ahead limit gives %0d", data, late_expected);
    if (data != 32'(late_expected))
      fail($sformatf("LATE_COUNT reads %0d, the look-ahead limit gives %0d", data, late_expected));
    cfg_read_reg(ADDR_SYMBOLS, data);
    if (data != 32'(port_symbols_seen))
      fail($sformatf("SYMBOLS reads %0d after %0d port-symbols", data, port_symbols_seen));
  endtask

  // RUN
  initial begin
    logic [31:0] data;
    if (!$value$plusargs("case=%s", case_dir))
      fail("no +case=DIR");
    read_setup();
    read_stim();
    read_expect();
    read_timing();
    if (error_count == 0)
      $display("case %s: %0d setup writes, %0d descriptors, %0d UCI beats, %0d symbols, %0d beats",
               case_dir, setup_addr.size(), desc_list.size(), uci_list.size(), sym_first_ps_desc.size(),
               expect_data.size());

    // Both resets, then the setup
    repeat (RESET_CYCLES + 8) @(negedge clk);
    fork
      begin
        @(negedge clk);
        rst_n <= 1'b1;
      end
      begin
        @(negedge cfg_clk);
        cfg_rst_n <= 1'b1;
      end
    join
    repeat (READY_RISE_CYCLES + 2) @(negedge clk);
    repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
    cfg_read_reg(ADDR_PARAMS, data);
    if (data !== PARAMS_FOUR_LANES)
      fail($sformatf("PARAMS reads %h: the look-ahead limit of this bench is that of four lanes", data));
    for (int i = 0; i < setup_addr.size(); i++)
      cfg_write_reg(setup_addr[i], setup_data[i]);

    if (error_count == 0) begin
      @(negedge clk);
      ifft_ready <= 1'b1;
      streams_on = 1'b1;
      last_progress = cycle;
      fork
        strobe_driver();
      join_none
      while (beats_seen < expect_data.size() && cycle - last_progress < 4 * LEAD_DFT)
        @(negedge clk);
      if (beats_seen < expect_data.size())
        fail($sformatf("watchdog: %0d of %0d beats after %0d cycles without a beat", beats_seen,
                       expect_data.size(), 4 * LEAD_DFT));
      repeat (64) @(negedge clk);
      finished = 1'b1;
      check_intervals();
      check_registers();
    end

    $display("run lookahead ends after %0d clk cycles", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("lookahead: %0d errors, %0d beat mismatches", error_count, mismatches);
      $display("BENCH FAIL");
      $error("lookahead failed");
    end
    $finish;
  end

endmodule
