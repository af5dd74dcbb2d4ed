diff -ruN a/tests/tb/ccm_tb.sv b/tests/tb/ccm_tb.sv
--- a/tests/tb/ccm_tb.sv
+++ b/tests/tb/ccm_tb.sv
@@ -1551,7 +1551,7 @@
     status_read = '0;
     status_read[111:96] = ADDR_STATUS;
     status_read[63:32] = 32'hFFFF_FEF0;
-    status_read[31:0] = 32'h0000_3000;
+    status_read[31:0] = 32'h0000_4000;
     axi_read(status_read, done);
     lanes = last_read_data[3:0];
     if (!done || lanes < 5 || lanes > 9) begin
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -77,6 +77,7 @@
         self.resume = None
         self.tags = 0
         self.clipped = 0
+        self.flagged = 0
 
     # Control records
 
@@ -110,9 +111,11 @@
         old, response = self.registers.read(addr)
         probe = m.Registers(self.registers.grid.copy())
         probe.values = dict(self.registers.values)
+        probe.clipped = self.registers.clipped
         probe.write(addr, data, strobes)
         new, _ = probe.read(addr)
-        self.emit(("read", PAIRED | flags, response, 0, addr, new, 0xFFFFFFFF, old))
+        mask = 0xFFFFFFF0 if addr & 0xFFFC == m.STATUS else 0xFFFFFFFF
+        self.emit(("read", PAIRED | flags, response, 0, addr, new & mask, mask, old & mask))
         self.write(addr, data, strobes, flags=0)
 
     def sampled_write(self, end, target, delta, addr, data, tag):
@@ -153,9 +156,15 @@
         config = self.registers.config()
         if level is None:
             level = self.registers.clip_level()
-        expected = m.process_stream(pixels, [config], self.registers.grid, [level])
+        flags = m.flag_stream(pixels, [config], self.registers.grid, [level])
+        expected = [pixel[:3] for pixel in flags]
         unclipped = m.process_stream(pixels, [config], self.registers.grid)
         self.clipped = sum(out != full for out, full in zip(expected, unclipped))
+
+        # Count the pixels that set STATUS.CLIPPED
+        # The case reads the flag only once the frame has left the block.
+        self.flagged = sum(pixel[3] for pixel in flags)
+        self.registers.count(self.flagged > 0)
         if alternative is None:
             other = expected
         else:
@@ -181,6 +190,7 @@
         """Reset the core; the stream restarts with the next frame generated."""
         self.resume = len(self.pixels)
         self.action(code, hold, self.resume)
+        self.registers.core_reset()
 
     def release(self, end):
         self.action(RELEASE, end)
@@ -1202,6 +1212,131 @@
     return case
 
 
