diff -ruN a/rtl/pca_config.sv b/rtl/pca_config.sv
--- a/rtl/pca_config.sv
+++ b/rtl/pca_config.sv
@@ -23,6 +23,7 @@
   output logic                   fetch_fresh,
   output logic [3:0]             size,
   output logic                   enable_next,
+  output logic                   hold_means,
   input  logic                   early,
   input  logic                   lost,
   input  logic [7:0]             angle_latency,
@@ -108,13 +109,17 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      size   <= SIZE_AT_RESET;
-      enable <= 1'b0;
+      size       <= SIZE_AT_RESET;
+      enable     <= 1'b0;
+      hold_means <= 1'b0;
     end else begin
       enable <= enable_next;
       if (apply & size_ok) begin
         size <= fetched[3:0];
       end
+      if (apply) begin
+        hold_means <= fetched[6];
+      end
     end
   end
 
@@ -170,6 +175,7 @@
   // Live status
   front_status_t status;
 
+  assign status.hold_means     = hold_means;
   assign status.exponent       = frame_exponent;
   assign status.rotate_latency = frame_rotate_latency;
   assign status.angle_latency  = frame_angle_latency;
@@ -188,7 +194,7 @@
   logic push_changed;
   logic out_of_reset;
 
-  assign push_changed = status[PUSH_COMPARE_BITS-1:0] != snapshot[PUSH_COMPARE_BITS-1:0];
+  assign push_changed = {status.hold_means, status[PUSH_COMPARE_BITS-1:0]} != {snapshot.hold_means, snapshot[PUSH_COMPARE_BITS-1:0]};
   assign push_start   = out_of_reset & ~push_req & ~push_release & ~push_ack_sync & (push_after_reset | push_changed);
 
   // Low while the core reset is asserted and for the first cycle after it
diff -ruN a/rtl/pca_front_pkg.sv b/rtl/pca_front_pkg.sv
--- a/rtl/pca_front_pkg.sv
+++ b/rtl/pca_front_pkg.sv
@@ -4,6 +4,7 @@
   // Status as the core snapshots it and the ring holds it. The ring register
   // spreads these fields over its 64 bits and fills the rest with zeros.
   typedef struct packed {
+    logic        hold_means;
     logic [4:0]  exponent;
     logic [7:0]  rotate_latency;
     logic [7:0]  angle_latency;
@@ -16,13 +17,14 @@
     logic [3:0]  size;
   } front_status_t;
 
-  // Members below the exponent, which alone start a status push. The exponent changes
-  // only at a frame end, where frames changes too, or at a core reset, which always
-  // pushes, so it stays out of the comparison.
-  localparam int PUSH_COMPARE_BITS = $bits(front_status_t) - 5;
+  // Members below the exponent, which start a status push together with hold_means.
+  // The exponent changes only at a frame end, where frames changes too, or at a core
+  // reset, which always pushes, so it stays out of the comparison. hold_means is the
+  // top member so that no older snapshot or holding bit is renumbered.
+  localparam int PUSH_COMPARE_BITS = $bits(front_status_t) - 6;
 
   // Configuration field of the ring register
-  localparam int CONFIG_BITS = 6;
+  localparam int CONFIG_BITS = 7;
 
   // Reset value of the size in force, until the first fetch completes
   localparam logic [3:0] SIZE_AT_RESET = 4'd14;
diff -ruN a/rtl/pca_ingest.sv b/rtl/pca_ingest.sv
--- a/rtl/pca_ingest.sv
+++ b/rtl/pca_ingest.sv
@@ -6,7 +6,9 @@
 // stages of four lanes that rotate by one stage per beat, so the stage at the
 // head always belongs to the beat's band group and no band multiplexer is needed.
 // At the end of a frame's accumulation eight more rotations load every mean with
