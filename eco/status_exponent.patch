diff -ruN a/rtl/pca_config.sv b/rtl/pca_config.sv
--- a/rtl/pca_config.sv
+++ b/rtl/pca_config.sv
@@ -5,7 +5,8 @@
 // acknowledge rises. A size outside 10 to 14 is ignored and sets bad_size. The
 // status snapshot is pushed once after reset and again whenever the live status
 // differs from the last snapshot, one push at a time, so the latest state always
-// follows a push that was open when it changed.
+// follows a push that was open when it changed. No push starts while the core reset
+// is asserted, so the snapshot holds while the ring may still be loading it.
 module pca_config
   import pca_front_pkg::*;
 (
@@ -25,7 +26,8 @@
   input  logic                   early,
   input  logic                   lost,
   input  logic [7:0]             angle_latency,
-  input  logic [7:0]             rotate_latency
+  input  logic [7:0]             rotate_latency,
+  input  logic [4:0]             exponent
 );
 
   // Acknowledge synchronizers
@@ -136,11 +138,12 @@
     end
   end
 
-  // Frame count, and the latencies of the last completed frame; the matrix unit's
-  // own figures grow during a frame, so they are taken at its end
+  // Frame count, and the latencies and exponent of the last completed frame; the
+  // matrix unit's own figures grow during a frame, so they are taken at its end
   logic [15:0] frames;
   logic [7:0]  frame_angle_latency;
   logic [7:0]  frame_rotate_latency;
+  logic [4:0]  frame_exponent;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -154,9 +157,20 @@
     end
   end
 
+  // Ingest stays closed from a frame's end until a fresh fetch completes, so the
+  // normalizer still holds that frame's exponent here
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      frame_exponent <= '0;
+    end else if (frame_end) begin
+      frame_exponent <= exponent;
+    end
+  end
+
   // Live status
   front_status_t status;
 
+  assign status.exponent       = frame_exponent;
   assign status.rotate_latency = frame_rotate_latency;
   assign status.angle_latency  = frame_angle_latency;
   assign status.lost           = lost_seen;
@@ -171,8 +185,20 @@
   logic push_release;
   logic push_after_reset;
   logic push_start;
+  logic push_changed;
+  logic out_of_reset;
 
-  assign push_start = ~push_req & ~push_release & ~push_ack_sync & (push_after_reset | (status != snapshot));
+  assign push_changed = status[PUSH_COMPARE_BITS-1:0] != snapshot[PUSH_COMPARE_BITS-1:0];
+  assign push_start   = out_of_reset & ~push_req & ~push_release & ~push_ack_sync & (push_after_reset | push_changed);
+
+  // Low while the core reset is asserted and for the first cycle after it
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      out_of_reset <= 1'b0;
+    end else begin
+      out_of_reset <= 1'b1;
+    end
+  end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/pca_front_pkg.sv b/rtl/pca_front_pkg.sv
--- a/rtl/pca_front_pkg.sv
+++ b/rtl/pca_front_pkg.sv
@@ -4,6 +4,7 @@
   // Status as the core snapshots it and the ring holds it. The ring register
   // spreads these fields over its 64 bits and fills the rest with zeros.
   typedef struct packed {
+    logic [4:0]  exponent;
     logic [7:0]  rotate_latency;
     logic [7:0]  angle_latency;
     logic        lost;
@@ -15,6 +16,11 @@
     logic [3:0]  size;
   } front_status_t;
 
+  // Members below the exponent, which alone start a status push. The exponent changes
+  // only at a frame end, where frames changes too, or at a core reset, which always
+  // pushes, so it stays out of the comparison.
+  localparam int PUSH_COMPARE_BITS = $bits(front_status_t) - 5;
+
   // Configuration field of the ring register
   localparam int CONFIG_BITS = 6;
 
diff -ruN a/rtl/pca_matrix.sv b/rtl/pca_matrix.sv
--- a/rtl/pca_matrix.sv
+++ b/rtl/pca_matrix.sv
@@ -30,7 +30,8 @@
   output logic              res_tlast,
   input  logic              res_tready,
   output logic [7:0]        angle_latency,
-  output logic [7:0]        rotate_latency
+  output logic [7:0]        rotate_latency,
+  output logic [4:0]        status_exponent
 );
 
   // Frame count contributions, fixed by this unit. DRAIN_WAIT is the cycle
@@ -172,6 +173,9 @@
 
   logic [5:0] exponent;
 
+  // Bit 5 of the frame exponent is always 0
+  assign status_exponent = exponent[4:0];
+
   pca_normalizer u_normalizer (
     .clk        (clk),
     .rst_n      (rst_n),
diff -ruN a/rtl/pca_ring.sv b/rtl/pca_ring.sv
--- a/rtl/pca_ring.sv
+++ b/rtl/pca_ring.sv
@@ -90,7 +90,9 @@
   logic [63:0] status_word;
 
   assign status_word = {
-    16'd0,
+    10'd0,
+    1'b0,  // exponent bit 5, always 0
+    status_hold.exponent,
     status_hold.rotate_latency,
     status_hold.angle_latency,
     5'd0,
diff -ruN a/rtl/pca_top.sv b/rtl/pca_top.sv
--- a/rtl/pca_top.sv
+++ b/rtl/pca_top.sv
@@ -82,6 +82,7 @@
   logic       lost;
   logic [7:0] angle_latency;
   logic [7:0] rotate_latency;
+  logic [4:0] status_exponent;
 
   pca_config u_config (
     .clk            (clk),
@@ -100,7 +101,8 @@
     .early          (early),
     .lost           (lost),
     .angle_latency  (angle_latency),
-    .rotate_latency (rotate_latency)
+    .rotate_latency (rotate_latency),
+    .exponent       (status_exponent)
   );
 
   // Frame control
@@ -260,7 +262,8 @@
     .res_tlast      (res_tlast),
     .res_tready     (res_tready),
     .angle_latency  (angle_latency),
-    .rotate_latency (rotate_latency)
+    .rotate_latency (rotate_latency),
+    .status_exponent (status_exponent)
   );
 
   // Tiles; their scan ports are joined to the chains after placement
