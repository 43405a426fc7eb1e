deliberate test bug: the check register takes the early reset again, as in
release 1.0, so the patched bench must fail test=reset.

--- a/build/reset_check/src/rtl/reset_pipeline.sv
+++ b/build/reset_check/src/rtl/reset_pipeline.sv
@@ -21,7 +21,7 @@
   assign core_rst_n = stage[1];
   // The check register leaves the early reset alone: a result delivered at the
   // early reset's edge still gets its check pulse one edge later.
-  assign check_rst_n = stage[2];
+  assign check_rst_n = stage[1];
   assign l2_rst_n = stage[RESET_STAGES-1];
   assign released = &stage;
 