-// its band sum shifted right by that frame's size.
+// its band sum shifted right by that frame's size. A frame that starts with
+// hold_means set rotates the means the same way, but each stage takes its own
+// mean back.
 module pca_ingest
   import pca_front_pkg::*;
 (
@@ -18,6 +20,7 @@
   input  logic        pix_tuser,
   output logic        pix_tready,
   input  logic [3:0]  size,
+  input  logic        hold_means,
   input  logic        waiting,
   input  logic        in_frame,
   input  logic        open_next,
@@ -52,6 +55,7 @@
   logic        beat_is_last;
   logic [16:0] beat_taken;
   logic [3:0]  frame_size;
+  logic        frame_hold_means;
 
   assign accept      = pix_tvalid & pix_tready;
   assign frame_start = accept & waiting & pix_tuser;
@@ -69,14 +73,16 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      beat       <= '0;
-      frame_size <= SIZE_AT_RESET;
+      beat             <= '0;
+      frame_size       <= SIZE_AT_RESET;
+      frame_hold_means <= 1'b0;
     end else begin
       if (take) begin
         beat <= beat_taken;
       end
       if (frame_start) begin
-        frame_size <= size;
+        frame_size       <= size;
+        frame_hold_means <= hold_means;
       end
     end
   end
@@ -171,8 +177,13 @@
   logic [LANES-1:0][SUM_BITS-1:0]    sums [STAGES];
   logic [LANES-1:0][SAMPLE_BITS-1:0] mean_tail;
   logic [LANES-1:0][SUM_BITS-1:0]    sum_tail;
+  logic                              mean_update;
 
-  assign rotate = write_valid | mean_loading;
+  // hold_means qualifies the select of the new mean, not the rotation enable, which
+  // drives a clock gate. A held load still makes eight rotations, and these bring
+  // every mean back to its own stage.
+  assign rotate      = write_valid | mean_loading;
+  assign mean_update = mean_loading & ~frame_hold_means;
 
   pca_clock_gate u_rotate_gate (
     .clk     (clk),
@@ -211,7 +222,7 @@
     assign sum_tail[lane] = tail;
 
     assign shifted = SAMPLE_BITS'(sums[0][lane] >> frame_size);
-    assign mean_tail[lane] = mean_loading ? shifted : means[0][lane];
+    assign mean_tail[lane] = mean_update ? shifted : means[0][lane];
 
     // Deviation from the previous frame's mean, sign-extended into its 16-bit lane
     logic [SAMPLE_BITS:0] deviation;
diff -ruN a/rtl/pca_ring.sv b/rtl/pca_ring.sv
--- a/rtl/pca_ring.sv
+++ b/rtl/pca_ring.sv
@@ -1,7 +1,7 @@
 // Configuration ring node in the ring_clk domain
 //
 // The 64-bit ring register loads the status holding register on a capture,
-// shifts toward ring_sdo, or hands its low six bits to the configuration
+// shifts toward ring_sdo, or hands its low seven bits to the configuration
 // holding register on an update. The core fetches the configuration and pushes
 // its status through two four-phase handshakes. The configuration holding
 // register changes only while no fetch is open, so an update that meets an open
@@ -100,7 +100,8 @@
     status_hold.early,
     status_hold.bad_size,
     status_hold.frames,
-    2'd0,
+    1'b0,
+    status_hold.hold_means,
     status_hold.busy,
     status_hold.enable,
     status_hold.size
@@ -166,7 +167,7 @@
     end else if (!fetch_open & update_pending) begin
       config_hold <= pending_config;
     end else if (defaults_due & !fetch_open & !fetch_req_seen) begin
-      config_hold <= {2'b00, SIZE_AT_RESET};
+      config_hold <= {3'b000, SIZE_AT_RESET};
     end
   end
 
diff -ruN a/rtl/pca_top.sv b/rtl/pca_top.sv
--- a/rtl/pca_top.sv
+++ b/rtl/pca_top.sv
@@ -78,6 +78,7 @@
   logic       fetch_fresh;
   logic [3:0] size;
   logic       enable_next;
+  logic       hold_means;
   logic       early;
   logic       lost;
   logic [7:0] angle_latency;
@@ -98,6 +99,7 @@
     .fetch_fresh    (fetch_fresh),
     .size           (size),
     .enable_next    (enable_next),
+    .hold_means     (hold_means),
     .early          (early),
     .lost           (lost),
     .angle_latency  (angle_latency),
@@ -152,6 +154,7 @@
     .pix_tuser        (pix_tuser),
     .pix_tready       (pix_tready),
     .size             (size),
+    .hold_means       (hold_means),
     .waiting          (waiting),
     .in_frame         (in_frame),
     .open_next        (open_next),
