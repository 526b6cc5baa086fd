`timescale 1ns/1ps

module late_start_tb;

  // SPECIFICATION FIGURES
  localparam int WORDS = 819;
  localparam int LANES = 4;
  localparam longint LEAD_DESC = 320;
  localparam longint READOUT_DEPTH = 4;         // D
  localparam longint HEAD_LEAD = 17;            // H at four lanes
  localparam longint HANDOVER_LEAD = 27;        // last beat ahead of the last write for a start on time
  localparam longint LATE_SLIP = 3;             // start slip from which LATE is set at four lanes
  localparam int RESET_CYCLES = 32;
  localparam int ACK_CYCLES = 8;
  localparam logic [31:0] STATUS_FIXED = 32'h0000003B;

  // First word of a port-symbol that waits for one format 2 beat, taken at edge a, behind a sweep
  // whose readout issues word 818 in cycle r (interface specification, Symbol strobe). Entry n gives
  // the issue cycle, counted from a, for r = a + n. From r = a + DRAIN_ROWS on the handover rule holds
  // and the sweep starts at word 0. Before that it starts at w0.
  localparam longint BEAT_TO_ISSUE = 11;
  localparam longint DRAIN_ROWS = 11;
  localparam longint DRAIN_ISSUE [DRAIN_ROWS] = '{11, 11, 12, 15, 13, 14, 14, 14, 15, 16, 17};

  // LEADS
  // One for each symbol of the case, in its order: the edge that takes the second port-symbol's
  // beat, counted back from the write edge of the first one's last word. The case's first
  // port-symbols start at word 0 for the first 18 symbols, 816 for the next 7 and 813 for the last
  // 4, so that the readout drains 0, 3 and 6 cycles after that write edge.
  localparam int SYMBOLS = 29;
  localparam longint LEADS [SYMBOLS] = '{27, 26, 13, 12, 11, 10, 9, 8, 7, 6, 5, 4, 3, 2, 1, 0, -1, -4,
                                         9, 8, 7, 3, 1, 0, -1,
                                         5, 4, -4, -5};

  // REGISTER ADDRESSES
  localparam logic [15:0] ADDR_PARAMS = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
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
    .ifft_ready  (1'b1),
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
    .scan_en     (1'b0),
    .scan_in     (17'b0),
    .scan_out    (scan_out)
  );

  real    period_ns = 0.74;
  string  case_dir = "tests/cases/late_start";
  int     error_count = 0;
  longint cycle = 0;                            // rising clk edges so far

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
    #0.313;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // WATCHDOG
  initial begin
    #400000;
    fail("watchdog");
    finish_run();
  end

  // CASE
  logic [15:0]  setup_addr[$];
  logic [31:0]  setup_data[$];
  logic [127:0] ps_desc[$][$];                  // descriptors of each port-symbol
  logic [63:0]  ps_beats[$][$];                 // UCI beats of each port-symbol
  logic [127:0] exp_data[$];
  logic [1:0]   exp_port[$];
  logic [3:0]   exp_symbol[$];
  logic         exp_last[$];
  logic [31:0]  exp_status = '0;

  task automatic read_case();
    int fd;
    int code;
    string token;
    logic [127:0] value;
    logic [15:0] address;
    logic [31:0] data;
    logic [127:0] descs[$];
    logic [63:0] beats[$];
    int port;
    int symbol;
    int last;

    fd = $fopen({case_dir, "/setup.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/setup.txt", case_dir));
      return;
    end
    while ($fscanf(fd, "%s %h %h", token, address, data) == 3) begin
      setup_addr.push_back(address);
      setup_data.push_back(data);
    end
    $fclose(fd);

    // A port-symbol's beats follow its descriptors, and its last_job descriptor closes it.
    fd = $fopen({case_dir, "/stim.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/stim.txt", case_dir));
      return;
    end
    while ($fscanf(fd, "%s", token) == 1) begin
      if (token == "D" || token == "U") begin
        code = $fscanf(fd, "%h", value);
        if (code != 1) begin
          fail($sformatf("%s/stim.txt: unreadable %s line", case_dir, token));
          break;
        end
      end
      if (token == "U") begin
        if (ps_desc.size() == 0) begin
          fail($sformatf("%s/stim.txt: a beat before any descriptor", case_dir));
          break;
        end
        ps_beats[ps_desc.size() - 1].push_back(value[63:0]);
      end
      else if (token == "D") begin
        descs.push_back(value);
        if (value[10]) begin
          ps_desc.push_back(descs);
          ps_beats.push_back(beats);
          descs.delete();
        end
      end
      else if (token == "E")
        break;
      else if (token != "S") begin
        fail($sformatf("%s/stim.txt: line '%s' is not used by this bench", case_dir, token));
        break;
      end
    end
    $fclose(fd);

    fd = $fopen({case_dir, "/expect.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/expect.txt", case_dir));
      return;
    end
    while ($fscanf(fd, "%s", token) == 1) begin
      if (token == "X") begin
        code = $fscanf(fd, "%s %h", token, data);
        exp_status = data;
        continue;
      end
      code = $sscanf(token, "%d", port);
      code += $fscanf(fd, "%h %d %h", symbol, last, value);
      if (code != 4) begin
        fail($sformatf("%s/expect.txt: unreadable beat line", case_dir));
        break;
      end
      exp_port.push_back(2'(port));
      exp_symbol.push_back(4'(symbol));
      exp_last.push_back(last != 0);
      exp_data.push_back(value);
    end
    $fclose(fd);
  endtask

  // Word of the lowest owned element, from the start PRBs after hopping (design plan, Descriptor format)
  function automatic int first_word(int p);
    int word;
    int start;
    word = WORDS;
    foreach (ps_desc[p][i]) begin
      logic [127:0] d;
      d = ps_desc[p][i];
      start = (d[30] && d[9:6] >= d[43:40]) ? int'(d[39:31]) : int'(d[20:12]);
      if (d[3:0] <= 4'd7 && 3 * start < word)
        word = 3 * start;
    end
    return word == WORDS ? 0 : word;
  endfunction

  // CONFIGURATION PORT
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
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
    rdata = cfg_rdata;
    if (!cfg_ack)
      fail($sformatf("no acknowledge for address %h", address));
    cfg_req <= 1'b0;
    while (cfg_ack)
      @(negedge cfg_clk);
  endtask

  task automatic write_reg(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  // STREAMS
  // Each task is entered and left at a falling clk edge, and an offered item is taken at the next
  // rising edge where ready was high.
  longint desc_taken = -1;

  task automatic offer_descriptor(logic [127:0] data);
    desc_valid <= 1'b1;
    desc_data <= data;
    while (!desc_ready)
      @(negedge clk);
    desc_taken = cycle + 1;
    @(negedge clk);
    desc_valid <= 1'b0;
  endtask

  task automatic offer_beat(logic [63:0] data);
    uci_valid <= 1'b1;
    uci_data <= data;
    while (!uci_ready)
      @(negedge clk);
    @(negedge clk);
    uci_valid <= 1'b0;
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  // IFFT MONITOR
  // ifft_ready is held high, so every cycle with ifft_valid offers a new beat.
  int     beats_seen = 0;
  longint offer_first[$];                       // cycle in which word 0 of each port-symbol is offered
  longint offer_last[$];                        // and word 818

  always @(negedge clk) begin
    if (rst_n && ifft_valid) begin
      int e;
      int word;
      e = beats_seen;
      word = e % WORDS;
      if (e >= exp_data.size())
        fail($sformatf("beat %0d is beyond the %0d beats of the case", e, exp_data.size()));
      else if (ifft_data !== exp_data[e] || ifft_port !== exp_port[e] || ifft_symbol !== exp_symbol[e]
               || ifft_last !== exp_last[e])
        fail($sformatf("beat %0d (word %0d of port-symbol %0d): port %0d symbol %0d last %0d data %h, expected port %0d symbol %0d last %0d data %h",
                       e, word, e / WORDS, ifft_port, ifft_symbol, ifft_last, ifft_data,
                       exp_port[e], exp_symbol[e], exp_last[e], exp_data[e]));
      if (word == 0)
        offer_first.push_back(cycle);
      if (word == WORDS - 1)
        offer_last.push_back(cycle);
      beats_seen++;
    end
  end

  // START RULE
  longint expected_issue;
  int     expected_word;

  function automatic void first_issue(longint a, longint drain, longint last_write, int w0);
    if (drain - a >= DRAIN_ROWS) begin
      expected_issue = a + BEAT_TO_ISSUE;
      if (expected_issue < last_write - HEAD_LEAD + 1)
        expected_issue = last_write - HEAD_LEAD + 1;
      expected_word = 0;
    end
    else begin
      expected_issue = a + DRAIN_ISSUE[drain - a < 0 ? 0 : int'(drain - a)];
      expected_word = w0;
    end
  endfunction

  // SYMBOLS
  int late_expected = 0;

  task automatic run_symbol(int k);
    int a_ps;
    int b_ps;
    longint strobe_edge;
    longint last_write;
    longint beat_edge;
    longint drain;
    longint start;
    longint expected_offer;
    longint slip;
    int w0_a;
    int w0_b;
    logic [31:0] late_before;
    logic [31:0] late_after;
    a_ps = 2 * k;
    b_ps = 2 * k + 1;

    // The block is idle, with the readout of the symbol before drained
    while (beats_seen < a_ps * WORDS)
      @(negedge clk);
    repeat (40)
      @(negedge clk);
    read_reg(ADDR_LATE_COUNT, late_before);
    @(negedge clk);

    foreach (ps_desc[a_ps][i])
      offer_descriptor(ps_desc[a_ps][i]);
    foreach (ps_desc[b_ps][i])
      offer_descriptor(ps_desc[b_ps][i]);
    for (int i = 0; i + 1 < ps_beats[b_ps].size(); i++)
      offer_beat(ps_beats[b_ps][i]);

    // Strobe LEAD_DESC after the last descriptor, so that A starts on the schedule
    strobe_edge = desc_taken + LEAD_DESC;
    wait_cycle(strobe_edge - 1);
    sym_strobe <= 1'b1;
    @(negedge clk);
    sym_strobe <= 1'b0;
    last_write = strobe_edge + 1 + HEAD_LEAD + longint'(WORDS - 1);

    // The held beat, taken at exactly its lead
    beat_edge = last_write - LEADS[k];
    wait_cycle(beat_edge - 1);
    if (!uci_ready)
      fail($sformatf("symbol %0d: uci_ready is low at edge %0d, so the beat cannot be taken at lead %0d",
                     k, beat_edge, LEADS[k]));
    uci_valid <= 1'b1;
    uci_data <= ps_beats[b_ps][ps_beats[b_ps].size() - 1];
    @(negedge clk);
    uci_valid <= 1'b0;

    while (beats_seen < (b_ps + 1) * WORDS)
      @(negedge clk);

    // A is released by its strobe on an idle block, so its first write is at strobe_edge + 1 + H
    w0_a = first_word(a_ps);
    w0_b = first_word(b_ps);
    expected_offer = strobe_edge + 1 + HEAD_LEAD + longint'((WORDS - w0_a) % WORDS) + READOUT_DEPTH;
    if (offer_first[a_ps] != expected_offer)
      fail($sformatf("symbol %0d: word 0 of the first port-symbol offered in cycle %0d, expected %0d",
                     k, offer_first[a_ps], expected_offer));

    // B from the rule, with the readout taking B's word 0 no earlier than after A's word 818
    drain = offer_last[a_ps] - READOUT_DEPTH;
    first_issue(beat_edge, drain, last_write, w0_b);
    start = expected_issue + HEAD_LEAD;
    expected_offer = start + longint'((WORDS - expected_word) % WORDS) + READOUT_DEPTH;
    if (expected_offer < offer_last[a_ps] + 1)
      expected_offer = offer_last[a_ps] + 1;
    $display("symbol %0d: lead %0d, readout's word 818 in cycle a%s%0d, first word %0d expected in cycle a+%0d, word 0 offered in cycle %0d, expected %0d",
             k, LEADS[k], drain >= beat_edge ? "+" : "-", drain >= beat_edge ? drain - beat_edge : beat_edge - drain,
             expected_word, expected_issue - beat_edge, offer_first[b_ps], expected_offer);
    if (offer_first[b_ps] != expected_offer)
      fail($sformatf("symbol %0d: word 0 of the second port-symbol offered in cycle %0d, expected %0d (lead %0d)",
                     k, offer_first[b_ps], expected_offer, LEADS[k]));

    // LATE is set from a slip of LATE_SLIP cycles by the handover rule
    slip = LEADS[k] >= HANDOVER_LEAD ? 0 : HANDOVER_LEAD - LEADS[k];
    read_reg(ADDR_LATE_COUNT, late_after);
    if (late_after - late_before != (slip >= LATE_SLIP ? 1 : 0))
      fail($sformatf("symbol %0d: LATE_COUNT rose by %0d at lead %0d, expected %0d",
                     k, late_after - late_before, LEADS[k], slip >= LATE_SLIP ? 1 : 0));
    if (slip >= LATE_SLIP)
      late_expected++;
  endtask

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("late_start_tb: %0d errors", error_count);
      $display("BENCH FAIL");
      $error("late_start_tb failed");
    end
    $finish(0);
  endtask

  // MAIN
  initial begin
    logic [31:0] value;
    void'($value$plusargs("case=%s", case_dir));
    read_case();
    if (ps_desc.size() != 2 * SYMBOLS || exp_data.size() != 2 * SYMBOLS * WORDS)
      fail($sformatf("%s: %0d port-symbols and %0d beats, expected %0d and %0d", case_dir, ps_desc.size(),
                     exp_data.size(), 2 * SYMBOLS, 2 * SYMBOLS * WORDS));
    for (int p = 0; p < ps_desc.size(); p++)
      if ((p % 2 == 0) == (ps_beats[p].size() != 0) || ps_desc[p][ps_desc[p].size() - 1][11] != 1'(p % 2))
        fail($sformatf("%s: port-symbol %0d is not the %s of a pair", case_dir, p, p % 2 == 1 ? "second" : "first"));
    if (error_count != 0)
      finish_run();

    // Reset and setup
    repeat (RESET_CYCLES + 8)
      @(negedge clk);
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
    repeat (16)
      @(negedge clk);
    read_reg(ADDR_PARAMS, value);
    if (value[3:0] != 4'(LANES)) begin
      fail($sformatf("PARAMS reads %h: the rule holds at %0d lanes only", value, LANES));
      finish_run();
    end
    foreach (setup_addr[i])
      write_reg(setup_addr[i], setup_data[i]);
    @(negedge clk);

    for (int k = 0; k < SYMBOLS; k++)
      run_symbol(k);

    repeat (40)
      @(negedge clk);
    if (beats_seen != exp_data.size())
      fail($sformatf("%0d beats, expected %0d", beats_seen, exp_data.size()));
    read_reg(ADDR_STATUS, value);
    if ((value & STATUS_FIXED) != (exp_status & STATUS_FIXED))
      fail($sformatf("STATUS reads %h, expected %h in the bits fixed by the traffic", value, exp_status));
    read_reg(ADDR_LATE_COUNT, value);
    $display("LATE_COUNT %0d, %0d symbols late by the handover rule", value, late_expected);
    finish_run();
  end

endmodule
