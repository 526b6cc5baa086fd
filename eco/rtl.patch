--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -27,7 +27,8 @@
   // PROFILES
   output logic [7:0][31:0] cover_coef,  // {cQ, cI}
   output logic [7:0][30:0] gold_x1,
-  output logic [7:0][30:0] gold_x2
+  output logic [7:0][30:0] gold_x2,
+  output logic             refused_beats
 );
 
   localparam logic [31:0] ID_VALUE = 32'h554C_5253;
@@ -40,6 +41,7 @@
   logic       hit_status;
   logic       hit_symbols;
   logic       hit_late;
+  logic       hit_control;
   logic       hit_cover;
   logic       hit_gold;
   logic       hit_bsp;
@@ -53,6 +55,7 @@
   assign hit_status = reg_addr[15:2] == 14'h0002;
   assign hit_symbols = reg_addr[15:2] == 14'h0003;
   assign hit_late = reg_addr[15:2] == 14'h0004;
+  assign hit_control = reg_addr[15:2] == 14'h0006;
   assign hit_cover = reg_addr[15:5] == 11'h008;
   assign hit_gold = reg_addr[15:6] == 10'h008;
   assign hit_bsp = reg_addr[15:11] == 5'h02;
@@ -97,6 +100,15 @@
     end
   end
 
+  // CONTROL
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      refused_beats <= 1'b0;
+    end else if (register_write && hit_control) begin
+      refused_beats <= reg_wdata[0];
+    end
+  end
+
   // PROFILES
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -138,6 +150,9 @@
     if (hit_late) begin
       register_value = late_count;
     end
+    if (hit_control) begin
+      register_value = {31'd0, refused_beats};
+    end
     if (hit_cover) begin
       register_value = cover_coef[profile];
     end
--- a/rtl/desc_queue.sv
+++ b/rtl/desc_queue.sv
@@ -50,6 +50,11 @@
   output logic                  uci_release,
   output logic [5:0]            uci_release_ptr,
   input  logic [5:0]            uci_received,
+  input  logic                  refused_beats,
+  output logic                  uci_decoded,
+  output logic [3:0]            uci_decoded_beats,
+  output logic                  uci_drop,
+  input  logic                  uci_drop_full,
 
   // EVENTS
   output logic [6:0]            status_set,
@@ -302,8 +307,24 @@
     endcase
   end
 
+  // The beats that every UCI descriptor takes with REFUSED_BEATS. The six-bit product above wraps
+  // for the format 3 sizes above 21 PRBs, which decode refuses, so their count is formed again here.
+  logic [6:0] wide_times3;
+  logic [3:0] stream_beats;
+
+  assign wide_times3 = {2'b0, field_nprb[4:0]} + {1'b0, field_nprb[4:0], 1'b0};
+
+  always_comb begin
+    if (field_kind == KIND_F3) begin
+      stream_beats = field_bpsk ? 4'((wide_times3 + 7'd15) >> 4) : 4'((wide_times3 + 7'd7) >> 3);
+    end else begin
+      stream_beats = uci_beats;
+    end
+  end
+
   // DECODE STAGE 2
   job_t       d2_job;
+  logic [3:0] d2_stream_beats;
   logic       d2_empty;
   logic       d2_bad;
   logic       d2_dft;
@@ -343,6 +364,7 @@
       d2_job.occ <= d1_fields[118:117];
       d2_job.uci_first <= '0;
       d2_job.uci_count <= uci_beats;
+      d2_stream_beats <= stream_beats;
       d2_empty <= field_kind == KIND_EMPTY;
       d2_bad <= field_bad;
       d2_dft <= field_kind == KIND_F3 || field_kind == KIND_F4;
@@ -368,7 +390,11 @@
   logic       refuse_slots;
   logic [2:0] new_slot;
 
-  assign d2_advance = d2_valid && !closed[fill_set];
+  // With REFUSED_BEATS a refused UCI job waits here while the drop queue is full.
+  logic uci_refusal;
+
+  assign uci_refusal = d2_stream_beats != 4'd0 && (d2_bad || slot_full || beats_over);
+  assign d2_advance = d2_valid && !closed[fill_set] && !(refused_beats && uci_drop_full && uci_refusal);
   assign slot_full = fill_slots == 4'd8;
   assign beats_over = d2_job.uci_count > fill_room;
   assign take_slot = d2_advance && !d2_empty && !d2_bad && !slot_full && !beats_over;
@@ -384,6 +410,12 @@
   assign uci_alloc_next = take_slot ? uci_alloc + 6'(d2_job.uci_count) : uci_alloc;
   assign set_takes_slot = take_slot || fill_slots != 4'd0;
 
