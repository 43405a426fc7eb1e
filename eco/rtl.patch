Release 1.1, reset check: the check register (check_error, check_code) takes
reset stage 3 in place of the early reset, so that a result delivered at the
early reset's edge keeps its check pulse one edge later. Applied by make to a
copy of rtl/ under the build folder (eco/reset_check.mk).

--- a/rtl/reset_pipeline.sv
+++ b/rtl/reset_pipeline.sv
@@ -5,6 +5,7 @@
   input  logic clk,
   input  logic rst_n,
   output logic core_rst_n,    // instruction pipeline, carry registers, configuration
+  output logic check_rst_n,   // check register, one edge after the early reset
   output logic l2_rst_n,      // L2 port, frame and bank channels, after the L2 drain
   output logic released       // every stage out of reset
 );
@@ -18,6 +19,9 @@
   end
 
   assign core_rst_n = stage[1];
+  // The check register leaves the early reset alone: a result delivered at the
+  // early reset's edge still gets its check pulse one edge later.
+  assign check_rst_n = stage[2];
   assign l2_rst_n = stage[RESET_STAGES-1];
   assign released = &stage;
 
--- a/rtl/residue_check.sv
+++ b/rtl/residue_check.sv
@@ -3,7 +3,7 @@
   import ulladulla_pkg::*;
 (
   input  logic         clk,
-  input  logic         core_rst_n,
+  input  logic         check_rst_n,      // reset stage 3
   input  launch_t      launch,
   input  logic [11:2]  mac_stage,
   input  launch_t      record_9,
@@ -389,8 +389,11 @@
   assign failed[1] = record_9.check_enable[CHECK_RESULT_7] && result_fail[0];
   assign failed[0] = fold_mac && record_9.check_enable[CHECK_CARRY] && (|other_fail);
 
+  // The check register takes reset stage 3, one edge after the early reset, so
+  // that the check of a result delivered at the early reset's edge is still
+  // reported one edge after that result.
   always_ff @(posedge clk) begin
-    if (!core_rst_n) begin
+    if (!check_rst_n) begin
       check_error <= 1'b0;
       check_code <= '0;
     end else if (mac_stage[11] && (|failed)) begin
--- a/rtl/ulladulla.sv
+++ b/rtl/ulladulla.sv
@@ -31,6 +31,7 @@
 
   // RESET
   logic core_rst_n;
+  logic check_rst_n;
   logic l2_rst_n;
   logic released;
 
@@ -38,6 +39,7 @@
     .clk        (clk),
     .rst_n      (rst_n),
     .core_rst_n (core_rst_n),
+    .check_rst_n(check_rst_n),
     .l2_rst_n   (l2_rst_n),
     .released   (released)
   );
@@ -215,7 +217,7 @@
 
   residue_check u_residue_check (
     .clk               (clk),
-    .core_rst_n        (core_rst_n),
+    .check_rst_n       (check_rst_n),
     .launch            (launch),
     .mac_stage         (mac_stage),
     .record_9          (record_9),
