diff -ruN a/rtl/context_engine.sv b/rtl/context_engine.sv
--- a/rtl/context_engine.sv
+++ b/rtl/context_engine.sv
@@ -42,7 +42,7 @@
 
   logic [12:0]         stage_valid;
   logic [9:0][11:0]    stage_tag;
-  logic                run_start_s0;
+  logic [8:0]          stage_run_start;
   logic                run_start_s8;
   logic                follows_s9;
   logic                follows_s10;
@@ -54,7 +54,6 @@
   logic [1:0][7:0]     write_address;
   logic [1:0]          write_data_enable;
   logic                table_full;
-  logic                config_pending;
   logic                edge_invalidate;
   logic [48:0]         entry_s8;
   logic                forward_s8;
@@ -99,8 +98,6 @@
     .issue_event        (issue_event),
     .hold_event         (hold_event),
     .table_full         (table_full),
-    .config_pending     (config_pending),
-    .config_entry       (cfg_entry),
     .clr_valid          (clr_valid),
     .clr_first          (clr_first),
     .clr_last           (clr_last),
@@ -109,7 +106,7 @@
     .stage_valid        (stage_valid),
     .stage_tag          (stage_tag),
     .tag_s11            (tag_s11),
-    .run_start_s0       (run_start_s0),
+    .stage_run_start    (stage_run_start),
     .run_start_s8       (run_start_s8),
     .follows_s9         (follows_s9),
     .follows_s10        (follows_s10),
@@ -296,7 +293,7 @@
     .sweep_address   (sweep_address),
     .stage_valid     (stage_valid[9:0]),
     .stage_tag       (stage_tag),
-    .run_start_s0    (run_start_s0),
+    .stage_run_start (stage_run_start),
     .produce_valid   (produce_valid),
     .produce_entry   (produce_entry),
     .produce_word    (produce_word),
@@ -305,7 +302,6 @@
     .cfg_word        (cfg_word),
     .cfg_done        (cfg_done),
     .table_full      (table_full),
-    .config_pending  (config_pending),
     .edge_invalidate (edge_invalidate),
     .entry_s8        (entry_s8),
     .forward_s8      (forward_s8)
diff -ruN a/rtl/context_sequencer.sv b/rtl/context_sequencer.sv
--- a/rtl/context_sequencer.sv
+++ b/rtl/context_sequencer.sv
@@ -16,10 +16,8 @@
   output logic              issue_event,
   output logic              hold_event,
 
-  // stream table state for the holds
+  // stream table state for the port hold
   input  logic              table_full,
-  input  logic              config_pending,
-  input  logic [5:0]        config_entry,
 
   // clears from the link
   input  logic              clr_valid,
@@ -34,7 +32,7 @@
   output logic [12:0]       stage_valid,
   output logic [9:0][11:0]  stage_tag,
   output logic [11:0]       tag_s11,
-  output logic              run_start_s0,
+  output logic [8:0]        stage_run_start,
   output logic              run_start_s8,
   output logic              follows_s9,
   output logic              follows_s10,
@@ -66,8 +64,7 @@
   // The bin issued 13 cycles ago writes its bank in the cycle of this read
   assign collision  = stage_valid[12] && (tag[12][3:0] == head_tag[3:0]);
 
-  assign table_hold = head_run_start
-                   && (table_full || (config_pending && (head_tag[11:6] == config_entry)));
+  assign table_hold = head_run_start && table_full;
 
   assign hold        = head_valid && !sweep_busy && (collision || table_hold);
   assign issue       = head_valid && !sweep_busy && !hold;
@@ -86,7 +83,6 @@
     end
   end
 
-  logic [8:0]        stage_run_start;
   logic [10:0]       stage_follows;
 
   always_ff @(posedge clk) begin
@@ -97,7 +93,6 @@
 
   assign stage_tag    = tag[9:0];
   assign tag_s11      = tag[11];
-  assign run_start_s0 = stage_run_start[0];
   assign run_start_s8 = stage_run_start[8];
   assign follows_s9   = stage_follows[9];
   assign follows_s10  = stage_follows[10];
diff -ruN a/rtl/detector.sv b/rtl/detector.sv
--- a/rtl/detector.sv
+++ b/rtl/detector.sv
@@ -134,6 +134,7 @@
   logic [31:0] product_s9;
   logic [3:0]  confirm_s9;
   logic        enable_s9;
+  logic        run_start_s9;
   logic        first_s9;
   logic        last_s9;
   logic [5:0]  first_entry_s9;
