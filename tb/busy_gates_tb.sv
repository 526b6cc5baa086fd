`timescale 1ns/1ps

module busy_gates_tb;

  // SPECIFICATION FIGURES
  localparam int WORDS = 819;
  localparam longint LEAD_DESC = 320;
  localparam longint LEAD_DFT = 1024;
  localparam longint READOUT_DEPTH = 4;         // D
  localparam longint HEAD_LEAD = 17;            // H at four lanes
  localparam int RESET_CYCLES = 32;
  localparam int ACK_CYCLES = 8;
  localparam logic [31:0] STATUS_FIXED = 32'h0000003B;

  // Root gate timing of the design plan (section Clock gating), in edges
  localparam longint GATE_OPEN_EDGES = 2;       // from the edge that samples the strobe
  localparam longint GATE_CLOSE_EDGES = 8;      // after the edge that takes the last beat before a wait
  localparam longint STROBE_MARGIN = 64;        // cycles of closed gates checked ahead of each strobe

  // REGISTER ADDRESSES
  localparam logic [15:0] ADDR_PARAMS = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  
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
  string  case_dir = "tests/cases/busy_gates";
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
  longint beat_taken = -1;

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
    beat_taken = cycle + 1;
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

  // ROOT GATES
  // A probe bound into the ICG cell of each root gate counts the edges that it passes. Runs of
  // passed edges are taken between edges.
  localparam int ROOT_GATES = 6;
  localparam int GATE_BANK = 5;

  string  GATE_NAMES [ROOT_GATES] = '{"gate_map", "gate_seq", "gate_mod", "gate_dft", "gate_lane", "gate_bank"};
  int     gate_probes [ROOT_GATES];
  longint gate_edges [ROOT_GATES];
  longint gate_edges_seen [ROOT_GATES];
  longint gate_open_since [ROOT_GATES];
  int     gate_run_gate[$];
  longint gate_run_first[$];
  longint gate_run_last[$];

  initial
    for (int g = 0; g < ROOT_GATES; g++)
      gate_open_since[g] = -1;

  always @(negedge clk) begin
    for (int g = 0; g < ROOT_GATES; g++) begin
      if (gate_edges[g] > gate_edges_seen[g] + 1)
        fail($sformatf("%s passed %0d edges in the clk cycle of edge %0d", GATE_NAMES[g],
                       gate_edges[g] - gate_edges_seen[g], cycle));
      if (gate_edges[g] != gate_edges_seen[g]) begin
        if (gate_open_since[g] < 0)
          gate_open_since[g] = cycle;
      end
      else if (gate_open_since[g] >= 0) begin
        gate_run_gate.push_back(g);
        gate_run_first.push_back(gate_open_since[g]);
        gate_run_last.push_back(cycle - 1);
        gate_open_since[g] = -1;
      end
      gate_edges_seen[g] = gate_edges[g];
    end
  end

  // Edges from first to last that gate g passed, as runs, in the order they started
  function automatic void passed_runs(int g, longint first, longint last, output longint run_first[$], output longint run_last[$]);
    run_first.delete();
    run_last.delete();
    foreach (gate_run_gate[r])
      if (gate_run_gate[r] == g && gate_run_last[r] >= first && gate_run_first[r] <= last) begin
        run_first.push_back(gate_run_first[r] < first ? first : gate_run_first[r]);
        run_last.push_back(gate_run_last[r] > last ? last : gate_run_last[r]);
      end
    if (gate_open_since[g] >= 0 && gate_open_since[g] <= last) begin
      run_first.push_back(gate_open_since[g] < first ? first : gate_open_since[g]);
      run_last.push_back(cycle < last ? cycle : last);
    end
  endfunction

  function automatic longint passed_count(int g, longint first, longint last);
    longint run_first[$];
    longint run_last[$];
    longint count;
    passed_runs(g, first, last, run_first, run_last);
    count = 0;
    foreach (run_first[r])
      count += run_last[r] - run_first[r] + 1;
    return count;
  endfunction

  task automatic report_gates(longint first, longint last, string what);
    longint run_first[$];
    longint run_last[$];
    string text;
    for (int g = 0; g < ROOT_GATES; g++) begin
      passed_runs(g, first, last, run_first, run_last);
      text = run_first.size() == 0 ? " none" : "";
      foreach (run_first[r])
        text = {text, $sformatf(" %0d-%0d", run_first[r] - first, run_last[r] - first)};
      $display("%s: %s passed edges%s (counted from edge %0d)", what, GATE_NAMES[g], text, first);
    end
  endtask

  task automatic require_closed(longint first, longint last, string what);
    int open_gates;
    open_gates = 0;
    for (int g = 0; g < ROOT_GATES; g++)
      if (passed_count(g, first, last) != 0) begin
        fail($sformatf("%s passed %0d edges in the %s (edges %0d to %0d)", GATE_NAMES[g],
                       passed_count(g, first, last), what, first, last));
        open_gates++;
      end
    if (open_gates == 0)
      $display("root gates: all closed in the %s, edges %0d to %0d", what, first, last);
  endtask

  task automatic require_open(int g, longint first, longint last, string what);
    if (passed_count(g, first, last) != last - first + 1)
      fail($sformatf("%s passed %0d of the %0d edges of %s (edges %0d to %0d)", GATE_NAMES[g],
                     passed_count(g, first, last), last - first + 1, what, first, last));
  endtask

  // The sweep gates pass every edge from GATE_OPEN_EDGES after the strobe through the write edge
  // of the sweep's last word, and the bank gate on through the edge that takes the last beat.
  task automatic require_sweep_gates(int p, longint strobe_edge, string what);
    longint last_write;
    last_write = strobe_edge + 1 + HEAD_LEAD + longint'(WORDS - 1);
    for (int g = 1; g < GATE_BANK; g++)
      require_open(g, strobe_edge + GATE_OPEN_EDGES, last_write, what);
    require_open(GATE_BANK, strobe_edge + GATE_OPEN_EDGES, offer_last[p] + 1, what);
  endtask

  // PORT-SYMBOLS
  // The case has three single-port symbols: K is strobed as soon as it is ready, Q waits for its
  // strobe, and the descriptors of X are taken while K and Q hold both job sets.
  localparam int PS_K = 0;
  localparam int PS_Q = 1;
  localparam int PS_X = 2;

  longint strobe_edges [3];

  task automatic strobe_at(int p, longint edge_number);
    wait_cycle(edge_number - 1);
    sym_strobe <= 1'b1;
    @(negedge clk);
    sym_strobe <= 1'b0;
    strobe_edges[p] = edge_number;
  endtask

  // A port-symbol released by its strobe on an idle block offers word 0 on the schedule.
  task automatic require_schedule(int p);
    longint expected_offer;
    expected_offer = strobe_edges[p] + 1 + HEAD_LEAD + longint'((WORDS - first_word(p)) % WORDS) + READOUT_DEPTH;
    if (offer_first[p] != expected_offer)
      fail($sformatf("port-symbol %0d offered word 0 in cycle %0d, expected %0d", p, offer_first[p], expected_offer));
  endtask

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("busy_gates_tb: %0d errors", error_count);
      $display("BENCH FAIL");
      $error("busy_gates_tb failed");
    end
    $finish(0);
  endtask

  // MAIN
  initial begin
    logic [31:0] value;
    longint k_desc_taken;
    longint input_taken;
    longint freed_edge;
    longint old_from;
    longint closed_from;
    longint old_open;
    void'($value$plusargs("case=%s", case_dir));
    read_case();
    if (ps_desc.size() != 3 || exp_data.size() != 3 * WORDS || ps_beats[PS_X].size() == 0)
      fail($sformatf("%s: %0d port-symbols and %0d beats, expected 3 and %0d, with beats for the third",
                     case_dir, ps_desc.size(), exp_data.size(), 3 * WORDS));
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
    for (int g = 0; g < ROOT_GATES; g++)
      if (gate_probes[g] != 1)
        fail($sformatf("%0d gate probes found on %s, expected 1", gate_probes[g], GATE_NAMES[g]));
    read_reg(ADDR_PARAMS, value);
    if (value[3:0] != 4'd4) begin
      fail($sformatf("PARAMS reads %h: the timing checked here is that of four lanes", value));
      finish_run();
    end
    foreach (setup_addr[i])
      write_reg(setup_addr[i], setup_data[i]);
    @(negedge clk);

    // Every input goes at once. K and Q take the two job sets, and X waits for one.
    foreach (ps_desc[PS_K][i])
      offer_descriptor(ps_desc[PS_K][i]);
    k_desc_taken = desc_taken;
    foreach (ps_desc[PS_Q][i])
      offer_descriptor(ps_desc[PS_Q][i]);
    foreach (ps_desc[PS_X][i])
      offer_descriptor(ps_desc[PS_X][i]);
    foreach (ps_beats[PS_X][i])
      offer_beat(ps_beats[PS_X][i]);
    input_taken = beat_taken > desc_taken ? beat_taken : desc_taken;
    $display("inputs: last descriptor of K at edge %0d, last input at edge %0d", k_desc_taken, input_taken);

    // K's set is freed at the edge after the write edge of its last word, and X is prepared from there.
    strobe_at(PS_K, k_desc_taken + LEAD_DESC);
    freed_edge = strobe_edges[PS_K] + 1 + HEAD_LEAD + longint'(WORDS - 1) + 1;
    while (beats_seen < WORDS)
      @(negedge clk);
    require_schedule(PS_K);
    require_sweep_gates(PS_K, strobe_edges[PS_K], "the sweep of K");

    // Q waits for its strobe. The gates may pass edges for X until LEAD_DFT after the freeing edge,
    // later than LEAD_DFT after X's inputs were taken.
    old_from = input_taken + LEAD_DFT;
    if (offer_last[PS_K] + 1 + GATE_CLOSE_EDGES > old_from)
      old_from = offer_last[PS_K] + 1 + GATE_CLOSE_EDGES;
    closed_from = freed_edge + LEAD_DFT;
    strobe_at(PS_Q, closed_from + STROBE_MARGIN);
    report_gates(freed_edge, closed_from - 1, "X prepared while Q waits");
    old_open = 0;
    for (int g = 0; g < ROOT_GATES; g++)
      old_open += passed_count(g, old_from, closed_from - 1);
    $display("root gates: %0d edges passed from edge %0d, LEAD_DFT after the last input, to edge %0d",
             old_open, old_from, closed_from - 1);
    if (old_open == 0)
      fail("no root gate passed an edge later than LEAD_DFT after the last input, so the case no longer prepares X while Q waits");
    require_closed(closed_from, strobe_edges[PS_Q] + GATE_OPEN_EDGES - 1, "wait of Q");

    // Q, then X after a wait of its own
    while (beats_seen < 2 * WORDS)
      @(negedge clk);
    require_schedule(PS_Q);
    require_sweep_gates(PS_Q, strobe_edges[PS_Q], "the sweep of Q");
    closed_from = offer_last[PS_Q] + 1 + GATE_CLOSE_EDGES;
    strobe_at(PS_X, closed_from + STROBE_MARGIN);
    require_closed(closed_from, strobe_edges[PS_X] + GATE_OPEN_EDGES - 1, "wait of X");
    while (beats_seen < 3 * WORDS)
      @(negedge clk);
    require_schedule(PS_X);
    require_sweep_gates(PS_X, strobe_edges[PS_X], "the sweep of X");

    repeat (40)
      @(negedge clk);
    if (beats_seen != exp_data.size())
      fail($sformatf("%0d beats, expected %0d", beats_seen, exp_data.size()));
    read_reg(ADDR_STATUS, value);
    if ((value & STATUS_FIXED) != (exp_status & STATUS_FIXED))
      fail($sformatf("STATUS reads %h, expected %h in the bits fixed by the traffic", value, exp_status));
    finish_run();
  end

endmodule
