--- a/rtl/dba_regs_core.sv
+++ b/rtl/dba_regs_core.sv
@@ -15,6 +15,7 @@
 
   output logic         enable,
   output logic         poll_enable,
+  output logic         min_grant_off,
   output logic [3:0]   poll_shift,
   output logic [16:0]  cutoff,
   output logic [15:0]  capacity,
@@ -179,7 +180,7 @@
   always_comb begin
     case (reg_index)
       REG_ID:         reg_rdata = ID_VALUE;
-      REG_CTRL:       reg_rdata = {20'd0, poll_shift, 6'd0, poll_enable, enable};
+      REG_CTRL:       reg_rdata = {20'd0, poll_shift, 5'd0, min_grant_off, poll_enable, enable};
       REG_STATUS:     reg_rdata = {23'd0, late_flag, 6'd0, heap_full, init_done};
       REG_CUTOFF:     reg_rdata = {15'd0, cutoff};
       REG_CAPACITY:   reg_rdata = {16'd0, capacity};
@@ -389,6 +390,18 @@
     end
   end
 
+  // Write MIN_GRANT_OFF of revision C0
+  // Revision C0 is a metal-only change, which can use only spare flip-flops
+  // on ungated clk leaves. The bit is therefore written on clk with its write
+  // as an explicit hold multiplexer and a reset of its own, and not with the
+  // other CTRL fields behind u_gate_config, which a spare cannot reach.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      min_grant_off <= 1'b0;
+    else
+      min_grant_off <= (write_ctrl & strb[0]) ? wdata[2] : min_grant_off;
+  end
+
   // Hold the late-grant flag until a 1 is written to it
   // A late pop in the cycle of the clear sets the flag again, so that no
   // event is lost.
--- a/rtl/dba_sched.sv
+++ b/rtl/dba_sched.sv
@@ -51,6 +51,7 @@
 
   logic         enable;
   logic         poll_enable;
+  logic         min_grant_off;
   logic [3:0]   poll_shift;
   logic [16:0]  cutoff;
   logic [15:0]  capacity;
@@ -294,6 +295,7 @@
     .now          (now),
     .capacity     (capacity),
     .start        (start),
+    .min_grant_off (min_grant_off),
     .heap_valid   (split_valid),
     .heap_op      (split_op),
     .heap_entry   (split_entry),
@@ -445,6 +447,7 @@
     .ack_err      (ack_err),
     .enable       (enable),
     .poll_enable  (poll_enable),
+    .min_grant_off (min_grant_off),
     .poll_shift   (poll_shift),
     .cutoff       (cutoff),
     .capacity     (capacity),
--- a/rtl/dba_split.sv
+++ b/rtl/dba_split.sv
@@ -8,6 +8,7 @@
   input  logic [11:0]  now,
   input  logic [15:0]  capacity,
   input  logic [15:0]  start,
+  input  logic         min_grant_off,
 
   output logic         heap_valid,
   output logic [1:0]   heap_op,
@@ -137,6 +138,7 @@
   logic         grant_burst;
   logic         avail_short;
   logic         split_short;
+  logic         min_off_q;
   logic [16:0]  spare;
   logic         fits;
   logic [11:0]  grant_size;
@@ -398,7 +400,9 @@
   // Keep this the loop's only test of avail. A split whose grant would be
   // under the minimum counts as short, so the entry goes back whole and the
   // map closes through stop.
-  assign split_short = ~fits & (grant_avail[15:0] < MIN_GRANT);
+  // Revision C0 drops the minimum when the cutoff's copy of MIN_GRANT_OFF is
+  // set, which leaves A0's zero test alone.
+  assign split_short = ~min_off_q & ~fits & (grant_avail[15:0] < MIN_GRANT);
   assign avail_short = grant_avail[16] | (grant_avail[15:0] == 16'd0) | split_short;
 
   // Grant the request or split it
@@ -421,6 +425,14 @@
   assign give_back = (grant_valid & ~open_q) | stop;
   assign hold_back = split;
 
+  // Copy MIN_GRANT_OFF at the cutoff, with CAPACITY and START
+  // As the register bit, the copy stands on the ungated clk with an explicit
+  // hold multiplexer, since revision C0 places it on a spare flip-flop. It
+  // has no reset: the first cutoff after rst_n loads it before any pop.
+  always_ff @(posedge clk) begin
+    min_off_q <= map_start ? min_grant_off : min_off_q;
+  end
+
   // Advance the capacity loop
   always_ff @(posedge clk) begin
     if (map_start) begin
