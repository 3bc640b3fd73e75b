# deliberate test bug: the push comparison leaves hold_means out, so a change of it alone starts no status push
diff -ruN a/rtl/pca_config.sv b/rtl/pca_config.sv
--- a/rtl/pca_config.sv
+++ b/rtl/pca_config.sv
@@ -194,7 +194,7 @@
   logic push_changed;
   logic out_of_reset;
 
-  assign push_changed = {status.hold_means, status[PUSH_COMPARE_BITS-1:0]} != {snapshot.hold_means, snapshot[PUSH_COMPARE_BITS-1:0]};
+  assign push_changed = status[PUSH_COMPARE_BITS-1:0] != snapshot[PUSH_COMPARE_BITS-1:0];
   assign push_start   = out_of_reset & ~push_req & ~push_release & ~push_ack_sync & (push_after_reset | push_changed);
 
   // Low while the core reset is asserted and for the first cycle after it
