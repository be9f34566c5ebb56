--- a/model/rbd_model.py
+++ b/model/rbd_model.py
@@ -125,6 +125,10 @@
         if len(beats) > completing_beat + 1:
             return DecodeResult(samples, "long", None, needs)
         return DecodeResult(samples, None, None, needs)
+
+    # Fill from the row above to the tile end, as a copy run does
+    for fill in range(position, TILE_SAMPLES):
+        samples[fill] = samples[fill - TILE_SIDE] if fill >= TILE_SIDE else 0
     return DecodeResult(samples, error, position, needs)
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -69,6 +69,36 @@
     return model.code_to_beats(model.encode_runs(runs))
 
 
+def literal_runs(values):
+    return [model.Run(model.KIND_LITERAL, len(values[start:start + 64]), values[start:start + 64])
+            for start in range(0, len(values), 64)]
+
+
+def concealed(good, failing):
+    """Expected plane after a format error: each column repeats its last good sample, else zero."""
+    samples = list(good[:failing])
+    for position in range(failing, model.TILE_SAMPLES):
+        column = position % 32
+        last_good_row = (failing - 1 - column) // 32
+        samples.append(good[last_good_row * 32 + column] if failing > column else 0)
+    return samples
+
+
+def hand_pairs(plane_samples, rotation):
+    """Pairs of one plane read out by the interface's rotation table, without the model's helpers."""
+    pairs = []
+    for pair in range(model.PAIRS_PER_TILE):
+        u = pair // 16
+        v = 2 * (pair % 16)
+        word = 0
+        for step in range(2):
+            row, column = {0: (u, v + step), 1: (31 - v - step, u), 2: (31 - u, 31 - v - step),
+                           3: (v + step, 31 - u)}[rotation]
+            word |= plane_samples[row * 32 + column] << (8 * step)
+        pairs.append(word)
+    return pairs
+
+
 class CodecTest(unittest.TestCase):
     def test_round_trip_each_kind(self):
         rng = random.Random(7)
@@ -113,8 +143,7 @@
         code = good[:4] + bytes([0xC0]) + good[5:]
         result = model.decode_plane(model.code_to_beats(code))
         self.assertEqual((result.error, result.failing_position), ("reserved", 128))
