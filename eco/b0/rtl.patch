--- a/rtl/dba_regs_core.sv
+++ b/rtl/dba_regs_core.sv
@@ -29,6 +29,7 @@
   input  logic [9:0]   heap_count,
   input  logic         heap_full,
   input  logic         init_done,
+  input  logic         late_pop,
 
   output logic         ma_req,
   input  logic         ma_gnt,
@@ -133,6 +134,9 @@
   logic [15:0]  skip_count;
   logic [15:0]  map_count;
 
+  logic         clear_late;
+  logic         late_flag;
+
   logic         granted_read;
   logic         granted_write;
 
@@ -176,7 +180,7 @@
     case (reg_index)
       REG_ID:         reg_rdata = ID_VALUE;
       REG_CTRL:       reg_rdata = {20'd0, poll_shift, 6'd0, poll_enable, enable};
-      REG_STATUS:     reg_rdata = {30'd0, heap_full, init_done};
+      REG_STATUS:     reg_rdata = {23'd0, late_flag, 6'd0, heap_full, init_done};
       REG_CUTOFF:     reg_rdata = {15'd0, cutoff};
       REG_CAPACITY:   reg_rdata = {16'd0, capacity};
       REG_START:      reg_rdata = {16'd0, start};
@@ -327,7 +331,7 @@
   end
 
   // Write the core registers
-  // STATUS takes a write without error and without effect
+  // STATUS takes a write without error, and only a 1 in bit 8 acts
   assign reg_write      = (phase == DECODE) & write & reg_mapped;
   assign write_ctrl     = reg_write & (reg_index == REG_CTRL);
   assign write_cutoff   = reg_write & (reg_index == REG_CUTOFF);
@@ -385,6 +389,18 @@
     end
   end
 
+  // Hold the late-grant flag until a 1 is written to it
+  // A late pop in the cycle of the clear sets the flag again, so that no
+  // event is lost.
+  assign clear_late = reg_write & (reg_index == REG_STATUS) & strb[1] & wdata[8];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      late_flag <= 1'b0;
+    else
+      late_flag <= late_pop | (late_flag & ~clear_late);
+  end
+
   // Count events, cleared by any write
   assign clear_drop = reg_write & (reg_index == REG_DROP_COUNT);
   assign clear_skip = reg_write & (reg_index == REG_SKIP_COUNT);
--- a/rtl/dba_sched.sv
+++ b/rtl/dba_sched.sv
@@ -78,6 +78,7 @@
   logic [63:0]  alloc_data;
   logic         map_close;
   logic         map_valid_out;
+  logic         late_pop;
 
   logic [255:0] cfg_rdata;
   logic [255:0] st_rdata;
@@ -319,7 +320,8 @@
     .bt_rdata     (bt_rdata),
     .alloc_valid  (alloc_valid),
     .alloc_data   (alloc_data),
-    .map_close    (map_close)
+    .map_close    (map_close),
+    .late_pop     (late_pop)
   );
 
   // Map builder
@@ -456,6 +458,7 @@
     .heap_count   (heap_count),
     .heap_full    (heap_full),
     .init_done    (init_done),
+    .late_pop     (late_pop),
     .ma_req       (ma_req),
     .ma_gnt       (ma_gnt),
     .ma_cfg_ce    (ma_cfg_ce),
--- a/rtl/dba_split.sv
+++ b/rtl/dba_split.sv
@@ -37,12 +37,15 @@
 
   output logic         alloc_valid,
   output logic [63:0]  alloc_data,
-  output logic         map_close
+  output logic         map_close,
+
+  output logic         late_pop
 );
 
   localparam logic [1:0] OP_INSERT = 2'd0;
   localparam logic [1:0] OP_POP    = 2'd1;
   localparam logic [1:0] OP_REPLACE = 2'd2;
+  localparam logic [15:0] MIN_GRANT = 16'd16;
 
   // Map control
   logic         busy_q;
@@ -82,6 +85,7 @@
   logic [15:0]  issue_tail;
   logic [1:0]   issue_bank;
   logic [7:0]   issue_row;
+  logic [11:0]  lateness;
 
   // Configuration and state words arriving
   logic         data_valid;
@@ -132,6 +136,7 @@
   logic [15:0]  grant_start;
   logic         grant_burst;
   logic         avail_short;
+  logic         split_short;
   logic [16:0]  spare;
   logic         fits;
   logic [11:0]  grant_size;
@@ -265,7 +270,6 @@
   end
 
   // Register the popped entry
-  // The deadline and now sit side by side for the late-grant compare.
   always_ff @(posedge clk) begin
     if (!rst_n)
       issue_valid <= 1'b0;
@@ -279,6 +283,11 @@
     issue_tail     <= pop_entry[15:0];
   end
 
+  // Flag a popped entry whose deadline has passed
+  // The test reads now itself, because A0 keeps only bit 0 of issue_now.
+  assign lateness = now - issue_deadline;
+  assign late_pop = issue_valid & ~lateness[11] & (lateness != 12'd0);
+
   // Read configuration and state
   assign issue_bank = issue_tail[7:6];
   assign issue_row  = issue_tail[15:8];
@@ -386,10 +395,11 @@
   end
 
   // Test the available words
-  // Keep this the loop's only test of avail. The minimum grant of revision B0
-  // adds a short split here, which then takes the put-back and close path of
-  // stop.
-  assign avail_short = grant_avail[16] | (grant_avail[15:0] == 16'd0);
+  // Keep this the loop's only test of avail. A split whose grant would be
+  // under the minimum counts as short, so the entry goes back whole and the
+  // map closes through stop.
+  assign split_short = ~fits & (grant_avail[15:0] < MIN_GRANT);
+  assign avail_short = grant_avail[16] | (grant_avail[15:0] == 16'd0) | split_short;
 
   // Grant the request or split it
   // A split grant is below the request, so it fits in 12 bits like the
