diff -ruN base/rtl/pca_config.sv a/rtl/pca_config.sv
--- a/rtl/pca_config.sv
+++ b/rtl/pca_config.sv
@@ -193,4 +193,9 @@
     end
   end
 
+  // The ring may load its holding register from the snapshot while a push is open, and
+  // for up to three ring_clk cycles after a core reset drops the request
+  assert property (@(posedge clk) !rst_n || push_req || push_release || push_ack_sync |=> snapshot === $past(snapshot))
+    else $error("status snapshot changed during a core reset or an open push");
+
 endmodule
