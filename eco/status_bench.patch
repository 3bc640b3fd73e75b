--- a/tb/pca_tb.sv
+++ b/tb/pca_tb.sv
@@ -31,6 +31,8 @@
 
   localparam int CHECK_IDENTITY = 1;
 
+  localparam int EXPONENT_BEAT = 16;
+
   // Ports
   logic        clk = 1'b0;
   logic        rst_n = 1'b1;
@@ -363,6 +365,7 @@
 
   // Result stream sink
   logic [63:0] expect_beats [RESULT_BEATS];
+  int result_exponent [MAX_FRAMES];
   bit sink_open = 1'b0;
   bit sink_done = 1'b0;
   int sink_frame = -1;
@@ -471,6 +474,7 @@
       fail($sformatf("%s holds fewer than %0d beats", case_file(frame, "result"), RESULT_BEATS));
       finish_run();
     end
+    result_exponent[frame] = int'(expect_beats[EXPONENT_BEAT][5:0]);
     @(negedge clk);
     sink_frame = frame;
     sink_index = 0;
@@ -509,7 +513,7 @@
   // Inputs change and ring_sdo is sampled on the falling edge, half a period
   // away from the edge that the ring node acts on
   task automatic ring_access(input bit capture, input logic [63:0] write_word, input bit update,
-                             output logic [63:0] read_word, input int shifts = 64);
+                             output logic [63:0] read_word);
     read_word = 'x;
     if (capture) begin
       @(negedge ring_clk);
@@ -517,7 +521,7 @@
     end
     @(negedge ring_clk);
     ring_capture = 1'b0;
-    for (int position = 0; position < shifts; position++) begin
+    for (int position = 0; position < 64; position++) begin
       if (position > 0) begin
         @(negedge ring_clk);
       end
@@ -557,14 +561,13 @@
     end
   endtask
 
