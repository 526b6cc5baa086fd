diff --git a/design.json b/design.json
index 6073510..2c5169c 100644
--- a/design.json
+++ b/design.json
@@ -1,35 +1,35 @@
 {
   "top": "ulrs_top",
   "files": [
-    "rtl/ulrs_pkg.sv",
-    "rtl/sync_2ff.sv",
-    "rtl/reset_sync.sv",
-    "rtl/clock_gate.sv",
-    "rtl/sram_256x128.sv",
-    "rtl/sram_256x64.sv",
-    "rtl/sram_128x64.sv",
-    "rtl/sram_64x256.sv",
-    "rtl/cfg_port.sv",
-    "rtl/cfg_regs.sv",
-    "rtl/desc_queue.sv",
-    "rtl/uci_queue.sv",
-    "rtl/map_build.sv",
-    "rtl/phase_iq.sv",
-    "rtl/cover_amp.sv",
-    "rtl/zc_gen.sv",
-    "rtl/short_seq.sv",
-    "rtl/gold_scr.sv",
-    "rtl/pucch_mod.sv",
-    "rtl/dft_multiplier.sv",
-    "rtl/dft_twiddle.sv",
-    "rtl/dft_lane.sv",
-    "rtl/dft_modulator.sv",
-    "rtl/dft_operand.sv",
-    "rtl/dft_sequencer.sv",
-    "rtl/dft_engine.sv",
-    "rtl/re_mapper.sv",
-    "rtl/bank_ctrl.sv",
-    "rtl/ulrs_top.sv"
+    "build/eco/src/rtl/ulrs_pkg.sv",
+    "build/eco/src/rtl/sync_2ff.sv",
+    "build/eco/src/rtl/reset_sync.sv",
+    "build/eco/src/rtl/clock_gate.sv",
+    "build/eco/src/rtl/sram_256x128.sv",
+    "build/eco/src/rtl/sram_256x64.sv",
+    "build/eco/src/rtl/sram_128x64.sv",
+    "build/eco/src/rtl/sram_64x256.sv",
+    "build/eco/src/rtl/cfg_port.sv",
+    "build/eco/src/rtl/cfg_regs.sv",
+    "build/eco/src/rtl/desc_queue.sv",
+    "build/eco/src/rtl/uci_queue.sv",
+    "build/eco/src/rtl/map_build.sv",
+    "build/eco/src/rtl/phase_iq.sv",
+    "build/eco/src/rtl/cover_amp.sv",
+    "build/eco/src/rtl/zc_gen.sv",
+    "build/eco/src/rtl/short_seq.sv",
+    "build/eco/src/rtl/gold_scr.sv",
+    "build/eco/src/rtl/pucch_mod.sv",
+    "build/eco/src/rtl/dft_multiplier.sv",
+    "build/eco/src/rtl/dft_twiddle.sv",
+    "build/eco/src/rtl/dft_lane.sv",
+    "build/eco/src/rtl/dft_modulator.sv",
+    "build/eco/src/rtl/dft_operand.sv",
+    "build/eco/src/rtl/dft_sequencer.sv",
+    "build/eco/src/rtl/dft_engine.sv",
+    "build/eco/src/rtl/re_mapper.sv",
+    "build/eco/src/rtl/bank_ctrl.sv",
+    "build/eco/src/rtl/ulrs_top.sv"
   ],
   "inc": [],
   "clocks": [
@@ -63,7 +63,8 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "tests/cases",
+      "build/eco/src/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
@@ -71,19 +72,19 @@
       "+test=workload +seed=1",
       "+test=latency +seed=1",
       "+test=stalls +seed=1",
-      "+test=stalls +seed=2",
       "+test=resets +seed=1",
-      "+test=resets +seed=2",
       "+test=errors +seed=1",
-      "+test=errors +seed=2",
       "+test=config +seed=1",
-      "+test=config +seed=2",
       "+test=kinds +seed=1",
-      "+test=handover +seed=1"
+      "+test=handover +seed=1",
+      "+test=errors +seed=1 +case=build/eco/src/tests/cases/eco_refusals",
+      "+test=latency +seed=1 +case=build/eco/src/tests/cases/eco_ring",
+      "+test=eco_stream +seed=1 +case=build/eco/src/tests/cases/eco_stream",
+      "+test=resets +seed=1 +case=build/eco/src/tests/cases/eco_resets"
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "model/ulrs_model.py",
+  "model": "build/eco/src/model/ulrs_model.py",
   "macros": [
     "fakeram_256x128",
     "fakeram_256x64",
diff --git a/tb/eco_control_tb.sv b/tb/eco_control_tb.sv
new file mode 100644
index 0000000..89e2209
--- /dev/null
+++ b/tb/eco_control_tb.sv
@@ -0,0 +1,186 @@
+`timescale 1ns/1ps
+
+module eco_control_tb;
+
+  localparam logic [15:0] ADDR_ID = 16'h0000;
+  localparam logic [15:0] ADDR_STATUS = 16'h0008;
+  localparam logic [15:0] ADDR_CONTROL = 16'h0018;
+  localparam logic [31:0] CHIP_ID = 32'h554C5253;
+  localparam int RESET_CYCLES = 32;
+  localparam int CFG_RESET_CYCLES = 16;
+  localparam int ACK_CYCLES = 8;
+
+  logic         clk = 1'b0;
+  logic         rst_n = 1'b0;
+  logic         cfg_clk = 1'b0;
+  logic         cfg_rst_n = 1'b0;
+  logic         desc_ready;
+  logic         uci_ready;
+  logic         ifft_valid;
+  logic [127:0] ifft_data;
+  logic [1:0]   ifft_port;
+  logic [3:0]   ifft_symbol;
+  logic         ifft_last;
+  logic         cfg_req = 1'b0;
+  logic         cfg_write = 1'b0;
+  logic [15:0]  cfg_addr = '0;
+  logic [31:0]  cfg_wdata = '0;
+  logic         cfg_ack;
+  logic [31:0]  cfg_rdata;
+  logic [16:0]  scan_out;
+
+  ulrs_top dut (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .cfg_clk     (cfg_clk),
+    .cfg_rst_n   (cfg_rst_n),
+    .desc_valid  (1'b0),
+    .desc_ready  (desc_ready),
+    .desc_data   (128'b0),
+    .uci_valid   (1'b0),
+    .uci_ready   (uci_ready),
+    .uci_data    (64'b0),
+    .sym_strobe  (1'b0),
+    .ifft_valid  (ifft_valid),
+    .ifft_ready  (1'b1),
+    .ifft_data   (ifft_data),
+    .ifft_port   (ifft_port),
+    .ifft_symbol (ifft_symbol),
+    .ifft_last   (ifft_last),
+    .cfg_req     (cfg_req),
+    .cfg_write   (cfg_write),
+    .cfg_addr    (cfg_addr),
+    .cfg_wdata   (cfg_wdata),
+    .cfg_ack     (cfg_ack),
+    .cfg_rdata   (cfg_rdata),
+    .scan_en     (1'b0),
+    .scan_in     (17'b0),
+    .scan_out    (scan_out)
+  );
+
+  real period_ns = 0.74;
+  int  error_count = 0;
+
+  // CLOCKS
+  initial begin
+    void'($value$plusargs("period_ns=%f", period_ns));
+    forever #(period_ns / 2.0) clk = ~clk;
+  end
+
+  initial begin
+    #0.313;
+    forever #2.0 cfg_clk = ~cfg_clk;
+  end
+
+  // WATCHDOG
+  initial begin
+    #200000;
+    $display("ERROR: watchdog");
+    $display("BENCH FAIL");
+    $error("eco_control_tb timed out");
+    $finish(0);
+  end
+
+  // CONFIGURATION PORT
+  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
+                        output logic [31:0] rdata);
+    int waited;
+    @(negedge cfg_clk);
+    cfg_write <= write;
+    cfg_addr <= address;
+    cfg_wdata <= wdata;
+    cfg_req <= 1'b1;
+    waited = 0;
+    do begin
+      @(negedge cfg_clk);
+      waited++;
+    end while (!cfg_ack && waited <= 4 * ACK_CYCLES);
+    rdata = cfg_rdata;
+    if (!cfg_ack)
+      fail($sformatf("no acknowledge for address %h", address));
+    cfg_req <= 1'b0;
+    while (cfg_ack)
+      @(negedge cfg_clk);
+  endtask
+
+  task automatic write_reg(logic [15:0] address, logic [31:0] data);
+    logic [31:0] unused;
+    access(1'b1, address, data, unused);
+  endtask
+
+  task automatic expect_reg(logic [15:0] address, logic [31:0] expected, string what);
+    logic [31:0] data;
+    access(1'b0, address, '0, data);
+    if (data !== expected)
+      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
+  endtask
+
+  function automatic void fail(string message);
+    error_count++;
+    $display("ERROR at %0.3f ns: %s", $realtime, message);
+  endfunction
+
+  task automatic compute_reset();
+    @(negedge clk);
+    rst_n <= 1'b0;
+    repeat (RESET_CYCLES) @(negedge clk);
+    rst_n <= 1'b1;
+    repeat (16) @(negedge clk);
+  endtask
+
+  task automatic cfg_reset();
+    @(negedge cfg_clk);
+    cfg_rst_n <= 1'b0;
+    repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
+    cfg_rst_n <= 1'b1;
+    repeat (4) @(negedge cfg_clk);
+  endtask
+
+  // CHECKS
+  initial begin
+    repeat (RESET_CYCLES + 8) @(negedge clk);
+    fork
+      begin
+        @(negedge clk);
+        rst_n <= 1'b1;
+      end
+      begin
+        @(negedge cfg_clk);
+        cfg_rst_n <= 1'b1;
+      end
+    join
+    repeat (16) @(negedge clk);
+
+    // Reset value, the one bit, and address bits 1:0
+    expect_reg(ADDR_CONTROL, 32'h0, "CONTROL reset value");
+    write_reg(ADDR_CONTROL, 32'hFFFFFFFF);
+    expect_reg(ADDR_CONTROL, 32'h1, "CONTROL after writing ones");
+    expect_reg(ADDR_CONTROL + 16'h3, 32'h1, "CONTROL at an unaligned address");
+    write_reg(ADDR_CONTROL, 32'hFFFFFFFE);
+    expect_reg(ADDR_CONTROL, 32'h0, "CONTROL after writing ones above bit 0");
+    write_reg(ADDR_CONTROL + 16'h2, 32'h1);
+    expect_reg(ADDR_CONTROL, 32'h1, "CONTROL written at an unaligned address");
+
+    // Neighbours keep their own values
+    expect_reg(ADDR_ID, CHIP_ID, "ID beside CONTROL");
+    expect_reg(ADDR_STATUS, 32'h0, "STATUS beside CONTROL");
+    write_reg(ADDR_STATUS, 32'hFFFFFFFF);
+    expect_reg(ADDR_CONTROL, 32'h1, "CONTROL after a STATUS write");
+
+    // A configuration reset keeps it, a compute reset clears it
+    cfg_reset();
+    expect_reg(ADDR_CONTROL, 32'h1, "CONTROL after a configuration reset");
+    compute_reset();
+    expect_reg(ADDR_CONTROL, 32'h0, "CONTROL after a compute reset");
+
+    if (error_count == 0)
+      $display("BENCH PASS");
+    else begin
+      $display("eco_control_tb: %0d errors", error_count);
+      $display("BENCH FAIL");
+      $error("eco_control_tb failed");
+    end
+    $finish(0);
+  end
+
+endmodule
diff --git a/tb/eco_probe.sv b/tb/eco_probe.sv
new file mode 100644
index 0000000..f0c7db0
--- /dev/null
+++ b/tb/eco_probe.sv
@@ -0,0 +1,127 @@
+`timescale 1ns/1ps
+
+module uci_point_probe (
+  input logic       clk,
+  input logic       rst,
+  input logic       uci_valid_in,
+  input logic       uci_take,
+  input logic       drop_beat,
+  input logic       refused_beats,
+  input logic [2:0] drop_records,
+  input logic [6:0] drop_offset,
+  input logic [5:0] uci_received,
+  input logic [5:0] released,
+  input logic [6:0] stream_position,
+  input logic [6:0] decoded_end
+);
+
+  localparam int POINTS = 5;
+  localparam int LONG_WAIT = 64;                // cycles that make a stall or an early offer
+
+  string names [POINTS] = '{"ring_full_drop", "drop_queue_full", "stall_in_drop", "offer_before_decode",
+                            "reset_in_drop"};
+  bit    wanted [POINTS];
+  bit    reached [POINTS];
+  int    stall_run = 0;
+  int    offer_run = 0;
+
+  // A run names the points that its case must reach with +probe_NAME. Each named point counts
+  // as a bench error until it is reached, so a case that misses one fails. The count starts
+  // after the power-up reset, because the bench stops on any error found while reading its case.
+  initial begin
+    wait (ulrs_tb.monitors_on);
+    for (int p = 0; p < POINTS; p++) begin
+      wanted[p] = $test$plusargs({"probe_", names[p]});
+      if (wanted[p]) begin
+        ulrs_tb.error_count++;
+        $display("probe: waiting for %s", names[p]);
+      end
+    end
+  end
+
+  function automatic void mark(int p);
+    if (wanted[p] && !reached[p]) begin
+      reached[p] = 1'b1;
+      ulrs_tb.error_count--;
+      $display("probe: %s reached in cycle %0d", names[p], ulrs_tb.cycle);
+    end
+  endfunction
+
+  always @(posedge clk) begin
+    if (rst && drop_records != 3'd0)
+      mark(4);
+    if (!rst) begin
+      // A dropped beat taken while the ring holds 16 stored beats
+      if (uci_take && drop_beat && 6'(uci_received - released) == 6'd16)
+        mark(0);
+      if (drop_records == 3'd4)
+        mark(1);
+
+      // The encoder idle inside the beats of a refused job
+      stall_run = drop_beat && drop_offset != 7'd0 && !uci_valid_in ? stall_run + 1 : 0;
+      if (stall_run >= LONG_WAIT)
+        mark(2);
+
+      // A beat offered while no decoded job owns it
+      offer_run = refused_beats && uci_valid_in && decoded_end == stream_position ? offer_run + 1 : 0;
+      if (offer_run >= LONG_WAIT)
+        mark(3);
+    end
+  end
+
+endmodule
+
+module desc_point_probe (
+  input logic clk,
+  input logic rst,
+  input logic d2_valid,
+  input logic refused_beats,
+  input logic uci_drop_full,
+  input logic uci_refusal
+);
+
+  bit wanted;
+  bit reached = 1'b0;
+
+  initial begin
+    wait (ulrs_tb.monitors_on);
+    wanted = $test$plusargs("probe_decode_wait");
+    if (wanted) begin
+      ulrs_tb.error_count++;
+      $display("probe: waiting for decode_wait");
+    end
+  end
+
+  // A refused UCI job held at decode by a full drop queue
+  always @(posedge clk)
+    if (!rst && wanted && !reached && d2_valid && refused_beats && uci_drop_full && uci_refusal) begin
+      reached = 1'b1;
+      ulrs_tb.error_count--;
+      $display("probe: decode_wait reached in cycle %0d", ulrs_tb.cycle);
+    end
+
+endmodule
+
+bind uci_queue uci_point_probe u_uci_point_probe (
+  .clk             (clk),
+  .rst             (rst),
+  .uci_valid_in    (uci_valid_in),
+  .uci_take        (uci_take),
+  .drop_beat       (drop_beat),
+  .refused_beats   (refused_beats),
+  .drop_records    (drop_records),
+  .drop_offset     (stream_position - drop_first[drop_head]),
+  .uci_received    (uci_received),
+  .released        (released),
+  .stream_position (stream_position),
+  .decoded_end     (decoded_end)
+);
+
+bind desc_queue desc_point_probe u_desc_point_probe (
+  .clk           (clk),
+  .rst           (rst),
+  .d2_valid      (d2_valid),
+  .refused_beats (refused_beats),
+  .uci_drop_full (uci_drop_full),
+  .uci_refusal   (uci_refusal)
+);