@@ -146,6 +147,7 @@
     product_s9        <= product;
     confirm_s9        <= (settings[43:40] == 4'd0) ? 4'd1 : settings[43:40];
     enable_s9         <= settings[48];
+    run_start_s9      <= run_start_s8;
     first_s9          <= (tag_s8 & tag_mask) == 12'd0;
     last_s9           <= (tag_s8 & tag_mask) == tag_mask;
     first_entry_s9    <= tag_s8[11:6] & ~tag_mask[11:6];
@@ -168,6 +170,8 @@
   logic        edge_write_blocked;
   logic [23:0] edge_read_metric;
   logic        edge_read_valid;
+  logic        edge_recent_invalidate;
+  logic        edge_stale_s10;
 
   logic [23:0] metric_s10;
   logic [23:0] floor_s10;
@@ -183,18 +187,20 @@
   logic [3:0]  count_s10;
 
   edge_store u_edge_store (
-    .clk              (clk),
-    .rst              (rst),
-    .scan_en          (scan_en),
-    .write_valid      (edge_write),
-    .write_entry      (first_entry_s10),
-    .write_metric     (metric_s10),
-    .write_blocked    (edge_write_blocked),
-    .invalidate       (edge_invalidate),
-    .invalidate_entry (edge_invalidate_entry),
-    .read_entry       (first_entry_s9),
-    .read_metric      (edge_read_metric),
-    .read_valid       (edge_read_valid)
+    .clk               (clk),
+    .rst               (rst),
+    .scan_en           (scan_en),
+    .write_valid       (edge_write),
+    .write_entry       (first_entry_s10),
+    .write_metric      (metric_s10),
+    .write_blocked     (edge_write_blocked),
+    .invalidate        (edge_invalidate),
+    .invalidate_entry  (edge_invalidate_entry),
+    .recent_entry      (first_entry_s9),
+    .recent_invalidate (edge_recent_invalidate),
+    .read_entry        (first_entry_s9),
+    .read_metric       (edge_read_metric),
+    .read_valid        (edge_read_valid)
   );
 
   logic hit_clk;
@@ -227,6 +233,7 @@
     last_s10           <= last_s9;
     first_entry_s10    <= first_entry_s9;
     estimate_valid_s10 <= estimate_valid_s9;
+    edge_stale_s10     <= edge_recent_invalidate || (!run_start_s9 && edge_stale_s10);
     count_s10          <= count_s9;
   end
 
@@ -247,7 +254,9 @@
   logic [3:0]  count_next;
   logic        confirmed;
 
-  assign edge_write = stage_valid[10] && last_s10;
+  // A run in flight at a write to its stream's first entry leaves that
+  // entry's edge store invalid.
+  assign edge_write = stage_valid[10] && last_s10 && !edge_stale_s10;
 
   // Left: the previous bin, or for the first tag the edge store
   assign left_exists = first_s10 ? edge_valid_s10 : follows_s10;
diff -ruN a/rtl/edge_store.sv b/rtl/edge_store.sv
--- a/rtl/edge_store.sv
+++ b/rtl/edge_store.sv
@@ -15,6 +15,10 @@
   input  logic        invalidate,
   input  logic [5:0]  invalidate_entry,
 
+  // invalidations since the issue of a bin in stage 9
+  input  logic [5:0]  recent_entry,
+  output logic        recent_invalidate,
+
   input  logic [5:0]  read_entry,
   output logic [23:0] read_metric,
   output logic        read_valid
@@ -49,6 +53,15 @@
       end
     end
   end
+
+  always_comb begin
+    recent_invalidate = invalidate && (invalidate_entry == recent_entry);
+    for (int j = 0; j < 9; j++) begin
+      if (history_valid[j] && (history_entry[j] == recent_entry)) begin
+        recent_invalidate = 1'b1;
+      end
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/stream_table.sv b/rtl/stream_table.sv
--- a/rtl/stream_table.sv
+++ b/rtl/stream_table.sv
@@ -11,7 +11,7 @@
 
   input  logic [9:0]        stage_valid,
   input  logic [9:0][11:0]  stage_tag,
-  input  logic              run_start_s0,
+  input  logic [8:0]        stage_run_start,
 
   // floor write-back of a run that has ended
   input  logic              produce_valid,
@@ -25,7 +25,6 @@
   output logic              cfg_done,
 
   output logic              table_full,
-  output logic              config_pending,
   output logic              edge_invalidate,
 
   // entry of the bin in stage 8, for the run that it starts; the floor is
@@ -40,30 +39,42 @@
 
   logic        read_now;
   logic        write_back_now;
+  logic        config_pending;
   logic        config_now;
   logic        sweep_now;
-  logic        config_entry_busy;
+  logic [9:0]  config_match;
+  logic [8:1]  older_match;
+  logic        forward_window;
   logic [1:0]  buffer_valid;
   logic [5:0]  buffer_entry [2];
   logic [48:0] buffer_word [2];
 
-  assign read_now       = stage_valid[0] && run_start_s0;
+  assign read_now       = stage_valid[0] && stage_run_start[0];
   assign write_back_now = buffer_valid[0] && !read_now;
   assign sweep_now      = sweep_busy && !rst && (sweep_address[7:6] == 2'd0);
 
-  // A configuration write waits for every run of its entry in flight, so that it
-  // lands after their floor write-backs.
+  for (genvar s = 0; s < 10; s++) begin : g_match
+    assign config_match[s] = stage_valid[s] && (stage_tag[s][11:6] == cfg_entry);
+  end
+
+  // A run start of the entry that still waits for the forwarded floor of an
+  // earlier run of the entry keeps the write off the port, so that the run
+  // start keeps the floor that it started with.
   always_comb begin
-    config_entry_busy = 1'b0;
-    for (int s = 0; s < 10; s++) begin
-      if (stage_valid[s] && (stage_tag[s][11:6] == cfg_entry)) begin
-        config_entry_busy = 1'b1;
+    older_match[8] = config_match[8];
+    for (int s = 7; s >= 1; s--) begin
+      older_match[s] = older_match[s + 1] || config_match[s];
+    end
+    forward_window = 1'b0;
+    for (int s = 1; s <= 7; s++) begin
+      if (config_match[s] && stage_run_start[s] && older_match[s + 1]) begin
+        forward_window = 1'b1;
       end
     end
   end
 
   assign config_pending = cfg_valid && !cfg_done;
-  assign config_now     = config_pending && !sweep_busy && !read_now && !buffer_valid[0] && !config_entry_busy;
+  assign config_now     = config_pending && !sweep_busy && !read_now && !buffer_valid[0] && !forward_window;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -76,6 +87,34 @@
   assign edge_invalidate = config_now;
 
   // ===========================================================================
+  // Runs in flight at a configuration write
+  // ===========================================================================
+
+  // A bin is stale once a write to its entry has taken effect after its run's
+  // first bin was issued. The mark follows the run from bin to bin.
+  logic [9:1] stale;
+  logic [9:0] stale_now;
+
+  assign stale_now[0] = (!stage_run_start[0] && stale[1]) || (config_now && config_match[0]);
+
+  for (genvar s = 1; s < 10; s++) begin : g_stale
+    assign stale_now[s] = stale[s] || (config_now && config_match[s]);
+  end
+
+  always_ff @(posedge clk) begin
+    stale <= stale_now[8:0];
+  end
+
+  // The write-back of a stale run is dropped. One produced in the cycle of the
+  // write is still forwarded, since every run start that can take it began
+  // before the write.
+  logic produce_forward;
+  logic produce_dropped_now;
+
+  assign produce_forward     = produce_valid && !stale[9];
+  assign produce_dropped_now = config_now && config_match[9];
+
+  // ===========================================================================
   // Table macro
   // ===========================================================================
 
@@ -129,9 +168,11 @@
       buffer_entry_next[0] = buffer_entry[1];
       buffer_word_next[0]  = buffer_word[1];
     end
-    if (produce_valid) begin
+    // The write takes the port only with the buffer empty, so it can meet a
+    // write-back only at the first place.
+    if (produce_forward) begin
       if (!buffer_valid_next[0]) begin
-        buffer_valid_next[0] = 1'b1;
+        buffer_valid_next[0] = !produce_dropped_now;
         buffer_entry_next[0] = produce_entry;
         buffer_word_next[0]  = produce_word;
       end else begin
@@ -160,7 +201,7 @@
 
   buffer_no_overflow: assert property (
     @(posedge clk) disable iff (rst)
-    !(buffer_valid[1] && produce_valid && !write_back_now)
+    !(buffer_valid[1] && produce_forward && !write_back_now)
   );
 
   // ===========================================================================
@@ -180,7 +221,7 @@
         read_word = buffer_word[j];
       end
     end
-    if (produce_valid && (produce_entry == stage_tag[1][11:6])) begin
+    if (produce_forward && (produce_entry == stage_tag[1][11:6])) begin
       read_word = produce_word;
     end
   end
@@ -191,7 +232,7 @@
 
   for (genvar s = 3; s <= 8; s++) begin : g_chase
     always_ff @(posedge clk) begin
-      if (produce_valid && (produce_entry == stage_tag[s - 1][11:6])) begin
+      if (produce_forward && (produce_entry == stage_tag[s - 1][11:6])) begin
         entry_stage[s] <= {entry_stage[s - 1][48:24], produce_word[23:0]};
       end else begin
         entry_stage[s] <= entry_stage[s - 1];
@@ -200,6 +241,6 @@
   end
 
   assign entry_s8   = entry_stage[8];
-  assign forward_s8 = produce_valid && (produce_entry == stage_tag[8][11:6]);
+  assign forward_s8 = produce_forward && (produce_entry == stage_tag[8][11:6]);
 
 endmodule
