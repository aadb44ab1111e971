--- a/model/mme_ref.sv
+++ b/model/mme_ref.sv
@@ -97,6 +97,7 @@
   int issued_op [0:1];
   bit issued_fwd [0:1];
   bit issued_sup [0:1];
+  bit issued_shared;
 
   // Operations that waited in IR0 and IR1 in the last stepped cycle, and why
   int waited_op [0:1];
@@ -122,6 +123,7 @@
   int count_supersede;
   int count_busy_stall;
   int count_pair_stall;
+  int count_shared;
   int count_rrq_stall;
   int count_narrow;
   int count_reads;
@@ -160,6 +162,7 @@
     busy = 0;
     issued_count = 0;
     issued_total = 0;
+    issued_shared = 0;
     length = 1024;
   endtask
 
@@ -324,6 +327,8 @@
     bit start;
     bit issue [0:1];
     bit is_read [0:1];
+    bit same_sub;
+    bit shared;
     int rrq_free;
     int issued;
     int new_rmw_count;
@@ -361,11 +366,15 @@
 
     // Stop after entry L-1 on lane 0 when the issue stage sees RUN clear
     stop = issue[0] && !run_issue && last_of_pass(pq_op[0]);
+
+    // Let IR1 share IR0's sub-bank only when both read the same word
+    same_sub = (pq_count > 1) && (pq_word[1][4:0] == pq_word[0][4:0]);
+    shared = is_read[0] && is_read[1] && (pq_word[1] == pq_word[0]);
     if (issue[0] && !stop && pq_count > 1) begin
       issue[1] = !sub_busy(pq_word[1][4:0])
-              && (pq_word[1][4:0] != pq_word[0][4:0])
+              && (!same_sub || shared)
               && (!is_read[1] || rrq_free - (is_read[0] ? 1 : 0) >= 1);
-      if (pq_word[1][4:0] == pq_word[0][4:0]) begin
+      if (same_sub && !shared) begin
         count_pair_stall++;
       end
     end
@@ -373,6 +382,10 @@
       stop = 1;
     end
     issued = (issue[0] ? 1 : 0) + (issue[1] ? 1 : 0);
+    issued_shared = issue[1] && shared;
+    if (issued_shared) begin
+      count_shared++;
+    end
 
     // Record why IR0 and IR1 waited, leaving out an IR1 held behind IR0 or discarded by a stop
     for (int i = 0; i < 2; i++) begin
@@ -381,7 +394,7 @@
       waited_pair[i] = 0;
       if (pq_count > i && !issue[i] && (i == 0 || (issue[0] && !stop))) begin
         waited_op[i] = pq_op[i];
-        waited_pair[i] = (i == 1) && (pq_word[1][4:0] == pq_word[0][4:0]);
+        waited_pair[i] = (i == 1) && same_sub && !shared;
         waited_busy[i] = !waited_pair[i] && sub_busy(pq_word[i][4:0]);
       end
     end
@@ -403,7 +416,9 @@
       issued_op[i] = pq_op[i];
       issued_fwd[i] = 0;
       issued_sup[i] = 0;
-      if (in_rmw_1(word)) begin
+
+      // A shared read sends nothing to the banks, so it carries no tag
+      if (in_rmw_1(word) && !(i == 1 && issued_shared)) begin
         if (is_read[i]) begin
           issued_fwd[i] = 1;
           count_forward_read++;