-        self.assertEqual(result.samples[:128], [5] * 128)
-        self.assertEqual(result.samples[128:], [0] * 896)
+        self.assertEqual(result.samples, [5] * 1024)
 
         # Run past sample 1023
         code = model.encode_runs([model.Run(model.KIND_REPEAT, 64, 5)] * 15 + [model.Run(model.KIND_REPEAT, 40, 6)] +
@@ -122,7 +151,7 @@
         result = model.decode_plane(model.code_to_beats(code))
         self.assertEqual((result.error, result.failing_position), ("overlong", 1000))
         self.assertEqual(result.samples[960:1000], [6] * 40)
-        self.assertEqual(result.samples[1000:], [0] * 24)
+        self.assertEqual(result.samples[1000:], [6] * 24)
 
         # Code that ends inside a literal run
         code = model.encode_runs([model.Run(model.KIND_REPEAT, 64, 5)] * 15 +
@@ -132,11 +161,13 @@
         available = len(beats) * 8 - 30 - 1
         self.assertEqual((result.error, result.failing_position), ("short", 960 + available))
         self.assertEqual(result.samples[960:960 + available], list(range(available)))
-        self.assertEqual(result.samples[960 + available:], [0] * (64 - available))
+        self.assertEqual(available, 41)
+        self.assertEqual(result.samples[1001:], list(range(9, 32)))
 
         # Enabled plane of length zero
         result = model.decode_plane([])
         self.assertEqual((result.error, result.failing_position), ("short", 0))
+        self.assertEqual(result.samples, [0] * 1024)
 
         # Whole beats after the completing beat keep the samples
         beats = model.code_to_beats(good) + [bytes(8)]
@@ -151,7 +182,7 @@
         self.assertEqual(result.samples[960:], [5] * 64)
 
     def test_format_error_positions(self):
-        # Reserved kind at sample 0 leaves the whole plane zero
+        # Reserved kind at sample 0 fills the whole plane from row 0, which reads zeros
         code = bytes([0xC0 | 5, 0x11, 0x22]) + bytes(5)
         result = model.decode_plane(model.code_to_beats(code))
         self.assertEqual((result.error, result.failing_position), ("reserved", 0))
@@ -162,13 +193,16 @@
         result = model.decode_plane(model.code_to_beats(code))
         self.assertEqual((result.error, result.failing_position), ("reserved", 1))
         self.assertEqual(result.samples[:2], [0x7E, 0])
+        self.assertEqual(result.samples[32:34], [0x7E, 0])
+        self.assertEqual(result.samples[992:], [0x7E] + [0] * 31)
 
         # Repeat to sample 960, then a 64-sample run at 961 passes sample 1023 by one
         runs = [model.Run(model.KIND_REPEAT, 64, 9)] * 15 + [model.Run(model.KIND_REPEAT, 1, 8),
                                                             model.Run(model.KIND_COPY, 64, None)]
         result = model.decode_plane(model.code_to_beats(model.encode_runs(runs)))
         self.assertEqual((result.error, result.failing_position), ("overlong", 961))
-        self.assertEqual(result.samples[959:963], [9, 8, 0, 0])
+        self.assertEqual(result.samples[959:963], [9, 8, 9, 9])
+        self.assertEqual(result.samples[992], 8)
 
         # The same run at 960 ends exactly at sample 1023
         runs = [model.Run(model.KIND_REPEAT, 64, 9)] * 15 + [model.Run(model.KIND_COPY, 64, None)]
@@ -223,6 +257,109 @@
         self.assertEqual(reversed_record[1] & 3, 3)
 
 
+class ConcealmentTest(unittest.TestCase):
+    def setUp(self):
+        # Literal samples from 1 to 255, so that no good sample reads as a zero fill
+        rng = random.Random(23)
+        self.good = [rng.randrange(1, 256) for _ in range(model.TILE_SAMPLES)]
+
+    def reserved_at(self, failing):
+        code = model.encode_runs(literal_runs(self.good[:failing]) + [model.Run(model.KIND_RESERVED, 9, None)])
+        return model.decode_plane(model.code_to_beats(code + bytes([0x5A] * 16)))
+
+    def check(self, result, error, failing):
+        self.assertEqual((result.error, result.failing_position), (error, failing))
+        self.assertEqual(result.samples, concealed(self.good, failing))
+
+    def test_concealed_helper_by_hand(self):
+        # Reserved header at sample 300, row 9 column 12
+        good = list(range(1, 257)) * 4
+        expected = concealed(good, 300)
+        self.assertEqual(expected[300:320], good[268:288])
+        self.assertEqual(expected[320:332], good[288:300])
+        self.assertEqual(expected[1003:1005], [good[299], good[268]])
+        self.assertEqual(concealed(good, 1), [1] + [0] * 31 + ([1] + [0] * 31) * 31)
+
+    def test_row_zero(self):
+        result = self.reserved_at(17)
+        self.check(result, "reserved", 17)
+        self.assertEqual(result.samples[17:32], [0] * 15)
+        self.assertEqual(result.samples[992:1024], self.good[:17] + [0] * 15)
+
+    def test_sample_zero(self):
+        result = self.reserved_at(0)
+        self.check(result, "reserved", 0)
+        self.assertEqual(result.samples, [0] * 1024)
+
+    def test_mid_tile(self):
+        result = self.reserved_at(500)
+        self.check(result, "reserved", 500)
+        self.assertEqual(result.samples[500:512], self.good[468:480])
+        self.assertEqual(result.samples[1023], self.good[479])
+        self.assertEqual(result.samples[1000], self.good[488])
+
+    def test_second_sample_of_a_pair(self):
+        result = self.reserved_at(33)
+        self.check(result, "reserved", 33)
+        self.assertEqual(result.samples[32:34], [self.good[32], self.good[1]])
+        self.assertEqual(result.samples[1022:1024], [self.good[30], self.good[31]])
+
+    def test_last_row(self):
+        for failing in (992, 1022, 1023):
+            result = self.reserved_at(failing)
+            self.check(result, "reserved", failing)
+        self.assertEqual(result.samples[1022:1024], [self.good[1022], self.good[991]])
+
+    def test_run_past_1023(self):
+        runs = literal_runs(self.good[:1000]) + [model.Run(model.KIND_REPEAT, 30, 0x77)]
+        result = model.decode_plane(model.code_to_beats(model.encode_runs(runs)))
+        self.check(result, "overlong", 1000)
+        self.assertNotIn(0x77, result.samples[1000:])
+
+    def test_code_cut_short(self):
+        # Literal runs of 64 take 65 bytes each, so 60 beats end at byte 24 of run 7, sample 472
+        beats = model.code_to_beats(model.encode_runs(literal_runs(self.good)))
+        self.check(model.decode_plane(beats[:60]), "short", 472)
+
+        # 65 beats end at the header of run 8, sample 512
+        self.check(model.decode_plane(beats[:65]), "short", 512)
+
+        # A repeat header in the last byte of the code, with its value missing, fails at its first sample
+        code = model.encode_runs(literal_runs(self.good[:38]) + [model.Run(model.KIND_REPEAT, 20, 0x66)])[:-1]
+        self.assertEqual(len(code), 40)
+        self.check(model.decode_plane(model.code_to_beats(code)), "short", 38)
+
+    def test_plane_cut_by_tlast(self):
+        planes = [model.code_to_beats(model.encode_runs(literal_runs(self.good)))] + [repeat_plane(3)] * 3
+        words = model.build_record(planes)
+        tiles, flags = model.decode_record(words[:100], model.ALL_PLANES)
+        received, _ = model.parse_record(words[:100], model.ALL_PLANES)
+        result = model.decode_plane(received[0])
+        self.assertEqual(result.error, "short")
+        self.assertEqual(tiles[0], concealed(self.good, result.failing_position))
+        self.assertEqual(flags & (model.FLAG_RECORD | model.FLAG_FORMAT[0]), model.FLAG_RECORD | model.FLAG_FORMAT[0])
+
+    def test_two_errored_tiles_in_a_row(self):
+        rng = random.Random(29)
+        other = [rng.randrange(1, 256) for _ in range(model.TILE_SAMPLES)]
+        block = model.Block()
+        block.send(model.page_packet(1, 0x9, 2, 1))
+        block.send(model.band_packet(model.Band(2, 1, 0, 0, 0x10000)))
+        block.send(model.table_packet([0, 40]))
+        expected = []
+        for samples, failing, bad in ((self.good, 70, model.Run(model.KIND_RESERVED, 64, None)),
+                                      (other, 1000, model.Run(model.KIND_REPEAT, 25, 0x77))):
+            code = model.encode_runs(literal_runs(samples[:failing]) + [bad])
+            planes = [model.code_to_beats(code), [], [], repeat_plane(9)]
+            block.send(model.build_record(planes), answer=True)
+            expected.append(concealed(samples, failing))
+        self.assertEqual(block.flags, model.FLAG_FORMAT[0])
+        self.assertEqual(len(block.tiles), 2)
+        for tile, plane_samples in zip(block.tiles, expected):
+            self.assertEqual([pair & 0xFFFF for pair in tile.pairs], hand_pairs(plane_samples, 1))
+            self.assertEqual({pair >> 48 for pair in tile.pairs}, {0x0909})
+
+
 class RotationTest(unittest.TestCase):
     def test_hand_worked_4x4(self):
         samples = list(range(16))