-  // Shifts out bits 31:0 only. Reads after a core reset use it, because the
-  // latencies are free until a frame completes and bits 63:48 are always zero.
-  localparam int LOW_BITS = 32;
-  localparam logic [63:0] LOW_MASK = 64'h0000_0000_ffff_ffff;
-
-  task automatic ring_read_low(output logic [63:0] status);
-    ring_access(1'b1, 64'd0, 1'b0, status, LOW_BITS);
-    status = status & LOW_MASK;
+  // Leaves out the latencies, which are free after a core reset until a frame
+  // completes. Reads after a core reset use it.
+  localparam logic [63:0] RESET_MASK = 64'hffff_0000_ffff_ffff;
+
+  task automatic ring_read_after_reset(output logic [63:0] status);
+    ring_access(1'b1, 64'd0, 1'b0, status);
+    status = status & RESET_MASK;
     if ($isunknown(status)) begin
       fail($sformatf("status read returned %h", status));
     end
@@ -577,7 +580,7 @@
   // Status fields
   function automatic logic [63:0] status_word(input int size, input bit enable, input bit busy, input int frames,
                                               input bit bad_size, input bit early, input bit lost, input int angle,
-                                              input int rotate);
+                                              input int rotate, input int exponent);
     logic [63:0] word;
     word = '0;
     word[3:0] = size[3:0];
@@ -589,6 +592,7 @@
     word[26] = lost;
     word[39:32] = angle[7:0];
     word[47:40] = rotate[7:0];
+    word[53:48] = exponent[5:0];
     return word;
   endfunction
 
@@ -597,7 +601,8 @@
     text = $sformatf("size %0d enable %0d busy %0d frames %0d bad_size %0d early %0d lost %0d angle %0d rotate %0d",
                      word[3:0], word[4], word[5], word[23:8], word[24], word[25], word[26], word[39:32],
                      word[47:40]);
-    if (word[7:6] != 0 || word[31:27] != 0 || word[63:48] != 0) begin
+    text = {text, $sformatf(" exponent %0d", word[53:48])};
+    if (word[7:6] != 0 || word[31:27] != 0 || word[63:54] != 0) begin
       text = {text, " reserved bits set"};
     end
     return text;
@@ -616,6 +621,7 @@
   bit expect_lost = 1'b0;
   int expect_angle = -1;
   int expect_rotate = -1;
+  int expect_exponent = 0;
 
   function automatic void record_latencies(input logic [63:0] word);
     if (figure_angle < int'(word[39:32])) begin
@@ -628,7 +634,7 @@
 
   function automatic logic [63:0] expected_word(input bit busy);
     return status_word(expect_size, expect_enable, busy, expect_frames, expect_bad_size, expect_early, expect_lost,
-                       expect_angle < 0 ? 0 : expect_angle, expect_rotate < 0 ? 0 : expect_rotate);
+                       expect_angle < 0 ? 0 : expect_angle, expect_rotate < 0 ? 0 : expect_rotate, expect_exponent);
   endfunction
 
   // Latencies are free after a core reset until a frame completes
@@ -659,9 +665,9 @@
     end
   endtask
 
-  task automatic check_status_low(input string when, input bit busy, output logic [63:0] word);
-    ring_read_low(word);
-    if (!status_expected(word, busy, LOW_MASK)) begin
+  task automatic check_status_after_reset(input string when, input bit busy, output logic [63:0] word);
+    ring_read_after_reset(word);
+    if (!status_expected(word, busy, RESET_MASK)) begin
       fail($sformatf("%s: status %s, expected %s%s", when, status_text(word), status_text(expected_word(busy)),
                      other_size >= 0 ? $sformatf(" or size %0d enable %0d", other_size, other_enable) : ""));
     end
@@ -674,6 +680,7 @@
     expect_lost = 1'b0;
     expect_angle = -1;
     expect_rotate = -1;
+    expect_exponent = 0;
     other_size = 14;
     other_enable = 1'b0;
   endfunction
@@ -812,8 +819,8 @@
     end
   endtask
 
-  // Status after a frame's last result beat: busy clear, the count one higher and
-  // the model's latencies
+  // Status after a frame's last result beat: busy clear, the count one higher, and
+  // the model's latencies and exponent
   function automatic logic [63:0] finished_status(input int frame);
     logic [63:0] word;
     word = busy_snapshot;
@@ -821,6 +828,7 @@
     word[23:8] = busy_snapshot[23:8] + 16'd1;
     word[39:32] = info[frame][ANGLE_LATENCY][7:0];
     word[47:40] = info[frame][ROTATE_LATENCY][7:0];
+    word[53:48] = result_exponent[frame][5:0];
     return word;
   endfunction
 
@@ -888,6 +896,7 @@
     expect_frames++;
     expect_angle = info[frame][ANGLE_LATENCY];
     expect_rotate = info[frame][ROTATE_LATENCY];
+    expect_exponent = result_exponent[frame];
     note($sformatf("frame %0d: size %0d, exponent %0d, %0d saturations in the model, result checked", frame,
                    info[frame][FRAME_SIZE], info[frame][EXPONENT], info[frame][SATURATIONS]));
     if (frame_start_cycle[frame] < 0) begin
@@ -943,10 +952,57 @@
 
   // Runs
   task automatic test_workload();
+    logic [63:0] held_word;
+    logic [63:0] idle_word;
+    logic [63:0] busy_word;
+    logic [63:0] word;
+    int size;
     load_info(0);
+    size = info[0][FRAME_SIZE];
     set_deadline(real'(info[0][FRAME_CYCLES]) * period_ns * 1.5 + 200000.0);
-    start_run(info[0][FRAME_SIZE]);
+    start_run(size);
     frame_full(0, 0, 100);
+
+    // Ring reset alone, with the frame's status held. The next fetch brings the
+    // defaults, which the status may show once a push follows.
+    ring_reset_pulse();
+    other_size = 14;
+    other_enable = 1'b0;
+    @(posedge ring_clk);
+    @(posedge ring_clk);
+    check_status("first ring access after a ring reset with a frame's status held", 1'b0, held_word);
+    ring_write(size, 1'b1, 1'b0);
+    wait_ingest_open("after the ring reset at the frame's end");
+
+    // Core reset on a ring edge just after a frame start, while its push is open and
+    // the ring may still be loading its holding register. The snapshot holds during
+    // the reset, so a capture before the release returns the word from before the
+    // reset or the pushed one, and never the reset word.
+    idle_word = held_word;
+    idle_word[3:0] = size[3:0];
+    idle_word[4] = 1'b1;
+    busy_word = idle_word;
+    busy_word[5] = 1'b1;
+    source_start_count(0, 1);
+    source_wait(0);
+    repeat (4) @(posedge clk);
+    @(posedge ring_clk);
+    #1;
+    fork
+      core_reset_pulse();
+      begin
+        ring_wait(2);
+        ring_read(word);
+      end
+    join
+    if (word !== held_word && word !== idle_word && word !== busy_word) begin
+      fail($sformatf("capture during a core reset in a push: status %s, neither %s nor %s", status_text(word),
+                     status_text(held_word), status_text(busy_word)));
+    end
+    expect_core_reset();
+    wait_ingest_open("after the core reset in the push");
+    ring_wait(10);
+    check_status("after the core reset in the push", 1'b0, word);
   endtask
 
   // Frames of the frames run, by case file
@@ -1374,16 +1430,17 @@
       #1;
       core_reset_pulse();
       expect_core_reset();
-      ring_read_low(word);
-      whole = word === (idle_word & LOW_MASK) || word === (busy_word & LOW_MASK);
-      if (!whole && !status_expected(word, 1'b0, LOW_MASK)) begin
+      ring_read_after_reset(word);
+      whole = word === (idle_word & RESET_MASK) || word === (busy_word & RESET_MASK);
+      if (!whole && !status_expected(word, 1'b0, RESET_MASK)) begin
         fail($sformatf("core reset in push cycle %0d: first read %s, neither %s nor %s nor the reset state",
                        offset, status_text(word), status_text(idle_word), status_text(busy_word)));
       end
       wait_ingest_open($sformatf("after a core reset in push cycle %0d", offset));
       ring_wait(10);
-      check_status_low($sformatf("core reset in push cycle %0d", offset), 1'b0, word);
+      check_status_after_reset($sformatf("core reset in push cycle %0d", offset), 1'b0, word);
       idle_word[31:0] = word[31:0];
+      idle_word[63:48] = word[63:48];
     end
 
     // ring_rst_n in each cycle of that push; the push completes after the release.
@@ -1405,7 +1462,7 @@
       if (word !== idle_word && !status_expected(word, 1'b1)) begin
         fail($sformatf("ring reset in push cycle %0d: first read %s", offset, status_text(word)));
       end
-      check_status_low($sformatf("ring reset in push cycle %0d", offset), 1'b1, word);
+      check_status_after_reset($sformatf("ring reset in push cycle %0d", offset), 1'b1, word);
       @(posedge clk);
       #1;
       core_reset_pulse();
@@ -1444,8 +1501,8 @@
       source_start_count(0, 1);
       source_wait(0);
       ring_wait(offset);
-      ring_read_low(word);
-      if (word !== (old_word & LOW_MASK) && word !== (new_word & LOW_MASK)) begin
+      ring_read_after_reset(word);
+      if (word !== (old_word & RESET_MASK) && word !== (new_word & RESET_MASK)) begin
         fail($sformatf("capture %0d ring cycles after a frame start: %s, neither %s nor %s", offset,
                        status_text(word), status_text(old_word), status_text(new_word)));
       end
