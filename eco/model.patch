diff -ruN -x __pycache__ -x '*.pyc' a/model/ccm_model.py b/model/ccm_model.py
--- a/model/ccm_model.py
+++ b/model/ccm_model.py
@@ -14,6 +14,7 @@
 GRID = 0x0004
 CELL = 0x0008
 STATUS = 0x000C
+CLIP = 0x0010
 COEF01 = 0x0020
 COEF23 = 0x0024
 COEF45 = 0x0028
@@ -26,12 +27,15 @@
 CTRL_RESET = 0x00000000
 GRID_RESET = 0x000A0C10
 CELL_RESET = 0x00090808
+CLIP_RESET = 0x00000FFF
+REVISION = 1
 
 # Bits that each register stores
 REGISTER_MASK = {
     CTRL: 0x00000001,
     GRID: 0x000F0F1F,
     CELL: 0x000F0F0F,
+    CLIP: 0x00000FFF,
     COEF01: 0x0FFF0FFF,
     COEF23: 0x0FFF0FFF,
     COEF45: 0x0FFF0FFF,
@@ -104,6 +108,10 @@
     return tuple(out)
 
 
+def white_clip(components, level):
+    return tuple(min(value, level) for value in components)
+
+
 # Memories
 
 def bank(i, j, k):
@@ -220,6 +228,7 @@
             CTRL: CTRL_RESET,
             GRID: GRID_RESET,
             CELL: CELL_RESET,
+            CLIP: CLIP_RESET,
             COEF01: 0,
             COEF23: 0,
             COEF45: 0,
@@ -230,6 +239,9 @@
     def config(self):
         return Config.from_registers(self.values[CTRL], self.values[GRID], self.values[CELL])
 
+    def clip_level(self):
+        return self.values[CLIP]
+
     def staged(self):
         coefficients = []
         for name in (COEF01, COEF23, COEF45, COEF67):
@@ -263,7 +275,7 @@
     def read(self, addr, lanes=0, core_reset=0, commit_busy=0):
         addr &= 0xFFFC
         if addr == STATUS:
-            return (lanes & 0xF) | (core_reset << 8) | (commit_busy << 9), OKAY
+            return (lanes & 0xF) | (core_reset << 8) | (commit_busy << 9) | (REVISION << 12), OKAY
         if addr not in self.values:
             return 0, SLVERR
         return self.values[addr], OKAY
@@ -281,7 +293,8 @@
 
 # Pixel and frame
 
-def correct_pixel(word, x, y, config, grid):
+def correct_pixel(word, x, y, config, grid, level=PIXEL_MAX):
+    """level is the white level that the frame sampled at the clip."""
     if not config.enable:
         return word
     red, green, blue = unpack_pixel(word)
@@ -292,7 +305,7 @@
     k, fz = cell_fraction(luma(red, green, blue), sz, nz)
     corners = grid.corners(i, j, k)
     coefficients = [interpolate([c[n] for c in corners], fx, fy, fz) for n in range(9)]
-    return pack_pixel(*matrix(coefficients, red, green, blue))
+    return pack_pixel(*white_clip(matrix(coefficients, red, green, blue), level))
 
 
 class Position:
@@ -318,20 +331,24 @@
         return self.x, self.y
 
 
-def process_stream(pixels, configs, grid):
+def process_stream(pixels, configs, grid, levels=None):
     """pixels: list of (word, tuser, tlast); configs: the Config that each tuser pixel
-    captures, in order. Pixels before the first tuser pass through unchanged."""
+    captures, in order; levels: the white level that each frame samples, 4095 for every
+    frame if omitted. Pixels before the first tuser pass through unchanged."""
     position = Position()
     config = Config()
+    level = PIXEL_MAX
     frames = iter(configs)
+    frame_levels = iter(levels if levels is not None else [PIXEL_MAX] * len(configs))
     previous_last = False
     out = []
     for word, tuser, tlast in pixels:
         if tuser:
             config = next(frames)
+            level = next(frame_levels)
         x, y = position.advance(tuser, previous_last)
         previous_last = tlast
-        out.append((correct_pixel(word, x, y, config, grid), tuser, tlast))
+        out.append((correct_pixel(word, x, y, config, grid, level), tuser, tlast))
     return out
 
 
@@ -355,6 +372,7 @@
                         help="coefficients as real numbers, same at every node")
     parser.add_argument("--nodes", nargs=3, type=int, default=(16, 12, 10))
     parser.add_argument("--shifts", nargs=3, type=int, default=(8, 8, 9))
+    parser.add_argument("--clip", type=int, default=PIXEL_MAX, help="white level, 0 to 4095")
     args = parser.parse_args(argv)
 
     coefficients = [clamp(round(c * 512), -2048, 2047) for c in args.matrix]
@@ -365,7 +383,7 @@
                 grid.write(i, j, k, coefficients)
     config = Config(1, args.nodes, args.shifts)
     word = pack_pixel(*args.pixel)
-    result = correct_pixel(word, args.position[0], args.position[1], config, grid)
+    result = correct_pixel(word, args.position[0], args.position[1], config, grid, args.clip)
     print("in  %09x R %d G %d B %d" % ((word,) + tuple(args.pixel)))
     print("out %09x R %d G %d B %d" % ((result,) + unpack_pixel(result)))
     return 0
