// Four-state check of the control outputs after power-up, resets and a scan shift.
`timescale 1ns/1ps

module four_state_tb;

  // SPECIFICATION FIGURES
  localparam real CLK_HALF_NS = 0.37;
  localparam real CFG_CLK_HALF_NS = 2.0;
  localparam real SHIFT_HALF_NS = 5.0;
  localparam int RESET_CYCLES = 32;
  localparam int CFG_RESET_CYCLES = 16;
  localparam int SETTLE_EDGES = 3;              // edges from the first low sample to the reset state
  localparam int IDLE_CYCLES = 200;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  wire          desc_ready;
  logic [127:0] desc_data = '0;
  logic         uci_valid = 1'b0;
  wire          uci_ready;
  logic [63:0]  uci_data = '0;
  logic         sym_strobe = 1'b0;
  wire          ifft_valid;
  logic         ifft_ready = 1'b1;
  wire  [127:0] ifft_data;
  wire  [1:0]   ifft_port;
  wire  [3:0]   ifft_symbol;
  wire          ifft_last;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;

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

  // CLOCKS
  real clk_half = CLK_HALF_NS;
  real cfg_clk_half = CFG_CLK_HALF_NS;

  always #(clk_half) clk = ~clk;
  always #(cfg_clk_half) cfg_clk = ~cfg_clk;

  // OUTPUT WATCH
  // Each output is sampled at the falling edge of its clock, once its domain has seen SETTLE_EDGES
  // edges of reset at power-up. Unknown samples are counted by output and phase.
  localparam int OUTPUTS = 7;
  localparam int PHASES = 8;
  string output_name [OUTPUTS] = '{"desc_ready", "uci_ready", "ifft_valid", "ifft_last", "ifft_port",
                                   "ifft_symbol", "cfg_ack"};
  string phase_name [PHASES] = '{"power-up", "rst_n alone", "cfg_rst_n alone", "both resets",
                                 "scan shift", "after shift", "reset after shift", "idle after reset"};
  // Outputs during the shift show chain contents that are not yet flushed, so they are reported
  // but not judged.
  bit judged [PHASES] = '{1, 1, 1, 1, 0, 1, 1, 1};
  int phase = 0;
  int unknown [OUTPUTS][PHASES];
  real first_unknown [OUTPUTS][PHASES];
  int samples [PHASES];
  bit watch_clk = 1'b0;
  bit watch_cfg = 1'b0;

  task automatic note(int index, logic value_unknown);
    if (value_unknown) begin
      if (unknown[index][phase] == 0)
        first_unknown[index][phase] = $realtime;
      unknown[index][phase]++;
    end
  endtask

  always @(negedge clk) begin
    if (watch_clk) begin
      samples[phase]++;
      note(0, $isunknown(desc_ready));
      note(1, $isunknown(uci_ready));
      note(2, $isunknown(ifft_valid));
      note(3, $isunknown(ifft_last));
      note(4, $isunknown(ifft_port));
      note(5, $isunknown(ifft_symbol));
    end
  end

  always @(negedge cfg_clk) begin
    if (watch_cfg)
      note(6, $isunknown(cfg_ack));
  end

  // STEPS
  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  task automatic compute_reset();
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic config_reset();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_cycles(CFG_RESET_CYCLES);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic both_resets();
    fork
      compute_reset();
      config_reset();
    join
  endtask

  // Both clocks change period while low, so no pulse is shortened.
  task automatic set_periods(real half, real cfg_half);
    fork
      begin
        @(negedge clk);
        clk_half = half;
      end
      begin
        @(negedge cfg_clk);
        cfg_clk_half = cfg_half;
      end
    join
  endtask

  int shift_cycles = 1300;

  initial begin
    void'($value$plusargs("shift_cycles=%d", shift_cycles));

    // Power-up: both resets from time zero, each for its minimum length.
    fork
      begin
        repeat (SETTLE_EDGES) @(posedge clk);
        watch_clk = 1'b1;
      end
      begin
        repeat (SETTLE_EDGES) @(posedge cfg_clk);
        watch_cfg = 1'b1;
      end
      begin
        clk_cycles(RESET_CYCLES);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        cfg_cycles(CFG_RESET_CYCLES);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    clk_cycles(IDLE_CYCLES);

    // Resets from idle
    phase = 1;
    compute_reset();
    clk_cycles(IDLE_CYCLES);
    phase = 2;
    config_reset();
    clk_cycles(IDLE_CYCLES);
    phase = 3;
    both_resets();
    clk_cycles(IDLE_CYCLES);

    // Scan shift with random data, both clocks at 10 ns
    phase = 4;
    set_periods(SHIFT_HALF_NS, SHIFT_HALF_NS);
    @(negedge clk);
    scan_en = 1'b1;
    repeat (shift_cycles) begin
      @(negedge clk);
      scan_in = $urandom;
    end
    @(negedge clk);
    scan_en = 1'b0;
    scan_in = '0;
    set_periods(CLK_HALF_NS, CFG_CLK_HALF_NS);

    // The state left by the shift, then a reset from it
    phase = 5;
    clk_cycles(IDLE_CYCLES);
    phase = 6;
    both_resets();
    phase = 7;
    clk_cycles(IDLE_CYCLES);

    // REPORT
    for (int index = 0; index < OUTPUTS; index++)
      for (int step = 0; step < PHASES; step++)
        if (unknown[index][step] != 0)
          $display("FOUR STATE %s %s in %s: %0d samples, first at %0.3f ns", judged[step] ? "UNKNOWN" : "SHIFTING",
                   output_name[index], phase_name[step], unknown[index][step], first_unknown[index][step]);
    for (int step = 0; step < PHASES; step++)
      $display("FOUR STATE PHASE %0d %s: %0d clk samples", step, phase_name[step], samples[step]);
    $display("FOUR STATE DONE");
    $finish;
  end

endmodule
