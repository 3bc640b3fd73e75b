# deliberate test bug: the mean load takes the hold_means in force at its end instead of the frame's copy from its pix_tuser beat
diff -ruN a/rtl/pca_ingest.sv b/rtl/pca_ingest.sv
--- a/rtl/pca_ingest.sv
+++ b/rtl/pca_ingest.sv
@@ -183,7 +183,7 @@
   // drives a clock gate. A held load still makes eight rotations, and these bring
   // every mean back to its own stage.
   assign rotate      = write_valid | mean_loading;
-  assign mean_update = mean_loading & ~frame_hold_means;
+  assign mean_update = mean_loading & ~hold_means;
 
   pca_clock_gate u_rotate_gate (
     .clk     (clk),