+  // Beats of every decoded UCI job, and the drop of a refused one. A job that takes a slot has
+  // the same count in both forms.
+  assign uci_decoded = take_slot || (refused_beats && d2_advance);
+  assign uci_decoded_beats = d2_stream_beats;
+  assign uci_drop = refused_beats && d2_advance && !take_slot && d2_stream_beats != 4'd0;
+
   // PORT-SYMBOL STATE
   logic [1:0]      has_slots;
   logic [1:0]      last_port;
--- a/rtl/uci_queue.sv
+++ b/rtl/uci_queue.sv
@@ -16,6 +16,13 @@
   input  logic        uci_release,
   input  logic [5:0]  uci_release_ptr,  // first beat still in use after the release
 
+  // REFUSED UCI JOBS
+  input  logic        refused_beats,
+  input  logic        uci_decoded,
+  input  logic [3:0]  uci_decoded_beats,
+  input  logic        uci_drop,
+  output logic        uci_drop_full,
+
   // READ PORTS
   input  logic [3:0]  f2_uci_addr,
   output logic [63:0] f2_uci_data,
@@ -48,6 +55,107 @@
 
   assign uci_take = uci_valid_in && uci_ready_last;
 
+  // DROP QUEUE
+  // Each refused UCI job leaves a record of its first stream position and its beat count. The
+  // stream counter counts every beat taken, the decoded end every beat of every decoded UCI job.
+  localparam int DROPS = 4;
+
+  logic [6:0]             stream_position;
+  logic [6:0]             decoded_end;
+  logic [DROPS-1:0][6:0]  drop_first;
+  logic [DROPS-1:0][3:0]  drop_count;
+  logic [1:0]             drop_head;
+  logic [1:0]             drop_tail;
+  logic [2:0]             drop_records;
+  logic                   drop_done;
+  logic                   uci_store;
+
+  // A record is written a cycle after its job leaves decode, from registered copies, to keep the
+  // decode logic off the record registers. Its beats are taken two cycles later at the earliest,
+  // because uci_ready follows the decoded end with a cycle of its own. The queue counts as full
+  // with the record in flight.
+  logic       drop_in;
+  logic [6:0] drop_first_in;
+  logic [3:0] drop_count_in;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      drop_in <= 1'b0;
+    end else begin
+      drop_in <= uci_drop;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (uci_drop) begin
+      drop_first_in <= decoded_end;
+      drop_count_in <= uci_decoded_beats;
+    end
+  end
+
+  assign uci_drop_full = drop_records == 3'(DROPS) || (drop_records == 3'(DROPS - 1) && drop_in);
+
+  // Whether the beat at the next stream position is dropped, and is the last of its record, is
+  // registered a cycle ahead, so that a taken beat only gates the writes. The record written in
+  // this cycle is left out, since none of its beats can be the next one.
+  logic       drop_beat;
+  logic       drop_last;
+  logic [6:0] next_position;
+  logic [1:0] next_head;
+  logic [2:0] next_records;
+  logic [6:0] next_offset;
+
+  assign drop_done = uci_take && drop_beat && drop_last;
+  assign next_position = stream_position + 7'(uci_take);
+  assign next_head = drop_head + 2'(drop_done);
+  assign next_records = drop_records - 3'(drop_done);
+  assign next_offset = next_position - drop_first[next_head];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      drop_beat <= 1'b0;
+      drop_last <= 1'b0;
+    end else begin
+      drop_beat <= refused_beats && next_records != 3'd0 && next_offset < 7'(drop_count[next_head]);
+      drop_last <= next_offset == 7'(drop_count[next_head] - 4'd1);
+    end
+  end
+
+  // A dropped beat is taken from the port but never written. REFUSED_BEATS gates the flag in the
+  // same cycle, so that at 0 no new register reaches the write path.
+  assign uci_store = uci_take && !(refused_beats && drop_beat);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stream_position <= '0;
+      decoded_end <= '0;
+      drop_head <= '0;
+      drop_tail <= '0;
+      drop_records <= '0;
+    end else begin
+      if (uci_take) begin
+        stream_position <= next_position;
+      end
+      if (uci_decoded) begin
+        decoded_end <= decoded_end + 7'(uci_decoded_beats);
+      end
+      if (drop_in) begin
+        drop_tail <= drop_tail + 2'd1;
+      end
+      if (drop_done) begin
+        drop_head <= next_head;
+      end
+      drop_records <= next_records + 3'(drop_in);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (drop_in) begin
+      drop_first[drop_tail] <= drop_first_in;
+      drop_count[drop_tail] <= drop_count_in;
+    end
+  end
+
   // BUFFER
   // The write position is also kept one-hot, so the 16 entries need no address decode.
   logic [UCI_BEATS-1:0][63:0] beats;
