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
diff --git a/tb/eco_probe.sv b/tb/eco_probe.sv
new file mode 100644
index 0000000..2f75338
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
+  .drop_offset     (drop_offset),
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
