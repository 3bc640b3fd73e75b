diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -262,11 +262,72 @@
     return start_only("status", 1009)
 
 
+def run_hold_means():
+    # Release 1.3. A frame cut in block 0 under hold_means, and one cut by a core
+    # reset in its mean load. Three frames follow from zero means, the first with
+    # hold_means 0 at its pix_tuser beat and 1 from a fetch that completes after it,
+    # the second the other way round, and the third held by a write between frames.
+    # Band 5 is constant at 8,000 in the first and at 9,000 in the others, so the two
+    # frames centred on the first one's means see deviations of 1,000 in it.
+    case = Case("hold_means")
+    rng = np.random.default_rng(1013)
+    model = configured(10)
+    model.configure(size=10, enable=1, clear=0, hold_means=1)
+
+    cut = correlated_pixels(rng, 32, band_levels(rng))
+    case.frame(0, plain(beats_of(cut)), size=10)
+    model.core_reset()
+    model.configure(size=10, enable=1, clear=0, hold_means=1)
+    model.configure(size=10, enable=1, clear=0, hold_means=0)
+
+    pixels = correlated_pixels(rng, FILE_PIXELS, band_levels(rng))
+    case.frame(1, plain(beats_of(pixels)), size=10)
+    model.core_reset()
+    model.configure(size=10, enable=1, clear=0, hold_means=0)
+
+    # The fetch that is open at the pix_tuser beat brings the new hold_means
+    def started(pixels, hold_means):
+        stream = plain(beats_of(pixels))
+        assert model.stream(stream[:1]) == []
+        model.configure(size=10, enable=1, clear=0, hold_means=hold_means)
+        results = model.stream(stream[1:])
+        assert len(results) == 1
+        return stream, results[0]
+
+    pixels = correlated_pixels(rng, FILE_PIXELS, band_levels(rng), constant={5: 8000})
+    stream, result = started(pixels, 1)
+    assert result.means == [0] * BANDS and model.hold_means == 1
+    loaded = list(model.means)
+    assert loaded[5] == 8000
+    case.frame(2, stream, result)
+
+    pixels = correlated_pixels(rng, FILE_PIXELS, band_levels(rng), constant={5: 9000})
+    stream, result = started(pixels, 0)
+    assert result.means == loaded and model.means == loaded and model.hold_means == 0
+    assert result.covariance[5][5] == FILE_PIXELS * 1000 ** 2
+    case.frame(3, stream, result)
+
+    model.configure(size=10, enable=1, clear=0, hold_means=1)
+    pixels = correlated_pixels(rng, FILE_PIXELS, band_levels(rng), constant={5: 9000})
+    result = model.frame(pixels)
+    assert result.means == loaded and model.means == loaded
+    assert result.covariance[5][5] == FILE_PIXELS * 1000 ** 2
+    case.frame(4, plain(beats_of(pixels)), result)
+
+    # The host closes ingest with hold_means set, and a ring reset clears it
+    model.configure(size=14, enable=0, clear=0, hold_means=1)
+    assert model.status()["hold_means"] == 1
+    model.configure(size=pca_model.SIZE_RESET, enable=0, clear=0)
+    assert model.status()["hold_means"] == 0
+    return case
+
+
 RUNS = {
     "workload": run_workload,
     "frames": run_frames,
     "reset_sweep": run_reset_sweep,
     "status": run_status,
+    "hold_means": run_hold_means,
 }
 
 
diff -ruN a/tb/pca_tb.sv b/tb/pca_tb.sv
--- a/tb/pca_tb.sv
+++ b/tb/pca_tb.sv
@@ -545,13 +545,14 @@
     end
   endtask
 
