diff -ruN a/model/pca_model.py b/model/pca_model.py
--- a/model/pca_model.py
+++ b/model/pca_model.py
@@ -187,6 +187,7 @@
         self.means = [0] * BANDS
         self.size = SIZE_RESET
         self.enable = 0
+        self.hold_means = 0
         self.busy = 0
         self.frames = 0
         self.bad_size = 0
@@ -196,8 +197,9 @@
         self.rotate_latency = 0
         self.pending = None
         self.pending_size = SIZE_RESET
+        self.pending_hold_means = 0
 
-    def configure(self, size=SIZE_RESET, enable=1, clear=0):
+    def configure(self, size=SIZE_RESET, enable=1, clear=0, hold_means=0):
         """Apply the fields of a completed configuration fetch."""
         # Clear acts on errors seen before this fetch, so a bad size in the
         # same fetch is still reported.
@@ -210,6 +212,7 @@
         else:
             self.bad_size = 1
         self.enable = 1 if enable else 0
+        self.hold_means = 1 if hold_means else 0
 
     def beats(self, pixels_or_beats):
         if is_beats(pixels_or_beats):
@@ -224,9 +227,9 @@
             samples = beats_to_pixels(pixels_or_beats)
         else:
             samples = np.asarray(pixels_or_beats, dtype=np.int64)
-        return self._run(samples, self.size)
+        return self._run(samples, self.size, self.hold_means)
 
-    def _run(self, samples, size):
+    def _run(self, samples, size, hold_means):
         if samples.shape != (1 << size, BANDS):
             raise ValueError(f"frame of {samples.shape} samples, size {size} needs {1 << size} x {BANDS}")
         if samples.min() < 0 or samples.max() >= (1 << SAMPLE_BITS):
@@ -250,8 +253,9 @@
         eigenvalues = [int(a[k, k]) for k in range(BANDS)]
         vectors = vt.tolist()
 
-        # means for the next frame, with this frame's own size
-        self.means = [int(band_sum) >> size for band_sum in band_sums]
+        # means for the next frame, with this frame's own size, unless the frame holds them
+        if not hold_means:
+            self.means = [int(band_sum) >> size for band_sum in band_sums]
         self.frames = (self.frames + 1) % (1 << FRAME_COUNT_BITS)
         self.busy = 0
         self.angle_latency = timing.ANGLE_LATENCY
@@ -277,8 +281,9 @@
         """Feed (tdata, tuser) beats as ingest takes them; returns the frames completed.
 
         Beats before a pix_tuser beat are discarded and set lost, a pix_tuser
-        beat inside a frame is an ordinary beat and sets early. A partial frame
-        waits for the next call, and core_reset drops it.
+        beat inside a frame is an ordinary beat and sets early. A frame keeps the
+        size and hold_means in force at its pix_tuser beat. A partial frame waits
+        for the next call, and core_reset drops it.
         """
         if not self.enable:
             raise RuntimeError("ingest is closed while enable is 0")
@@ -290,13 +295,15 @@
                     continue
                 self.pending = []
                 self.pending_size = self.size
+                self.pending_hold_means = self.hold_means
             elif tuser:
                 self.early = 1
             self.pending.append(int(tdata))
             if len(self.pending) == GROUPS << self.pending_size:
                 frame_beats = self.pending
                 self.pending = None
-                results.append(self._run(beats_to_pixels(frame_beats), self.pending_size))
+                results.append(self._run(beats_to_pixels(frame_beats), self.pending_size,
+                                         self.pending_hold_means))
         return results
 
     def status(self):
@@ -304,6 +311,7 @@
             "size": self.size,
             "enable": self.enable,
             "busy": self.busy,
+            "hold_means": self.hold_means,
             "frames": self.frames,
             "bad_size": self.bad_size,
             "early": self.early,
@@ -318,6 +326,7 @@
             status["size"]
             | status["enable"] << 4
             | status["busy"] << 5
+            | status["hold_means"] << 6
             | status["frames"] << 8
             | status["bad_size"] << 24
             | status["early"] << 25
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -339,6 +339,98 @@
     assert model.status_word() == 14 and model.means == [0] * pca_model.BANDS
 
 
