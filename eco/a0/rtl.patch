--- a/rtl/dba_intake.sv
+++ b/rtl/dba_intake.sv
@@ -9,6 +9,7 @@
   input  logic [47:0]  rpt_data,
 
   input  logic         intake_hold,
+  input  logic         enable,
   input  logic         cutoff_passed,
   input  logic [11:0]  now,
   input  logic         init_done,
@@ -220,7 +221,8 @@
       backlog_next = excess[13:0];
   end
 
-  assign insert_now    = enabled & ~queued & excess_pos & (|credit);
+  // CTRL.ENABLE gates the insert, as it gates the sweep's
+  assign insert_now    = enable & enabled & ~queued & excess_pos & (|credit);
   assign deadline_next = now + {3'd0, budget};
 
   // Hold the new fields for the write
--- a/rtl/dba_sched.sv
+++ b/rtl/dba_sched.sv
@@ -198,6 +198,7 @@
     .rpt_ready     (rpt_ready_out),
     .rpt_data      (rpt_data),
     .intake_hold   (intake_hold),
+    .enable        (enable),
     .cutoff_passed (cutoff_passed),
     .now           (now),
     .init_done     (init_done),
--- a/rtl/dba_split.sv
+++ b/rtl/dba_split.sv
@@ -327,9 +327,10 @@
   end
 
   // Size the request
+  // An entry with no backlog or no credit takes a status allocation
   assign burst_backlog = burst_state[50:37];
   assign burst_credit  = burst_state[36:25];
-  assign burst_status  = (burst_backlog == 14'd0);
+  assign burst_status  = (burst_backlog == 14'd0) | (burst_credit == 12'd0);
 
   always_comb begin
     if (burst_status)
