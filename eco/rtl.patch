diff -u a/rtl/packetizer.sv b/rtl/packetizer.sv
--- a/rtl/packetizer.sv
+++ b/rtl/packetizer.sv
@@ -18,6 +18,7 @@
   input  logic [159:0] readout_chains,
   input  logic [13:0]  readout_length,
   input  logic [15:0]  readout_number,
+  input  logic [3:0]   readout_band,
   input  logic         fetch_cutoff,
   input  logic         clamp_event,
   input  logic         malformed_event,
@@ -67,9 +68,11 @@
   counts_t     snap_q;
   logic        snap_valid_q;
   logic [15:0] snap_number_q;
+  logic [3:0]  snap_band_q;
   counts_t     stat_q;
   logic [7:0]  stat_overrun_q;
   logic [15:0] stat_number_q;
+  logic [3:0]  stat_band_q;
   logic        stat_valid_q;
 
   logic        open_q;
@@ -162,9 +165,9 @@
   assign first_lag = 8'(int'(group_offset_q) * LAGS - int'(group_size_q) * (LAGS / 2));
 
   assign header = {1'b1, RES_CHAIN, station_q, chain_q, group_source_q, group_size_q, first_lag,
-                   5'(LAGS), readout_length, 5'd0, readout_number};
+                   5'(LAGS), readout_length, 1'b0, readout_band, readout_number};
 
-  assign status = {1'b1, RES_STATUS, 4'd0, stat_q.clamp, stat_overrun_q, stat_q.malformed,
+  assign status = {1'b1, RES_STATUS, stat_band_q, stat_q.clamp, stat_overrun_q, stat_q.malformed,
                    stat_q.late, stat_q.marks, stat_number_q};
 
   // readout sequence
@@ -302,14 +305,17 @@
     if (readout_start) begin
       snap_q <= live_q;
       snap_number_q <= readout_number;
+      snap_band_q <= readout_band;
     end
   end
 
   // A readout that ends before the previous status packet could be built
-  // folds its counts into that one.
+  // folds its counts into that one, which then carries the later readout's
+  // number and band.
   always_ff @(posedge clk) begin
     if (readout_end) begin
       stat_number_q <= snap_number_q;
+      stat_band_q <= snap_band_q;
       if (stat_valid_q && !build_status) begin
         stat_q <= add_counts(stat_q, snap_q);
         stat_overrun_q <= saturate(stat_overrun_q, dropped_q);
diff -u a/rtl/run_control.sv b/rtl/run_control.sv
--- a/rtl/run_control.sv
+++ b/rtl/run_control.sv
@@ -3,7 +3,8 @@
 // 1,088 of the frame before a possible boundary, when it is taken into the
 // next slot and written to the partitions' CHAIN_CFG shadows. At the boundary
 // the next slot becomes the current one and the ending integration's copy
-// goes to the readout slot. Frame-start updates are made a cycle early, on
+// goes to the readout slot. The band number travels with the length through
+// every slot. Frame-start updates are made a cycle early, on
 // frame_start_next, so the state describes the same port cycle as the counter.
 module run_control
   import xf_pkg::*;
@@ -18,6 +19,7 @@
   input  logic         config_run,
   input  logic [13:0]  config_length,
   input  logic [15:0]  config_number,
+  input  logic [3:0]   config_band,
   input  logic [159:0] config_chains,
   input  logic [7:0]   loaded,
   output logic         realign_allowed,
@@ -30,7 +32,8 @@
   output logic         readout_start,
   output logic [159:0] readout_chains,
   output logic [13:0]  readout_length,
-  output logic [15:0]  readout_number
+  output logic [15:0]  readout_number,
+  output logic [3:0]   readout_band
 );
 
   localparam logic [11:0] CONFIG_PHASE = 12'd1088;
@@ -42,15 +45,18 @@
   logic         pend_run;
   logic [13:0]  pend_length;
   logic [15:0]  pend_number;
+  logic [3:0]   pend_band;
   logic [159:0] pend_chains;
 
   // next slot, written to the shadows
   logic         next_run;
   logic [13:0]  next_length;
+  logic [3:0]   next_band;
   logic [159:0] next_chains;
 
   // current integration
   logic [13:0]  cur_length;
+  logic [3:0]   cur_band;
   logic [159:0] cur_chains;
 
   logic         running_q;
@@ -166,6 +172,7 @@
     pend_run <= config_run;
     pend_length <= config_length;
     pend_number <= config_number;
+    pend_band <= config_band;
     pend_chains <= config_chains;
   end
 
@@ -180,10 +187,12 @@
     if (running_q && !pend_for_next) begin
       next_run <= 1'b1;
       next_length <= cur_length;
+      next_band <= cur_band;
       next_chains <= cur_chains;
     end else begin
       next_run <= pend_run;
       next_length <= pend_length;
+      next_band <= pend_band;
       next_chains <= pend_chains;
     end
   end
@@ -263,6 +272,7 @@
 
   always_ff @(posedge cur_clk) begin
     cur_length <= next_length;
+    cur_band <= next_band;
     cur_chains <= next_chains;
   end
 
@@ -278,6 +288,7 @@
     readout_chains <= cur_chains;
     readout_length <= cur_length;
     readout_number <= number_q;
+    readout_band <= cur_band;
   end
 
   // no fetch starts in the 128 cycles before a swap
diff -u a/rtl/xf_core.sv b/rtl/xf_core.sv
--- a/rtl/xf_core.sv
+++ b/rtl/xf_core.sv
@@ -73,6 +73,7 @@
   logic [159:0] readout_chains;
   logic [13:0]  readout_length;
   logic [15:0]  readout_number;
+  logic [3:0]   readout_band;
   logic [63:0]  merged_data;
   logic         merged_valid;
 
@@ -169,6 +170,7 @@
     .config_run       (head_upper[14]),
     .config_length    (head_upper[13:0]),
     .config_number    (head_lower[15:0]),
+    .config_band      (head_lower[19:16]),
     .config_chains    ({word3, word2, word1}),
     .loaded           (loaded),
     .realign_allowed  (realign_allowed),
@@ -181,7 +183,8 @@
     .readout_start    (readout_start),
     .readout_chains   (readout_chains),
     .readout_length   (readout_length),
-    .readout_number   (readout_number)
+    .readout_number   (readout_number),
+    .readout_band     (readout_band)
   );
 
   readout_merge u_readout (
@@ -205,6 +208,7 @@
     .readout_chains    (readout_chains),
     .readout_length    (readout_length),
     .readout_number    (readout_number),
+    .readout_band      (readout_band),
     .fetch_cutoff      (fetch_cutoff),
     .clamp_event       (clamp_event),
     .malformed_event   (malformed),