-  function automatic logic [63:0] config_word(input int size, input bit enable, input bit clear);
-    return {58'd0, clear, enable, size[3:0]};
+  function automatic logic [63:0] config_word(input int size, input bit enable, input bit clear,
+                                              input bit hold_means = 1'b0);
+    return {57'd0, hold_means, clear, enable, size[3:0]};
   endfunction
 
-  task automatic ring_write(input int size, input bit enable, input bit clear);
+  task automatic ring_write(input int size, input bit enable, input bit clear, input bit hold_means = 1'b0);
     logic [63:0] unused;
-    ring_access(1'b0, config_word(size, enable, clear), 1'b1, unused);
+    ring_access(1'b0, config_word(size, enable, clear, hold_means), 1'b1, unused);
   endtask
 
   task automatic ring_read(output logic [63:0] status);
@@ -578,14 +579,15 @@
   endtask
 
   // Status fields
-  function automatic logic [63:0] status_word(input int size, input bit enable, input bit busy, input int frames,
-                                              input bit bad_size, input bit early, input bit lost, input int angle,
-                                              input int rotate, input int exponent);
+  function automatic logic [63:0] status_word(input int size, input bit enable, input bit busy, input bit hold_means,
+                                              input int frames, input bit bad_size, input bit early, input bit lost,
+                                              input int angle, input int rotate, input int exponent);
     logic [63:0] word;
     word = '0;
     word[3:0] = size[3:0];
     word[4] = enable;
     word[5] = busy;
+    word[6] = hold_means;
     word[23:8] = frames[15:0];
     word[24] = bad_size;
     word[25] = early;
@@ -598,23 +600,24 @@
 
   function automatic string status_text(input logic [63:0] word);
     string text;
-    text = $sformatf("size %0d enable %0d busy %0d frames %0d bad_size %0d early %0d lost %0d angle %0d rotate %0d",
-                     word[3:0], word[4], word[5], word[23:8], word[24], word[25], word[26], word[39:32],
-                     word[47:40]);
-    text = {text, $sformatf(" exponent %0d", word[53:48])};
-    if (word[7:6] != 0 || word[31:27] != 0 || word[63:54] != 0) begin
+    text = $sformatf("size %0d enable %0d busy %0d hold_means %0d frames %0d bad_size %0d early %0d lost %0d",
+                     word[3:0], word[4], word[5], word[6], word[23:8], word[24], word[25], word[26]);
+    text = {text, $sformatf(" angle %0d rotate %0d exponent %0d", word[39:32], word[47:40], word[53:48])};
+    if (word[7] != 0 || word[31:27] != 0 || word[63:54] != 0) begin
       text = {text, " reserved bits set"};
     end
     return text;
   endfunction
 
-  // State the bench expects in every status snapshot. A fetch that changes only
-  // the size or enable pushes no snapshot, so until the next busy change the
-  // status may still show the other pair (after a core reset, the reset values).
+  // State the bench expects in every status snapshot. Until the push that follows a
+  // fetch has landed, the status may still show the size, enable and hold_means in
+  // force before it (after a core reset, the reset values).
   int expect_size = 14;
   bit expect_enable = 1'b0;
+  bit expect_hold = 1'b0;
   int other_size = -1;
   bit other_enable = 1'b0;
+  bit other_hold = 1'b0;
   int expect_frames = 0;
   bit expect_bad_size = 1'b0;
   bit expect_early = 1'b0;
@@ -633,8 +636,16 @@
   endfunction
 
   function automatic logic [63:0] expected_word(input bit busy);
-    return status_word(expect_size, expect_enable, busy, expect_frames, expect_bad_size, expect_early, expect_lost,
-                       expect_angle < 0 ? 0 : expect_angle, expect_rotate < 0 ? 0 : expect_rotate, expect_exponent);
+    return status_word(expect_size, expect_enable, busy, expect_hold, expect_frames, expect_bad_size, expect_early,
+                       expect_lost, expect_angle < 0 ? 0 : expect_angle, expect_rotate < 0 ? 0 : expect_rotate,
+                       expect_exponent);
+  endfunction
+
+  function automatic string other_text();
+    if (other_size < 0) begin
+      return "";
+    end
+    return $sformatf(" or size %0d enable %0d hold_means %0d", other_size, other_enable, other_hold);
   endfunction
 
   // Latencies are free after a core reset until a frame completes
@@ -652,6 +663,7 @@
     if (other_size >= 0) begin
       expected[3:0] = other_size[3:0];
       expected[4] = other_enable;
+      expected[6] = other_hold;
       return (word & mask) === (expected & mask);
     end
     return 1'b0;
@@ -661,7 +673,7 @@
     ring_read(word);
     if (!status_expected(word, busy)) begin
       fail($sformatf("%s: status %s, expected %s%s", when, status_text(word), status_text(expected_word(busy)),
-                     other_size >= 0 ? $sformatf(" or size %0d enable %0d", other_size, other_enable) : ""));
+                     other_text()));
     end
   endtask
 
@@ -669,7 +681,7 @@
     ring_read_after_reset(word);
     if (!status_expected(word, busy, RESET_MASK)) begin
       fail($sformatf("%s: status %s, expected %s%s", when, status_text(word), status_text(expected_word(busy)),
-                     other_size >= 0 ? $sformatf(" or size %0d enable %0d", other_size, other_enable) : ""));
+                     other_text()));
     end
   endtask
 
