# deliberate test bug: the mean load ignores hold_means and loads every mean
diff -ruN a/rtl/pca_ingest.sv b/rtl/pca_ingest.sv
--- a/rtl/pca_ingest.sv
+++ b/rtl/pca_ingest.sv
@@ -183,7 +183,7 @@
   // drives a clock gate. A held load still makes eight rotations, and these bring
   // every mean back to its own stage.
   assign rotate      = write_valid | mean_loading;
-  assign mean_update = mean_loading & ~frame_hold_means;
+  assign mean_update = mean_loading;
 
   pca_clock_gate u_rotate_gate (
     .clk     (clk),
