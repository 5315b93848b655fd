diff -ruN a/model/cfr_model.py b/model/cfr_model.py
--- a/model/cfr_model.py
+++ b/model/cfr_model.py
@@ -19,6 +19,8 @@
 PASSES = 3
 MAGNITUDE_MAX = 2 ** 19 - 1
 ERROR_MAX = 2047
+# No two neighbouring samples are both peaks, so a pass of 8192 samples counts at most half
+PEAKS_MAX = BLOCK * LANES // 2
 
 _TABLES = tables()
 INTERP_A = _TABLES["INTERP_A"]
@@ -172,6 +174,8 @@
         self.above = False
         self.threshold = 0
         self.gain = 0
+        # Peaks decided in the latest block
+        self.peaks = 0
 
 
 def _clip_error(magnitude, threshold, gain, sign):
@@ -196,11 +200,13 @@
 
     # Decision for the previous block's last sample
     pending_error = 0
+    peaks = 0
     first = magnitude[0]
     if (history.above and history.magnitude > history.carried
             and history.magnitude >= first):
         pending_error = _clip_error(history.magnitude, history.threshold,
                                     history.gain, history.sign)
+        peaks += 1
     carried = max(history.carried, history.magnitude) if history.above else 0
 
     # Peak detector, one composite sample at a time
@@ -211,6 +217,7 @@
         if value > threshold:
             if value > carried and value >= magnitude[index + 1]:
                 errors[index] = _clip_error(value, threshold, gain, signs[index])
+                peaks += 1
             if value > carried:
                 carried = value
         else:
@@ -221,6 +228,7 @@
     history.above = magnitude[last] > threshold
     history.threshold = threshold
     history.gain = gain
+    history.peaks = peaks
 
     # Decimator over error cycles start - 4 .. start + 1022
     block_errors = np.array(errors, np.int64).reshape(BLOCK, LANES)
@@ -243,10 +251,11 @@
     return output
 
 
