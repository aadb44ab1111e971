diff --git a/rtl/mme_seq.sv b/rtl/mme_seq.sv
index 568e3fe..185a051 100644
--- a/rtl/mme_seq.sv
+++ b/rtl/mme_seq.sv
@@ -141,6 +141,7 @@ module mme_seq #(
   logic              flush;
   logic [1:0]        issue_read;
   logic              older_read;
+  logic              issue_share;
   logic [1:0][11:0]  issue_meta;
   logic [2:0]        free_one_next;
   logic [2:0]        free_two_next;
@@ -343,6 +344,7 @@ module mme_seq #(
     .flush            (flush),
     .issue_read       (issue_read),
     .older_read       (older_read),
+    .issue_share      (issue_share),
     .issue_meta       (issue_meta),
     .launch_valid     (launch_valid),
     .launch_write     (launch_write),
@@ -362,6 +364,7 @@ module mme_seq #(
     .rst_n         (rst_q),
     .issue_read    (issue_read),
     .older_read    (older_read),
+    .issue_share   (issue_share),
     .issue_meta    (issue_meta),
     .return_west   (ret_west_q),
     .return_east   (ret_east_q),
diff --git a/rtl/mme_seq_issue.sv b/rtl/mme_seq_issue.sv
index 1fd7874..fc7c2b9 100644
--- a/rtl/mme_seq_issue.sv
+++ b/rtl/mme_seq_issue.sv
@@ -20,6 +20,7 @@ module mme_seq_issue (
   output logic                 flush,
   output logic [1:0]           issue_read,
   output logic                 older_read,
+  output logic                 issue_share,
   output logic [1:0][11:0]     issue_meta,
   output logic [1:0][1:0][1:0] launch_valid,
   output logic [1:0][1:0]      launch_write,
@@ -76,7 +77,9 @@ module mme_seq_issue (
   logic [DEPTH-1:0]           entry_busy;
   logic [DEPTH-1:0]           entry_last;
   logic [DEPTH-1:0]           same_as_entry;
+  logic [DEPTH-1:0]           share_with_entry;
   logic [1:0]                 arrival_busy;
+  logic [1:0]                 arrival_share;
   logic [1:0]                 arrival_same;
   logic [7:0]                 total_held;
   logic [DEPTH-1:0]           held_next;
@@ -126,14 +129,18 @@ module mme_seq_issue (
     assign entry_busy[i] = busy_match(entry_q[i][WORD +: 5], record_valid_q, record_word_q);
     assign entry_last[i] = held_flag[i + 2] & ~held_flag[i + 3];
     assign same_as_entry[i] = entry_last[i] & (new_word[0][4:0] == entry_q[i][WORD +: 5]);
+    assign share_with_entry[i] = entry_last[i] & ~entry_q[i][WRITE] & (new_word[0] == entry_q[i][WORD +: 13]);
   end
 
   for (genvar j = 0; j < 2; j++) begin : g_arrival_compare
     assign arrival_busy[j] = busy_match(new_word[j][4:0], record_valid_q, record_word_q);
   end
 
-  assign arrival_same[0] = |same_as_entry;
-  assign arrival_same[1] = new_word[1][4:0] == new_word[0][4:0];
+  // Hold lane 1 behind lane 0 on the same sub-bank, unless both read the same word
+  assign arrival_share[0] = ~new_write[0] & (|share_with_entry);
+  assign arrival_share[1] = ~new_write[0] & ~new_write[1] & (new_word[1] == new_word[0]);
+  assign arrival_same[0] = (|same_as_entry) & ~arrival_share[0];
+  assign arrival_same[1] = (new_word[1][4:0] == new_word[0][4:0]) & ~arrival_share[1];
 
   // New operations
   for (genvar i = 0; i < 2; i++) begin : g_arrival
@@ -295,6 +302,9 @@ module mme_seq_issue (
 
   assign older_read = ~entry_q[0][WRITE];
 
+  // IR1 issues to IR0's sub-bank only as a shared read of the same word
+  assign issue_share = entry_q[1][WORD +: 5] == entry_q[0][WORD +: 5];
+
   for (genvar lane = 0; lane < 2; lane++) begin : g_meta
     assign issue_meta[lane] = {entry_q[lane][LAST], entry_q[lane][ID +: 6], entry_q[lane][WIDTH +: 2], entry_q[lane][LANE +: 3]};
   end
@@ -327,7 +337,7 @@ module mme_seq_issue (
       logic lane_side;
 
       assign lane_issue = (lane == 0) ? issue0[COPY_LAUNCH] : issue1[COPY_LAUNCH];
-      assign lane_side = entry_q[lane][WORD + 3] == 1'(side);
+      assign lane_side = (entry_q[lane][WORD + 3] == 1'(side)) & ~((lane == 1) & issue_share);
 
       (* keep *)
       always_ff @(posedge clk) begin
diff --git a/rtl/mme_seq_rdq.sv b/rtl/mme_seq_rdq.sv
index f2d8ee0..82be451 100644
--- a/rtl/mme_seq_rdq.sv
+++ b/rtl/mme_seq_rdq.sv
@@ -4,6 +4,7 @@ module mme_seq_rdq (
   input  logic             rst_n,
   input  logic [1:0]       issue_read,
   input  logic             older_read,
+  input  logic             issue_share,
   input  logic [1:0][11:0] issue_meta,
   input  logic [1:0][63:0] return_west,
   input  logic [1:0][63:0] return_east,
@@ -39,6 +40,9 @@ module mme_seq_rdq (
   logic [143:0] spare_q;
 
   logic [1:0][63:0] return_word;
+  logic        shared;
+  logic [1:0][ENTRIES-1:0] store;
+  logic [ENTRIES-1:0] from_lane1;
   logic        form;
   logic        pair;
   logic [4:0]  popped;
@@ -81,9 +85,11 @@ module mme_seq_rdq (
     end
   end
 
+  // Give a shared read lane 0's index. Two reads issued together otherwise
+  // never carry one index, so the equal pair marks the shared read at return.
   always_ff @(posedge clk) begin
     stage_index_q[0][0] <= alloc_q;
-    stage_index_q[0][1] <= older_read ? alloc_next_q : alloc_q;
+    stage_index_q[0][1] <= (older_read & ~issue_share) ? alloc_next_q : alloc_q;
     for (int stage = 1; stage < RETURN_STAGES; stage++) begin
       stage_index_q[stage] <= stage_index_q[stage - 1];
     end
@@ -93,12 +99,20 @@ module mme_seq_rdq (
   assign return_word[0] = return_west[0] | return_east[0];
   assign return_word[1] = return_west[1] | return_east[1];
 
+  // Entries that take a word
+  assign shared = (&stage_valid_q[RETURN_STAGES-1]) & (stage_index_q[RETURN_STAGES-1][1] == stage_index_q[RETURN_STAGES-1][0]);
+
+  for (genvar i = 0; i < ENTRIES; i++) begin : g_store
+    assign store[0][i] = stage_valid_q[RETURN_STAGES-1][0] && (stage_index_q[RETURN_STAGES-1][0] == 4'(i));
+    assign from_lane1[i] = ~shared & stage_valid_q[RETURN_STAGES-1][1] & (stage_index_q[RETURN_STAGES-1][1] == 4'(i));
+    assign store[1][i] = shared ? store[0][(i + ENTRIES - 1) % ENTRIES] : stage_valid_q[RETURN_STAGES-1][1] && (stage_index_q[RETURN_STAGES-1][1] == 4'(i));
+  end
+
+  // Write lane 0's word into a shared read's entry too, since the banks return nothing on lane 1 for it
   always_ff @(posedge clk) begin
     for (int i = 0; i < ENTRIES; i++) begin
-      for (int lane = 0; lane < 2; lane++) begin
-        if (stage_valid_q[RETURN_STAGES-1][lane] && (stage_index_q[RETURN_STAGES-1][lane] == 4'(i))) begin
-          word_q[i] <= return_word[lane];
-        end
+      if (store[0][i] || store[1][i]) begin
+        word_q[i] <= from_lane1[i] ? return_word[1] : return_word[0];
       end
     end
   end
@@ -122,10 +136,8 @@ module mme_seq_rdq (
       occupancy_q <= '0;
     end else begin
       for (int i = 0; i < ENTRIES; i++) begin
-        for (int lane = 0; lane < 2; lane++) begin
-          if (stage_valid_q[RETURN_STAGES-1][lane] && (stage_index_q[RETURN_STAGES-1][lane] == 4'(i))) begin
-            has_word_q[i] <= 1'b1;
-          end
+        if (store[0][i] || store[1][i]) begin
+          has_word_q[i] <= 1'b1;
         end
         if ((form && (head_q == 4'(i))) || (pair && (head_next_q == 4'(i)))) begin
           has_word_q[i] <= 1'b0;
