`timescale 1ns/1ps

module ulrs_tb;

  // SPECIFICATION FIGURES
  localparam int WORDS = 819;
  localparam int LEAD_DESC = 320;
  localparam int LEAD_DFT = 1024;
  localparam int LEAD_FORMAT2 = 16;
  localparam int FIRST_ELEMENT_BOUND = 20;
  localparam int SYMBOL_LATENCY_MARGIN = 21;   // cycles beyond the throughput figure
  localparam int ELEMENTS = 3276;
  localparam int RESET_CYCLES = 32;
  localparam int CFG_RESET_CYCLES = 16;
  localparam int READY_FALL_EDGES = 3;          // edges that sample rst_n low before the ready outputs must be low
  localparam int READY_RISE_CYCLES = 8;
  localparam int ACK_CYCLES = 8;
  localparam int STROBES_HELD = 3;
  localparam logic [31:0] CHIP_ID = 32'h554C5253;
  localparam logic [31:0] PARAMS_FIXED = 32'h00001080;   // PARAMS without its LANES field
  localparam logic [31:0] COVER_RESET = 32'h00007FFF;
  localparam logic [31:0] STATUS_FIXED = 32'h0000003B;
  localparam logic [31:0] STATUS_LATE = 32'h00000004;
  localparam logic [31:0] STATUS_STROBE = 32'h00000040;

  // Readout depth D, from the edge that writes a word into its bank to the edge that starts the
  // first cycle in which its beat is offered. The bench sees bank writes only through it.
  localparam int READOUT_DEPTH = 4;

  // REGISTER ADDRESSES
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_PARAMS = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_SYMBOLS = 16'h000C;
  localparam logic [15:0] ADDR_LATE_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_CONTROL = 16'h0018;
  localparam logic [15:0] ADDR_COVER = 16'h0100;
  localparam logic [15:0] ADDR_GOLD = 16'h0200;
  localparam logic [15:0] ADDR_BSP = 16'h1000;

  localparam logic [15:0] UNMAPPED [12] = '{16'h0014, 16'h0020, 16'h00FC, 16'h0120, 16'h0180, 16'h0280,
                                            16'h0400, 16'h0FFC, 16'h1400, 16'h2000, 16'h8000, 16'hFFFC};

  // Words 120 to 127 of the base-sequence RAM hold no group (groups stop at 29), so the bench
  // may write them at any time.
  localparam int SPARE_BSP_WORD = 120;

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

  // RUN OPTIONS
  string test_name = "";
  string case_dir = "";
  int    seed = 1;
  bit    verbose = 1'b0;
  real   period_ns = 0.74;
  real   cfg_period_ns = 4.0;
  real   cfg_phase_ns = 0.0;

  // RESULTS
  int    error_count = 0;
  int    mismatch_count = 0;
  bit    finished = 1'b0;

  // RANDOM NUMBERS
  // A private generator keeps the run repeatable whatever the simulator does with $urandom.
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  // ERROR REPORTING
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
    void'($value$plusargs("seed=%d", seed));
    // Keep the phase off the grid of the compute clock.
    cfg_phase_ns = 0.113 + real'((seed * 7919) % 3701) / 1000.0;
    #(cfg_phase_ns);
    forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
  end

  longint cycle = 0;                             // rising clk edges so far
  longint cfg_cycle = 0;                         // rising cfg_clk edges so far

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;

  task automatic clk_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) @(negedge cfg_clk);
  endtask

  // CASE DATA
  byte          stim_op[$];
  logic [127:0] stim_value[$];
  logic [15:0]  stim_addr[$];
  int           stim_ordinal[$];                 // D or U ordinal, C index
  int           stim_segment[$];

  logic [15:0]  setup_addr[$];
  logic [31:0]  setup_data[$];

  logic [127:0] desc_list[$];
  logic [63:0]  uci_list[$];

  byte          expect_op[$];
  logic [1:0]   expect_port[$];
  logic [3:0]   expect_symbol[$];
  logic         expect_last[$];
  logic [127:0] expect_data[$];
  logic [31:0]  expect_status[$];
  int           expect_segment[$];
  int           expect_beat_index[$];            // beat ordinal of a P line

  // Port-symbols of the stimulus, closed by last_job
  int  ps_first_desc[$];
  int  ps_last_desc[$];
  int  ps_port[$];
  int  ps_symbol_field[$];
  int  ps_symbol[$];                             // stimulus symbol it belongs to
  int  ps_uci_need[$];                           // UCI ordinal count that must be in for it
  int  ps_uci_lead[$];
  int  ps_first_word[$];
  int  ps_expected[$];                           // matched expected port-symbol, or -1

  // Symbols of the stimulus, closed by last_job with last_port
  int  sym_first_desc[$];
  int  sym_last_desc[$];
  int  sym_first_ps[$];
  int  sym_ps_count[$];
  int  sym_segment[$];
  int  sym_status_line[$];                       // X line checked after the symbol, or -1
  int  sym_beats_expected[$];
  int  sym_beats_received[$];
  longint sym_strobe_cycle[$];
  bit  sym_started[$];

  // Expected port-symbols, closed by a beat with the last flag
  int  eps_first_beat[$];
  int  eps_beats[$];
  int  eps_segment[$];
  int  eps_ps[$];
  longint eps_first_offer[$];
  longint eps_last_beat[$];
  realtime eps_last_time[$];

  // Segments split by R in the stimulus and by B in the expected beats
  int  segment_count = 0;
  int  seg_first_stim[$];
  int  seg_end_stim[$];
  int  seg_first_desc[$];
  int  seg_end_desc[$];
  int  seg_first_uci[$];
  int  seg_end_uci[$];
  int  seg_first_sym[$];
  int  seg_end_sym[$];
  int  seg_first_expect[$];
  int  seg_end_expect[$];
  int  seg_first_eps[$];
  int  seg_end_eps[$];
  int  seg_status_lines[$];

  int  beat_total = 0;

  // DESCRIPTOR FIELDS
  function automatic int field_kind(logic [127:0] d);       return int'(d[3:0]); endfunction
  function automatic int field_port(logic [127:0] d);       return int'(d[5:4]); endfunction
  function automatic int field_symbol(logic [127:0] d);     return int'(d[9:6]); endfunction
  function automatic bit field_last_job(logic [127:0] d);   return d[10]; endfunction
  function automatic bit field_last_port(logic [127:0] d);  return d[11]; endfunction

  function automatic int start_prb(logic [127:0] d);
    if (d[30] && d[9:6] >= d[43:40])
      return int'(d[39:31]);
    return int'(d[20:12]);
  endfunction

  // UCI beats that a job takes if it passes decode
  function automatic int uci_beats(logic [127:0] d);
    int nprb;
    int bits;
    nprb = int'(d[29:21]);
    case (field_kind(d))
      5: bits = 16 * nprb;
      6: bits = d[113] ? 12 * nprb : 24 * nprb;
      7: bits = d[113] ? (d[116] ? 3 : 6) : (d[116] ? 6 : 12);
      default: bits = 0;
    endcase
    return (bits + 63) / 64;
  endfunction

  function automatic int uci_lead(logic [127:0] d);
    case (field_kind(d))
      5: return LEAD_FORMAT2;
      6, 7: return LEAD_DFT;
      default: return 0;
    endcase
  endfunction

  // FILE READING
  task automatic read_setup(string path);
    int fd;
    int code;
    string token;
    string rest;
    logic [15:0] address;
    logic [31:0] data;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(fd)) begin
      token = "";
      code = $fscanf(fd, "%s", token);
      if (code != 1)
        break;
      if (token.len() > 0 && token.getc(0) == "#") begin
        void'($fgets(rest, fd));
        continue;
      end
      if (token != "W") begin
        fail($sformatf("%s: unknown line '%s'", path, token));
        break;
      end
      code = $fscanf(fd, "%h %h", address, data);
      if (code != 2) begin
        fail($sformatf("%s: unreadable W line", path));
        break;
      end
      setup_addr.push_back(address);
      setup_data.push_back(data);
    end
    $fclose(fd);
  endtask

  task automatic read_stim(string path);
    int fd;
    int code;
    string token;
    string rest;
    logic [127:0] value;
    logic [15:0] address;
    logic [31:0] data;
    int segment;
    bit ended;
    segment = 0;
    ended = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(fd) && !ended) begin
      token = "";
      code = $fscanf(fd, "%s", token);
      if (code != 1)
        break;
      if (token.len() > 0 && token.getc(0) == "#") begin
        void'($fgets(rest, fd));
        continue;
      end
      value = '0;
      address = '0;
      case (token)
        "D": begin
          code = $fscanf(fd, "%h", value);
          if (code != 1) begin
            fail($sformatf("%s: unreadable D line", path));
            break;
          end
          stim_ordinal.push_back(desc_list.size());
          desc_list.push_back(value);
        end
        "U": begin
          code = $fscanf(fd, "%h", value);
          if (code != 1) begin
            fail($sformatf("%s: unreadable U line", path));
            break;
          end
          value[127:64] = '0;
          stim_ordinal.push_back(uci_list.size());
          uci_list.push_back(value[63:0]);
        end
        "C": begin
          code = $fscanf(fd, "%h %h", address, data);
          if (code != 2) begin
            fail($sformatf("%s: unreadable C line", path));
            break;
          end
          value = {96'b0, data};
          stim_ordinal.push_back(0);
        end
        "S", "R": stim_ordinal.push_back(0);
        "E": begin
          stim_ordinal.push_back(0);
          ended = 1'b1;
        end
        default: begin
          fail($sformatf("%s: unknown line '%s'", path, token));
          break;
        end
      endcase
      stim_op.push_back(byte'(token.getc(0)));
      stim_value.push_back(value);
      stim_addr.push_back(address);
      stim_segment.push_back(segment);
      if (token == "R")
        segment++;
    end
    $fclose(fd);
    if (!ended)
      fail($sformatf("%s: no E line", path));
  endtask

  task automatic read_expect(string path);
    int fd;
    int code;
    string token;
    string name;
    string rest;
    logic [3:0] symbol;
    logic [3:0] last;
    logic [127:0] data;
    logic [31:0] status;
    int segment;
    int port;
    segment = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(fd)) begin
      token = "";
      code = $fscanf(fd, "%s", token);
      if (code != 1)
        break;
      if (token.len() > 0 && token.getc(0) == "#") begin
        void'($fgets(rest, fd));
        continue;
      end
      symbol = '0;
      last = '0;
      data = '0;
      status = '0;
      port = 0;
      if (token == "X") begin
        name = "";
        code = $fscanf(fd, "%s %h", name, status);
        if (code != 2 || name != "STATUS") begin
          fail($sformatf("%s: unreadable X line", path));
          break;
        end
      end
      else if (token == "B") begin
      end
      else if (token == "0" || token == "1" || token == "2" || token == "3") begin
        port = token.atoi();
        code = $fscanf(fd, "%h %h %h", symbol, last, data);
        if (code != 3 || last > 1) begin
          fail($sformatf("%s: unreadable beat line %0d", path, expect_op.size() + 1));
          break;
        end
      end
      else begin
        fail($sformatf("%s: unknown line '%s'", path, token));
        break;
      end
      expect_op.push_back(byte'(token == "X" ? "X" : token == "B" ? "B" : "P"));
      expect_port.push_back(port[1:0]);
      expect_symbol.push_back(symbol);
      expect_last.push_back(last[0]);
      expect_data.push_back(data);
      expect_status.push_back(status);
      expect_segment.push_back(segment);
      expect_beat_index.push_back(token == "X" || token == "B" ? -1 : beat_total);
      if (token != "X" && token != "B")
        beat_total++;
      if (token == "B")
        segment++;
    end
    $fclose(fd);
  endtask

  // CASE STRUCTURE
  // Groups descriptors into port-symbols and symbols, splits both files into segments at the
  // reset points, and matches every expected port-symbol to a port-symbol of the stimulus.
  task automatic build_structure();
    int open_ps;
    int open_sym;
    int strobed;
    int uci_count;
    int segment;
    int ord;
    int beats_in_ps;
    int first_beat;
    int search;
    int x_in_segment;
    int sym_in_segment;
    int x_seen;
    int desc_seen;
    int uci_seen;
    logic [127:0] d;

    open_ps = -1;
    open_sym = -1;
    segment = -1;
    strobed = 0;
    uci_count = 0;
    desc_seen = 0;
    uci_seen = 0;

    for (int i = 0; i < stim_op.size(); i++) begin
      if (stim_segment[i] != segment) begin
        segment = stim_segment[i];
        seg_first_stim.push_back(i);
        seg_end_stim.push_back(i);
        seg_first_desc.push_back(desc_seen);
        seg_end_desc.push_back(desc_seen);
        seg_first_uci.push_back(uci_seen);
        seg_end_uci.push_back(uci_seen);
        seg_first_sym.push_back(sym_first_desc.size());
        seg_end_sym.push_back(sym_first_desc.size());
        uci_count = 0;
        strobed = sym_first_desc.size();
        if (open_ps >= 0 || open_sym >= 0)
          fail("stim: a port-symbol or symbol is still open at a reset point");
        open_ps = -1;
        open_sym = -1;
      end
      seg_end_stim[segment] = i + 1;
      case (stim_op[i])
        "D": begin
          ord = stim_ordinal[i];
          d = desc_list[ord];
          desc_seen = ord + 1;
          seg_end_desc[segment] = ord + 1;
          if (open_sym < 0) begin
            open_sym = sym_first_desc.size();
            sym_first_desc.push_back(ord);
            sym_last_desc.push_back(ord);
            sym_first_ps.push_back(ps_first_desc.size());
            sym_ps_count.push_back(0);
            sym_segment.push_back(segment);
            sym_status_line.push_back(-1);
            sym_beats_expected.push_back(0);
            sym_beats_received.push_back(0);
            sym_strobe_cycle.push_back(-1);
            sym_started.push_back(1'b0);
            seg_end_sym[segment] = sym_first_desc.size();
          end
          if (open_ps < 0) begin
            open_ps = ps_first_desc.size();
            ps_first_desc.push_back(ord);
            ps_last_desc.push_back(ord);
            ps_port.push_back(field_port(d));
            ps_symbol_field.push_back(field_symbol(d));
            ps_symbol.push_back(open_sym);
            ps_uci_need.push_back(0);
            ps_uci_lead.push_back(0);
            ps_first_word.push_back(3 * 273);
            ps_expected.push_back(-1);
            sym_ps_count[open_sym]++;
          end
          uci_count += uci_beats(d);
          ps_uci_need[open_ps] = seg_first_uci[segment] + uci_count;
          if (uci_lead(d) > ps_uci_lead[open_ps])
            ps_uci_lead[open_ps] = uci_lead(d);
          if (field_kind(d) <= 7 && 3 * start_prb(d) < ps_first_word[open_ps])
            ps_first_word[open_ps] = 3 * start_prb(d);
          ps_last_desc[open_ps] = ord;
          sym_last_desc[open_sym] = ord;
          // The beat tags come from the closing descriptor.
          ps_port[open_ps] = field_port(d);
          ps_symbol_field[open_ps] = field_symbol(d);
          if (field_last_job(d)) begin
            if (ps_first_word[open_ps] >= 3 * 273)
              ps_first_word[open_ps] = 0;
            open_ps = -1;
            if (field_last_port(d))
              open_sym = -1;
          end
        end
        "U": begin
          ord = stim_ordinal[i];
          uci_seen = ord + 1;
          seg_end_uci[segment] = ord + 1;
        end
        "S": begin
          if (strobed >= sym_first_desc.size() || (open_sym >= 0 && strobed == open_sym))
            fail($sformatf("stim: strobe at line %0d has no closed symbol", i + 1));
          else
            strobed++;
        end
        default: ;
      endcase
    end
    if (strobed != sym_first_desc.size())
      fail("stim: a symbol has no strobe");
    segment_count = seg_first_stim.size();

    // UCI needs are capped by the beats that the segment holds.
    for (int p = 0; p < ps_first_desc.size(); p++) begin
      segment = sym_segment[ps_symbol[p]];
      if (ps_uci_need[p] > seg_end_uci[segment])
        ps_uci_need[p] = seg_end_uci[segment];
    end

    // Expected port-symbols
    segment = -1;
    beats_in_ps = 0;
    first_beat = 0;
    for (int i = 0; i < expect_op.size(); i++) begin
      if (expect_segment[i] != segment) begin
        segment = expect_segment[i];
        seg_first_expect.push_back(i);
        seg_end_expect.push_back(i);
        seg_first_eps.push_back(eps_first_beat.size());
        seg_end_eps.push_back(eps_first_beat.size());
        seg_status_lines.push_back(0);
      end
      seg_end_expect[segment] = i + 1;
      if (expect_op[i] == "X")
        seg_status_lines[segment]++;
      if (expect_op[i] != "P")
        continue;
      if (beats_in_ps == 0)
        first_beat = i;
      beats_in_ps++;
      if (expect_last[i]) begin
        if (beats_in_ps != WORDS)
          fail($sformatf("expect: port-symbol ending at line %0d has %0d beats", i + 1, beats_in_ps));
        eps_first_beat.push_back(first_beat);
        eps_beats.push_back(beats_in_ps);
        eps_segment.push_back(segment);
        eps_ps.push_back(-1);
        eps_first_offer.push_back(-1);
        eps_last_beat.push_back(-1);
        eps_last_time.push_back(0);
        seg_end_eps[segment] = eps_first_beat.size();
        beats_in_ps = 0;
      end
    end
    if (beats_in_ps != 0)
      fail("expect: the last port-symbol has no last beat");
    if (seg_first_expect.size() != segment_count)
      fail($sformatf("expect has %0d segments and stim %0d", seg_first_expect.size(), segment_count));

    // Match expected port-symbols to the stimulus, in order, by port and symbol tag
    for (int s = 0; s < segment_count && s < seg_first_eps.size(); s++) begin
      search = (seg_first_sym[s] < sym_first_ps.size()) ? sym_first_ps[seg_first_sym[s]] : ps_first_desc.size();
      for (int e = seg_first_eps[s]; e < seg_end_eps[s]; e++) begin
        while (search < ps_first_desc.size() && sym_segment[ps_symbol[search]] == s &&
               !(ps_port[search] == int'(expect_port[eps_first_beat[e]]) &&
                 ps_symbol_field[search] == int'(expect_symbol[eps_first_beat[e]])))
          search++;
        if (search >= ps_first_desc.size() || sym_segment[ps_symbol[search]] != s) begin
          fail($sformatf("expect: port-symbol %0d (port %0d, symbol %0d) matches no port-symbol of stim",
                         e, expect_port[eps_first_beat[e]], expect_symbol[eps_first_beat[e]]));
          break;
        end
        eps_ps[e] = search;
        ps_expected[search] = e;
        sym_beats_expected[ps_symbol[search]] += eps_beats[e];
        search++;
      end
    end

    // Status lines: the last X lines of a segment belong to its last symbols
    for (int s = 0; s < segment_count && s < seg_first_expect.size(); s++) begin
      x_in_segment = seg_status_lines[s];
      sym_in_segment = seg_end_sym[s] - seg_first_sym[s];
      if (x_in_segment > sym_in_segment) begin
        fail($sformatf("expect: segment %0d has more X lines than symbols", s));
        continue;
      end
      x_seen = 0;
      for (int i = seg_first_expect[s]; i < seg_end_expect[s]; i++)
        if (expect_op[i] == "X") begin
          sym_status_line[seg_end_sym[s] - x_in_segment + x_seen] = i;
          x_seen++;
        end
    end
  endtask

  // RUN MODES
  bit mode_pipelined = 1'b0;                     // strobes counted ahead, sweeps back to back
  bit mode_isolated = 1'b0;                      // each symbol sent only when the block is idle
  bit mode_gaps = 1'b1;                          // random idle cycles between stream beats
  bit mode_cfg_traffic = 1'b0;                   // configuration accesses during sweeps
  int ready_percent = 100;                       // IFFT ready pattern for the generic runs
  bit stall_patterns = 1'b0;
  int late_early_strobe = -1;                    // symbol strobed one cycle after its last descriptor
  int late_before_desc = -1;                     // symbol strobed before its descriptors
  bit mode_handover = 1'b0;                      // later port-symbols made ready as the sweep before ends

  // STREAM DRIVERS
  // The walker opens each stream up to an ordinal limit as it passes the stimulus.
  int  desc_next = 0;
  int  desc_limit = 0;
  int  desc_accepted = 0;                        // ordinal count accepted so far
  longint desc_accept_cycle[$];
  bit  desc_garbage = 1'b0;

  int  uci_next = 0;
  int  uci_limit = 0;
  int  uci_hold = 32'h7FFFFFFF;                  // ordinal that the handover run holds back
  int  uci_accepted = 0;
  longint uci_accept_cycle[$];
  bit  uci_garbage = 1'b0;

  longint last_progress = 0;

  initial begin : descriptor_driver
    logic [127:0] data;
    bit active;
    bit garbage_item;
    int gap;
    active = 1'b0;
    garbage_item = 1'b0;
    gap = 0;
    data = '0;
    forever begin
      @(negedge clk);
      if (active && garbage_item && !desc_garbage)
        active = 1'b0;
      if (!active) begin
        if (gap > 0)
          gap--;
        else if (desc_garbage) begin
          data = {random32(), random32(), random32(), random32()};
          // Mostly legal kinds so that some jobs take slots.
          if (chance(60))
            data[3:0] = 4'(random_range(0, 7));
          active = 1'b1;
          garbage_item = 1'b1;
        end
        else if (desc_next < desc_limit) begin
          data = desc_list[desc_next];
          active = 1'b1;
          garbage_item = 1'b0;
        end
      end
      desc_valid <= active;
      desc_data <= active ? data : (mode_gaps ? {random32(), random32(), random32(), random32()} : '0);
      if (active && desc_ready) begin
        if (!garbage_item) begin
          desc_accept_cycle[desc_next] = cycle + 1;
          desc_next++;
          desc_accepted = desc_next;
        end
        last_progress = cycle;
        active = 1'b0;
        gap = mode_gaps && chance(30) ? random_range(1, 6) : 0;
      end
    end
  end

  initial begin : uci_driver
    logic [63:0] data;
    bit active;
    bit garbage_item;
    int gap;
    active = 1'b0;
    garbage_item = 1'b0;
    gap = 0;
    data = '0;
    forever begin
      @(negedge clk);
      if (active && garbage_item && !uci_garbage)
        active = 1'b0;
      if (!active) begin
        if (gap > 0)
          gap--;
        else if (uci_garbage) begin
          data = {random32(), random32()};
          active = 1'b1;
          garbage_item = 1'b1;
        end
        else if (uci_next < uci_limit && uci_next < uci_hold) begin
          data = uci_list[uci_next];
          active = 1'b1;
          garbage_item = 1'b0;
        end
      end
      uci_valid <= active;
      uci_data <= active ? data : (mode_gaps ? {random32(), random32()} : '0);
      if (active && uci_ready) begin
        if (!garbage_item) begin
          uci_accept_cycle[uci_next] = cycle + 1;
          uci_next++;
          uci_accepted = uci_next;
        end
        last_progress = cycle;
        active = 1'b0;
        gap = mode_gaps && chance(30) ? random_range(1, 6) : 0;
      end
    end
  end

  // Drops what the stream drivers hold and points them at a segment.
  task automatic point_streams(int segment);
    desc_next = seg_first_desc[segment];
    desc_limit = seg_first_desc[segment];
    desc_accepted = desc_next;
    uci_next = seg_first_uci[segment];
    uci_limit = seg_first_uci[segment];
    uci_accepted = uci_next;
  endtask

  // CONFIGURATION PORT DRIVER
  // One server process owns the port. Clients queue a request and wait for it.
  bit          cfg_lock = 1'b0;
  bit          cfg_pending = 1'b0;
  bit          cfg_done = 1'b0;
  bit          cfg_request_write = 1'b0;
  logic [15:0] cfg_request_addr = '0;
  logic [31:0] cfg_request_wdata = '0;
  logic [31:0] cfg_result = '0;
  bit          cfg_abort = 1'b0;
  realtime     cfg_ack_time = 0;
  realtime     cfg_req_time = 0;
  bit          cfg_timing_exempt = 1'b0;

  initial begin : configuration_server
    int waited;
    forever begin
      @(negedge cfg_clk);
      if (!cfg_pending)
        continue;
      cfg_write <= cfg_request_write;
      cfg_addr <= cfg_request_addr;
      cfg_wdata <= cfg_request_wdata;
      cfg_req <= 1'b1;
      cfg_req_time = $realtime;
      waited = 0;
      // Phase 1: wait for the acknowledge
      do begin
        @(negedge cfg_clk);
        waited++;
      end while (!cfg_ack && !cfg_abort);
      if (!cfg_abort) begin
        if (waited > ACK_CYCLES + 1 && !cfg_timing_exempt)
          fail($sformatf("cfg_ack rose %0d cfg_clk cycles after cfg_req (address %h)", waited - 1, cfg_request_addr));
        cfg_ack_time = $realtime;
        cfg_result = cfg_rdata;
      end
      // Phase 3: drop the request and scramble the fields, which the block must have taken
      cfg_req <= 1'b0;
      cfg_write <= chance(50);
      cfg_addr <= 16'(random32());
      cfg_wdata <= random32();
      waited = 0;
      while (cfg_ack && !cfg_abort) begin
        @(negedge cfg_clk);
        waited++;
      end
      if (waited > ACK_CYCLES + 1 && !cfg_timing_exempt)
        fail($sformatf("cfg_ack fell %0d cfg_clk cycles after cfg_req fell", waited));
      last_progress = cycle;
      cfg_pending = 1'b0;
      cfg_done = 1'b1;
    end
  end

  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    while (cfg_lock)
      @(negedge cfg_clk);
    cfg_lock = 1'b1;
    cfg_request_write = write;
    cfg_request_addr = address;
    cfg_request_wdata = wdata;
    cfg_done = 1'b0;
    cfg_pending = 1'b1;
    while (!cfg_done)
      @(negedge cfg_clk);
    rdata = cfg_result;
    cfg_lock = 1'b0;
  endtask

  task automatic cfg_write_reg(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic cfg_read_reg(logic [15:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, '0, data);
  endtask

  task automatic expect_reg(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    cfg_read_reg(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // The lane count is the design's parameter, so the bench takes it from PARAMS and holds the
  // other fields and the supported range.
  int lanes = 0;

  task automatic check_params(string what);
    logic [31:0] data;
    cfg_read_reg(ADDR_PARAMS, data);
    if ((data & ~32'hF) !== PARAMS_FIXED || data[3:0] < 2 || data[3:0] > 4)
      fail($sformatf("%s: PARAMS reads %h", what, data));
    else if (lanes != 0 && lanes != int'(data[3:0]))
      fail($sformatf("%s: PARAMS lanes changed from %0d to %0d", what, lanes, data[3:0]));
    else
      lanes = int'(data[3:0]);
  endtask

  task automatic apply_setup();
    for (int i = 0; i < setup_addr.size(); i++)
      cfg_write_reg(setup_addr[i], setup_data[i]);
  endtask

  // REGISTER SHADOW
  // Values that the bench knows to be in the COVER and GOLD registers.
  logic [31:0] shadow_cover[8];
  logic [31:0] shadow_gold[16];
  logic [63:0] bsp_shadow[8];

  task automatic shadow_reset();
    shadow_staging = '0;
    for (int p = 0; p < 8; p++)
      shadow_cover[p] = COVER_RESET;
    for (int p = 0; p < 16; p++)
      shadow_gold[p] = '0;
  endtask

  logic [31:0] shadow_staging = '0;

  task automatic shadow_write(logic [15:0] address, logic [31:0] data);
    if (address >= ADDR_BSP && address < ADDR_BSP + 16'h0400) begin
      if (!address[2])
        shadow_staging = data;
      else if (address[9:3] >= SPARE_BSP_WORD)
        bsp_shadow[address[9:3] - SPARE_BSP_WORD] = {data, shadow_staging};
    end
    if (address[15:2] >= ADDR_COVER[15:2] && address[15:2] < ADDR_COVER[15:2] + 8)
      shadow_cover[address[4:2]] = data;
    if (address[15:2] >= ADDR_GOLD[15:2] && address[15:2] < ADDR_GOLD[15:2] + 16)
      shadow_gold[address[5:2]] = {1'b0, data[30:0]};
  endtask

  // The BSP staging register is shared, so a LO and HI pair must not interleave with another.
  bit bsp_pair_busy = 1'b0;

  task automatic take_bsp_pair();
    while (bsp_pair_busy)
      @(negedge cfg_clk);
    bsp_pair_busy = 1'b1;
  endtask

  // RESET CONTROL
  bit      in_compute_reset = 1'b1;
  bit      in_cfg_reset = 1'b1;
  int      compute_reset_edges = 0;              // edges that sampled rst_n low in this reset
  int      cfg_reset_edges = 0;
  longint  compute_release_cycle = 0;
  realtime compute_assert_time = 0;
  realtime compute_release_time = 0;
  int      compute_resets = 0;
  bit      monitors_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      compute_reset_edges <= compute_reset_edges + 1;
    else
      compute_reset_edges <= 0;
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      cfg_reset_edges <= cfg_reset_edges + 1;
    else
      cfg_reset_edges <= 0;
  end

  task automatic assert_compute_reset();
    @(negedge clk);
    rst_n <= 1'b0;
    in_compute_reset = 1'b1;
    compute_assert_time = $realtime;
    compute_resets++;
  endtask

  task automatic release_compute_reset();
    @(negedge clk);
    rst_n <= 1'b1;
    in_compute_reset = 1'b0;
    compute_release_cycle = cycle + 1;
    compute_release_time = $realtime;
  endtask

  task automatic assert_cfg_reset();
    @(negedge cfg_clk);
    cfg_rst_n <= 1'b0;
    in_cfg_reset = 1'b1;
    // The master sits in the same reset, so its request falls with it.
    cfg_abort = 1'b1;
  endtask

  task automatic release_cfg_reset();
    @(negedge cfg_clk);
    cfg_rst_n <= 1'b1;
    in_cfg_reset = 1'b0;
    cfg_abort = 1'b0;
  endtask

  task automatic compute_reset_pulse(int length);
    assert_compute_reset();
    clk_cycles(length - 1);
    release_compute_reset();
  endtask

  task automatic cfg_reset_pulse(int length);
    assert_cfg_reset();
    cfg_cycles(length - 1);
    release_cfg_reset();
  endtask

  task automatic both_resets_pulse();
    fork
      compute_reset_pulse(RESET_CYCLES);
      cfg_reset_pulse(CFG_RESET_CYCLES);
    join
  endtask

  // RESET MONITORS
  // A setup that sets REFUSED_BEATS writes CONTROL again after each compute reset. Once that write
  // is performed, uci_ready stays low until a UCI descriptor is decoded, so uci_ready must then have
  // risen after the reset but need not still be high.
  bit uci_ready_risen = 1'b0;

  always @(negedge clk) begin
    if (in_compute_reset)
      uci_ready_risen = 1'b0;
    if (monitors_on && compute_reset_edges >= READY_FALL_EDGES) begin
      if (desc_ready !== 1'b0)
        fail("desc_ready is not low during the compute reset");
      if (uci_ready !== 1'b0)
        fail("uci_ready is not low during the compute reset");
      if (ifft_valid !== 1'b0 || ifft_last !== 1'b0)
        fail("ifft_valid or ifft_last is not low during the compute reset");
      if (ifft_port !== 2'b0 || ifft_symbol !== 4'b0)
        fail("ifft_port or ifft_symbol is not 0 during the compute reset");
    end
    if (monitors_on && rst_n && !in_compute_reset && cycle >= compute_release_cycle
        && cycle <= compute_release_cycle + READY_RISE_CYCLES && uci_ready === 1'b1)
      uci_ready_risen = 1'b1;
    if (monitors_on && rst_n && !in_compute_reset && cycle == compute_release_cycle + READY_RISE_CYCLES) begin
      if (desc_ready !== 1'b1 || !(uci_ready === 1'b1 || (setup_refused_beats() && uci_ready_risen)))
        fail($sformatf("ready outputs not high %0d cycles after the compute reset", READY_RISE_CYCLES));
    end
  end

  function automatic bit setup_refused_beats();
    for (int i = 0; i < setup_addr.size(); i++)
      if (setup_addr[i] == ADDR_CONTROL && setup_data[i][0])
        return 1'b1;
    return 1'b0;
  endfunction

  logic cfg_ack_seen = 1'b0;
  logic cfg_req_seen = 1'b0;

  always @(negedge cfg_clk) begin
    if (monitors_on && cfg_reset_edges >= READY_FALL_EDGES) begin
      if (cfg_ack !== 1'b0)
        fail("cfg_ack is not low during the configuration reset");
      if (cfg_rdata !== 32'b0)
        fail("cfg_rdata is not 0 during the configuration reset");
    end
    // cfg_req as the block last sampled it, against the acknowledge that the edge produced
    if (monitors_on && cfg_rst_n && cfg_reset_edges == 0) begin
      if (cfg_ack === 1'b1 && cfg_ack_seen === 1'b0 && cfg_req_seen !== 1'b1)
        fail("cfg_ack rose without cfg_req");
      if (cfg_ack === 1'b0 && cfg_ack_seen === 1'b1 && cfg_req_seen === 1'b1 && !in_cfg_reset)
        fail("cfg_ack fell while cfg_req was high");
    end
    cfg_ack_seen = cfg_ack;
    cfg_req_seen = cfg_req;
  end

  // IFFT CHECKER
  longint  beat_offer[$];                        // cycle in which each expected beat was taken
  int      expect_next = 0;                      // line of expect.txt
  int      expect_end = 0;                       // end of the segment under check
  int      beats_checked = 0;
  int      eps_next = 0;                         // expected port-symbol of the next beat
  int      ps_done_count = 0;                    // port-symbols completed since the last reset
  bit      checker_on = 1'b0;
  bit      prev_offered = 1'b0;
  bit      prev_taken = 1'b0;
  logic [127:0] prev_data = '0;
  logic [1:0]   prev_port = '0;
  logic [3:0]   prev_symbol = '0;
  logic         prev_last = 1'b0;

  // Ready patterns
  int      ready_mode = 0;
  int      ready_count = 0;
  int      long_stalls = 0;
  int      odd_stalls = 0;

  function automatic bit next_ready();
    if (!stall_patterns)
      return ready_percent >= 100 ? 1'b1 : chance(ready_percent);
    if (ready_count > 0) begin
      ready_count--;
      case (ready_mode)
        0: return 1'b1;
        1: return chance(50);
        default: return 1'b0;
      endcase
    end
    // Pick the next pattern: high, random, a stall of 3 mod 4 cycles, or a long stall
    case (random_range(0, 9))
      0, 1, 2: begin ready_mode = 0; ready_count = random_range(20, 1200); end
      3, 4: begin ready_mode = 1; ready_count = random_range(50, 600); end
      5, 6, 7: begin ready_mode = 2; ready_count = 4 * random_range(0, 5) + 3; odd_stalls++; end
      default: begin
        if (long_stalls < 3) begin
          ready_mode = 2;
          ready_count = random_range(WORDS + 10, 2 * WORDS);
          long_stalls++;
        end
        else begin
          ready_mode = 2;
          ready_count = 4 * random_range(0, 5) + 3;
          odd_stalls++;
        end
      end
    endcase
    return 1'b1;
  endfunction

  always @(negedge clk) begin : ifft_checker
    bit ready_now;
    bit offered;
    int line;
    int e;
    int s;
    ready_now = rst_n ? next_ready() : chance(50);
    ifft_ready <= ready_now;
    offered = (ifft_valid === 1'b1);

    // A beat held while not ready must stay as it was
    if (monitors_on && prev_offered && !prev_taken && rst_n && compute_reset_edges == 0) begin
      if (!offered)
        fail("ifft_valid fell without a transfer");
      else if (ifft_data !== prev_data || ifft_port !== prev_port || ifft_symbol !== prev_symbol || ifft_last !== prev_last)
        fail("IFFT beat changed while ifft_ready was low");
    end

    // First cycle in which a port-symbol's first beat is offered
    if (checker_on && offered && !in_compute_reset && eps_next < eps_first_beat.size() && eps_first_offer[eps_next] < 0) begin
      line = expect_next;
      while (line < expect_end && expect_op[line] != "P")
        line++;
      if (line == eps_first_beat[eps_next])
        eps_first_offer[eps_next] = cycle;
    end

    if (monitors_on && offered && ready_now && !in_compute_reset) begin
      last_progress = cycle;
      if (!checker_on)
        ;
      else begin
        while (expect_next < expect_end && expect_op[expect_next] != "P")
          expect_next++;
        if (expect_next >= expect_end) begin
          mismatch_count++;
          if (mismatch_count <= 10)
            fail($sformatf("unexpected IFFT beat (port %0d, symbol %0d, last %0d) after beat %0d",
                           ifft_port, ifft_symbol, ifft_last, beats_checked));
        end
        else begin
          line = expect_next;
          if (ifft_data !== expect_data[line] || ifft_port !== expect_port[line] ||
              ifft_symbol !== expect_symbol[line] || ifft_last !== expect_last[line]) begin
            mismatch_count++;
            if (mismatch_count <= 10)
              fail($sformatf("test %s beat %0d (expect line %0d): got port %0d symbol %h last %0d data %h, expected port %0d symbol %h last %0d data %h",
                             test_name, expect_beat_index[line], line + 1, ifft_port, ifft_symbol, ifft_last, ifft_data,
                             expect_port[line], expect_symbol[line], expect_last[line], expect_data[line]));
          end
          e = eps_next;
          beat_offer[expect_beat_index[line]] = cycle;
          if (e < eps_first_beat.size() && eps_ps[e] >= 0) begin
            s = ps_symbol[eps_ps[e]];
            if (line == eps_first_beat[e]) begin
              sym_started[s] = 1'b1;
              if (sym_strobe_cycle[s] < 0 || cycle + 1 <= sym_strobe_cycle[s])
                fail($sformatf("port-symbol %0d (port %0d, symbol %0d) leaves before the strobe of its symbol",
                               e, expect_port[line], expect_symbol[line]));
            end
            sym_beats_received[s]++;
          end
          if (expect_last[line]) begin
            if (e < eps_last_beat.size()) begin
              eps_last_beat[e] = cycle + 1;
              eps_last_time[e] = $realtime + period_ns / 2.0;
            end
            eps_next++;
            ps_done_count++;
          end
          expect_next++;
          beats_checked++;
        end
      end
    end

    prev_offered = offered;
    prev_taken = offered && ready_now;
    prev_data = ifft_data;
    prev_port = ifft_port;
    prev_symbol = ifft_symbol;
    prev_last = ifft_last;
  end

  // Cuts the expected beats of a segment at a reset.
  task automatic checker_to_segment(int segment);
    expect_next = seg_first_expect[segment];
    expect_end = seg_end_expect[segment];
    eps_next = seg_first_eps[segment];
    ps_done_count = 0;
  endtask

  function automatic bit symbol_output_done(int s);
    return sym_beats_received[s] >= sym_beats_expected[s];
  endfunction

  function automatic bit outputs_done_before(int s);
    for (int k = seg_first_sym[sym_segment[s]]; k < s; k++)
      if (!symbol_output_done(k))
        return 1'b0;
    return 1'b1;
  endfunction

  // Strobes issued whose symbol may not have started yet
  function automatic int strobes_waiting(int s);
    int waiting;
    waiting = 0;
    for (int k = seg_first_sym[sym_segment[s]]; k < s; k++) begin
      if (sym_strobe_cycle[k] < 0)
        continue;
      if (sym_beats_expected[k] > 0 ? !sym_started[k] : !outputs_done_before(k))
        waiting++;
    end
    return waiting;
  endfunction

  // WATCHDOG
  longint cycle_budget = 400000;
  int     idle_budget = 40000;

  initial begin : watchdog
    forever begin
      clk_cycles(1000);
      if (finished)
        continue;
      if (cycle > cycle_budget) begin
        fail($sformatf("watchdog: run passed %0d cycles", cycle_budget));
        finish_run();
      end
      if (monitors_on && cycle - last_progress > idle_budget) begin
        fail($sformatf("watchdog: no progress for %0d cycles (beat %0d of %0d, descriptor %0d of %0d, UCI %0d of %0d)",
                       idle_budget, beats_checked, beat_total, desc_accepted, desc_list.size(), uci_accepted, uci_list.size()));
        finish_run();
      end
    end
  end

  // STROBES
  // Strobe sampled at the next rising edge
  task automatic strobe_now(int s);
    sym_strobe <= 1'b1;
    if (s >= 0)
      sym_strobe_cycle[s] = cycle + 1;
    if (verbose)
      $display("%0d: strobe for symbol %0d", cycle + 1, s);
    @(negedge clk);
    sym_strobe <= 1'b0;
  endtask

  task automatic pulse_strobe(int s);
    @(negedge clk);
    strobe_now(s);
  endtask

  bit strobe_in_reset = 1'b0;

  function automatic bit follows_empty(int s);
    return s > seg_first_sym[sym_segment[s]] && sym_beats_expected[s - 1] == 0;
  endfunction

  // Waits for the strobe condition of symbol s and pulses it.
  task automatic strobe_symbol(int s);
    int first_ps;
    int need_desc;
    int need_uci;
    longint ready_cycle;
    int extra;
    first_ps = sym_first_ps[s];
    need_desc = ps_last_desc[first_ps] + 1;
    need_uci = ps_uci_need[first_ps];
    // Beats that the stimulus places after the strobe are not waited for (refused jobs take none).
    if (need_uci > uci_limit)
      need_uci = uci_limit;

    if (s == late_before_desc)
      return;                                    // already strobed ahead of its descriptors

    while (desc_accepted < need_desc || uci_accepted < need_uci)
      @(negedge clk);

    // Last descriptor taken in the cycle before the strobe is sampled
    if (s == late_early_strobe) begin
      strobe_now(s);
      return;
    end

    if (mode_pipelined && !follows_empty(s)) begin
      forever begin
        ready_cycle = desc_accept_cycle[need_desc - 1] + LEAD_DESC;
        if (need_uci > seg_first_uci[sym_segment[s]] &&
            uci_accept_cycle[need_uci - 1] + ps_uci_lead[first_ps] > ready_cycle)
          ready_cycle = uci_accept_cycle[need_uci - 1] + ps_uci_lead[first_ps];
        if (strobes_waiting(s) < STROBES_HELD - 1 && (!outputs_done_before(s) || cycle + 1 >= ready_cycle))
          break;
        @(negedge clk);
      end
      pulse_strobe(s);
      return;
    end

    while (!outputs_done_before(s))
      @(negedge clk);
    ready_cycle = desc_accept_cycle[need_desc - 1] + LEAD_DESC;
    if (need_uci > seg_first_uci[sym_segment[s]] &&
        uci_accept_cycle[need_uci - 1] + ps_uci_lead[first_ps] > ready_cycle)
      ready_cycle = uci_accept_cycle[need_uci - 1] + ps_uci_lead[first_ps];
    // The strobe of a symbol without beats is followed by a long pause, so that a symbol
    // released early would leave before its own strobe.
    if (follows_empty(s) && sym_strobe_cycle[s - 1] >= 0 && sym_strobe_cycle[s - 1] + LEAD_DESC + 1200 > ready_cycle)
      ready_cycle = sym_strobe_cycle[s - 1] + LEAD_DESC + 1200;
    // The same holds for the first symbol after a reset that swallowed a strobe.
    if (s == seg_first_sym[sym_segment[s]] && strobe_in_reset)
      ready_cycle += 1200;
    extra = (mode_isolated || !mode_gaps) ? 0 : (chance(50) ? 0 : random_range(1, 300));
    while (cycle + 1 < ready_cycle + extra)
      @(negedge clk);
    strobe_now(s);
  endtask

  // STATUS CHECKS
  function automatic bit beats_pending_before(int line);
    for (int i = expect_next; i < line; i++)
      if (expect_op[i] == "P")
        return 1'b1;
    return 1'b0;
  endfunction

  int late_symbols_checked = 0;
  logic [31:0] late_count_seen = '0;

  task automatic check_status_line(int s, int line);
    logic [31:0] status;
    logic [31:0] late_count;
    // Every beat ahead of the line is in, and the last descriptor is past its decode and pair checks.
    while (beats_pending_before(line) && !finished)
      @(negedge clk);
    while (desc_accepted <= sym_last_desc[s])
      @(negedge clk);
    while (cycle < desc_accept_cycle[sym_last_desc[s]] + LEAD_DESC)
      @(negedge clk);
    cfg_read_reg(ADDR_STATUS, status);
    if (verbose)
      $display("%0d: STATUS %h after symbol %0d", cycle, status, s);
    if ((status & STATUS_FIXED) !== (expect_status[line] & STATUS_FIXED))
      fail($sformatf("test %s: STATUS after symbol %0d is %h, expected %h in the bits %h (expect line %0d)",
                     test_name, s, status, expect_status[line], STATUS_FIXED, line + 1));
    cfg_read_reg(ADDR_LATE_COUNT, late_count);
    if (s == late_early_strobe || s == late_before_desc) begin
      if ((status & STATUS_LATE) == 0)
        fail($sformatf("LATE is not set after the late symbol %0d", s));
      // Once for each port-symbol that waited
      if (late_count - late_count_seen < 1 || late_count - late_count_seen > sym_ps_count[s])
        fail($sformatf("LATE_COUNT went from %0d to %0d over the late symbol %0d", late_count_seen, late_count, s));
      late_symbols_checked++;
    end
    if (mode_isolated && ((status & STATUS_LATE) != 0 || late_count != late_count_seen))
      fail($sformatf("symbol %0d was late although every lead was kept (STATUS %h, LATE_COUNT %0d)", s, status, late_count));
    late_count_seen = late_count;
    cfg_write_reg(ADDR_STATUS, 32'hFFFFFFFF);
  endtask

  // Every bit of STATUS clears alone, a written 0 clears nothing, and the register ends at 0.
  task automatic check_status_clear();
    logic [31:0] status;
    logic [31:0] again;
    cfg_read_reg(ADDR_STATUS, status);
    cfg_write_reg(ADDR_STATUS, 32'h0);
    cfg_read_reg(ADDR_STATUS, again);
    if (again !== status)
      fail($sformatf("writing 0 to STATUS changed it from %h to %h", status, again));
    for (int b = 0; b < 7; b++) begin
      if (!status[b])
        continue;
      cfg_write_reg(ADDR_STATUS, 32'h1 << b);
      cfg_read_reg(ADDR_STATUS, again);
      if (again !== (status & ~(32'h1 << b)))
        fail($sformatf("clearing STATUS bit %0d gave %h from %h", b, again, status));
      status = again;
    end
    cfg_write_reg(ADDR_STATUS, 32'hFFFFFFFF);
    expect_reg(ADDR_STATUS, 32'h0, "STATUS after clearing");
  endtask

  // FIGURES
  longint first_element_worst = -1;
  longint symbol_latency_worst = -1;
  longint symbol_interval_steady = -1;
  int     latency_samples = 0;
  realtime idle_start = 0;
  realtime idle_end = 0;
  realtime busy_start = 0;
  realtime busy_end = 0;
  realtime primed_start = 0;
  realtime primed_end = 0;

  // Cycles from the write of the sweep's first word to the write of its word at position k,
  // with LANES elements a cycle in sweep order.
  function automatic longint sweep_cycles(int k);
    return longint'((4 * k + 3) / lanes - 3 / lanes);
  endfunction

  function automatic longint symbol_period();
    return longint'((ELEMENTS + lanes - 1) / lanes);
  endfunction

  // Word at which the sweep of port-symbol p starts. At four lanes the readout moves no faster than
  // the sweep, so a sweep that starts while the readout before it still runs starts at word 0, and
  // only a sweep that starts with the readout drained starts at its first owned word.
  function automatic int sweep_start_word(int p, bit readout_running);
    if (lanes == 4 && readout_running)
      return 0;
    return ps_first_word[p];
  endfunction

  // In the latency run only the first port-symbol of a symbol starts with the block idle, and every
  // later one follows the sweep before it.
  function automatic bit follows_sweep(int p);
    return sym_first_ps[ps_symbol[p]] != p;
  endfunction

  task automatic measure_latency(int segment);
    int p;
    longint offset;
    longint first;
    longint whole;
    for (int s = seg_first_sym[segment]; s < seg_end_sym[segment]; s++) begin
      p = sym_first_ps[s];
      if (ps_expected[p] < 0 || sym_strobe_cycle[s] < 0)
        continue;
      offset = sweep_cycles((WORDS - ps_first_word[p]) % WORDS);
      first = eps_first_offer[ps_expected[p]] - sym_strobe_cycle[s] - READOUT_DEPTH - offset;
      // With the sweep from word 0, word 818 is the last written, and its beat leaves one cycle
      // after it is first offered when ready is high. Otherwise the last write follows from the
      // first by the sweep's schedule.
      if (ps_first_word[p] == 0)
        whole = (eps_last_beat[ps_expected[p]] - 1) - sym_strobe_cycle[s] - READOUT_DEPTH;
      else
        whole = first + sweep_cycles(WORDS - 1);
      if (eps_first_offer[ps_expected[p]] < 0 || eps_last_beat[ps_expected[p]] < 0) begin
        fail($sformatf("latency of symbol %0d not measured", s));
        continue;
      end
      $display("latency: symbol %0d first word %0d strobe %0d first offer %0d last beat %0d first element %0d whole %0d",
               s, ps_first_word[p], sym_strobe_cycle[s], eps_first_offer[ps_expected[p]], eps_last_beat[ps_expected[p]],
               first, whole);
      if (first > first_element_worst)
        first_element_worst = first;
      if (whole > symbol_latency_worst)
        symbol_latency_worst = whole;
      latency_samples++;
    end
  endtask

  // With the block otherwise idle and ifft_ready high, nothing holds the readout of the first
  // port-symbol of a symbol, so every beat must be offered D cycles after its write edge, or in the
  // cycle after the beat before it when that is later. The write edges follow from the first by
  // the sweep schedule. A later port-symbol's readout may wait for the one before it and for writes
  // into its bank, so only its first write edge is taken, for the bank guard hold.
  longint sweep_first_write[$];                  // of each expected port-symbol, or -1

  // No beat is offered before its write edge plus D, so the first write edge is at most the least
  // of the offers less D and the schedule, and equal to it where a beat was not held.
  function automatic longint fitted_first_write(int e, int w0);
    int first;
    longint earliest;
    longint candidate;
    first = expect_beat_index[eps_first_beat[e]];
    earliest = -1;
    for (int w = 0; w < WORDS; w++) begin
      candidate = beat_offer[first + w] - READOUT_DEPTH - sweep_cycles((w - w0 + WORDS) % WORDS);
      if (earliest < 0 || candidate < earliest)
        earliest = candidate;
    end
    return earliest;
  endfunction

  task automatic check_schedule(int segment);
    int p;
    int w0;
    int first;
    int misses;
    longint expected;
    for (int e = 0; e < eps_first_beat.size(); e++)
      sweep_first_write.push_back(-1);
    for (int e = seg_first_eps[segment]; e < seg_end_eps[segment]; e++) begin
      p = eps_ps[e];
      first = expect_beat_index[eps_first_beat[e]];
      if (p < 0 || beat_offer[first] < 0 || beat_offer[first + WORDS - 1] < 0) begin
        fail($sformatf("sweep schedule of port-symbol %0d not measured", e));
        continue;
      end
      w0 = sweep_start_word(p, follows_sweep(p));
      sweep_first_write[e] = fitted_first_write(e, w0);
      if (sym_first_ps[ps_symbol[p]] != p)
        continue;
      misses = 0;
      for (int w = 0; w < WORDS; w++) begin
        expected = sweep_first_write[e] + sweep_cycles((w - w0 + WORDS) % WORDS) + READOUT_DEPTH;
        if (w > 0 && expected <= beat_offer[first + w - 1])
          expected = beat_offer[first + w - 1] + 1;
        if (beat_offer[first + w] != expected) begin
          misses++;
          if (misses <= 3)
            fail($sformatf("port-symbol %0d (first word %0d): word %0d offered in cycle %0d, the sweep schedule gives %0d",
                           e, w0, w, beat_offer[first + w], expected));
        end
      end
      if (misses > 3)
        fail($sformatf("port-symbol %0d: %0d words off the sweep schedule", e, misses));
    end
  endtask

  // BEAT PREDICTION
  // Beats of port-symbols whose sweeps start at known write edges and words, with ifft_ready high:
  // the readout issues a word no earlier than the cycle that its write edge starts and one cycle
  // after the word before, and a read waits a cycle while a sweep writes the same bank macro at the
  // edge that it reads.
  longint predicted_offer [$];                   // offer cycle of each beat
  longint predicted_write [$];                   // first write edge of each port-symbol of the run
  int     predicted_start_word [$];

  // Word that the sweep of run port-symbol k writes at edge t into the given macro, or -1
  function automatic int written_word(int k, longint t, int macro);
    longint offset;
    int low;
    int high;
    int middle;
    offset = t - predicted_write[k];
    if (offset < 0 || offset > sweep_cycles(WORDS - 1))
      return -1;
    low = 0;
    high = WORDS - 1;
    while (low < high) begin
      middle = (low + high) / 2;
      if (sweep_cycles(middle) < offset)
        low = middle + 1;
      else
        high = middle;
    end
    if (sweep_cycles(low) != offset || (low + predicted_start_word[k]) % WORDS % 4 != macro)
      return -1;
    return (low + predicted_start_word[k]) % WORDS;
  endfunction

  // First write edge that the fit gives for the predicted beats of run port-symbol k. It is the
  // predicted edge itself where the readout catches up with the sweep, as it always does at two and
  // three lanes, and later where the readout before it holds every beat.
  function automatic longint predicted_first_write(int k);
    longint earliest;
    longint candidate;
    earliest = -1;
    for (int w = 0; w < WORDS; w++) begin
      candidate = predicted_offer[WORDS * k + w] - READOUT_DEPTH - sweep_cycles((w - predicted_start_word[k] + WORDS) % WORDS);
      if (earliest < 0 || candidate < earliest)
        earliest = candidate;
    end
    return earliest;
  endfunction

  // Predicts the beats of run port-symbols 0 to count - 1, after a last beat offered in cycle after.
  task automatic predict_beats(int count, longint after);
    longint issue;
    longint write_edge;
    bit held;
    predicted_offer.delete();
    issue = after - READOUT_DEPTH;
    for (int k = 0; k < count; k++)
      for (int w = 0; w < WORDS; w++) begin
        write_edge = predicted_write[k] + sweep_cycles((w - predicted_start_word[k] + WORDS) % WORDS);
        issue = write_edge > issue ? write_edge : issue + 1;
        do begin
          held = 1'b0;
          for (int j = k; j < count; j += 2)
            if (written_word(j, issue + 1, w % 4) >= 0)
              held = 1'b1;
          if (held)
            issue++;
        end while (held);
        predicted_offer.push_back(issue + READOUT_DEPTH);
      end
  endtask

  // BANK GUARD HOLD
  // The later port-symbols of a symbol follow each other's sweeps, so without a hold the first
  // write edge of the last one comes a whole number of throughput figures after that of the
  // first. The first is checked against the sweep schedule, and at two and three lanes the last
  // writes word 0 near its end, so both first write edges show in the beats. At four lanes the
  // readout of a later port-symbol trails the one before it, so the bench fits the last one's
  // first write edge to the beats that it predicts without a hold as well, and the hold is the
  // difference. The bound is the interface specification's, summed over the later port-symbols.
  localparam int HEAD_LEAD = 18;                 // head issue to write edge

  // Cycles from a sweep's first write edge to the cycle from which its readout issues a word a
  // cycle, at the latest, given the same figure for the port-symbol before it (or -1)
  function automatic longint readout_free(int w0, longint previous, longint period);
    longint free;
    free = sweep_cycles(WORDS - 1) + 1;
    if (sweep_cycles((WORDS - w0) % WORDS) > free)
      free = sweep_cycles((WORDS - w0) % WORDS);
    if (previous >= 0 && previous + WORDS - period > free)
      free = previous + WORDS - period;
    return free;
  endfunction

  task automatic measure_guard_hold(int segment);
    int p;
    int chains;
    int last;
    longint period;
    longint free [$];
    longint hold;
    longint bound;
    longint term;
    longint largest;
    longint worst;
    period = (ELEMENTS + lanes - 1) / lanes;
    worst = -1;
    chains = 0;
    for (int e = seg_first_eps[segment]; e < seg_end_eps[segment]; e++)
      free.push_back(readout_free(sweep_start_word(eps_ps[e], follows_sweep(eps_ps[e])),
                                  e > seg_first_eps[segment] ? free[e - seg_first_eps[segment] - 1] : -1, period));
    for (int s = seg_first_sym[segment]; s < seg_end_sym[segment]; s++) begin
      p = sym_first_ps[s];
      if (sym_ps_count[s] < 3 || ps_expected[p] < 0)
        continue;
      last = ps_expected[p] + sym_ps_count[s] - 1;
      if (last >= seg_end_eps[segment] || eps_ps[last] != p + sym_ps_count[s] - 1) begin
        fail($sformatf("bank guard: symbol %0d has port-symbols without beats", s));
        continue;
      end
      bound = 0;
      largest = -2 * period;
      for (int e = ps_expected[p] + 1; e <= last; e++)
        if (e - 2 >= seg_first_eps[segment]) begin
          term = free[e - 2 - seg_first_eps[segment]] + sweep_start_word(eps_ps[e], 1'b1) + 1 + HEAD_LEAD - 2 * period;
          if (term > 0)
            bound += term;
          if (term > largest)
            largest = term;
        end
      predicted_write.delete();
      predicted_start_word.delete();
      for (int e = ps_expected[p]; e <= last; e++) begin
        predicted_write.push_back(sweep_first_write[ps_expected[p]] + (e - ps_expected[p]) * period);
        predicted_start_word.push_back(sweep_start_word(eps_ps[e], e > ps_expected[p]));
      end
      predict_beats(last - ps_expected[p] + 1, -1);
      hold = sweep_first_write[last] - predicted_first_write(last - ps_expected[p]);
      $display("bank guard: symbol %0d, port-symbols %0d to %0d from word %0d, held %0d cycles, bound %0d (largest term %0d)",
               s, ps_expected[p], last, ps_first_word[p], hold, bound, largest);
      if (hold > bound)
        fail($sformatf("symbol %0d: the bank guard held its sweeps %0d cycles, above the bound of %0d", s, hold, bound));
      if (hold > worst)
        worst = hold;
      chains++;
    end
    if (chains == 0)
      fail("no symbol of three or more port-symbols gave a bank guard hold");
    $display("FIGURE bank_guard_hold_cycles %0d", worst);
  endtask

  // The steady interval is the median of the intervals between the last beats of consecutive
  // port-symbols of the busy segment. A port-symbol whose lowest owned word is not 0 starts its
  // readout later than its sweep, so single intervals swing around the sweep rate.
  longint busy_intervals[$];
  int     busy_first_eps = -1;
  int     busy_last_eps = -1;

  function automatic bit starts_after_pause(int e);
    int p;
    p = eps_ps[e];
    return p >= 0 && sym_first_ps[ps_symbol[p]] == p && follows_empty(ps_symbol[p]);
  endfunction

  task automatic measure_busy(int first_eps, int end_eps);
    int run_first;
    longint sorted[$];
    longint total;
    // Longest run of port-symbols that follow each other without a pause
    run_first = first_eps;
    for (int e = first_eps; e < end_eps; e++) begin
      if (e > first_eps && starts_after_pause(e))
        run_first = e;
      if (busy_first_eps < 0 || e - run_first > busy_last_eps - busy_first_eps) begin
        busy_first_eps = run_first;
        busy_last_eps = e;
      end
    end
    for (int e = busy_first_eps + 1; e <= busy_last_eps; e++) begin
      busy_intervals.push_back(eps_last_beat[e] - eps_last_beat[e - 1]);
      if (verbose)
        $display("port-symbol %0d: last beat %0d, interval %0d", e, eps_last_beat[e], eps_last_beat[e] - eps_last_beat[e - 1]);
    end
    if (busy_intervals.size() == 0)
      return;
    sorted = busy_intervals;
    sorted.sort();
    symbol_interval_steady = sorted[sorted.size() / 2];
    total = 0;
    foreach (busy_intervals[i])
      total += busy_intervals[i];
    $display("busy segment: port-symbols %0d to %0d, intervals median %0d, largest %0d, mean %0.1f",
             busy_first_eps, busy_last_eps, symbol_interval_steady, sorted[sorted.size() - 1],
             real'(total) / real'(busy_intervals.size()));
  endtask

  // SUSTAINED INTERVALS
  // Each run of port-symbols that follow each other without a pause starts with the block idle, so
  // the first write edge of its first port-symbol is fitted to its beats. Every later one must start
  // one throughput figure after the one before, at the word that the interface specification gives,
  // and the bench predicts every beat of the run from that alone. Each interval between last beats,
  // the largest and the total must be the predicted ones, so that a hold or a gap of the sweep fails
  // the run, except where the readout lag of a rotated first sweep hides it, which it can do only at
  // four lanes.
  int sustained_runs = 0;

  task automatic check_sustained(int first_eps, int end_eps);
    int run_first;
    int misses;
    longint actual;
    longint expected;
    longint largest_actual;
    longint largest_expected;
    run_first = first_eps;
    for (int e = first_eps; e <= end_eps; e++) begin
      if (e < end_eps && (e == first_eps || !starts_after_pause(e)))
        continue;
      if (e - run_first >= 2) begin
        predicted_write.delete();
        predicted_start_word.delete();
        for (int k = run_first; k < e; k++) begin
          predicted_start_word.push_back(sweep_start_word(eps_ps[k], k > run_first));
          predicted_write.push_back(fitted_first_write(run_first, ps_first_word[eps_ps[run_first]]) + (k - run_first) * symbol_period());
        end
        predict_beats(e - run_first, -1);
        misses = 0;
        largest_actual = 0;
        largest_expected = 0;
        for (int k = run_first; k < e; k++) begin
          if (verbose)
            $display("sustained: port-symbol %0d from word %0d, first offer %0d (schedule %0d), last beat %0d (schedule %0d)",
                     k, predicted_start_word[k - run_first], eps_first_offer[k], predicted_offer[WORDS * (k - run_first)],
                     eps_last_beat[k], predicted_offer[WORDS * (k - run_first + 1) - 1] + 1);
          if (k == run_first)
            continue;
          actual = eps_last_beat[k] - eps_last_beat[k - 1];
          expected = predicted_offer[WORDS * (k - run_first + 1) - 1] - predicted_offer[WORDS * (k - run_first) - 1];
          if (actual > largest_actual)
            largest_actual = actual;
          if (expected > largest_expected)
            largest_expected = expected;
          if (actual != expected) begin
            misses++;
            if (misses <= 3)
              fail($sformatf("port-symbol %0d ends %0d cycles after the one before it, the sweep schedule gives %0d",
                             k, actual, expected));
          end
        end
        actual = eps_last_beat[e - 1] - eps_last_beat[run_first];
        expected = predicted_offer[WORDS * (e - run_first) - 1] - predicted_offer[WORDS - 1];
        $display("sustained run: port-symbols %0d to %0d, %0d intervals off the schedule, largest %0d (schedule %0d), total %0d (schedule %0d)",
                 run_first, e - 1, misses, largest_actual, largest_expected, actual, expected);
        if (misses > 3)
          fail($sformatf("port-symbols %0d to %0d: %0d intervals off the sweep schedule", run_first, e - 1, misses));
        if (largest_actual != largest_expected)
          fail($sformatf("port-symbols %0d to %0d: largest interval %0d, the sweep schedule gives %0d",
                         run_first, e - 1, largest_actual, largest_expected));
        if (actual != expected)
          fail($sformatf("port-symbols %0d to %0d take %0d cycles, the sweep schedule gives %0d", run_first, e - 1, actual, expected));
        sustained_runs++;
      end
      run_first = e;
    end
  endtask

  // HANDOVER
  // A later port-symbol of a symbol follows the sweep before it without a strobe. In the handover
  // run its last UCI beat is held back and released a set number of cycles ahead of the last write
  // of the sweep before it, which the bench takes from that port-symbol's first beat and the sweep
  // schedule. In trial runs a port-symbol whose last beat came 30 cycles ahead was primed in the
  // very cycle in which the sweep before it took its last word, so the leads straddle that point.
  localparam int HANDOVER_LEADS [3] = '{29, 30, 31};

  // The priming run spreads the leads, so that the next set is primed at points of the sweep before
  // it from well ahead of its last map word to after its last word, where the port-symbol is late.
  localparam int PRIMING_LEADS [9] = '{20, 25, 30, 35, 40, 45, 50, 55, 60};

  // With +late_leads the first later port-symbol of each symbol starts back to back from word 0, and
  // the second one is held until the readout of the first is near its end, so that the first's
  // readout drains while no set is primed.
  localparam int PRIMING_LATE_LEADS [9] = '{26, 0, 26, 26, 4, 26, 26, 8, 26};
  localparam int HANDOVER_LEAD = 27;          // last beat ahead of the last write for a start on time

  int handover_leads[$];
  int handovers_in_time = 0;
  int handovers_late = 0;

  int handover_ps[$];                            // held port-symbols, in stimulus order

  function automatic int first_uci_of(int p);
    if (p > 0 && sym_segment[ps_symbol[p - 1]] == sym_segment[ps_symbol[p]])
      return ps_uci_need[p - 1];
    return seg_first_uci[sym_segment[ps_symbol[p]]];
  endfunction

  function automatic longint first_write_of(int p);
    int e;
    e = ps_expected[p];
    return eps_first_offer[e] - READOUT_DEPTH - sweep_cycles((WORDS - ps_first_word[p]) % WORDS);
  endfunction

  // A port-symbol that LATE_COUNT did not count must start in the cycle after the sweep before it,
  // so that its first write follows the earlier one by exactly the throughput figure, unless its last
  // beat came within the handover lead of the interface specification.
  task automatic handover_release();
    int p;
    int last_beat;
    longint last_write;
    longint target;
    longint interval;
    longint lead;
    longint slip;
    logic [31:0] late_before;
    logic [31:0] late_after;
    for (int k = 0; !finished; k++) begin
      while (k >= handover_ps.size() && !finished)
        @(negedge clk);
      if (finished)
        break;
      p = handover_ps[k];
      last_beat = ps_uci_need[p] - 1;
      if (ps_expected[p - 1] < 0 || ps_expected[p] < 0) begin
        fail($sformatf("handover: port-symbol %0d or the one before it gives no beats", p));
        uci_hold = 32'h7FFFFFFF;
        break;
      end

      // All beats but the last go at once
      uci_hold = last_beat;
      while (eps_first_offer[ps_expected[p - 1]] < 0 && !finished)
        @(negedge clk);
      cfg_read_reg(ADDR_LATE_COUNT, late_before);
      last_write = first_write_of(p - 1) + sweep_cycles(WORDS - 1);
      target = last_write - handover_leads[k % handover_leads.size()];
      while (cycle < target - 2 && !finished)
        @(negedge clk);
      @(posedge clk);
      uci_hold = k + 1 < handover_ps.size() ? first_uci_of(handover_ps[k + 1]) : 32'h7FFFFFFF;
      while (uci_accepted <= last_beat && !finished)
        @(negedge clk);

      while (eps_first_offer[ps_expected[p]] < 0 && !finished)
        @(negedge clk);
      cfg_read_reg(ADDR_LATE_COUNT, late_after);
      interval = first_write_of(p) - first_write_of(p - 1);
      $display("handover: port-symbol %0d, last UCI beat %0d cycles ahead of the last write before it, %s, %0d cycles after the port-symbol before it",
               p, last_write - uci_accept_cycle[last_beat], late_after == late_before ? "in time" : "late", interval);
      if (late_after == late_before)
        handovers_in_time++;
      else
        handovers_late++;
      // Below the handover lead a start may slip a cycle for each cycle of lead missing, and LATE is
      // set only from a slip of 2 cycles at two lanes and 3 at four.
      lead = last_write - uci_accept_cycle[last_beat];
      slip = lead >= HANDOVER_LEAD ? 0 : HANDOVER_LEAD - lead;
      if (slip > (lanes == 4 ? 2 : 1))
        slip = lanes == 4 ? 2 : 1;
      if (late_after == late_before && interval != (ELEMENTS + lanes - 1) / lanes
          && !(interval > (ELEMENTS + lanes - 1) / lanes && interval <= (ELEMENTS + lanes - 1) / lanes + slip))
        fail($sformatf("port-symbol %0d was not late but starts %0d cycles after the one before it", p, interval));
    end
  endtask

  // ROOT CLOCK GATES
  // The gate probe bench binds a probe into each root gate's ICG cell, which counts the edges that
  // the gate passes. The sign-off bench may not look inside the design, so it has no probe, and
  // these checks run only when +gate_checks asks for them.
  localparam int ROOT_GATES = 6;
  localparam int GATE_MAP = 0;
  localparam int GATE_BANK = 5;
  localparam int GATE_OPEN_EDGES = 2;           // from the edge that samples the strobe
  localparam int GATE_CLOSE_EDGES = 8;          // after a compute reset or the last beat before a primed wait

  string  GATE_NAMES [ROOT_GATES] = '{"gate_map", "gate_seq", "gate_mod", "gate_dft", "gate_lane", "gate_bank"};
  bit     gate_checks = 1'b0;
  int     gate_probes [ROOT_GATES];             // probes bound to each gate
  longint gate_edges [ROOT_GATES];              // edges passed, counted by the probe
  longint gate_edges_seen [ROOT_GATES];
  longint gate_open_since [ROOT_GATES];         // first edge of the current open run, or -1
  int     gate_run_gate[$];                     // finished runs of passed edges
  longint gate_run_first[$];
  longint gate_run_last[$];
  longint idle_last_edge = -1;

  initial
    for (int g = 0; g < ROOT_GATES; g++)
      gate_open_since[g] = -1;

  // Runs of consecutive passed edges, sampled between edges
  always @(negedge clk) begin : gate_monitor
    for (int g = 0; g < ROOT_GATES; g++) begin
      if (gate_checks && gate_edges[g] > gate_edges_seen[g] + 1)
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

  task automatic check_gate_probes();
    for (int g = 0; g < ROOT_GATES; g++)
      if (gate_probes[g] != 1)
        fail($sformatf("%0d gate probes found on %s, expected 1", gate_probes[g], GATE_NAMES[g]));
  endtask

  // First edge from first to last that gate g passed, or -1
  function automatic longint gate_first_passed(int g, longint first, longint last);
    longint found;
    longint start;
    found = -1;
    for (int r = 0; r <= gate_run_gate.size(); r++) begin
      if (r < gate_run_gate.size()) begin
        if (gate_run_gate[r] != g || gate_run_last[r] < first || gate_run_first[r] > last)
          continue;
        start = gate_run_first[r];
      end
      else begin
        if (gate_open_since[g] < 0 || gate_open_since[g] > last)
          continue;
        start = gate_open_since[g];
      end
      if (start < first)
        start = first;
      if (found < 0 || start < found)
        found = start;
    end
    return found;
  endfunction

  // First edge from first to last that gate g did not pass, or -1
  function automatic longint gate_first_missed(int g, longint first, longint last);
    longint next;
    bit moved;
    next = first;
    do begin
      moved = 1'b0;
      for (int r = 0; r < gate_run_gate.size(); r++)
        if (gate_run_gate[r] == g && gate_run_first[r] <= next && gate_run_last[r] >= next) begin
          next = gate_run_last[r] + 1;
          moved = 1'b1;
        end
      if (gate_open_since[g] >= 0 && gate_open_since[g] <= next && next <= cycle) begin
        next = cycle + 1;
        moved = 1'b1;
      end
    end while (moved && next <= last);
    return next > last ? -1 : next;
  endfunction

  task automatic require_gates_closed(longint first, longint last, string what);
    longint passed;
    int failures;
    if (first < 0 || last < first) begin
      fail($sformatf("root gates: the %s has no edges to check (%0d to %0d)", what, first, last));
      return;
    end
    failures = 0;
    for (int g = 0; g < ROOT_GATES; g++) begin
      passed = gate_first_passed(g, first, last);
      if (passed >= 0) begin
        fail($sformatf("%s passed edge %0d in the %s (edges %0d to %0d)", GATE_NAMES[g], passed, what, first, last));
        failures++;
      end
    end
    if (failures == 0)
      $display("root gates: all closed in the %s, edges %0d to %0d", what, first, last);
  endtask

  function automatic bit require_gate_open(int g, longint first, longint last, string what);
    longint missed;
    missed = gate_first_missed(g, first, last);
    if (missed >= 0)
      fail($sformatf("%s missed edge %0d of %s (edges %0d to %0d)", GATE_NAMES[g], missed, what, first, last));
    return missed < 0;
  endfunction

  // A primed wait starts LEAD_DFT after the last input taken before the strobe, or a few edges
  // after the last beat before it, whichever is later.
  function automatic longint primed_wait_start(int s);
    longint start;
    int e;
    start = -1;
    foreach (desc_accept_cycle[i])
      if (desc_accept_cycle[i] >= 0 && desc_accept_cycle[i] <= sym_strobe_cycle[s] && desc_accept_cycle[i] + LEAD_DFT > start)
        start = desc_accept_cycle[i] + LEAD_DFT;
    foreach (uci_accept_cycle[i])
      if (uci_accept_cycle[i] >= 0 && uci_accept_cycle[i] <= sym_strobe_cycle[s] && uci_accept_cycle[i] + LEAD_DFT > start)
        start = uci_accept_cycle[i] + LEAD_DFT;
    e = ps_expected[sym_first_ps[s]];
    if (e > seg_first_eps[sym_segment[s]] && eps_last_beat[e - 1] + GATE_CLOSE_EDGES > start)
      start = eps_last_beat[e - 1] + GATE_CLOSE_EDGES;
    return start;
  endfunction

  // The sweep gates pass every edge from GATE_OPEN_EDGES after the strobe through the write of the
  // sweep's last word, and the bank gate on until the edge that takes the last beat.
  function automatic bit require_sweep_gates(int s);
    int p;
    int e;
    bit all_open;
    longint open_edge;
    longint last_write;
    p = sym_first_ps[s];
    e = ps_expected[p];
    if (e < 0 || sym_strobe_cycle[s] < 0 || eps_first_offer[e] < 0 || eps_last_beat[e] < 0) begin
      fail($sformatf("root gates: symbol %0d gave no sweep to check", s));
      return 1'b0;
    end
    open_edge = sym_strobe_cycle[s] + GATE_OPEN_EDGES;
    last_write = first_write_of(p) + sweep_cycles(WORDS - 1);
    all_open = 1'b1;
    for (int g = GATE_MAP + 1; g < GATE_BANK; g++)
      all_open &= require_gate_open(g, open_edge, last_write, $sformatf("the sweep of symbol %0d", s));
    all_open &= require_gate_open(GATE_BANK, open_edge, eps_last_beat[e], $sformatf("the sweep and readout of symbol %0d", s));
    return all_open;
  endfunction

  task automatic check_root_gates();
    int checked;
    int opened;
    if (lanes == 0)
      check_params("PARAMS for the gate checks");
    if (test_name == "workload") begin
      require_gates_closed(compute_release_cycle + GATE_CLOSE_EDGES, idle_last_edge, "idle segment");
      if (primed_symbol < 0 || sym_strobe_cycle[primed_symbol] < 0 || ps_expected[sym_first_ps[primed_symbol]] < 0) begin
        fail("root gates: no primed symbol to check");
        return;
      end
      require_gates_closed(primed_wait_start(primed_symbol), sym_strobe_cycle[primed_symbol] + GATE_OPEN_EDGES - 1,
                           "primed wait");
      if (require_sweep_gates(primed_symbol))
        $display("root gates: open in time for the sweep of symbol %0d", primed_symbol);
      return;
    end
    checked = 0;
    opened = 0;
    for (int s = seg_first_sym[segment_count - 1]; s < seg_end_sym[segment_count - 1]; s++)
      if (ps_expected[sym_first_ps[s]] >= 0) begin
        checked++;
        if (require_sweep_gates(s))
          opened++;
      end
    if (checked == 0)
      fail("root gates: no sweep to check");
    $display("root gates: open in time for the sweeps of %0d of %0d symbols", opened, checked);
  endtask

  // SEGMENT WALKER
  // Passes the stimulus in order: opens the streams up to each D and U line, strobes each
  // symbol by the run's rule, performs C writes between lines, and checks the X lines.
  int strobe_index = 0;
  int primed_symbol = -1;                        // workload: symbol held primed before its strobe

  task automatic walk_segment(int segment, output bit reset_next);
    int s;
    int ord;
    bit walker_pair;
    reset_next = 1'b0;
    walker_pair = 1'b0;
    strobe_index = seg_first_sym[segment];
    for (int i = seg_first_stim[segment]; i < seg_end_stim[segment]; i++) begin
      case (stim_op[i])
        "D": begin
          ord = stim_ordinal[i];
          s = -1;
          for (int k = seg_first_sym[segment]; k < seg_end_sym[segment]; k++)
            if (sym_first_desc[k] == ord)
              s = k;
          if (s >= 0 && (mode_isolated || s == late_early_strobe || s == late_before_desc || s == primed_symbol)) begin
            while (!outputs_done_before(s))
              @(negedge clk);
          end
          if (s >= 0 && s == late_before_desc) begin
            pulse_strobe(s);
            clk_cycles(64);
          end
          if (mode_handover)
            for (int p = 0; p < ps_first_desc.size(); p++)
              if (ps_first_desc[p] == ord && sym_first_ps[ps_symbol[p]] != p && ps_uci_need[p] > first_uci_of(p)) begin
                if (handover_ps.size() == 0 || uci_hold == 32'h7FFFFFFF)
                  uci_hold = first_uci_of(p);
                handover_ps.push_back(p);
              end
          desc_limit = ord + 1;
        end
        "U": uci_limit = stim_ordinal[i] + 1;
        "S": begin
          s = strobe_index;
          strobe_index++;
          if (s == primed_symbol) begin
            while (desc_accepted < ps_last_desc[sym_first_ps[s]] + 1 ||
                   uci_accepted < (ps_uci_need[sym_first_ps[s]] < uci_limit ? ps_uci_need[sym_first_ps[s]] : uci_limit))
              @(negedge clk);
            clk_cycles(LEAD_DFT + 100);
            primed_start = $realtime;
            clk_cycles(3000);
            primed_end = $realtime;
            pulse_strobe(s);
          end
          else
            strobe_symbol(s);
          if (sym_status_line[s] >= 0)
            check_status_line(s, sym_status_line[s]);
        end
        "C": begin
          while (desc_accepted < desc_limit || uci_accepted < uci_limit)
            @(negedge clk);
          if (mode_cfg_traffic)
            clk_cycles(random_range(0, 400));
          if (stim_addr[i] >= ADDR_BSP && stim_addr[i] < ADDR_BSP + 16'h0400 && !stim_addr[i][2] && !walker_pair) begin
            take_bsp_pair();
            walker_pair = 1'b1;
          end
          if (verbose)
            $display("%0d: write %h = %h", cycle, stim_addr[i], stim_value[i][31:0]);
          cfg_write_reg(stim_addr[i], stim_value[i][31:0]);
          shadow_write(stim_addr[i], stim_value[i][31:0]);
          if (walker_pair && stim_addr[i][2]) begin
            walker_pair = 1'b0;
            bsp_pair_busy = 1'b0;
          end
        end
        "R": reset_next = 1'b1;
        default: ;
      endcase
    end
  endtask

  // Resets the compute domain in mid-traffic at the end of a segment.
  task automatic reset_in_traffic(int segment, int which);
    int target;
    int wait_cycles;
    while (desc_accepted < desc_limit || uci_accepted < uci_limit)
      @(negedge clk);
    // Cut at a random beat of what is still to come, sometimes after all of it.
    target = random_range(beats_checked, beats_checked + (seg_end_eps[segment] - eps_next) * WORDS);
    wait_cycles = 0;
    while (beats_checked < target && wait_cycles < 20000) begin
      @(negedge clk);
      wait_cycles++;
    end
    $display("compute reset in segment %0d after beat %0d (%s)", segment, beats_checked,
             which == 0 ? "rst_n alone" : "both resets");
    fork
      if (which == 0)
        compute_reset_pulse(RESET_CYCLES);
      else
        both_resets_pulse();
      begin
        clk_cycles(READY_FALL_EDGES + 1);
        open_segment(segment + 1, 1'b1);
        // A strobe during the reset is lost, so the next symbol must still wait for its own.
        pulse_strobe(-1);
        strobe_in_reset = 1'b1;
      end
    join
  endtask

  // Moves drivers and checker to a segment. After a reset the first descriptor and UCI beat
  // are offered while the reset is still on, so that they wait for the ready outputs.
  task automatic open_segment(int segment, bit after_reset);
    int first_stim;
    bit hold_desc;
    point_streams(segment);
    checker_to_segment(segment);
    shadow_reset();
    late_count_seen = '0;
    first_stim = seg_first_stim[segment];
    // The first descriptor may go out with the setup only when it does not close a port-symbol,
    // because a port-symbol prepared before its profiles are written would use reset values.
    hold_desc = 1'b1;
    if (after_reset && seg_end_desc[segment] > seg_first_desc[segment]) begin
      if (setup_addr.size() == 0 || !field_last_job(desc_list[seg_first_desc[segment]]))
        hold_desc = 1'b0;
    end
    for (int i = first_stim; i < seg_end_stim[segment]; i++) begin
      if (stim_op[i] == "U") begin
        if (after_reset)
          uci_limit = stim_ordinal[i] + 1;
        break;
      end
      if (stim_op[i] == "S" || stim_op[i] == "C" || stim_op[i] == "R")
        break;
    end
    if (!hold_desc && stim_op[first_stim] == "D")
      desc_limit = stim_ordinal[first_stim] + 1;
  endtask

  task automatic start_segment();
    apply_setup();
    for (int i = 0; i < setup_addr.size(); i++)
      shadow_write(setup_addr[i], setup_data[i]);
  endtask

  // FINAL CHECKS
  task automatic final_checks(int segment);
    logic [31:0] symbols;
    logic [31:0] late_count;
    // All expected beats, and no extra ones for a while
    while (beats_pending_before(expect_end))
      @(negedge clk);
    clk_cycles(2 * WORDS);
    cfg_read_reg(ADDR_SYMBOLS, symbols);
    if (symbols !== 32'(seg_end_eps[segment] - seg_first_eps[segment]))
      fail($sformatf("SYMBOLS reads %0d, expected %0d port-symbols", symbols, seg_end_eps[segment] - seg_first_eps[segment]));
    if (mode_isolated) begin
      cfg_read_reg(ADDR_LATE_COUNT, late_count);
      if (late_count !== 32'h0)
        fail($sformatf("LATE_COUNT is %0d in a run where every port-symbol had its lead", late_count));
    end
    check_status_clear();
  endtask

  // PRE-PHASES
  task automatic register_checks();
    logic [31:0] pattern;
    logic [63:0] word;
    // Reset values
    expect_reg(ADDR_ID, CHIP_ID, "ID");
    check_params("PARAMS");
    expect_reg(ADDR_STATUS, 32'h0, "STATUS reset value");
    expect_reg(ADDR_SYMBOLS, 32'h0, "SYMBOLS reset value");
    expect_reg(ADDR_LATE_COUNT, 32'h0, "LATE_COUNT reset value");
    for (int p = 0; p < 8; p++)
      expect_reg(ADDR_COVER + 16'(4 * p), COVER_RESET, "COVER reset value");
    for (int p = 0; p < 16; p++)
      expect_reg(ADDR_GOLD + 16'(4 * p), 32'h0, "GOLD reset value");

    // Address bits 1:0 are ignored
    for (int b = 1; b < 4; b++)
      expect_reg(ADDR_ID + 16'(b), CHIP_ID, "ID at an unaligned address");

    // Read-only registers ignore writes
    cfg_write_reg(ADDR_ID, ~CHIP_ID);
    cfg_write_reg(ADDR_PARAMS, 32'hFFFFFFFF);
    cfg_write_reg(ADDR_SYMBOLS, 32'h12345678);
    cfg_write_reg(ADDR_LATE_COUNT, 32'h87654321);
    expect_reg(ADDR_ID, CHIP_ID, "ID after a write");
    check_params("PARAMS after a write");
    expect_reg(ADDR_SYMBOLS, 32'h0, "SYMBOLS after a write");
    expect_reg(ADDR_LATE_COUNT, 32'h0, "LATE_COUNT after a write");

    // Unmapped addresses
    foreach (UNMAPPED[i]) begin
      cfg_write_reg(UNMAPPED[i], 32'hFFFFFFFF);
      expect_reg(UNMAPPED[i], 32'h0, "unmapped address");
    end
    for (int p = 0; p < 8; p++)
      expect_reg(ADDR_COVER + 16'(4 * p), COVER_RESET, "COVER after unmapped writes");
    for (int p = 0; p < 16; p++)
      expect_reg(ADDR_GOLD + 16'(4 * p), 32'h0, "GOLD after unmapped writes");
    expect_reg(ADDR_STATUS, 32'h0, "STATUS after unmapped writes");

    // Read-write registers, each with its own value so that address decoding shows
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < 8; p++) begin
        pattern = round == 0 ? 32'hA5A55A5A ^ (32'h01010101 * p) : round == 1 ? ~(32'hA5A55A5A ^ (32'h01010101 * p)) : random32();
        cfg_write_reg(ADDR_COVER + 16'(4 * p), pattern);
        shadow_cover[p] = pattern;
      end
      for (int p = 0; p < 16; p++) begin
        pattern = round == 0 ? 32'hFFFFFFFF ^ (32'h00010001 << (p % 16)) : round == 1 ? 32'h80000000 | (32'h1 << p) : random32();
        cfg_write_reg(ADDR_GOLD + 16'(4 * p), pattern);
        shadow_gold[p] = {1'b0, pattern[30:0]};
      end
      for (int p = 0; p < 8; p++)
        expect_reg(ADDR_COVER + 16'(4 * p), shadow_cover[p], "COVER write and read");
      for (int p = 0; p < 16; p++)
        expect_reg(ADDR_GOLD + 16'(4 * p), shadow_gold[p], "GOLD write and read");
    end

    // Writes ignore address bits 1:0 as well
    cfg_write_reg(ADDR_COVER + 16'h0007, 32'h5EC0C0DE);
    expect_reg(ADDR_COVER + 16'h0004, 32'h5EC0C0DE, "COVER written at an unaligned address");
    cfg_write_reg(ADDR_COVER + 16'h0004, shadow_cover[1]);

    // Base-sequence RAM window on the spare words
    for (int a = SPARE_BSP_WORD; a < 128; a++) begin
      word = {random32(), random32()};
      cfg_write_reg(ADDR_BSP + 16'(8 * a), word[31:0]);
      cfg_write_reg(ADDR_BSP + 16'(8 * a + 4), word[63:32]);
      bsp_shadow[a - SPARE_BSP_WORD] = word;
    end
    for (int a = SPARE_BSP_WORD; a < 128; a++) begin
      expect_reg(ADDR_BSP + 16'(8 * a), bsp_shadow[a - SPARE_BSP_WORD][31:0], "BSP_LO write and read");
      expect_reg(ADDR_BSP + 16'(8 * a + 4), bsp_shadow[a - SPARE_BSP_WORD][63:32], "BSP_HI write and read");
    end
    // One staging register: the last LO write wins, whatever its address
    cfg_write_reg(ADDR_BSP + 16'(8 * 124), 32'h13579BDF);
    cfg_write_reg(ADDR_BSP + 16'(8 * 125), 32'h2468ACE0);
    // A read leaves the staging register as it is
    expect_reg(ADDR_BSP + 16'(8 * 126), bsp_shadow[126 - SPARE_BSP_WORD][31:0], "BSP_LO between a LO and a HI write");
    cfg_write_reg(ADDR_BSP + 16'(8 * 124 + 4), 32'hFEDCBA98);
    bsp_shadow[124 - SPARE_BSP_WORD] = {32'hFEDCBA98, 32'h2468ACE0};
    expect_reg(ADDR_BSP + 16'(8 * 124), 32'h2468ACE0, "BSP staging shared by address");
    expect_reg(ADDR_BSP + 16'(8 * 124 + 4), 32'hFEDCBA98, "BSP_HI after a shared staging");
    expect_reg(ADDR_BSP + 16'(8 * 125), bsp_shadow[125 - SPARE_BSP_WORD][31:0], "BSP_LO write alone leaves its word");

    // A compute reset returns the registers to their reset values and clears the staging
    // register, and the RAM keeps its words.
    cfg_write_reg(ADDR_BSP + 16'(8 * 127), 32'hCAFEF00D);
    compute_reset_pulse(RESET_CYCLES);
    clk_cycles(READY_RISE_CYCLES + 2);
    shadow_reset();
    for (int p = 0; p < 8; p++)
      expect_reg(ADDR_COVER + 16'(4 * p), COVER_RESET, "COVER after a compute reset");
    for (int p = 0; p < 16; p++)
      expect_reg(ADDR_GOLD + 16'(4 * p), 32'h0, "GOLD after a compute reset");
    cfg_write_reg(ADDR_BSP + 16'(8 * 127 + 4), 32'h0BADBEEF);
    bsp_shadow[127 - SPARE_BSP_WORD] = {32'h0BADBEEF, 32'h0};
    for (int a = SPARE_BSP_WORD; a < 128; a++) begin
      expect_reg(ADDR_BSP + 16'(8 * a), bsp_shadow[a - SPARE_BSP_WORD][31:0], "BSP_LO after a compute reset");
      expect_reg(ADDR_BSP + 16'(8 * a + 4), bsp_shadow[a - SPARE_BSP_WORD][63:32], "BSP_HI after a compute reset");
    end

    // A configuration reset leaves the registers alone
    cfg_write_reg(ADDR_COVER + 16'(4 * 3), 32'h11223344);
    cfg_reset_pulse(CFG_RESET_CYCLES);
    expect_reg(ADDR_COVER + 16'(4 * 3), 32'h11223344, "COVER after a configuration reset");
    compute_reset_pulse(RESET_CYCLES);
    clk_cycles(READY_RISE_CYCLES + 2);
    shadow_reset();
  endtask

  // Configuration traffic during sweeps: reads of known values and writes that change nothing
  // that a port-symbol uses.
  bit cfg_traffic_stop = 1'b0;
  int helpers_running = 0;
  int cfg_traffic_count = 0;

  task automatic cfg_traffic();
    logic [31:0] data;
    logic [31:0] symbols_before;
    int p;
    int a;
    logic [63:0] word;
    symbols_before = 0;
    while (!cfg_traffic_stop) begin
      cfg_cycles(random_range(0, 20));
      if (cfg_traffic_stop)
        break;
      case (random_range(0, 7))
        0: expect_reg(ADDR_ID, CHIP_ID, "ID during traffic");
        1: check_params("PARAMS during traffic");
        2: begin
          p = random_range(0, 7);
          cfg_write_reg(ADDR_COVER + 16'(4 * p), shadow_cover[p]);
          expect_reg(ADDR_COVER + 16'(4 * p), shadow_cover[p], "COVER during traffic");
        end
        3: begin
          p = random_range(0, 15);
          cfg_write_reg(ADDR_GOLD + 16'(4 * p), shadow_gold[p]);
          expect_reg(ADDR_GOLD + 16'(4 * p), shadow_gold[p], "GOLD during traffic");
        end
        4, 5: begin
          a = random_range(SPARE_BSP_WORD, 127);
          word = {random32(), random32()};
          take_bsp_pair();
          cfg_write_reg(ADDR_BSP + 16'(8 * a), word[31:0]);
          cfg_write_reg(ADDR_BSP + 16'(8 * a + 4), word[63:32]);
          bsp_pair_busy = 1'b0;
          bsp_shadow[a - SPARE_BSP_WORD] = word;
          if (chance(50))
            expect_reg(ADDR_BSP + 16'(8 * a), word[31:0], "BSP_LO during traffic");
          else
            expect_reg(ADDR_BSP + 16'(8 * a + 4), word[63:32], "BSP_HI during traffic");
        end
        6: begin
          cfg_read_reg(ADDR_SYMBOLS, data);
          if (data < symbols_before)
            fail($sformatf("SYMBOLS went back from %0d to %0d", symbols_before, data));
          symbols_before = data;
        end
        default: begin
          a = random_range(SPARE_BSP_WORD, 127);
          expect_reg(ADDR_BSP + 16'(8 * a + 4), bsp_shadow[a - SPARE_BSP_WORD][63:32], "BSP_HI during traffic");
        end
      endcase
      cfg_traffic_count++;
    end
  endtask

  // Resets swept over every cycle of a configuration handshake
  task automatic handshake_sweep();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [63:0] word;
    realtime request_time;
    realtime release_time;
    bit acknowledged_in_reset;
    for (int access = 0; access < 3; access++) begin
      // A negative offset raises the request that many cycles before the reset ends, and inside
      // the reset a few points are enough.
      for (int offset = -31; offset <= 48; offset++) begin
        if (offset < 0 && offset != -31 && offset != -20 && offset != -5 && offset != -1)
          continue;
        // Known value first
        old_value = 32'h10000000 | (access << 20) | 32'(offset & 32'hFFFF);
        value = ~old_value;
        if (access == 2) begin
          cfg_write_reg(ADDR_BSP + 16'(8 * 127), old_value);
          cfg_write_reg(ADDR_BSP + 16'(8 * 127 + 4), old_value);
          cfg_write_reg(ADDR_BSP + 16'(8 * 127), value);     // staging now holds value
        end
        else
          cfg_write_reg(ADDR_COVER + 16'(4 * 5), old_value);
        cfg_timing_exempt = 1'b1;
        fork
          begin
            if (offset < 0) begin
              assert_compute_reset();
              clk_cycles(RESET_CYCLES + offset);
            end
            case (access)
              0: cfg_read_reg(ADDR_COVER + 16'(4 * 5), data);
              1: cfg_write_reg(ADDR_COVER + 16'(4 * 5), value);
              default: cfg_write_reg(ADDR_BSP + 16'(8 * 127 + 4), value);
            endcase
          end
          begin
            if (offset < 0) begin
              while (!in_compute_reset)
                @(negedge clk);
              clk_cycles(RESET_CYCLES - 1);
              release_compute_reset();
            end
            else begin
              while (!cfg_req)
                @(negedge clk);
              clk_cycles(offset);
              compute_reset_pulse(RESET_CYCLES);
            end
          end
        join
        request_time = cfg_req_time;
        release_time = compute_release_time;
        clk_cycles(READY_RISE_CYCLES + 2);
        cfg_timing_exempt = 1'b0;
        acknowledged_in_reset = cfg_ack_time < release_time;
        // A request raised well inside the reset must wait for its end.
        if (acknowledged_in_reset && request_time > compute_assert_time + 4 * period_ns)
          fail($sformatf("access %0d at offset %0d was performed during the compute reset", access, offset));
        case (access)
          0: begin
            if (acknowledged_in_reset ? data !== old_value : data !== COVER_RESET)
              fail($sformatf("read at offset %0d returned %h (before the reset %h, reset value %h, acknowledged %s the reset)",
                             offset, data, old_value, COVER_RESET, acknowledged_in_reset ? "during" : "after"));
          end
          1: expect_reg(ADDR_COVER + 16'(4 * 5), acknowledged_in_reset ? COVER_RESET : value,
                        $sformatf("register write at reset offset %0d (acknowledged %s the reset)", offset,
                                  acknowledged_in_reset ? "during" : "after"));
          default: begin
            // Performed before the reset it keeps the staged half, after it the cleared one.
            word = acknowledged_in_reset ? {value, value} : {value, 32'h0};
            expect_reg(ADDR_BSP + 16'(8 * 127), word[31:0],
                       $sformatf("BSP write at reset offset %0d, low half", offset));
            expect_reg(ADDR_BSP + 16'(8 * 127 + 4), word[63:32],
                       $sformatf("BSP write at reset offset %0d, high half", offset));
          end
        endcase
      end
    end

    // Configuration reset swept over the handshake, with the request dropped by the reset
    for (int access = 0; access < 3; access++) begin
      for (int offset = -2; offset <= 14; offset++) begin
        old_value = 32'h20000000 | (access << 20) | 32'(offset & 32'hFFFF);
        value = ~old_value;
        if (access == 2) begin
          cfg_write_reg(ADDR_BSP + 16'(8 * 126), old_value);
          cfg_write_reg(ADDR_BSP + 16'(8 * 126 + 4), old_value);
          cfg_write_reg(ADDR_BSP + 16'(8 * 126), value);
        end
        else
          cfg_write_reg(ADDR_COVER + 16'(4 * 6), old_value);
        cfg_timing_exempt = 1'b1;
        fork
          begin
            if (offset < 0) begin
              assert_cfg_reset();
              cfg_cycles(-offset);
            end
            case (access)
              0: cfg_read_reg(ADDR_COVER + 16'(4 * 6), data);
              1: cfg_write_reg(ADDR_COVER + 16'(4 * 6), value);
              default: cfg_write_reg(ADDR_BSP + 16'(8 * 126 + 4), value);
            endcase
          end
          begin
            if (offset < 0) begin
              while (!in_cfg_reset)
                @(negedge cfg_clk);
              cfg_cycles(CFG_RESET_CYCLES - 1);
              release_cfg_reset();
            end
            else begin
              while (!cfg_req)
                @(negedge cfg_clk);
              cfg_cycles(offset);
              cfg_reset_pulse(CFG_RESET_CYCLES);
            end
          end
        join
        cfg_timing_exempt = 1'b0;
        // The first access after the reset also shows that the write was performed at most once.
        case (access)
          0: expect_reg(ADDR_COVER + 16'(4 * 6), old_value, $sformatf("COVER after a configuration reset at offset %0d", offset));
          1: begin
            cfg_read_reg(ADDR_COVER + 16'(4 * 6), data);
            if (data !== old_value && data !== value)
              fail($sformatf("write under a configuration reset at offset %0d left %h", offset, data));
          end
          default: begin
            cfg_read_reg(ADDR_BSP + 16'(8 * 126 + 4), data);
            if (data !== old_value && data !== value)
              fail($sformatf("BSP write under a configuration reset at offset %0d left %h", offset, data));
            expect_reg(ADDR_BSP + 16'(8 * 126), data === value ? value : old_value,
                       $sformatf("BSP low half after a configuration reset at offset %0d", offset));
          end
        endcase
      end
    end
    cfg_write_reg(ADDR_COVER + 16'(4 * 5), COVER_RESET);
    cfg_write_reg(ADDR_COVER + 16'(4 * 6), COVER_RESET);
  endtask

  // Random traffic from which both resets must bring the block back
  task automatic random_start();
    logic [31:0] unused;
    bit stop;
    stop = 1'b0;
    desc_garbage = 1'b1;
    uci_garbage = 1'b1;
    checker_on = 1'b0;
    fork
      begin
        for (int i = 0; i < 8; i++) begin
          clk_cycles(random_range(100, 600));
          pulse_strobe(-1);
        end
        stop = 1'b1;
      end
      begin
        while (!stop) begin
          cfg_access(chance(50), 16'(random_range(0, 16'h0FFF)), random32(), unused);
          cfg_cycles(random_range(0, 10));
        end
      end
    join
    // Both resets at their minimum length while every stream still offers a beat
    fork
      both_resets_pulse();
      begin
        clk_cycles(READY_FALL_EDGES + 1);
        desc_garbage = 1'b0;
        uci_garbage = 1'b0;
        open_segment(0, 1'b1);
        pulse_strobe(-1);
        strobe_in_reset = 1'b1;
      end
    join
  endtask

  // A configuration reset alone while traffic runs
  task automatic cfg_reset_in_traffic();
    logic [31:0] data;
    clk_cycles(random_range(500, 3000));
    fork
      cfg_read_reg(ADDR_ID, data);
      begin
        cfg_cycles(random_range(0, 6));
        cfg_reset_pulse(CFG_RESET_CYCLES);
      end
    join
    expect_reg(ADDR_ID, CHIP_ID, "ID in the first access after a configuration reset");
  endtask

  // ENDING
  task automatic finish_run();
    finished = 1'b1;
    $display("run %s ends after %0d clk cycles", test_name, cycle);
    if (error_count == 0 && mismatch_count == 0)
      $display("BENCH PASS");
    else begin
      // The simulator stops at $error, so the verdict line goes out first.
      $display("test %s: %0d errors, %0d beat mismatches", test_name, error_count, mismatch_count);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish(0);
  endtask

  // MAIN SEQUENCE
  initial begin : main
    bit reset_next;
    int segment;
    int reset_kind;
    logic [31:0] status;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test=NAME");
      error_count++;
      finish_run();
    end
    verbose = $test$plusargs("verbose");
    gate_checks = $test$plusargs("gate_checks");
    if (!$value$plusargs("case=%s", case_dir))
      case_dir = {"tests/cases/", test_name};
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (random_state == 0)
      random_state = 32'h2545F491;
    $display("run %s, case %s, seed %0d, clk %0.3f ns, cfg_clk phase %0.3f ns", test_name, case_dir, seed, period_ns, cfg_phase_ns);

    // Case files
    read_setup({case_dir, "/setup.txt"});
    read_stim({case_dir, "/stim.txt"});
    read_expect({case_dir, "/expect.txt"});
    if (error_count == 0)
      build_structure();
    if (error_count != 0)
      finish_run();
    $display("case: %0d setup writes, %0d descriptors, %0d UCI beats, %0d symbols, %0d port-symbols, %0d beats, %0d segments",
             setup_addr.size(), desc_list.size(), uci_list.size(), sym_first_desc.size(), eps_first_beat.size(),
             beat_total, segment_count);
    for (int i = 0; i < desc_list.size(); i++)
      desc_accept_cycle.push_back(-1);
    for (int i = 0; i < uci_list.size(); i++)
      uci_accept_cycle.push_back(-1);
    for (int i = 0; i < beat_total; i++)
      beat_offer.push_back(-1);

    // Run rules
    case (test_name)
      "workload": begin
        mode_pipelined = 1'b1;
        mode_gaps = 1'b0;
        if (sym_first_desc.size() > 1)
          primed_symbol = sym_first_desc.size() - 1;
      end
      "latency": begin
        mode_isolated = 1'b1;
        mode_gaps = 1'b0;
      end
      "stalls": begin
        mode_pipelined = 1'b1;
        stall_patterns = 1'b1;
      end
      "errors": begin
        ready_percent = 90;
        // The last two symbols that give beats are made late, in two ways. A symbol that follows
        // one without beats is left alone, because its strobe must come late for another check.
        for (int s = sym_first_desc.size() - 1; s > 0; s--)
          if (sym_beats_expected[s] > 0 && sym_beats_expected[s - 1] > 0 && sym_segment[s] == segment_count - 1) begin
            if (late_before_desc < 0)
              late_before_desc = s;
            else if (late_early_strobe < 0)
              late_early_strobe = s;
          end
      end
      "config": begin
        mode_cfg_traffic = 1'b1;
        ready_percent = 80;
      end
      "resets": ready_percent = 90;
      "handover": begin
        mode_handover = 1'b1;
        mode_gaps = 1'b0;
        foreach (HANDOVER_LEADS[i])
          handover_leads.push_back(HANDOVER_LEADS[i]);
      end
      "priming": begin
        mode_handover = 1'b1;
        mode_gaps = 1'b0;
        foreach (PRIMING_LEADS[i])
          handover_leads.push_back($test$plusargs("late_leads") ? PRIMING_LATE_LEADS[i] : PRIMING_LEADS[i]);
      end
      default: ready_percent = 85;
    endcase

    // Power-up: both resets together
    shadow_reset();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    in_compute_reset = 1'b1;
    in_cfg_reset = 1'b1;
    compute_resets = 1;
    fork
      clk_cycles(RESET_CYCLES + 8);
      cfg_cycles(CFG_RESET_CYCLES + 2);
    join
    monitors_on = 1'b1;
    fork
      release_compute_reset();
      release_cfg_reset();
    join
    clk_cycles(READY_RISE_CYCLES + 2);
    last_progress = cycle;
    if (gate_checks)
      check_gate_probes();

    // Pre-phases
    if (test_name == "config")
      register_checks();
    if (test_name == "resets") begin
      handshake_sweep();
      random_start();
    end

    if (mode_handover) begin
      check_params("PARAMS for the sweep schedule");
      fork
        handover_release();
      join_none
    end

    // Segments
    for (segment = 0; segment < segment_count; segment++) begin
      if (segment == 0 && test_name != "resets")
        open_segment(0, 1'b0);
      checker_on = 1'b1;
      start_segment();
      if (segment == 0 && test_name == "workload") begin
        clk_cycles(200);
        idle_start = $realtime;
        clk_cycles(2500);
        idle_end = $realtime;
        idle_last_edge = cycle;
      end
      reset_next = 1'b0;
      cfg_traffic_stop = 1'b0;
      helpers_running = 2;
      fork
        begin
          if (mode_cfg_traffic)
            cfg_traffic();
          helpers_running--;
        end
        begin
          if (test_name == "resets" && segment == 0)
            cfg_reset_in_traffic();
          helpers_running--;
        end
      join_none
      walk_segment(segment, reset_next);
      if (reset_next) begin
        cfg_traffic_stop = 1'b1;
        wait (helpers_running == 0);
        reset_kind = (segment % 2 == 0) ? 0 : 1;
        reset_in_traffic(segment, reset_kind);
      end
      else begin
        final_checks(segment);
        cfg_traffic_stop = 1'b1;
        wait (helpers_running == 0);
      end
    end

    // Run-specific endings
    if (test_name == "latency") begin
      if (lanes == 0)
        check_params("PARAMS for the latency figures");
      check_schedule(segment_count - 1);
      measure_guard_hold(segment_count - 1);
      measure_latency(segment_count - 1);
      if (latency_samples == 0)
        fail("no port-symbol gave a latency");
      $display("FIGURE first_element_cycles %0d", first_element_worst);
      $display("FIGURE symbol_latency_cycles %0d", symbol_latency_worst);
      if (first_element_worst > FIRST_ELEMENT_BOUND)
        fail($sformatf("first element written %0d cycles after the strobe, above %0d", first_element_worst, FIRST_ELEMENT_BOUND));
      if (symbol_latency_worst > (ELEMENTS + lanes - 1) / lanes + SYMBOL_LATENCY_MARGIN)
        fail($sformatf("port-symbol complete %0d cycles after the strobe, above %0d", symbol_latency_worst,
                       (ELEMENTS + lanes - 1) / lanes + SYMBOL_LATENCY_MARGIN));
    end
    if (test_name == "workload") begin
      measure_busy(seg_first_eps[0], primed_symbol >= 0 ? ps_expected[sym_first_ps[primed_symbol]] : seg_end_eps[0]);
      if (lanes == 0)
        check_params("PARAMS for the sustained intervals");
      // Strobes are counted ahead, so a port-symbol that is not ready when the sweep before it ends
      // is a miss of the sustained rate.
      cfg_read_reg(ADDR_LATE_COUNT, status);
      if (status != 0)
        fail($sformatf("LATE_COUNT is %0d after the sustained run", status));
      check_sustained(seg_first_eps[0], primed_symbol >= 0 ? ps_expected[sym_first_ps[primed_symbol]] : seg_end_eps[0]);
      if (sustained_runs == 0)
        fail("no run of three or more port-symbols back to back was checked against the sweep schedule");
      if (symbol_interval_steady < 0)
        fail("no steady interval between port-symbols was measured");
      else begin
        busy_start = eps_last_time[busy_first_eps];
        busy_end = eps_last_time[busy_last_eps];
      end
      $display("FIGURE symbol_cycles %0d", symbol_interval_steady);
      $display("FIGURE idle_start_ns %0d", longint'(idle_start));
      $display("FIGURE idle_end_ns %0d", longint'(idle_end));
      $display("FIGURE busy_start_ns %0d", longint'(busy_start));
      $display("FIGURE busy_end_ns %0d", longint'(busy_end));
      $display("FIGURE primed_start_ns %0d", longint'(primed_start));
      $display("FIGURE primed_end_ns %0d", longint'(primed_end));
    end
    if (test_name == "workload" || test_name == "latency") begin
      if (gate_checks)
        check_root_gates();
      else
        $display("root gates: not checked in this build, which has no gate probe");
    end
    if (test_name == "errors") begin
      if (late_symbols_checked < 2)
        fail($sformatf("only %0d late symbols were checked", late_symbols_checked));
      // Three strobes wait for symbols that never come, and a fourth is lost and sets STROBE.
      for (int i = 0; i < STROBES_HELD; i++) begin
        pulse_strobe(-1);
        clk_cycles(40);
      end
      cfg_read_reg(ADDR_STATUS, status);
      if ((status & STATUS_STROBE) != 0)
        fail($sformatf("STROBE is set after %0d waiting strobes (STATUS %h)", STROBES_HELD, status));
      pulse_strobe(-1);
      clk_cycles(40);
      cfg_read_reg(ADDR_STATUS, status);
      if ((status & STATUS_STROBE) == 0)
        fail($sformatf("STROBE is not set after %0d waiting strobes (STATUS %h)", STROBES_HELD + 1, status));
      cfg_write_reg(ADDR_STATUS, 32'hFFFFFFFF);
      clk_cycles(2 * WORDS);
    end
    if (test_name == "priming") begin
      $display("priming: %0d port-symbols in time, %0d late", handovers_in_time, handovers_late);
      if (handovers_in_time == 0 || handovers_in_time + handovers_late != handover_ps.size())
        fail($sformatf("priming: %0d of %0d held port-symbols were in time", handovers_in_time, handover_ps.size()));
    end
    if (test_name == "stalls")
      $display("stall patterns: %0d long stalls, %0d stalls of 3 mod 4 cycles", long_stalls, odd_stalls);
    if (test_name == "stalls" && (long_stalls == 0 || odd_stalls == 0))
      fail("the stall patterns did not include a long stall and a stall of 3 mod 4 cycles");
    if (test_name == "config")
      $display("configuration accesses during traffic: %0d", cfg_traffic_count);
    finish_run();
  end

endmodule
