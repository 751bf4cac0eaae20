--- a/rtl/dba_sched.sv
+++ b/rtl/dba_sched.sv
@@ -1,6 +1,8 @@
 // DBA grant scheduler
 module dba_sched #(
-  parameter int FLOP_LEVELS = 7
+  // The six-level derivative: heap levels 0 to 5 in flip-flops, level 6 in
+  // two 32x46 macros
+  parameter int FLOP_LEVELS = 6
 ) (
   input  logic        clk,
   input  logic        rst_n,
