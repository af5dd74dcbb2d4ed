diff -ruN a/model/ccm_model.py b/model/ccm_model.py
--- a/model/ccm_model.py
+++ b/model/ccm_model.py
@@ -28,7 +28,11 @@
 GRID_RESET = 0x000A0C10
 CELL_RESET = 0x00090808
 CLIP_RESET = 0x00000FFF
-REVISION = 3
+REVISION = 4
+
+# STATUS.CLIPPED, and the write strobe of its byte
+CLIPPED_BIT = 10
+CLIPPED_STROBE = 0x2
 
 # Bits that each register stores
 REGISTER_MASK = {
@@ -108,10 +112,25 @@
     return tuple(out)
 
 
+def matrix_clamped(coefficients, red, green, blue):
+    """True when the clamp to 0..4095 changed any output channel."""
+    for row in range(3):
+        c0, c1, c2 = coefficients[3 * row:3 * row + 3]
+        total = (c0 * red + c1 * green + c2 * blue + 256) >> 9
+        if total != clamp(total, 0, PIXEL_MAX):
+            return True
+    return False
+
+
 def white_clip(components, level):
     return tuple(min(value, level) for value in components)
 
 
+def clipped_next(clipped, counted, clearing):
+    """STATUS.CLIPPED after one clk edge: a pixel that counts at the edge of a clear wins."""
+    return int(bool(counted) or (bool(clipped) and not clearing))
+
+
 # Memories
 
 def bank(i, j, k):
@@ -221,9 +240,11 @@
 
     def __init__(self, grid=None):
         self.grid = grid if grid is not None else Grid()
+        self.clipped = 0
         self.reset()
 
     def reset(self):
+        """Control reset: CLIPPED is a core register and keeps its value."""
         self.values = {
             CTRL: CTRL_RESET,
             GRID: GRID_RESET,
@@ -236,6 +257,13 @@
             COMMIT: 0,
         }
 
+    def core_reset(self):
+        self.clipped = 0
+
+    def count(self, clipped):
+        """Take one pixel's outcome at the edge that writes it into the output queue."""
+        self.clipped = clipped_next(self.clipped, clipped, False)
+
     def config(self):
         return Config.from_registers(self.values[CTRL], self.values[GRID], self.values[CELL])
 
@@ -254,6 +282,8 @@
         """Return (response, node) where node is (i, j, k, coefficients) for a commit."""
         addr &= 0xFFFC
         if addr == STATUS:
+            clearing = (strobes & CLIPPED_STROBE) and (data >> CLIPPED_BIT) & 1
+            self.clipped = clipped_next(self.clipped, False, clearing)
             return OKAY, None
         if addr not in self.values:
             return SLVERR, None
@@ -275,7 +305,8 @@
     def read(self, addr, lanes=0, core_reset=0, commit_busy=0):
         addr &= 0xFFFC
         if addr == STATUS:
-            return (lanes & 0xF) | (core_reset << 8) | (commit_busy << 9) | (REVISION << 12), OKAY
+            return ((lanes & 0xF) | (core_reset << 8) | (commit_busy << 9) | (self.clipped << CLIPPED_BIT)
+                    | (REVISION << 12)), OKAY
         if addr not in self.values:
             return 0, SLVERR
         return self.values[addr], OKAY
@@ -295,8 +326,13 @@
 
 def correct_pixel(word, x, y, config, grid, level=PIXEL_MAX):
     """level is the white level that the frame sampled at the clip."""
+    return correct_and_flag(word, x, y, config, grid, level)[0]
+
+
+def correct_and_flag(word, x, y, config, grid, level=PIXEL_MAX):
+    """The corrected pixel, and whether it sets STATUS.CLIPPED."""
     if not config.enable:
-        return word
+        return word, False
     red, green, blue = unpack_pixel(word)
     nx, ny, nz = config.nodes
     sx, sy, sz = config.shifts
@@ -305,7 +341,9 @@
     k, fz = cell_fraction(luma(red, green, blue), sz, nz)
     corners = grid.corners(i, j, k)
     coefficients = [interpolate([c[n] for c in corners], fx, fy, fz) for n in range(9)]
-    return pack_pixel(*white_clip(matrix(coefficients, red, green, blue), level))
+    clamped = matrix(coefficients, red, green, blue)
+    clipped = white_clip(clamped, level)
+    return pack_pixel(*clipped), matrix_clamped(coefficients, red, green, blue) or clipped != clamped
 
 
 class Position:
@@ -335,6 +373,11 @@
     """pixels: list of (word, tuser, tlast); configs: the Config that each tuser pixel
     captures, in order; levels: the white level that each frame samples, 4095 for every
     frame if omitted. Pixels before the first tuser pass through unchanged."""
+    return [(out, tuser, tlast) for out, tuser, tlast, _ in flag_stream(pixels, configs, grid, levels)]
+
+
+def flag_stream(pixels, configs, grid, levels=None):
+    """process_stream with a fourth field in each pixel: whether it sets STATUS.CLIPPED."""
     position = Position()
     config = Config()
     level = PIXEL_MAX
@@ -348,7 +391,8 @@
             level = next(frame_levels)
         x, y = position.advance(tuser, previous_last)
         previous_last = tlast
-        out.append((correct_pixel(word, x, y, config, grid, level), tuser, tlast))
+        corrected, clipped = correct_and_flag(word, x, y, config, grid, level)
+        out.append((corrected, tuser, tlast, clipped))
     return out
 
 
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -171,14 +171,14 @@
     assert registers.read(0x1004) == (0, m.SLVERR)
     assert registers.read(0x0006) == (0x000A0C05, m.OKAY)
     assert registers.write(m.STATUS, 0xFFFFFFFF) == (m.OKAY, None)
-    assert registers.read(m.STATUS, lanes=5) == (0x00003005, m.OKAY)
+    assert registers.read(m.STATUS, lanes=5) == (0x00004005, m.OKAY)
 
 
 def test_status_revision():
     registers = m.Registers()
-    assert registers.read(m.STATUS, lanes=9) == (0x00003009, m.OKAY)
-    assert registers.read(m.STATUS, lanes=5, core_reset=1, commit_busy=1) == (0x00003305, m.OKAY)
-    assert registers.read(m.STATUS)[0] >> 12 & 0xF == 3
+    assert registers.read(m.STATUS, lanes=9) == (0x00004009, m.OKAY)
+    assert registers.read(m.STATUS, lanes=5, core_reset=1, commit_busy=1) == (0x00004305, m.OKAY)
+    assert registers.read(m.STATUS)[0] >> 12 & 0xF == 4
 
 
 def test_clip_register():
@@ -274,6 +274,93 @@
     assert m.process_stream([(word, 0, 0)] + pixels[:1], [config], grid, [0])[0][0] == word
 
 
+# STATUS.CLIPPED
+
+def clamp_grid():
+    """2.0 R in the red row, G in the green row and B - R in the blue row, at every node."""
+    grid = m.Grid()
+    for k in range(2):
+        for j in range(2):
+            for i in range(2):
+                grid.write(i, j, k, [1024, 0, 0, 0, 512, 0, -512, 0, 512])
+    return grid
+
+
+def test_matrix_clamped():
+    # Each colour clamped at 0 and at 4095 in turn
+    for row in range(3):
+        high = [0] * 9
+        high[3 * row] = 1024
+        assert m.matrix_clamped(high, 2048, 0, 0)
+        assert not m.matrix_clamped(high, 2047, 0, 0)
+        low = [0] * 9
+        low[3 * row] = -512
+        assert m.matrix_clamped(low, 1, 0, 0)
+        assert not m.matrix_clamped(low, 0, 0, 0)
+    # Sums that round to exactly 0 or 4095 are not clamped
+    assert not m.matrix_clamped([512, 0, 0] * 3, 4095, 0, 0)
+    assert not m.matrix_clamped([-1, 0, 0] * 3, 256, 0, 0)
+    assert m.matrix_clamped([-1, 0, 0] * 3, 257, 0, 0)
+
+
+def test_clipped_pixel():
+    grid = clamp_grid()
+    enabled = m.Config(1, (2, 2, 2), (8, 8, 11))
+    disabled = m.Config(0, (2, 2, 2), (8, 8, 11))
+    plain = m.pack_pixel(1000, 2000, 3000)
+    assert m.correct_and_flag(plain, 0, 0, enabled, grid) == (m.pack_pixel(2000, 2000, 2000), False)
+    # Clamped by the matrix at 4095 in red and at 0 in blue
+    assert m.correct_and_flag(m.pack_pixel(3000, 1000, 3500), 0, 0, enabled, grid)[1]
+    assert m.correct_and_flag(m.pack_pixel(1200, 1000, 800), 0, 0, enabled, grid)[1]
+    # Lowered by the white level, and not at a value equal to it
+    assert m.correct_and_flag(plain, 0, 0, enabled, grid, 1999) == (m.pack_pixel(1999, 1999, 1999), True)
+    assert not m.correct_and_flag(plain, 0, 0, enabled, grid, 2000)[1]
+    # ENABLE 0 never sets it
+    for word in (plain, m.pack_pixel(3000, 1000, 3500), m.pack_pixel(1200, 1000, 800)):
+        assert m.correct_and_flag(word, 0, 0, disabled, grid, 0) == (word, False)
+
+
+def test_clipped_stream():
+    grid = clamp_grid()
+    config = m.Config(1, (2, 2, 2), (8, 8, 11))
+    pixels = [(m.pack_pixel(1000, 2000, 3000), 1, 0), (m.pack_pixel(1200, 1000, 800), 0, 0),
+              (m.pack_pixel(1000, 3500, 3000), 0, 1)]
+    flagged = m.flag_stream(pixels, [config], grid, [3000])
+    assert [pixel[3] for pixel in flagged] == [False, True, True]
+    assert [pixel[:3] for pixel in flagged] == m.process_stream(pixels, [config], grid, [3000])
+
+
+def test_clipped_register():
+    registers = m.Registers()
+    assert registers.read(m.STATUS)[0] & 0x400 == 0
+    registers.count(False)
+    assert registers.read(m.STATUS)[0] & 0x400 == 0
+    registers.count(True)
+    registers.count(False)
+    assert registers.read(m.STATUS) == (0x00004400, m.OKAY)
+    # Only a 1 in bit 10 with the strobe of byte 1 clears it
+    assert registers.write(m.STATUS, 0xFFFFFFFF, 0xD) == (m.OKAY, None)
+    assert registers.write(m.STATUS, 0xFFFFFBFF, 0xF) == (m.OKAY, None)
+    assert registers.read(m.STATUS)[0] & 0x400 == 0x400
+    assert registers.write(m.STATUS, 0x00000400, 0x2) == (m.OKAY, None)
+    assert registers.read(m.STATUS) == (0x00004000, m.OKAY)
+    # A control reset keeps it, a core reset clears it
+    registers.count(True)
+    registers.reset()
+    assert registers.read(m.STATUS)[0] & 0x400 == 0x400
+    registers.core_reset()
+    assert registers.read(m.STATUS)[0] & 0x400 == 0
+
+
+def test_clipped_clear_edge():
+    # A pixel that counts at the edge of the clear wins
+    assert m.clipped_next(1, True, True) == 1
+    assert m.clipped_next(0, True, True) == 1
+    assert m.clipped_next(1, False, True) == 0
+    assert m.clipped_next(1, False, False) == 1
+    assert m.clipped_next(0, False, False) == 0
+
+
 def test_commit():
     registers = m.Registers()
     coefficients = [-2048, 2047, 1, -1, 0, 100, -100, 512, -3]