@@ -56,7 +164,7 @@
 
   for (genvar entry = 0; entry < UCI_BEATS; entry++) begin : g_entry
     always_ff @(posedge clk) begin
-      if (uci_take && write_select[entry]) begin
+      if (uci_store && write_select[entry]) begin
         beats[entry] <= uci_data_in;
       end
     end
@@ -65,7 +173,7 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       write_select <= UCI_BEATS'(1);
-    end else if (uci_take) begin
+    end else if (uci_store) begin
       write_select <= {write_select[UCI_BEATS-2:0], write_select[UCI_BEATS-1]};
     end
   end
@@ -75,7 +183,7 @@
       uci_received <= '0;
       released <= '0;
     end else begin
-      if (uci_take) begin
+      if (uci_store) begin
         uci_received <= uci_received + 6'd1;
       end
       if (uci_release) begin
@@ -85,18 +193,32 @@
   end
 
   // A beat taken now reaches the buffer a cycle later, so ready counts it and one more.
+  // With REFUSED_BEATS ready follows the decoded beats instead of the free entries, because
+  // every stored beat then has its ring position already.
   logic [5:0] occupied;
+  logic [6:0] beats_open;
 
   assign occupied = uci_received - released + 6'(uci_take) + 6'(uci_ready);
+  assign beats_open = decoded_end - stream_position - 7'(uci_take) - 7'(uci_ready);
 
   always_ff @(posedge clk) begin
     if (rst_early || rst) begin
       uci_ready <= 1'b0;
+    end else if (refused_beats) begin
+      uci_ready <= 7'(beats_open - 7'd1) < 7'd64;
     end else begin
       uci_ready <= occupied < 6'(UCI_BEATS);
     end
   end
 
+  // CHECKS
+  always_ff @(posedge clk) begin
+    if (!rst) begin
+      assert (6'(uci_received - released) <= 6'(UCI_BEATS)) else $error("uci_queue: ring overflow");
+      assert (!drop_in || drop_records != 3'(DROPS)) else $error("uci_queue: drop queue overflow");
+    end
+  end
+
   // READ PORTS
   always_ff @(posedge clk) begin
     f2_uci_data <= beats[f2_uci_addr];
--- a/rtl/ulrs_top.sv
+++ b/rtl/ulrs_top.sv
@@ -172,6 +172,7 @@
   logic [7:0][31:0]  cover_coef;
   logic [7:0][30:0]  gold_x1;
   logic [7:0][30:0]  gold_x2;
+  logic              refused_beats;
 
   logic        bsp_rd_req;
   logic [6:0]  bsp_rd_addr;
@@ -215,6 +216,7 @@
     .cover_coef  (cover_coef),
     .gold_x1     (gold_x1),
     .gold_x2     (gold_x2),
+    .refused_beats (refused_beats),
     .bsp_rd_req  (bsp_rd_req),
     .bsp_rd_addr (bsp_rd_addr),
     .bsp_rd_ack  (bsp_rd_ack),
@@ -251,6 +253,10 @@
   logic       uci_release;
   logic [5:0] uci_release_ptr;
   logic [5:0] uci_received;
+  logic       uci_decoded;
+  logic [3:0] uci_decoded_beats;
+  logic       uci_drop;
+  logic       uci_drop_full;
   logic [3:0]  f2_uci_addr;
   logic [63:0] f2_uci_data;
   logic [3:0]  dft_uci_addr;
@@ -291,6 +297,11 @@
     .uci_release       (uci_release),
     .uci_release_ptr   (uci_release_ptr),
     .uci_received      (uci_received),
+    .refused_beats     (refused_beats),
+    .uci_decoded       (uci_decoded),
+    .uci_decoded_beats (uci_decoded_beats),
+    .uci_drop          (uci_drop),
+    .uci_drop_full     (uci_drop_full),
     .status_set        (status_set),
     .symbols_inc       (symbols_inc),
     .late_inc          (late_inc),
@@ -312,6 +323,11 @@
     .uci_received    (uci_received),
     .uci_release     (uci_release),
     .uci_release_ptr (uci_release_ptr),
+    .refused_beats   (refused_beats),
+    .uci_decoded     (uci_decoded),
+    .uci_decoded_beats (uci_decoded_beats),
+    .uci_drop        (uci_drop),
+    .uci_drop_full   (uci_drop_full),
     .f2_uci_addr     (f2_uci_addr),
     .f2_uci_data     (f2_uci_data),
     .dft_uci_addr    (dft_uci_addr),