@@ -683,6 +695,7 @@
     expect_exponent = 0;
     other_size = 14;
     other_enable = 1'b0;
+    other_hold = 1'b0;
   endfunction
 
   // Resets
@@ -1307,8 +1320,9 @@
   endtask
 
   // A capture, 64 shifts that send a configuration word, and its update, in one access
-  task automatic ring_read_write(input int size, input bit enable, input bit clear, output logic [63:0] status);
-    ring_access(1'b1, config_word(size, enable, clear), 1'b1, status);
+  task automatic ring_read_write(input int size, input bit enable, input bit clear, output logic [63:0] status,
+                                 input bit hold_means = 1'b0);
+    ring_access(1'b1, config_word(size, enable, clear, hold_means), 1'b1, status);
     if ($isunknown(status)) begin
       fail($sformatf("status read returned %h", status));
     end
@@ -1551,6 +1565,213 @@
     check_status("after clear is removed", 1'b0, word);
   endtask
 
+  // Frames of the hold_means run, by case file
+  localparam int CUT_HELD = 0;
+  localparam int CUT_MEAN_LOAD = 1;
+  localparam int SET_IN_FRAME = 2;
+  localparam int CLEAR_IN_FRAME = 3;
+  localparam int HELD_FRAME = 4;
+  localparam int HOLD_FRAMES = 5;
+
+  // accum_done follows the blocks' accumulation by 4 + 2 cycles and the mean load
+  // takes the eight cycles after it, so the reset comes after four of them
+  localparam int MEAN_LOAD_RESET = 4 + 2 + 4;
+
+  // A ring access samples its ring_update 65.5 ring periods after its capture
+  localparam real UPDATE_AFTER_CAPTURE_NS = 65.5 * RING_PERIOD_NS;
+
+  // The update lands about 30 cycles after a core reset's release or a frame end,
+  // while the fetch that opens ingest is open in the ring, so it waits for that fetch
+  // to close. The next fetch starts as ingest opens, the frame's pix_tuser beat
+  // follows within a few cycles, and the update reaches the core about 10 cycles
+  // after the beat.
+  localparam real UPDATE_AFTER_RELEASE_NS = 210.0;
+  localparam int UPDATE_AFTER_END = 28;
+  localparam int START_AFTER_OPEN = 3;
+
+  // The push after a core reset lands about 20 cycles after the release and the push
+  // of the fetched configuration about 53, so the capture comes halfway between
+  localparam int RESET_CAPTURE_WAIT = 6;
+
+  // A frame that took hold_means at its pix_tuser beat and saw a fetch change it later
+  task automatic check_fetch_in_frame(input int frame);
+    frame_busy_status(frame);
+    if (busy_snapshot[6] !== expect_hold) begin
+      fail($sformatf("frame %0d: hold_means %b in force during the frame, so no fetch brought %0d after its start",
+                     frame, busy_snapshot[6], expect_hold));
+    end
+  endtask
+
+  // A frame start timed against the fetch that the core opens with ingest
+  task automatic start_after_open(input int frame, input string when);
+    wait_ingest_open(when);
+    repeat (START_AFTER_OPEN) @(negedge clk);
+    frame_stalled = 1'b0;
+    source_start(frame, 0);
+  endtask
+
+  // hold_means set and cleared alone, a core reset in block 0 of a frame and one in
+  // a frame's mean load, then three frames. The first takes hold_means 0 at its
+  // pix_tuser beat and the second 1, and in each a fetch open at the beat changes
+  // it. The first is centred on zero means and loads its own, the second is centred
+  // on them and holds them, and so is the third. A ring reset clears the field.
+  task automatic test_hold_means();
+    logic [63:0] word;
+    logic [63:0] reset_word;
+    longint total;
+    longint cut;
+    longint end_cycle;
+    real update_ns;
+    real release_ns;
+    int size;
+    total = 0;
+    for (int frame = 0; frame < HOLD_FRAMES; frame++) begin
+      load_info(frame);
+      total += longint'(info[frame][FRAME_CYCLES]);
+    end
+    set_deadline(real'(total) * period_ns * 1.5 + 500000.0);
+    size = info[SET_IN_FRAME][FRAME_SIZE];
+    start_run(size);
+    ring_wait(30);
+    other_size = -1;
+    check_status("before hold_means is set", 1'b0, word);
+
+    // A change of hold_means alone starts a push
+    ring_write(size, 1'b1, 1'b0, 1'b1);
+    ring_wait(40);
+    expect_hold = 1'b1;
+    check_status("after hold_means was set alone", 1'b0, word);
+
+    // Core reset in block 0 of a frame under hold_means. The push after the release
+    // carries the reset state, and the fetch then brings hold_means 1 again.
+    frame_stalled = 1'b1;
+    source_start(CUT_HELD, 0);
+    source_wait(CUT_HELD);
+    @(posedge clk);
+    #1;
+    core_reset_pulse();
+    ring_wait(RESET_CAPTURE_WAIT);
+    ring_read(word);
+    reset_word = status_word(14, 1'b0, 1'b0, 1'b0, 0, 1'b0, 1'b0, 1'b0, 0, 0, 0);
+    if (word !== reset_word) begin
+      fail($sformatf("core reset under hold_means: status %s, expected the reset state %s", status_text(word),
+                     status_text(reset_word)));
+    end
+    expect_core_reset();
+    wait_ingest_open("after the core reset under hold_means");
+    ring_wait(30);
+    other_size = -1;
+    check_status("after the core reset under hold_means", 1'b0, word);
+
+    ring_write(size, 1'b1, 1'b0, 1'b0);
+    ring_wait(40);
+    expect_hold = 1'b0;
+    check_status("after hold_means was cleared alone", 1'b0, word);
+
+    // Core reset in the mean load of a frame with hold_means 0, which meets the means
+    // half loaded. One ring access reads the busy status and writes hold_means 1,
+    // and the reset is released so that its update lands in the first fetch after it.
+    source_start(CUT_MEAN_LOAD, 0);
+    source_wait(CUT_MEAN_LOAD);
+    frame_busy_status(CUT_MEAN_LOAD);
+    cut = frame_start_cycle[CUT_MEAN_LOAD] + longint'(BLOCK_BEATS)
+          + (longint'(1) << size) * longint'(info[SET_IN_FRAME][MODEL_PIXEL_CYCLES]) + longint'(MEAN_LOAD_RESET);
+    wait_cycle(cut - longint'((UPDATE_AFTER_CAPTURE_NS - UPDATE_AFTER_RELEASE_NS - reset_hold_ns) / period_ns) + 2);
+    fork
+      ring_read_write(size, 1'b1, 1'b0, word, 1'b1);
+      begin
+        @(negedge ring_clk);
+        update_ns = $realtime + UPDATE_AFTER_CAPTURE_NS;
+        release_ns = update_ns - UPDATE_AFTER_RELEASE_NS;
+        waiting_for = "the mean load of the cut frame";
+        while (cycle < cut) @(posedge clk);
+        #1;
+        if (release_ns - $realtime < reset_hold_ns) begin
+          fail($sformatf("the core reset in the mean load would last only %0.1f ns", release_ns - $realtime));
+        end
+        rst_n = 1'b0;
+        #(release_ns - $realtime);
+        rst_n = 1'b1;
+      end
+    join
+    if (word !== busy_snapshot) begin
+      fail($sformatf("frame %0d before the mean load: status %s, expected the busy snapshot %s", CUT_MEAN_LOAD,
+                     status_text(word), status_text(busy_snapshot)));
+    end
+    expect_core_reset();
+
+    // hold_means 0 at the pix_tuser beat and 1 from the fetch that follows it: the
+    // frame is centred on zero means and loads its own
+    sink_start(SET_IN_FRAME, 100);
+    start_after_open(SET_IN_FRAME, "after the core reset in the mean load");
+    frame_sent(SET_IN_FRAME);
+    expect_hold = 1'b1;
+    check_fetch_in_frame(SET_IN_FRAME);
+
+    // hold_means 1 at the next pix_tuser beat and 0 from the fetch that follows it.
+    // The access that writes 0 reads the busy status and updates after the frame end.
+    end_cycle = frame_start_cycle[SET_IN_FRAME] + longint'(info[SET_IN_FRAME][FRAME_CYCLES]);
+    wait_cycle(end_cycle - longint'(UPDATE_AFTER_CAPTURE_NS / period_ns) + longint'(UPDATE_AFTER_END));
+    fork
+      sink_wait(SET_IN_FRAME);
+      ring_read_write(size, 1'b1, 1'b0, word, 1'b0);
+    join
+    if (word !== busy_snapshot) begin
+      fail($sformatf("frame %0d before its end: status %s, expected the busy snapshot %s", SET_IN_FRAME,
+                     status_text(word), status_text(busy_snapshot)));
+    end
+    frame_done(SET_IN_FRAME);
+    sink_start(CLEAR_IN_FRAME, 100);
+    start_after_open(CLEAR_IN_FRAME, "after the frame that loaded its means");
+    frame_sent(CLEAR_IN_FRAME);
+    expect_hold = 1'b0;
+    check_fetch_in_frame(CLEAR_IN_FRAME);
+    frame_end(CLEAR_IN_FRAME, size, 1'b1, 1'b0);
+
+    // hold_means set between frames. The last frame is centred on the means that the
+    // one before it held, and holds them too.
+    ring_write(size, 1'b1, 1'b0, 1'b1);
+    ring_wait(40);
+    expect_hold = 1'b1;
+    check_status("after hold_means was set between frames", 1'b0, word);
+    frame_full(HELD_FRAME, 0, 100);
+
+    // Ring reset with ingest closed and hold_means set. The defaults differ from the
+    // configuration in force only in hold_means.
+    ring_write(14, 1'b0, 1'b0, 1'b1);
+    ring_wait(40);
+    expect_size = 14;
+    expect_enable = 1'b0;
+    check_status("with ingest closed under hold_means", 1'b0, word);
+    if (pix_tready !== 1'b0) begin
+      fail("ingest is open with enable cleared");
+    end
+    ring_reset_pulse();
+    @(posedge ring_clk);
+    @(posedge ring_clk);
+    ring_wait(40);
+    expect_hold = 1'b0;
+    check_status("after a ring reset under hold_means", 1'b0, word);
+  endtask
+
+  // The hold_means run exists only in the patched copy of release 1.3, whose
+  // generator writes its cases there, so the bench reads them beside its own source
+  function automatic string source_root();
+    string file;
+    int slashes;
+    file = `__FILE__;
+    slashes = 0;
+    for (int index = file.len() - 1; index > 0; index--) begin
+      if (file[index] == "/") begin
+        slashes++;
+        if (slashes == 2) begin
+          return file.substr(0, index - 1);
+        end
+      end
+    end
+    return ".";
+  endfunction
+
   initial begin : main
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
@@ -1559,12 +1780,16 @@
       finish_run();
     end
     case_dir = {"tests/cases/", test_name};
+    if (test_name == "hold_means") begin
+      case_dir = {source_root(), "/", case_dir};
+    end
     note($sformatf("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
     case (test_name)
       "workload": test_workload();
       "frames": test_frames();
       "reset_sweep": test_reset_sweep();
       "status": test_status();
+      "hold_means": test_hold_means();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