+def clipped_matrix():
+    """Output channel r is 2 times input r less input r + 1, so each channel can clamp alone."""
+    coefficients = [0] * 9
+    for row in range(3):
+        coefficients[3 * row + row] = 1024
+        coefficients[3 * row + (row + 1) % 3] = -512
+    return coefficients
+
+
+def clipped_pixel(coefficients, colour, kind, level):
+    """A pixel whose channel colour alone is clamped at 0 or at 4095, or lowered by level, or none."""
+    inputs = {"none": (1000, 1000, 1000), "high": (3000, 1500, 2000), "low": (500, 1500, 1000),
+              "white": (2500, 1500, 2000)}[kind]
+    values = [0, 0, 0]
+    for n in range(3):
+        values[(colour + n) % 3] = inputs[n]
+    totals = [(sum(c * v for c, v in zip(coefficients[3 * row:3 * row + 3], values)) + 256) >> 9 for row in range(3)]
+    for row, total in enumerate(totals):
+        chosen = row == colour
+        assert (total > 4095) == (chosen and kind == "high")
+        assert (total < 0) == (chosen and kind == "low")
+        assert (0 <= total <= 4095 and total > level) == (chosen and kind == "white")
+    return m.pack_pixel(*values)
+
+
+def case_clipped(seed):
+    case = Case("clipped", seed)
+    rng = case.rng
+    nodes, shifts = (2, 2, 2), (2, 2, 11)
+    coefficients = clipped_matrix()
+    case.load_grid(nodes, lambda i, j, k: coefficients)
+    case.configure(1, nodes, shifts)
+    level = 3000
+    case.read(m.STATUS, mask=0x400)
+
+    def send(kind, colour=0, last=False, enable=1):
+        """A 4 x 3 frame of plain pixels with one of kind, the last one if last is set."""
+        clip = level if kind == "white" else 4095
+        if case.registers.clip_level() != clip or case.registers.config().enable != enable:
+            case.write(m.CLIP, clip, flags=0)
+            case.configure(enable, nodes, shifts)
+        spot = 11 if last else rng.randrange(11)
+        marked = clipped_pixel(coefficients, colour, kind, clip)
+        plain = clipped_pixel(coefficients, 0, "none", clip)
+        frame = case.frame(4, 3, lambda x, y: marked if x + 4 * y == spot else plain)
+        assert case.flagged == (enable == 1 and kind != "none")
+        case.release(frame[1])
+        case.action(WAIT_OUT, frame[1])
+
+    def clear():
+        case.write(m.STATUS, 0x00000400, strobes=0x2, flags=0)
+        case.read(m.STATUS, mask=0x400)
+
+    # Plain frames set nothing
+    send("none")
+    case.read(m.STATUS)
+
+    # Each colour clamped at 0 and at 4095, and lowered by the white level
+    for kind in ("high", "low", "white"):
+        for colour in range(3):
+            send(kind, colour)
+            case.read(m.STATUS)
+            clear()
+
+    # ENABLE 0 sets nothing, even at a white level of 0
+    case.write(m.CLIP, 0, flags=0)
+    case.configure(0, nodes, shifts)
+    for kind in ("high", "low", "white"):
+        frame = case.frame(4, 3, lambda x, y: clipped_pixel(coefficients, x % 3, kind, level))
+        assert case.flagged == 0
+        case.release(frame[1])
+        case.action(WAIT_OUT, frame[1])
+    case.read(m.STATUS)
+
+    # The gated stages hold a clamped or clipped last pixel through blanking, which must not set it again
+    for kind in ("high", "low", "white"):
+        send(kind, rng.randrange(3), last=True)
+        case.read(m.STATUS, mask=0x400)
+        case.write(m.STATUS, 0x00000400, strobes=0x2, flags=0)
+        case.action(WAIT_CYCLES, 40)
+        case.read(m.STATUS)
+
+    # A clearing write needs bit 10 and the strobe of byte 1, and the other bits ignore writes
+    send("high", 1)
+    for data, strobes in ((0xFFFFFFFF, 0xD), (0xFFFFFBFF, 0xF), (0x00000400, 0x1), (0x00000400, 0x0)):
+        case.write(m.STATUS, data, strobes=strobes, flags=0)
+        case.read(m.STATUS)
+    case.write(m.STATUS, 0xFFFFFFFF, strobes=0xF, flags=0)
+    case.read(m.STATUS)
+
+    # A read accepted at the same edge as a clearing write returns the value from before it
+    for strobes in (0x2, 0xD, 0x2):
+        send("low", 2)
+        case.paired(m.STATUS, 0x00000400, strobes=strobes)
+        case.read(m.STATUS)
+
+    # A core reset clears it, and the flag works again from the next frame
+    send("white", 0)
+    case.read(m.STATUS, mask=0x400)
+    case.reset_resume(CORE_RESET)
+    case.action(WAIT_CYCLES, 20)
+    case.action(CORE_RELEASE)
+    case.read(m.STATUS, mask=0x400)
+    frame = case.frame(4, 3, lambda x, y: clipped_pixel(coefficients, 0, "none", level), segment_start=True)
+    case.release(frame[1])
+    case.action(WAIT_OUT, frame[1])
+    case.read(m.STATUS, mask=0x400)
+    send("high", 0)
+    case.read(m.STATUS, mask=0x400)
+
+    # A control reset alone keeps it, and a clearing write right after the release clears it
+    case.action(CTL_RESET, 30, 2)
+    case.action(CTL_WAIT)
+    case.registers.reset()
+    case.read(m.STATUS, mask=0x400)
+    clear()
+    send("low", 1)
+    case.action(CTL_RESET, 30, 2)
+    case.action(CTL_WAIT)
+    case.registers.reset()
+    case.write(m.STATUS, 0x00000400, strobes=0x2, flags=0)
+    case.read(m.STATUS, mask=0x400)
+    return case
+
+
 CASES = [
     case_workload,
     case_backpressure,
@@ -1214,6 +1349,7 @@
     case_frame_change,
     case_registers,
     case_full_grid,
+    case_clipped,
 ]
 
 
