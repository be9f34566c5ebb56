--- a/model/rbd_model.py
+++ b/model/rbd_model.py
@@ -429,6 +429,9 @@
         self.staged_page = DEFAULT_PAGE
         self.staged_band = None
         self.clear_fabric_state()
+
+        # Count the start as high at the edge before the first one out of reset
+        self.start_low_before = False
         self.log.append("core reset")
 
     def fabric_reset(self):
@@ -450,8 +453,16 @@
     def settle_time(self):
         self.risk_beats = 0
 
-    def start_error(self):
-        self.flags |= FLAG_START
+    # Start flag
+    def screener_edge(self, start, ready):
+        """One core clock edge at the east port: a start that rises while ready is low sets the flag."""
+        if start and not ready and self.start_low_before:
+            self.flags |= FLAG_START
+        self.start_low_before = not start
+
+    def screener_edges(self, levels):
+        for start, ready in levels:
+            self.screener_edge(start, ready)
 
     # Stream input
     def beat(self, data, last, tkeep=0xFF, answer=False):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -69,6 +69,40 @@
     return model.code_to_beats(model.encode_runs(runs))
 
 
+# Levels of scr_tile_start and scr_tile_ready at one core edge
+LOW = (0, 0)
+OFFERED = (0, 1)
+TAKE = (1, 1)
+HELD = (1, 0)
+
+# Edges from a start to the last pair of its tile
+TILE_EDGES = 6 + 511
+
+
+def start_flagged(*parts):
+    """Start flag after the given edges, where a part is a list of levels or a reset."""
+    block = model.Block()
+    for part in parts:
+        if part == "core reset":
+            block.core_reset()
+        elif part == "fabric reset":
+            block.fabric_reset()
+        else:
+            block.screener_edges(part)
+    return block.flags & model.FLAG_START == model.FLAG_START
+
+
+def release_1_2_flagged(*parts):
+    """The start flag of releases 1.1 and 1.2: any start while ready is low, cleared by a core reset."""
+    flagged = False
+    for part in parts:
+        if part == "core reset":
+            flagged = False
+        elif part != "fabric reset":
+            flagged = flagged or any(start and not ready for start, ready in part)
+    return flagged
+
+
 def literal_runs(values):
     return [model.Run(model.KIND_LITERAL, len(values[start:start + 64]), values[start:start + 64])
             for start in range(0, len(values), 64)]
@@ -360,6 +394,62 @@
             self.assertEqual({pair >> 48 for pair in tile.pairs}, {0x0909})
 
 
+class StartFlagTest(unittest.TestCase):
+    def check(self, expected, release_1_2, *parts):
+        self.assertEqual(start_flagged(*parts), expected)
+        self.assertEqual(release_1_2_flagged(*parts), release_1_2)
+
+    def test_one_cycle_start(self):
+        self.check(False, False, [LOW, OFFERED, TAKE] + [LOW] * TILE_EDGES + [OFFERED, TAKE, LOW])
+
+    def test_start_as_ready_rises(self):
+        self.check(False, False, [LOW, TAKE] + [LOW] * TILE_EDGES + [TAKE, LOW])
+
+    def test_held_after_the_take(self):
+        # Two cycles, until the first valid pair, and for a whole tile
+        for hold in (1, 6, TILE_EDGES):
+            self.check(False, True, [LOW, OFFERED, TAKE] + [HELD] * hold + [LOW] * (TILE_EDGES - hold) + [OFFERED])
+
+    def test_held_through_a_stream(self):
+        self.check(False, True, ([TAKE] + [HELD] * TILE_EDGES) * 4 + [TAKE])
+
+    def test_pulse_while_not_ready(self):
+        self.check(True, True, [LOW, TAKE] + [LOW] * 200 + [HELD] + [LOW] * 300)
+
+    def test_low_for_one_cycle_then_rising(self):
+        self.check(True, True, [TAKE] + [HELD] * 100 + [LOW] + [HELD] * 416 + [TAKE])
+
+    def test_rising_early_and_held_until_taken(self):
+        self.check(True, True, [LOW, TAKE] + [LOW] * 300 + [HELD] * 217 + [TAKE, LOW])
+
+    def test_low_only_while_ready_is_high(self):
+        self.check(False, True, [TAKE] + [HELD] * TILE_EDGES + [OFFERED, OFFERED, TAKE] + [HELD] * 20)
+
+    def test_power_up_with_the_start_high(self):
+        self.check(False, True, [HELD] * 50 + [TAKE])
+
+    def test_held_through_a_core_reset(self):
+        self.check(False, True, [TAKE] + [HELD] * 300, "core reset", [HELD] * 40 + [TAKE])
+
+    def test_high_from_the_first_edge_after_a_core_reset(self):
+        self.check(False, True, [LOW, TAKE] + [LOW] * 300, "core reset", [HELD] * 40 + [TAKE])
+
+    def test_rising_after_a_core_reset(self):
+        self.check(True, True, [TAKE] + [HELD] * 300, "core reset", [LOW, HELD])
+
+    def test_core_reset_clears_the_flag(self):
+        self.check(False, False, [LOW, HELD], "core reset", [LOW] * 20 + [TAKE])
+
+    def test_held_through_a_fabric_reset(self):
+        self.check(False, True, [TAKE] + [HELD] * 300, "fabric reset", [HELD] * 217 + [TAKE])
+
+    def test_rising_in_a_fabric_reset(self):
+        self.check(True, True, [LOW, TAKE] + [LOW] * 300, "fabric reset", [HELD, LOW])
+
+    def test_fabric_reset_keeps_the_flag(self):
+        self.check(True, True, [LOW, HELD], "fabric reset", [LOW] * 20 + [TAKE])
+
+
 class RotationTest(unittest.TestCase):
     def test_hand_worked_4x4(self):
         samples = list(range(16))
@@ -413,7 +503,7 @@
     def test_resets(self):
         block = model.Block()
         block.send(model.page_packet(2, 0x8, 16, 16))
-        block.start_error()
+        block.screener_edges([LOW, HELD])
         self.load_band(block, 8)
         block.fabric_reset()
         self.assertEqual((block.flags, block.staged_page.rotation), (model.FLAG_START, 2))
--- a/tests/gen_vectors.py
+++ b/tests/gen_vectors.py
@@ -35,6 +35,12 @@
 DRAIN_CYCLES = 600
 FABRIC_PERIOD = 8.0
 
+# Start and ready levels at one core edge
+LOW = (0, 0)
+OFFERED = (0, 1)
+TAKE = (1, 1)
+HELD = (1, 0)
+
 
 # Plane content
 
@@ -184,8 +190,11 @@
     def screener(self, delay, start_error=False):
         self.op(OP_SCREENER, 0, 0, delay | (1 << 16 if start_error else 0))
         self.screener_delay = delay
+
+        # Give the model the levels of a take and of the start error as the bench's screener makes them
+        self.block.screener_edges([LOW] + [OFFERED] * min(delay, 1) + [TAKE, LOW])
         if start_error:
-            self.block.start_error()
+            self.block.screener_edges([LOW, HELD, LOW])
 
     def dma(self, delay):
         self.op(OP_DMA, 0, 0, delay)