-def run_blocks(stream, settings, engine=None, extremes=None):
+def run_blocks(stream, settings, engine=None, extremes=None, peaks=None):
     """The engine's order: block 0 passes 1 to 3, block 1 passes 1 to 3, ...
     Returns the drained blocks as one stream from position -12. When engine
-    is a list, each pass appends (pass, threshold, gain, input, output)."""
+    is a list, each pass appends (pass, threshold, gain, input, output).
+    When peaks is a list, each block appends the peaks of its three passes."""
     if extremes is None:
         extremes = Extremes()
     data = np.asarray(stream, np.int64)
@@ -264,12 +273,33 @@
             if engine is not None:
                 engine.append((number, threshold, gain, working, result))
             working = result
+        if peaks is not None:
+            peaks.append([history.peaks for history in histories])
         drained.append(working)
     return np.concatenate(drained)
 
 
 # Views used by the tests and the case generator
 
+def clip_counts(records, blocks):
+    """Peaks that each pass decides in each block, from run_stream's records.
+
+    Block N decides the last sample of block N-1 and every sample of its own
+    but the last, whose decision needs the next block's first sample. Returns
+    an array of shape (blocks, passes)."""
+    counts = np.zeros((blocks, PASSES), np.int64)
+    for number, record in enumerate(records):
+        peak = record["peak"].reshape(-1)
+        decided = np.concatenate([[False], peak[:-1]])[:blocks * BLOCK * LANES]
+        counts[:, number] = decided.reshape(blocks, -1).sum(axis=1)
+    return counts
+
+
+def clip_count_word(counts):
+    """CLIP_COUNT of one block: PEAKS3 in bits 31..16, PEAKS1 in bits 15..0."""
+    return (int(counts[2]) << 16) | int(counts[0])
+
+
 def worst_case_bounds():
     """Largest values that any input and any settings can give."""
     full = 32768
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -293,6 +293,46 @@
     return largest_at_seam, run_over_seam, restored_peak
 
 
+# Checks on the clip counts
+
+def cut_counts(record, blocks):
+    """Peaks per block of one pass if runs were cut at every cycle boundary."""
+    magnitude = record["magnitude"]
+    above = record["above"]
+    carried = np.zeros_like(magnitude)
+    for lane in range(1, LANES):
+        carried[:, lane] = np.where(above[:, lane - 1],
+                                    np.maximum(carried[:, lane - 1], magnitude[:, lane - 1]), 0)
+    flat = magnitude.reshape(-1)
+    following = np.concatenate([flat[1:], [model.MAGNITUDE_MAX + 1]])
+    peak = above.reshape(-1) & (flat > carried.reshape(-1)) & (flat >= following)
+    decided = np.concatenate([[False], peak[:-1]])[:blocks * BLOCK * LANES]
+    return decided.reshape(blocks, -1).sum(axis=1)
+
+
+def count_conditions(records, counts):
+    """Blocks whose counts of pass 1 or 3 rest on runs joined across cycles or
+    across the block seam, and blocks with no peak after one with peaks."""
+    blocks = counts.shape[0]
+    joined = []
+    seam = []
+    for number in (0, 2):
+        record = records[number]
+        cut = cut_counts(record, blocks)
+        above = record["above"].reshape(-1)
+        peak = record["peak"].reshape(-1)
+        for block in range(blocks):
+            if cut[block] != counts[block, number]:
+                joined.append((block, number + 1, int(counts[block, number]), int(cut[block])))
+            last = block * BLOCK * LANES - 1
+            if block > 0 and (peak[last] or (above[last] and above[last + 1])):
+                seam.append((block, number + 1))
+    empty = [block for block in range(1, blocks)
+             if not counts[block, 0] and not counts[block, 2]
+             and (counts[block - 1, 0] or counts[block - 1, 2])]
+    return joined, seam, empty
+
+
 def main():
     for path in write_outputs():
         print(f"wrote {os.path.relpath(path, REPO)}")
@@ -306,9 +346,15 @@
         extremes = model.Extremes()
         output = model.run_stream(stream, settings, records, extremes)
         engine = [] if with_engine else None
-        check = model.run_blocks(stream, settings, engine)
+        block_peaks = []
+        check = model.run_blocks(stream, settings, engine, peaks=block_peaks)
         if not np.array_equal(output, check):
             raise SystemExit(f"{name}: stream and block forms differ")
+        counts = model.clip_counts(records, blocks)
+        if not np.array_equal(counts, np.array(block_peaks)):
+            raise SystemExit(f"{name}: stream and block forms differ in the clip counts")
+        if counts.max() > model.PEAKS_MAX:
+            raise SystemExit(f"{name}: a pass counts {counts.max()} peaks")
 
         folder = os.path.join(CASES, name)
         os.makedirs(folder, exist_ok=True)
@@ -320,6 +366,8 @@
         write_lines(os.path.join(folder, "input.hex"), band_lines(stream))
         write_lines(os.path.join(folder, "settings.hex"), settings_text)
         write_lines(os.path.join(folder, "expected.hex"), dac)
+        write_lines(os.path.join(folder, "clip_count.hex"),
+                    [f"{model.clip_count_word(row):08x}" for row in counts])
         if engine is not None:
             inputs, outputs = engine_lines(engine)
             write_lines(os.path.join(folder, "engine_in.hex"), inputs)
@@ -349,6 +397,16 @@
                       f"{old}: block {block} pass {number} cycle {cycle} lane {lane}")
             if not (largest and crossing and restored):
                 raise SystemExit("seampeak: a seam condition is missing")
+
+            # The clip counts of these blocks rest on the carried run maximum
+            joined, seam, empty = count_conditions(records, counts)
+            for block, number, count, cut in joined:
+                print(f"  clip count {count} with runs joined, {cut} with runs cut at each "
+                      f"cycle: block {block} pass {number}")
+            print(f"  runs or peaks over the seam counted in block and pass {seam}")
+            print(f"  no peak in passes 1 and 3 after a block with peaks: blocks {empty}")
+            if not (joined and seam and empty):
+                raise SystemExit("seampeak: a clip count condition is missing")
     print(f"tests/cases: {total_bytes / 1e6:.1f} MB")
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -102,6 +102,45 @@
         assert np.any(streamed[12:] != stream[:-12])
 
 
+def test_clip_counts():
+    rng = np.random.default_rng(19)
+    runs = []
+    stream = realistic_stream(45, 4)
+    for block in range(1, 4):
+        edge = block * BLOCK - int(rng.integers(1, 8))
+        stream[edge:edge + 6] = rng.choice([-32768, 32767], size=(6, 4, 2))
+    runs.append((stream, random_settings(rng, 4)))
+
+    # A 1 GHz tone on the edge of bands 1 and 2 leaves every odd composite sample
+    # at a magnitude of 1 or less. With the phase off the zeros of the even ones
+    # and no clipping, every even sample is a peak, which is the largest count.
+    turn = np.exp(1j * (np.pi * np.arange(3 * BLOCK) + np.pi / 8)) * 20000
+    stream = np.zeros((3 * BLOCK, 4, 2), np.int64)
+    stream[:, 1, 0] = stream[:, 2, 0] = np.round(turn.real)
+    stream[:, 1, 1] = np.round(turn.imag)
+    stream[:, 2, 1] = -stream[:, 1, 1]
+    runs.append((stream, np.array([[1000, 1000, 1000, 0]] * 3, np.int64)))
+
+    largest = 0
+    for stream, settings in runs:
+        blocks = stream.shape[0] // BLOCK
+        records = []
+        model.run_stream(stream, settings, records)
+        counts = model.clip_counts(records, blocks)
+        peaks = []
+        model.run_blocks(stream, settings, peaks=peaks)
+        assert np.array_equal(counts, np.array(peaks))
+
+        # Each sample but the stream's last is counted once, and never two neighbours
+        for number, record in enumerate(records):
+            peak = record["peak"].reshape(-1)
+            assert counts[:, number].sum() == peak[:-1].sum()
+            assert not np.any(peak[1:] & peak[:-1])
+        largest = max(largest, int(counts.max()))
+    print(f"  largest clip count of a pass: {largest}")
+    assert largest == model.PEAKS_MAX
+
+
 def test_zero_history():
     # A core reset leaves every pass in the state that a zero block gives
     rng = np.random.default_rng(13)
