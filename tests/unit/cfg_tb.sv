// Unit testbench of the configuration port and registers on two asynchronous clocks.
module cfg_tb;

  localparam int CFG_HALF = 2000;
  localparam int CLK_HALF = 370;
  localparam int CLK_RESET = 32;
  localparam int CFG_RESET = 16;
  localparam int ACK_TIMEOUT = 40;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_PARAMS = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_SYMBOLS = 16'h000C;
  localparam logic [15:0] ADDR_LATE = 16'h0010;
  localparam logic [15:0] ADDR_CONTROL = 16'h0018;

  function automatic logic [15:0] cover_addr(int p);
    return 16'h0100 + 16'(4 * p);
  endfunction

  function automatic logic [15:0] gold_addr(int p, int second);
    return 16'h0200 + 16'(8 * p + 4 * second);
  endfunction

  function automatic logic [15:0] bsp_addr(int a, int high);
    return 16'h1000 + 16'(8 * a + 4 * high);
  endfunction

  // CLOCKS AND RESETS
  logic cfg_clk = 1'b0;
  logic clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst;
  logic cfg_rst_early;
  logic rst;
  logic rst_early;
  int   seed;
  int   clk_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    clk_phase = $urandom_range(1, 2 * CLK_HALF - 1);
    #(clk_phase);
    forever #(CLK_HALF) clk = !clk;
  end

  always #(CFG_HALF) cfg_clk = !cfg_clk;

  reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .rst         (cfg_rst),
    .rst_early   (cfg_rst_early)
  );

  reset_sync u_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst),
    .rst_early   (rst_early)
  );

  // DEVICE UNDER TEST
  logic             cfg_req = 1'b0;
  logic             cfg_write = 1'b0;
  logic [15:0]      cfg_addr = '0;
  logic [31:0]      cfg_wdata = '0;
  logic             cfg_ack;
  logic [31:0]      cfg_rdata;
  logic             reg_req;
  logic             reg_write;
  logic [15:0]      reg_addr;
  logic [31:0]      reg_wdata;
  logic             reg_done;
  logic [31:0]      reg_rdata;
  logic             bsp_rd_req = 1'b0;
  logic [6:0]       bsp_rd_addr = '0;
  logic             bsp_rd_ack;
  logic [63:0]      bsp_rd_data;
  logic [6:0]       status_set;
  logic             symbols_inc = 1'b0;
  logic             late_inc = 1'b0;
  logic [7:0][31:0] cover_coef;
  logic [7:0][30:0] gold_x1;
  logic [7:0][30:0] gold_x2;

  cfg_port u_port (
    .cfg_clk       (cfg_clk),
    .cfg_rst       (cfg_rst),
    .cfg_rst_early (cfg_rst_early),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .clk           (clk),
    .rst           (rst),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata)
  );

  cfg_regs #(.LANES(4)) u_regs (
    .clk         (clk),
    .rst         (rst),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_done    (reg_done),
    .reg_rdata   (reg_rdata),
    .bsp_rd_req  (bsp_rd_req),
    .bsp_rd_addr (bsp_rd_addr),
    .bsp_rd_ack  (bsp_rd_ack),
    .bsp_rd_data (bsp_rd_data),
    .status_set  (status_set),
    .symbols_inc (symbols_inc),
    .late_inc    (late_inc),
    .cover_coef  (cover_coef),
    .gold_x1     (gold_x1),
    .gold_x2     (gold_x2)
  );

  // STATUS SET AIMED AT A CLEARING WRITE
  logic       set_on_clear = 1'b0;
  logic [6:0] set_on_clear_bits = '0;

  // REFERENCE STATE
  logic [31:0] cover_model [8];
  logic [30:0] gold_x1_model [8];
  logic [30:0] gold_x2_model [8];
  logic [6:0]  status_model;
  logic [31:0] symbols_model;
  logic [31:0] late_model;
  logic        control_model;
  logic [63:0] bsp_model [128];
  logic [127:0] bsp_known;
  logic [31:0] staging_model;

  task automatic clear_model();
    for (int p = 0; p < 8; p++) begin
      cover_model[p] = 32'h0000_7FFF;
      gold_x1_model[p] = '0;
      gold_x2_model[p] = '0;
    end
    status_model = '0;
    symbols_model = '0;
    late_model = '0;
    control_model = 1'b0;
    staging_model = '0;
  endtask

  function automatic logic [31:0] expected_read(logic [15:0] addr);
    logic [15:0] word;
    word = {addr[15:2], 2'b00};
    if (word == ADDR_ID) return 32'h554C_5253;
    if (word == ADDR_PARAMS) return 32'h0000_1084;
    if (word == ADDR_STATUS) return {25'd0, status_model};
    if (word == ADDR_SYMBOLS) return symbols_model;
    if (word == ADDR_LATE) return late_model;
    if (word == ADDR_CONTROL) return {31'd0, control_model};
    if (word >= 16'h0100 && word < 16'h0120) return cover_model[word[4:2]];
    if (word >= 16'h0200 && word < 16'h0240) return {1'b0, word[2] ? gold_x2_model[word[5:3]] : gold_x1_model[word[5:3]]};
    if (word >= 16'h1000 && word < 16'h1400) return word[2] ? bsp_model[word[9:3]][63:32] : bsp_model[word[9:3]][31:0];
    return '0;
  endfunction

  task automatic model_write(logic [15:0] addr, logic [31:0] data);
    logic [15:0] word;
    word = {addr[15:2], 2'b00};
    if (word == ADDR_STATUS && !set_on_clear) status_model = status_model & ~data[6:0];
    if (word == ADDR_CONTROL) control_model = data[0];
    if (word >= 16'h0100 && word < 16'h0120) cover_model[word[4:2]] = data;
    if (word >= 16'h0200 && word < 16'h0240) begin
      if (word[2]) gold_x2_model[word[5:3]] = data[30:0];
      else gold_x1_model[word[5:3]] = data[30:0];
    end
    if (word >= 16'h1000 && word < 16'h1400) begin
      if (word[2]) begin
        bsp_model[word[9:3]] = {data, staging_model};
        bsp_known[word[9:3]] = 1'b1;
      end else begin
        staging_model = data;
      end
    end
  endtask

  // CHECKS
  int errors = 0;
  int accesses = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // cfg_ack is low in every cycle of the configuration reset.
  always @(posedge cfg_clk) begin
    if (cfg_rst && cfg_ack) begin
      fail("cfg_ack high during the configuration reset");
    end
    if (cfg_rst && cfg_rdata != '0) begin
      fail("cfg_rdata not zero during the configuration reset");
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst === 1'b0 && $isunknown({cfg_ack, cfg_rdata})) begin
      fail("configuration output unknown after reset");
    end
  end

  always @(posedge clk) begin
    if (rst === 1'b0 && cfg_rst === 1'b0 && $isunknown({reg_req, reg_done, bsp_rd_ack, cover_coef, gold_x1, gold_x2})) begin
      fail("compute output unknown after reset");
    end
  end

  // No access starts during the compute reset.
  always @(posedge clk) begin
    if (rst && reg_req && $past(rst)) begin
      fail("access started during the compute reset");
    end
  end

  // Profiles follow the registers, checked between accesses.
  task automatic check_profiles();
    for (int p = 0; p < 8; p++) begin
      if (cover_coef[p] != cover_model[p] || gold_x1[p] != gold_x1_model[p] || gold_x2[p] != gold_x2_model[p]) begin
        fail($sformatf("profile %0d output differs from its register", p));
      end
    end
  endtask

  // Completions in the compute domain, counted per handshake.
  int done_count = 0;

  always @(posedge clk) begin
    if (reg_done) begin
      done_count++;
    end
  end

  // EVENT SOURCES
  // Status sets, counters and preparation reads run only in windows with no access in flight,
  // except the set pulses aimed at the cycle of a STATUS write.
  logic       events_on = 1'b0;
  logic [6:0] event_bits = '0;
  logic       set_hit;

  assign set_hit = set_on_clear && reg_req && reg_write && {reg_addr[15:2], 2'b00} == ADDR_STATUS;
  assign status_set = set_hit ? set_on_clear_bits : event_bits;

  always @(posedge clk) begin
    if (set_hit) begin
      status_model = (status_model & ~reg_wdata[6:0]) | set_on_clear_bits;
      set_on_clear_bits <= '0;
    end else if (!rst) begin
      status_model = status_model | event_bits;
    end
    if (!rst && symbols_inc) symbols_model = symbols_model + 1;
    if (!rst && late_inc) late_model = late_model + 1;
    if (events_on) begin
      event_bits <= ($urandom_range(0, 7) == 0) ? 7'(1 << $urandom_range(0, 6)) : 7'd0;
      symbols_inc <= 1'($urandom_range(0, 1));
      late_inc <= ($urandom_range(0, 3) == 0);
    end else begin
      event_bits <= '0;
      symbols_inc <= 1'b0;
      late_inc <= 1'b0;
    end
  end

  // Preparation reads of words 0 to 63, with data two cycles after the request.
  logic        prep_on = 1'b0;
  logic [1:0]  prep_pending = '0;
  logic [6:0]  prep_addr_d1;
  logic [6:0]  prep_addr_d2;
  int          prep_reads = 0;

  always @(posedge clk) begin
    if (bsp_rd_req && !bsp_rd_ack) begin
      fail("preparation read not taken at once");
    end
    prep_pending <= {prep_pending[0], bsp_rd_req};
    prep_addr_d1 <= bsp_rd_addr;
    prep_addr_d2 <= prep_addr_d1;
    if (prep_pending[1]) begin
      prep_reads++;
      if (bsp_known[prep_addr_d2] && bsp_rd_data != bsp_model[prep_addr_d2]) begin
        fail($sformatf("preparation read of word %0d", prep_addr_d2));
      end
    end
    if (prep_on && !rst) begin
      bsp_rd_req <= ($urandom_range(0, 2) != 0);
      bsp_rd_addr <= 7'($urandom_range(0, 63));
    end else begin
      bsp_rd_req <= 1'b0;
    end
  end

  // HANDSHAKE
  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata, output logic acked);
    int wait_cycles;
    @(posedge cfg_clk);
    #1;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    acked = 1'b0;
    rdata = 'x;
    wait_cycles = 0;
    while (!acked && wait_cycles < ACK_TIMEOUT && cfg_req) begin
      @(posedge cfg_clk);
      wait_cycles++;
      if (cfg_ack) begin
        acked = 1'b1;
        rdata = cfg_rdata;
      end
    end
    #1;
    cfg_req = 1'b0;
    cfg_addr = 16'($urandom);
    cfg_wdata = $urandom;
    wait_cycles = 0;
    while (cfg_ack && wait_cycles < ACK_TIMEOUT) begin
      @(posedge cfg_clk);
      wait_cycles++;
    end
    if (cfg_ack) begin
      fail("cfg_ack stuck high");
    end
    accesses++;
  endtask

  task automatic write_reg(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    logic acked;
    access(1'b1, addr, data, unused, acked);
    if (!acked) begin
      fail($sformatf("write to %04h not acknowledged", addr));
    end
    model_write(addr, data);
    check_profiles();
  endtask

  task automatic check_reg(logic [15:0] addr);
    logic [31:0] data;
    logic acked;
    access(1'b0, addr, '0, data, acked);
    if (!acked) begin
      fail($sformatf("read of %04h not acknowledged", addr));
    end else if (!(addr >= 16'h1000 && addr < 16'h1400 && !bsp_known[addr[9:3]]) && data != expected_read(addr)) begin
      fail($sformatf("read of %04h gave %08h, expected %08h", addr, data, expected_read(addr)));
    end
  endtask

  task automatic write_bsp(int a, logic [63:0] value);
    write_reg(bsp_addr(a, 0), value[31:0]);
    write_reg(bsp_addr(a, 1), value[63:32]);
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (CFG_RESET) @(posedge cfg_clk);
    #(clk_phase % 300);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    clear_model();
    repeat (4) @(posedge cfg_clk);
  endtask

  // REGISTER MAP
  task automatic test_registers();
    logic [15:0] addr_list [$];
    check_reg(ADDR_ID);
    check_reg(ADDR_PARAMS);
    check_reg(ADDR_STATUS);
    for (int p = 0; p < 8; p++) begin
      check_reg(cover_addr(p));
      check_reg(gold_addr(p, 0));
      check_reg(gold_addr(p, 1));
    end
    for (int p = 0; p < 8; p++) begin
      write_reg(cover_addr(p), $urandom);
      write_reg(gold_addr(p, 0), $urandom);
      write_reg(gold_addr(p, 1), $urandom);
    end
    for (int p = 7; p >= 0; p--) begin
      check_reg(cover_addr(p) + 16'($urandom_range(0, 3)));
      check_reg(gold_addr(p, 0));
      check_reg(gold_addr(p, 1));
    end

    // read-only and unmapped addresses
    write_reg(ADDR_ID, $urandom);
    write_reg(ADDR_PARAMS, $urandom);
    write_reg(ADDR_SYMBOLS, $urandom);
    write_reg(ADDR_LATE, $urandom);
    addr_list = '{16'h0014, 16'h00FC, 16'h0120, 16'h01FC, 16'h0240, 16'h0FFC, 16'h1800, 16'hFFFC, 16'h8100, 16'h4200, 16'h9000, 16'h001C};
    foreach (addr_list[i]) begin
      write_reg(addr_list[i], $urandom);
      check_reg(addr_list[i]);
    end
    check_reg(ADDR_ID + 16'd3);
    for (int i = 0; i < 4; i++) begin
      write_reg(ADDR_CONTROL, $urandom);
      check_reg(ADDR_CONTROL);
    end
    for (int p = 0; p < 8; p++) begin
      check_reg(cover_addr(p));
      check_reg(gold_addr(p, 1));
    end

    // status, counters and events
    events_on = 1'b1;
    repeat (200) @(posedge clk);
    events_on = 1'b0;
    repeat (4) @(posedge clk);
    check_reg(ADDR_STATUS);
    check_reg(ADDR_SYMBOLS);
    check_reg(ADDR_LATE);
    write_reg(ADDR_STATUS, 32'h0000_0055);
    check_reg(ADDR_STATUS);
    events_on = 1'b1;
    repeat (100) @(posedge clk);
    events_on = 1'b0;
    repeat (4) @(posedge clk);
    check_reg(ADDR_STATUS);
    check_reg(ADDR_SYMBOLS);
    check_reg(ADDR_LATE);

    // a set in the cycle of the clearing write wins
    for (int i = 0; i < 4; i++) begin
      set_on_clear_bits = 7'($urandom) | 7'h01;
      set_on_clear = 1'b1;
      write_reg(ADDR_STATUS, 32'h0000_007F);
      set_on_clear = 1'b0;
      check_reg(ADDR_STATUS);
      if (status_model == '0) begin
        fail("status set in the clearing cycle was lost in the model");
      end
    end
    write_reg(ADDR_STATUS, 32'h0000_007F);
    check_reg(ADDR_STATUS);

    // base-sequence RAM through the window, with and without preparation reads
    for (int a = 0; a < 128; a++) begin
      write_bsp(a, {$urandom, $urandom});
    end
    for (int a = 0; a < 128; a += 5) begin
      check_reg(bsp_addr(a, 0));
      check_reg(bsp_addr(a, 1));
    end
    prep_on = 1'b1;
    for (int i = 0; i < 40; i++) begin
      int a;
      a = $urandom_range(64, 127);
      write_bsp(a, {$urandom, $urandom});
      check_reg(bsp_addr(a, $urandom_range(0, 1)));
      check_reg(bsp_addr($urandom_range(0, 127), $urandom_range(0, 1)));
    end
    prep_on = 1'b0;
    write_reg(bsp_addr(3, 0), 32'h1234_5678);
    check_reg(bsp_addr(9, 1));
    write_reg(bsp_addr(9, 1), 32'h9ABC_DEF0);
    check_reg(bsp_addr(9, 0));
    check_reg(bsp_addr(9, 1));
  endtask

  // ADDRESSES ABOVE THE BASE-SEQUENCE WINDOW
  // 0x1400 to 0x17FF are unmapped: reads give 0, and writes reach neither the RAM nor the staging
  // register.
  task automatic test_window();
    for (logic [16:0] addr = 17'h1400; addr < 17'h1800; addr += 4) begin
      check_reg(addr[15:0]);
    end
    write_reg(bsp_addr(17, 0), 32'h2E7E_6739);
    for (logic [16:0] addr = 17'h1400; addr < 17'h1800; addr += 4) begin
      write_reg(addr[15:0], $urandom);
      check_reg(addr[15:0]);
    end
    for (int a = 0; a < 128; a++) begin
      check_reg(bsp_addr(a, 0));
      check_reg(bsp_addr(a, 1));
    end
    write_reg(bsp_addr(5, 1), 32'hE438_FCBE);
    check_reg(bsp_addr(5, 0));
    check_reg(bsp_addr(5, 1));
  endtask

  int outcome_before = 0;
  int outcome_after = 0;

  // COMPUTE RESET IN EVERY CYCLE OF AN ACCESS
  // Kinds: 0 register write, 1 register read, 2 RAM write, 3 RAM read.
  task automatic compute_reset_sweep();
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = 0; offset < 44; offset++) begin
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] data;
        logic [31:0] old_low;
        logic        acked;
        int          a;
        a = 70 + offset % 50;
        new_value = $urandom;

        // known values before the access
        write_reg(cover_addr(5), 32'hC0DE_0000 | 32'(offset));
        old_value = cover_model[5];
        write_reg(bsp_addr(a, 0), $urandom);
        old_low = staging_model;

        done_count = 0;
        fork
          begin
            case (kind)
              0: access(1'b1, cover_addr(5), new_value, data, acked);
              1: access(1'b0, cover_addr(5), '0, data, acked);
              2: access(1'b1, bsp_addr(a, 1), new_value, data, acked);
              default: access(1'b0, bsp_addr(a, 1), '0, data, acked);
            endcase
          end
          begin
            @(posedge cfg_clk);
            repeat (offset) @(posedge clk);
            #1 rst_n = 1'b0;
            repeat (CLK_RESET) @(posedge clk);
            #1 rst_n = 1'b1;
          end
        join
        wait (rst_n && !rst);
        clear_model();
        repeat (4) @(posedge cfg_clk);

        if (!acked) begin
          fail($sformatf("kind %0d offset %0d: no acknowledge", kind, offset));
        end
        if (done_count != 1) begin
          fail($sformatf("kind %0d offset %0d: performed %0d times", kind, offset, done_count));
        end
        case (kind)
          0: begin
            access(1'b0, cover_addr(5), '0, data, acked);
            if (data != new_value && data != 32'h0000_7FFF) begin
              fail($sformatf("offset %0d: register holds %08h after the write", offset, data));
            end
            if (data == new_value) outcome_after++;
            else outcome_before++;
          end
          1: begin
            if (data != old_value && data != 32'h0000_7FFF) begin
              fail($sformatf("offset %0d: register read gave %08h", offset, data));
            end
            if (data == old_value) outcome_before++;
            else outcome_after++;
          end
          2: begin
            access(1'b0, bsp_addr(a, 1), '0, data, acked);
            if (data != new_value) begin
              fail($sformatf("offset %0d: RAM high half %08h after the write", offset, data));
            end
            access(1'b0, bsp_addr(a, 0), '0, data, acked);
            if (data != old_low && data != 32'd0) begin
              fail($sformatf("offset %0d: RAM low half %08h after the write", offset, data));
            end
            bsp_model[a] = {new_value, data};
          end
          default: begin
            if (data != bsp_model[a][63:32]) begin
              fail($sformatf("offset %0d: RAM read gave %08h", offset, data));
            end
          end
        endcase

        // an access in the first cycle after the reset already ran above; check the map too
        check_reg(ADDR_ID);
      end
    end
  endtask

  // CONFIGURATION RESET IN EVERY CYCLE OF AN ACCESS
  task automatic config_reset_sweep(input logic both);
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = 0; offset < 9; offset++) begin
        logic [31:0] new_value;
        logic [31:0] old_value;
        logic [63:0] old_word;
        logic [31:0] old_low;
        logic [31:0] data;
        logic        acked;
        int          a;
        a = 80 + offset;
        new_value = $urandom;
        write_reg(cover_addr(2), 32'h5EED_0000 | 32'(offset));
        old_value = cover_model[2];
        write_reg(bsp_addr(a, 0), $urandom);
        old_word = bsp_model[a];
        old_low = staging_model;

        done_count = 0;
        fork
          begin
            case (kind)
              0: access(1'b1, cover_addr(2), new_value, data, acked);
              1: access(1'b0, cover_addr(2), '0, data, acked);
              2: access(1'b1, bsp_addr(a, 1), new_value, data, acked);
              default: access(1'b0, bsp_addr(a, 1), '0, data, acked);
            endcase
          end
          begin
            @(posedge cfg_clk);
            repeat (offset) @(posedge cfg_clk);
            #1;
            cfg_rst_n = 1'b0;
            if (both) rst_n = 1'b0;
            @(posedge cfg_clk);
            #1 cfg_req = 1'b0;
            repeat (CFG_RESET - 1) @(posedge cfg_clk);
            #1;
            cfg_rst_n = 1'b1;
            rst_n = 1'b1;
          end
        join
        wait (cfg_rst_n && !cfg_rst && !rst);
        if (both) clear_model();

        if (done_count > 1) begin
          fail($sformatf("kind %0d offset %0d: performed %0d times", kind, offset, done_count));
        end
        if (acked && (kind == 1) && data != old_value) begin
          fail($sformatf("offset %0d: read acknowledged with %08h", offset, data));
        end

        // the first access after the reset
        check_reg(ADDR_PARAMS);
        if (kind == 0) begin
          access(1'b0, cover_addr(2), '0, data, acked);
          if (data != new_value && data != cover_model[2]) begin
            fail($sformatf("offset %0d: register holds %08h after a cut write", offset, data));
          end
          cover_model[2] = data;
        end
        if (kind == 2) begin
          access(1'b0, bsp_addr(a, 1), '0, data, acked);
          if (data != new_value && data != old_word[63:32]) begin
            fail($sformatf("offset %0d: RAM holds %08h after a cut write", offset, data));
          end
          bsp_model[a][63:32] = data;
          access(1'b0, bsp_addr(a, 0), '0, data, acked);
          if (data != old_word[31:0] && data != old_low && data != 32'd0) begin
            fail($sformatf("offset %0d: RAM low half %08h after a cut write", offset, data));
          end
          bsp_model[a][31:0] = data;
        end
        check_reg(cover_addr(2));
      end
    end
  endtask

  // SEQUENCE
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "registers";
    end
    bsp_known = '0;
    clear_model();
    reset_both();
    check_reg(ADDR_ID);

    // Words written here are known to both the RAM and the model.
    for (int a = 0; a < 128; a++) begin
      write_bsp(a, {$urandom, $urandom});
    end

    case (test_name)
      "registers": test_registers();
      "window": test_window();
      "compute_reset": compute_reset_sweep();
      "config_reset": begin
        config_reset_sweep(1'b0);
        config_reset_sweep(1'b1);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("test %s seed %0d: %0d accesses, %0d preparation reads", test_name, seed, accesses, prep_reads);
    if (test_name == "compute_reset") begin
      $display("register accesses performed before the reset %0d, after it %0d", outcome_before, outcome_after);
      if (outcome_before == 0 || outcome_after == 0) begin
        fail("the sweep missed one side of the reset");
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(64'd2000000000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