+# Held means
+
+def band_frame(rng, level, band=5, pixels=1024):
+    frame = random_frame(rng, pixels)
+    frame[:, band] = level
+    return frame
+
+
+def test_held_means():
+    # band 5 at 8,000 sets its mean, held frames at 9,000 deviate by 1,000 and keep it
+    rng = np.random.default_rng(17)
+    model = configured(10)
+    model.frame(band_frame(rng, 8000))
+    held = list(model.means)
+    assert held[5] == 8000
+
+    model.configure(size=10, enable=1, clear=0, hold_means=1)
+    expected = 10 | 1 << 4 | 1 << 6 | 1 << 8 | timing.ANGLE_LATENCY << 32 | timing.ROTATE_LATENCY << 40
+    assert model.status()["hold_means"] == 1
+    assert model.status_word() == expected, hex(model.status_word())
+    for frame in range(2):
+        result = model.frame(band_frame(rng, 9000))
+        assert result.means == held, f"held frame {frame} not centred on the held means"
+        assert model.means == held, f"held frame {frame} loaded its means"
+        assert result.covariance[5][5] == 1024 * 1000 ** 2
+
+    # a frame keeps the value in force at its pix_tuser beat
+    model.configure(size=10, enable=1, clear=0, hold_means=0)
+    beats = model.beats(band_frame(rng, 9000))
+    assert model.stream([(beat, index == 0) for index, beat in enumerate(beats[:100])]) == []
+    model.configure(size=10, enable=1, clear=0, hold_means=1)
+    results = model.stream([(beat, 0) for beat in beats[100:]])
+    assert len(results) == 1 and results[0].means == held
+    assert model.means[5] == 9000, "a fetch inside the frame changed its hold_means"
+    assert model.status()["hold_means"] == 1
+
+    loaded = list(model.means)
+    beats = model.beats(band_frame(rng, 7000))
+    model.stream([(beat, index == 0) for index, beat in enumerate(beats[:100])])
+    model.configure(size=10, enable=1, clear=0, hold_means=0)
+    results = model.stream([(beat, 0) for beat in beats[100:]])
+    assert len(results) == 1 and results[0].means == loaded
+    assert model.means == loaded, "a fetch inside a held frame changed its hold_means"
+    assert model.status()["hold_means"] == 0
+
+
+def test_held_means_clear():
+    # the frame after the clear is still centred on the held means and loads its own
+    rng = np.random.default_rng(19)
+    model = configured(10)
+    model.frame(band_frame(rng, 8000))
+    held = list(model.means)
+    model.configure(size=10, enable=1, clear=0, hold_means=1)
+    model.frame(band_frame(rng, 9000))
+    assert model.means == held
+
+    model.configure(size=10, enable=1, clear=0)
+    assert model.status()["hold_means"] == 0
+    pixels = band_frame(rng, 9000)
+    result = model.frame(pixels)
+    assert result.means == held
+    assert result.covariance[5][5] == 1024 * 1000 ** 2
+    assert model.means == (pixels.sum(axis=0) >> 10).tolist()
+    assert model.means[5] == 9000
+
+    # a fetch with clear set or a bad size still takes hold_means
+    model.configure(size=10, enable=1, clear=1, hold_means=1)
+    assert model.status()["hold_means"] == 1
+    model.configure(size=15, enable=1, clear=0, hold_means=0)
+    assert model.status()["hold_means"] == 0 and model.status()["bad_size"] == 1
+
+
+def test_held_means_reset():
+    # a core reset clears the means and hold_means, so the next frame loads its means
+    rng = np.random.default_rng(23)
+    model = configured(10)
+    model.frame(band_frame(rng, 8000))
+    model.configure(size=10, enable=1, clear=0, hold_means=1)
+    beats = model.beats(band_frame(rng, 9000))
+    model.stream([(beat, index == 0) for index, beat in enumerate(beats[:100])])
+
+    model.core_reset()
+    assert model.status()["hold_means"] == 0 and model.status_word() == 14
+    assert model.means == [0] * pca_model.BANDS
+
+    model.configure(size=10, enable=1, clear=0)
+    pixels = band_frame(rng, 9000)
+    result = model.frame(pixels)
+    assert result.means == [0] * pca_model.BANDS
+    assert model.means == (pixels.sum(axis=0) >> 10).tolist()
+
+
 TESTS = [value for name, value in list(globals().items()) if name.startswith("test_")]
 
 
