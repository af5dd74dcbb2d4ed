diff -ruN -x cases -x __pycache__ -x '*.pyc' -x .pytest_cache a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -19,7 +19,7 @@
 #   READ    flags 123:118, response 117:116, tag 115:112, address 111:96,
 #           value after a paired write 95:64, mask 63:32, value 31:0
 #   NODE    flags 123:120, K 119:116, J 115:112, I 111:108, coefficients 107:0
-#   ACTION  code 123:116, second argument 63:32, argument 31:0
+#   ACTION  code 123:116, third argument 95:64, second argument 63:32, argument 31:0
 #   PIXEL   tuser 123, tlast 122, segment start 121, tracked 120, tag 119:116, input 107:72,
 #           output before the tracked write 71:36, output after it 35:0
 # Control records come first, then PIXELS and the pixel records, then END.
@@ -29,7 +29,7 @@
 POSTED, TRACKED, CONFIG_KIND, AFTER_CORE, AW_FIRST, W_FIRST = 1, 2, 4, 8, 16, 32
 
 # Read flags
-PAIRED, BUSY_CHECK, THROUGH_RESET = 1, 2, 4
+PAIRED, BUSY_CHECK, THROUGH_RESET, PROMPT = 1, 2, 4, 8
 
 # Node flags
 SKIP_STAGED = 1
@@ -57,6 +57,8 @@
 BURST_BEGIN = 22
 BURST_END = 23
 TEST_MODE = 25
+SAMPLE_WRITE = 26
+CTL_RESET_AT = 27
 
 # Control reset at the edge after the next write handshake
 ON_WRITE = 0xFFFFFFFF
@@ -74,14 +76,15 @@
         self.pixels = []
         self.resume = None
         self.tags = 0
+        self.clipped = 0
 
     # Control records
 
     def emit(self, record):
         self.control.append(record)
 
-    def action(self, code, arg0=0, arg1=0):
-        self.emit(("action", code, arg0, arg1))
+    def action(self, code, arg0=0, arg1=0, arg2=0):
+        self.emit(("action", code, arg0, arg1, arg2))
 
     def write(self, addr, data, strobes=0xF, flags=POSTED, tag=0):
         response, _ = self.registers.write(addr, data, strobes)
@@ -102,6 +105,22 @@
             assert response == m.OKAY
         self.emit(("node", flags, i, j, k, list(coefficients)))
 
+    def paired(self, addr, data, strobes=0xF, flags=0):
+        """A read and a write of one register offered in the same cycle."""
+        old, response = self.registers.read(addr)
+        probe = m.Registers(self.registers.grid.copy())
+        probe.values = dict(self.registers.values)
+        probe.write(addr, data, strobes)
+        new, _ = probe.read(addr)
+        self.emit(("read", PAIRED | flags, response, 0, addr, new, 0xFFFFFFFF, old))
+        self.write(addr, data, strobes, flags=0)
+
+    def sampled_write(self, end, target, delta, addr, data, tag):
+        """Release the pixels up to end so that the write lands delta cycles after the
+        sampling edge of the frame whose tuser pixel is target."""
+        self.action(SAMPLE_WRITE, end, target, delta)
+        self.write(addr, data, flags=POSTED | TRACKED | CONFIG_KIND, tag=tag)
+
     def configure(self, enable, nodes, shifts):
         config = m.Config(enable, nodes, shifts)
         self.write(m.CTRL, enable)
@@ -123,19 +142,25 @@
 
     # Pixel records
 
-    def frame(self, width, height, source, segment_start=False, tag=0, alternative=None):
-        """Append one frame; alternative is (config, grid) of the other allowed outcome."""
+    def frame(self, width, height, source, segment_start=False, tag=0, alternative=None, level=None):
+        """Append one frame; alternative is (config, grid) or (config, grid, level) of the other
+        allowed outcome. The frame takes the registers' white level unless level is given."""
         first = len(self.pixels)
         if segment_start:
             assert self.resume is None or self.resume == first
             self.resume = None
         pixels = m.frame_pixels(width, height, source)
         config = self.registers.config()
-        expected = m.process_stream(pixels, [config], self.registers.grid)
+        if level is None:
+            level = self.registers.clip_level()
+        expected = m.process_stream(pixels, [config], self.registers.grid, [level])
+        unclipped = m.process_stream(pixels, [config], self.registers.grid)
+        self.clipped = sum(out != full for out, full in zip(expected, unclipped))
         if alternative is None:
             other = expected
         else:
-            other = m.process_stream(pixels, [alternative[0]], alternative[1])
+            other_level = alternative[2] if len(alternative) > 2 else level
+            other = m.process_stream(pixels, [alternative[0]], alternative[1], [other_level])
         for n, ((word, tuser, tlast), (out, _, _), (alt, _, _)) in enumerate(zip(pixels, expected, other)):
             start = segment_start and n == 0
             self.pixels.append((word, tuser, tlast, start, tag, out, alt))
@@ -167,8 +192,8 @@
         for record in self.control:
             kind = record[0]
             if kind == "action":
-                _, code, arg0, arg1 = record
-                out.append((ACTION << 124) | (code << 116) | (arg1 << 32) | arg0)
+                _, code, arg0, arg1, arg2 = record
+                out.append((ACTION << 124) | (code << 116) | ((arg2 & 0xFFFFFFFF) << 64) | (arg1 << 32) | arg0)
             elif kind == "write":
                 _, flags, response, tag, addr, strobes, data = record
                 out.append((WRITE << 124) | (flags << 118) | (response << 116) | (tag << 112)
@@ -359,6 +384,53 @@
     return source
 
 
+def bright_image(rng):
+    """Every channel at 1500 or more, so that most outputs lie above a low white level."""
+    cache = {}
+
+    def source(x, y):
+        if (x, y) not in cache:
+            cache[(x, y)] = m.pack_pixel(*[rng.randrange(1500, 4096) for _ in range(3)])
+        return cache[(x, y)]
+
+    return source
+
+
+def near_level_pixels(rng, registers, level):
+    """Pixels that put one output channel in turn within three codes of level, for the
+    grid and cells that the registers hold, found by scaling a random pixel."""
+    held = registers.config()
+    config = m.Config(1, held.nodes, held.shifts)
+    table = {}
+
+    def source(x, y):
+        if (x, y) not in table:
+            channel = (x + y) % 3
+            target = m.clamp(level + rng.randrange(-3, 4), 0, 4095)
+            base = [rng.randrange(1024, 4096) for _ in range(3)]
+            low, high = 0.0, 1.0
+            best = None
+            for _ in range(20):
+                scale = (low + high) / 2
+                word = m.pack_pixel(*[int(value * scale) for value in base])
+                value = m.unpack_pixel(m.correct_pixel(word, x, y, config, registers.grid))[channel]
+                if best is None or abs(value - target) < abs(best[0] - target):
+                    best = (value, word)
+                if value < target:
+                    low = scale
+                else:
+                    high = scale
+            table[(x, y)] = best[1]
+        return table[(x, y)]
+
+    return source
+
+
+def outcomes_differ(case, frame):
+    """True when the frame's two allowed outcomes differ in some pixel."""
+    return any(record[5] != record[6] for record in case.pixels[frame[0]:frame[1]])
+
+
 def extreme_coefficients(rng):
     return [rng.choice([-2048, 2047, -1, 0, 1, rng.randrange(-2048, 2048)]) for _ in range(9)]
 
@@ -517,6 +589,30 @@
     case.release(fifth[1])
     case.action(WAIT_OUT, fifth[1])
     assert fourth[1] == fifth[0]
+
+    # Reset in mid-frame with a white level set. CLIP keeps its value, the level in use
+    # returns to 4095 for the pixels before the next tuser, and CLIP is read and written
+    # in the first cycle after the release.
+    case.write(m.CLIP, 1800, flags=0)
+    assert case.registers.config().enable
+    clipped = case.frame(16, 8, bright_image(rng))
+    assert case.clipped > 0
+    case.release(clipped[1])
+    case.action(WAIT_IN, clipped[0] + 40)
+    case.reset_resume(CORE_RESET)
+    case.action(WAIT_CYCLES, 10)
+    case.read(m.CLIP)
+    loose = case.loose(12, bright_image(rng), segment_start=True)
+    case.release(loose[1])
+    case.action(CORE_RELEASE)
+    case.paired(m.CLIP, 0x00000A5A, flags=PROMPT)
+    case.action(RESP_WAIT)
+    case.read(m.CLIP)
+    after = case.frame(16, 8, bright_image(rng))
+    assert case.clipped > 0
+    case.release(after[1])
+    case.action(WAIT_OUT, after[1])
+    assert case.registers.clip_level() == 0xA5A
     return case
 
 
@@ -572,6 +668,57 @@
     case.action(CTL_WAIT)
     case.read(m.CTRL)
     assert first[1] == held[0]
+
+    # Reset right after a frame's sampling edge, with a white level set. The frame keeps
+    # its level to the last pixel, CLIP reads its reset value, and CLIP is read and
+    # written in the first cycle after the release.
+    case.configure(1, nodes, shifts)
+    case.write(m.CLIP, 1500, flags=0)
+    kept = case.frame(24, 4, bright_image(rng))
+    assert case.clipped > 0
+    case.release(kept[1])
+    case.action(CTL_RESET_AT, 30, kept[0], 0)
+    case.registers.reset()
+    case.action(CTL_WAIT)
+    case.paired(m.CLIP, 0x00000321, flags=PROMPT)
+    case.action(RESP_WAIT)
+    case.read(m.CLIP)
+    case.action(WAIT_OUT, kept[1])
+    case.configure(1, nodes, shifts)
+    later = case.frame(16, 4, bright_image(rng))
+    assert case.clipped > 0
+    case.release(later[1])
+    case.action(WAIT_OUT, later[1])
+
+    # Reset right after a frame start. The frame keeps the configuration that it captured,
+    # but CLIP is back at 0x0FFF by its sampling edge, so it is clipped at 4095.
+    case.write(m.CLIP, 1000, flags=0)
+    case.action(RESP_WAIT)
+    start = case.frame(16, 4, bright_image(rng), level=m.CLIP_RESET)
+    case.release(start[1])
+    case.action(CTL_RESET_AT, 20, start[0], -15)
+    case.registers.reset()
+    case.action(CTL_WAIT)
+    case.read(m.CLIP)
+    case.action(WAIT_OUT, start[1])
+
+    # Short reset right after a committing handshake. The node is still written, and its
+    # response is dropped, so no response may show until the next write is answered.
+    old = case.registers.grid.copy()
+    addr, data = stage(case, 1, 1, 1, [rng.randrange(-1500, 1500) for _ in range(9)])
+    case.action(CTL_RESET, 6, ON_WRITE)
+    case.write(addr, data)
+    case.registers.reset()
+    case.action(CTL_WAIT)
+    case.action(WAIT_CYCLES, 40)
+    case.configure(1, nodes, shifts)
+    committed = case.frame(32, 8, smooth_image(rng, 32, 8))
+    pixels = [(word, tuser, tlast) for word, tuser, tlast, *_ in case.pixels[committed[0]:committed[1]]]
+    assert node_weights(pixels, case.registers.config()).get((1, 1, 1), 0) >= 256
+    before = m.process_stream(pixels, [case.registers.config()], old, [case.registers.clip_level()])
+    assert any(record[5] != out for record, (out, _, _) in zip(case.pixels[committed[0]:committed[1]], before))
+    case.release(committed[1])
+    case.action(WAIT_OUT, committed[1])
     return case
 
 
@@ -639,6 +786,15 @@
     fifth = case.frame(16, 2, random_image(rng))
     case.release(fifth[1])
     case.action(WAIT_OUT, fifth[1])
+
+    # Both resets return CLIP to its reset value
+    case.write(m.CLIP, 0x00000246, flags=0)
+    case.read(m.CLIP)
+    case.reset_resume(BOTH_RESET)
+    case.action(WAIT_CYCLES, 10)
+    case.action(BOTH_RELEASE)
+    case.registers.reset()
+    case.read(m.CLIP)
     return case
 
 
@@ -840,6 +996,61 @@
         case.action(RESP_WAIT)
         case.action(WAIT_OUT, target[1])
         cell = before.cell_word()
+
+    # White level at 0, at 4095 and at two levels between, with ENABLE on and off
+    nodes, shifts = (5, 4, 3), (2, 1, 10)
+    for level in (0, 4095, 0x5A5, 0xA5A):
+        case.write(m.CLIP, level, flags=0)
+        for enable in (1, 0):
+            case.configure(1, nodes, shifts)
+            source = bright_image(rng) if level == 0 else near_level_pixels(rng, case.registers, level)
+            case.configure(enable, nodes, shifts)
+            frame = case.frame(12, 4, source)
+            assert (case.clipped > 0) == (enable == 1 and level != 4095)
+            case.release(frame[1])
+            case.action(WAIT_OUT, frame[1])
+
+    # A CLIP write in mid-frame takes effect at the next frame
+    case.configure(1, nodes, shifts)
+    case.write(m.CLIP, 3000, flags=0)
+    tag = case.new_tag()
+    alternative = (case.registers.config(), case.registers.grid, 1200)
+    current = case.frame(12, 6, bright_image(rng), tag=tag, alternative=alternative)
+    following = case.frame(12, 6, bright_image(rng), tag=tag, alternative=alternative)
+    assert outcomes_differ(case, current) and outcomes_differ(case, following)
+    case.release(following[1])
+    case.action(WAIT_IN, current[0] + 30)
+    case.write(m.CLIP, 1200, flags=POSTED | TRACKED | CONFIG_KIND, tag=tag)
+    case.action(RESP_WAIT)
+    case.action(WAIT_OUT, following[1])
+
+    # A CLIP write whose handshake is at the frame's sampling edge or before is seen, one
+    # a cycle or more later is not. The last two run under output backpressure, which
+    # does not move the sampling edge.
+    timings = [(0, 2800, 900, ALWAYS), (1, 900, 2800, ALWAYS), (-1, 3300, 1700, ALWAYS), (2, 1700, 3300, ALWAYS),
+               (0, 2000, 700, RANDOM), (1, 700, 2000, RANDOM)]
+    for delta, old, new, sink in timings:
+        case.write(m.CLIP, old, flags=0)
+        tag = case.new_tag()
+        alternative = (case.registers.config(), case.registers.grid, new)
+        frame = case.frame(12, 4, bright_image(rng), tag=tag, alternative=alternative)
+        assert outcomes_differ(case, frame)
+        case.action(SINK_MODE, sink, 30)
+        case.sampled_write(frame[1], frame[0], delta, m.CLIP, new, tag)
+        case.action(RESP_WAIT)
+        case.action(WAIT_OUT, frame[1])
+    case.action(SINK_MODE, ALWAYS)
+
+    # One-pixel frames back to back, with the level changing between two of them
+    for target, delta, old, new in ((4, 0, 3500, 600), (2, 1, 600, 2222)):
+        case.write(m.CLIP, old, flags=0)
+        tag = case.new_tag()
+        alternative = (case.registers.config(), case.registers.grid, new)
+        frames = [case.frame(1, 1, bright_image(rng), tag=tag, alternative=alternative) for _ in range(10)]
+        assert all(outcomes_differ(case, frame) for frame in frames)
+        case.sampled_write(frames[-1][1], frames[target][0], delta, m.CLIP, new, tag)
+        case.action(RESP_WAIT)
+        case.action(WAIT_OUT, frames[-1][1])
     return case
 
 
@@ -936,6 +1147,36 @@
     frame = case.frame(4, 13, lambda x, y: pixel_for_luma(rng, rng.randrange(2048, 4096), 800))
     case.release(frame[1])
     case.action(WAIT_OUT, frame[1])
+
+    # CLIP stores every level as written, and its bits above 11 read zero
+    case.read(m.CLIP)
+    for word in (0x00000000, 0xFFFFFFFF, 0x00000800, 0x000007FF, 0xFFFFF5A5, 0x0000F001, rng.randrange(1 << 32)):
+        case.write(m.CLIP, word, flags=0)
+        case.read(m.CLIP)
+
+    # Strobes on CLIP
+    case.write(m.CLIP, 0x00000123, flags=0)
+    for strobes in (0x1, 0x2, 0x4, 0x8, 0x0, 0x3, 0xE, 0x2):
+        case.write(m.CLIP, rng.randrange(1 << 32), strobes=strobes, flags=0)
+        case.read(m.CLIP)
+    case.write(m.CLIP + 3, 0x00000C3C, flags=0)
+    case.read(m.CLIP + 1)
+
+    # Read and write of CLIP in the same cycle
+    for word in (0x00000456, 0xFFFFFBA9):
+        case.paired(m.CLIP, word)
+    case.read(m.CLIP)
+    case.read(m.STATUS, mask=0xFFFFFFFF)
+
+    # A frame at a level written one byte at a time
+    case.write(m.CLIP, 0xFFFFFF77, strobes=0x1, flags=0)
+    case.write(m.CLIP, 0xFFFFF9FF, strobes=0x2, flags=0)
+    case.read(m.CLIP)
+    assert case.registers.clip_level() == 0x977
+    frame = case.frame(4, 13, lambda x, y: pixel_for_luma(rng, rng.randrange(2048, 4096), 800))
+    assert case.clipped > 0
+    case.release(frame[1])
+    case.action(WAIT_OUT, frame[1])
     return case
 
 
diff -ruN -x cases -x __pycache__ -x '*.pyc' -x .pytest_cache a/tests/tb/ccm_tb.sv b/tests/tb/ccm_tb.sv
--- a/tests/tb/ccm_tb.sv
+++ b/tests/tb/ccm_tb.sv
@@ -2,6 +2,11 @@
 
 `timescale 1ns/1ps
 
+// Folder of the case files, with a trailing slash
+`ifndef CCM_CASES
+`define CCM_CASES "tests/cases/"
+`endif
+
 module ccm_tb;
 
   // Record kinds and fields, as tests/gen_cases.py writes them
@@ -23,6 +28,7 @@
   localparam int PAIRED = 1;
   localparam int BUSY_CHECK = 2;
   localparam int THROUGH_RESET = 4;
+  localparam int PROMPT = 8;
   localparam int SKIP_STAGED = 1;
 
   localparam int RELEASE = 1;
@@ -47,6 +53,8 @@
   localparam int BURST_BEGIN = 22;
   localparam int BURST_END = 23;
   localparam int TEST_MODE = 25;
+  localparam int SAMPLE_WRITE = 26;
+  localparam int CTL_RESET_AT = 27;
 
   // Assert the control reset right after the edge that accepts the next write
   localparam int ON_WRITE = -1;
@@ -58,6 +66,7 @@
   localparam int PERIODIC = 4;
 
   localparam logic [15:0] ADDR_STATUS = 16'h000C;
+  localparam logic [15:0] ADDR_CLIP = 16'h0010;
   localparam logic [15:0] ADDR_COEF01 = 16'h0020;
   localparam logic [15:0] ADDR_COMMIT = 16'h0030;
 
@@ -166,6 +175,7 @@
   int lanes = 0;
   int latency = 18;
   int queue_size = 11;
+  int sample_offset = 17;
   real nominal_rate = 0.5;
 
   // Time base: cycle is the index of the next rising edge of clk
@@ -259,6 +269,7 @@
   longint  tag_handshake [0:15];
   longint  tag_response [0:15];
   bit      tag_config [0:15];
+  int      tag_offset [0:15];
   bit      tag_new_seen [0:15];
 
   // Measurement window
@@ -277,6 +288,9 @@
   longint  ctl_edge = -NEVER;
   longint  ctl_edge_before = -NEVER;
   int      write_handshakes = 0;
+  longint  write_offer_edge = NEVER;
+  bit      write_offer_idle = 1'b0;
+  int      write_wait = -1;
   int      read_handshakes = 0;
   int      writes_done = 0;
   int      reads_done = 0;
@@ -688,8 +702,9 @@
           why = "";
           if (record[120] && expected != alternative) begin
             if (tag_config[tag]) begin
-              use_new = tag_handshake[tag] <= frame_accept;
-              why = $sformatf(" (frame taken at %0d, write at %0d)", frame_accept, tag_handshake[tag]);
+              use_new = tag_handshake[tag] <= frame_accept + tag_offset[tag];
+              why = $sformatf(" (frame taken at %0d, sampled at %0d, write at %0d)", frame_accept,
+                              frame_accept + tag_offset[tag], tag_handshake[tag]);
             end else begin
               if (accept_cycle[sink_index] < tag_handshake[tag]) begin
                 use_new = 1'b0;
@@ -861,6 +876,8 @@
   // AXI4-Lite monitor on ctl_clk_out
   always @(posedge ctl_clk_out) begin
     bit window;
+    bit settled;
+    bit waiting;
     int slot;
     if (ctl_clk_out === 1'b1 && !finished) begin
       ctl_edge_before = ctl_edge;
@@ -890,6 +907,16 @@
         end
       end
 
+      // No write response unless a write of this control epoch waits for one. After a
+      // control reset alone this is judged from the assertion bound on, through the release
+      // window too, because a commit that the reset cut off must never answer.
+      settled = powered_up && core_fall_cycle < core_rise_cycle && core_rise_cycle < ctl_fall_cycle
+                && cycle - 1 - ctl_fall_cycle >= CTL_ASSERT_MAX;
+      waiting = expect_head != expect_tail && expect_epoch[(expect_tail - 1) % RESPONSE_SLOTS] == ctl_epoch;
+      if ((!window || settled) && snap_bvalid === 1'b1 && !waiting) begin
+        fail("s_axil_bvalid high with no write waiting for a response");
+      end
+
       // Held responses
       if (!window && previous_bvalid_held && (snap_bvalid !== 1'b1 || snap_bresp !== previous_bresp)) begin
         fail("s_axil_bvalid or s_axil_bresp changed before s_axil_bready");
@@ -1041,11 +1068,16 @@
           tag_handshake[write_tag] = cycle;
           tag_response[write_tag] = NEVER;
           tag_config[write_tag] = write_config;
+          tag_offset[write_tag] = ((write_address & 16'hFFFC) == ADDR_CLIP) ? sample_offset : 0;
           tag_new_seen[write_tag] = 1'b0;
         end
         if (read_paired && paired_write_handshake == NEVER) begin
           paired_write_handshake = cycle;
         end
+        if (write_offer_idle && ctl_rst_n && cycle >= write_offer_edge) begin
+          write_wait = int'((cycle - write_offer_edge) / 2);
+        end
+        write_offer_idle = 1'b0;
         response_due = (write_address & 16'hFFFC) != ADDR_COMMIT;
         write_handshakes++;
         last_progress = cycle;
@@ -1110,6 +1142,8 @@
       repeat (3) @(posedge ctl_clk_out);
       @(negedge clk);
     end
+    write_offer_idle = (flags & (AW_FIRST | W_FIRST)) == 0 && expect_head == expect_tail;
+    write_offer_edge = cycle + 1;
     s_axil_awvalid = 1'b1;
     s_axil_wvalid = 1'b1;
     wait (write_handshakes > handshakes || !ctl_rst_n);
@@ -1244,6 +1278,21 @@
         ctl_request = 1'b1;
         wait (ctl_rst_n);
       end
+      CTL_RESET_AT: begin
+        int third;
+        third = record[95:64];
+        wait (source_index > second || finished);
+        if (!finished) begin
+          ctl_hold = argument;
+          ctl_assert_at = accept_cycle[second] + sample_offset + third;
+          $display("cycle %0d: pixel %0d accepted at %0d, sampled at %0d, ctl_rst_n to fall after edge %0d", cycle,
+                   second, accept_cycle[second], accept_cycle[second] + sample_offset, ctl_assert_at);
+          if (ctl_assert_at <= cycle) begin
+            fail($sformatf("control reset planned for edge %0d, already past", ctl_assert_at));
+            ctl_assert_at = cycle + 1;
+          end
+        end
+      end
       CTL_WAIT: begin
         wait ((ctl_assert_at == NEVER && ctl_release_at == NEVER && !ctl_on_write && ctl_rst_n) || finished);
       end
@@ -1310,6 +1359,74 @@
     endcase
   endtask
 
+  // Release the pixels up to the first argument so that the frame whose tuser pixel is the
+  // second argument has its sampling edge, moved by the third argument, on a ctl_clk edge.
+  // The write of the next record is then offered so that its handshake lands on that edge,
+  // with the latency from offer to handshake that the last write on an idle channel showed.
+  task automatic sampled_write(input logic [127:0] record, output bit done);
+    logic [127:0] partner;
+    int last;
+    int target;
+    int delta;
+    int first;
+    int step;
+    longint planned;
+    longint landing;
+    longint offer;
+
+    last = record[31:0];
+    target = record[63:32];
+    delta = record[95:64];
+    program_counter++;
+    partner = records[program_counter];
+    done = 1'b1;
+
+    // Wait for an empty pipeline and an idle write channel
+    wait ((source_index >= source_limit && sink_index >= source_index) || finished);
+    wait_responses();
+    if (finished) begin
+      return;
+    end
+    if (write_wait < 0) begin
+      fail("no write latency measured before a timed write");
+      return;
+    end
+
+    // Pick the edge after which the pixels are released; the first is then accepted two edges later
+    first = source_limit;
+    step = (lanes == 9) ? 1 : 2;
+    @(negedge clk);
+    while ((cycle + 2 + longint'(target - first) * step + sample_offset + delta - ctl_edge) % 2 != 0) begin
+      @(negedge clk);
+    end
+    planned = cycle + 2 + longint'(target - first) * step;
+    source_limit = last;
+    wait (source_index > target || finished);
+    if (finished) begin
+      return;
+    end
+    if (accept_cycle[target] != planned) begin
+      fail($sformatf("pixel %0d accepted at %0d, planned for %0d", target, accept_cycle[target], planned));
+      return;
+    end
+
+    // Offer the write so that the first ctl_clk edge to see it is write_wait ctl_clk cycles ahead of the landing edge
+    landing = planned + sample_offset + delta;
+    offer = landing - 2 * write_wait;
+    if (offer - 1 <= cycle) begin
+      fail($sformatf("write for edge %0d offered too late", landing));
+      return;
+    end
+    wait (cycle == offer - 1);
+    axi_write(partner[111:96], partner[31:0], partner[35:32], partner[117:116], field(partner, 118, 6),
+              field(partner, 112, 4), done);
+    $display("cycle %0d: write of %04h accepted at %0d, %0d cycles from the sampling edge %0d of pixel %0d",
+             cycle, partner[111:96], tag_handshake[field(partner, 112, 4)], delta, planned + sample_offset, target);
+    if (done && tag_handshake[field(partner, 112, 4)] != landing) begin
+      fail($sformatf("timed write accepted at %0d, planned for %0d", tag_handshake[field(partner, 112, 4)], landing));
+    end
+  endtask
+
   task automatic run_record(input logic [127:0] record, output bit more);
     int kind;
     int flags;
@@ -1336,7 +1453,9 @@
           partner = records[program_counter];
           read_paired = 1'b1;
           paired_write_handshake = NEVER;
-          @(negedge clk);
+          if ((flags & PROMPT) == 0) begin
+            @(negedge clk);
+          end
           fork
             axi_read(record, done);
             axi_write(partner[111:96], partner[31:0], partner[35:32], partner[117:116], field(partner, 118, 6),
@@ -1351,7 +1470,13 @@
         end
       end
       KIND_NODE: write_node(record, done);
-      KIND_ACTION: run_action(record);
+      KIND_ACTION: begin
+        if (field(record, 116, 8) == SAMPLE_WRITE) begin
+          sampled_write(record, done);
+        end else begin
+          run_action(record);
+        end
+      end
       default: begin
         more = 1'b0;
       end
@@ -1376,6 +1501,7 @@
       tag_handshake[n] = NEVER;
       tag_response[n] = NEVER;
       tag_config[n] = 1'b0;
+      tag_offset[n] = 0;
       tag_new_seen[n] = 1'b0;
     end
     for (int n = 0; n < 5; n++) begin
@@ -1399,7 +1525,7 @@
     end
 
     // Load the case
-    path = {"tests/cases/", test_name, ".hex"};
+    path = {`CCM_CASES, test_name, ".hex"};
     $readmemh(path, records);
     while (control_count < MAX_RECORDS && field(records[control_count], 124, 4) != KIND_PIXELS
            && field(records[control_count], 124, 4) != KIND_END) begin
@@ -1425,6 +1551,7 @@
     status_read = '0;
     status_read[111:96] = ADDR_STATUS;
     status_read[63:32] = 32'hFFFF_FEF0;
+    status_read[31:0] = 32'h0000_1000;
     axi_read(status_read, done);
     lanes = last_read_data[3:0];
     if (!done || lanes < 5 || lanes > 9) begin
@@ -1433,6 +1560,7 @@
     end
     latency = (lanes == 9) ? 17 : 18;
     queue_size = (lanes == 9) ? 20 : 11;
+    sample_offset = (lanes == 9) ? 16 : 17;
     nominal_rate = (lanes == 9) ? 1.0 : 0.5;
     $display("cycle %0d: LANES %0d, latency %0d, queue %0d", cycle, lanes, latency, queue_size);
 
diff -ruN -x cases -x __pycache__ -x '*.pyc' -x .pytest_cache a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -166,12 +166,112 @@
     assert registers.read(m.CELL) == (0x000B0B0B, m.OKAY)
     assert registers.write(m.COEF01, 0xFFFFFFFF, 0x3) == (m.OKAY, None)
     assert registers.read(m.COEF01) == (0x00000FFF, m.OKAY)
-    assert registers.write(0x0010, 1) == (m.SLVERR, None)
-    assert registers.read(0x0010) == (0, m.SLVERR)
+    assert registers.write(0x0014, 1) == (m.SLVERR, None)
+    assert registers.read(0x0014) == (0, m.SLVERR)
     assert registers.read(0x1004) == (0, m.SLVERR)
     assert registers.read(0x0006) == (0x000A0C05, m.OKAY)
     assert registers.write(m.STATUS, 0xFFFFFFFF) == (m.OKAY, None)
-    assert registers.read(m.STATUS, lanes=5) == (5, m.OKAY)
+    assert registers.read(m.STATUS, lanes=5) == (0x00001005, m.OKAY)
+
+
+def test_status_revision():
+    registers = m.Registers()
+    assert registers.read(m.STATUS, lanes=9) == (0x00001009, m.OKAY)
+    assert registers.read(m.STATUS, lanes=5, core_reset=1, commit_busy=1) == (0x00001305, m.OKAY)
+    assert registers.read(m.STATUS)[0] >> 12 & 0xF == 1
+
+
+def test_clip_register():
+    registers = m.Registers()
+    assert registers.read(m.CLIP) == (0x00000FFF, m.OKAY)
+    assert registers.write(m.CLIP, 0) == (m.OKAY, None)
+    assert registers.read(m.CLIP) == (0, m.OKAY)
+    assert registers.write(m.CLIP, 0xFFFFF5A5) == (m.OKAY, None)
+    assert registers.read(m.CLIP) == (0x000005A5, m.OKAY)
+
+    # Every level is stored as written, with no saturation
+    for level in (0, 1, 2047, 2048, 4094, 4095):
+        assert registers.write(m.CLIP, level) == (m.OKAY, None)
+        assert registers.read(m.CLIP) == (level, m.OKAY)
+
+    # Strobes merge bytes, and bits 31:12 stay zero
+    registers.write(m.CLIP, 0x00000123)
+    assert registers.write(m.CLIP, 0xFFFFFFBC, 0x1) == (m.OKAY, None)
+    assert registers.read(m.CLIP) == (0x000001BC, m.OKAY)
+    assert registers.write(m.CLIP, 0xFFFFFAFF, 0x2) == (m.OKAY, None)
+    assert registers.read(m.CLIP) == (0x00000ABC, m.OKAY)
+    assert registers.write(m.CLIP, 0xFFFFFFFF, 0xC) == (m.OKAY, None)
+    assert registers.read(m.CLIP) == (0x00000ABC, m.OKAY)
+    assert registers.write(m.CLIP, 0, 0x0) == (m.OKAY, None)
+    assert registers.read(m.CLIP) == (0x00000ABC, m.OKAY)
+
+    # The two lowest address bits are ignored
+    assert registers.write(m.CLIP + 3, 0x00000777) == (m.OKAY, None)
+    assert registers.read(m.CLIP + 2) == (0x00000777, m.OKAY)
+
+    # A control reset returns the reset value
+    registers.reset()
+    assert registers.clip_level() == 0xFFF
+
+
+def identity_grid():
+    grid = m.Grid()
+    for k in range(2):
+        for j in range(2):
+            for i in range(2):
+                grid.write(i, j, k, [512, 0, 0, 0, 512, 0, 0, 0, 512])
+    return grid
+
+
+def test_white_clip():
+    assert m.white_clip((0, 2000, 4095), 2000) == (0, 2000, 2000)
+    assert m.white_clip((0, 2000, 4095), 0) == (0, 0, 0)
+    assert m.white_clip((0, 2000, 4095), 4095) == (0, 2000, 4095)
+
+
+def test_clip_pixel():
+    grid = identity_grid()
+    enabled = m.Config(1, (2, 2, 2), (8, 8, 11))
+    disabled = m.Config(0, (2, 2, 2), (8, 8, 11))
+    word = m.pack_pixel(1000, 2500, 4095)
+    assert m.correct_pixel(word, 0, 0, enabled, grid) == word
+    assert m.correct_pixel(word, 0, 0, enabled, grid, 4095) == word
+    assert m.correct_pixel(word, 0, 0, enabled, grid, 2499) == m.pack_pixel(1000, 2499, 2499)
+    assert m.correct_pixel(word, 0, 0, enabled, grid, 2500) == m.pack_pixel(1000, 2500, 2500)
+    assert m.correct_pixel(word, 0, 0, enabled, grid, 0) == 0
+    # Disabled frames pass unchanged whatever the level
+    for level in (0, 1000, 4095):
+        assert m.correct_pixel(word, 0, 0, disabled, grid, level) == word
+
+
+def test_clip_after_clamp():
+    # 2.0 times R clamps to 4095 first, then takes the level
+    grid = m.Grid()
+    for k in range(2):
+        for j in range(2):
+            for i in range(2):
+                grid.write(i, j, k, [1024, 0, 0, 0, 512, 0, -512, 0, 0])
+    config = m.Config(1, (2, 2, 2), (8, 8, 11))
+    word = m.pack_pixel(3000, 1000, 200)
+    assert m.correct_pixel(word, 0, 0, config, grid) == m.pack_pixel(4095, 1000, 0)
+    assert m.correct_pixel(word, 0, 0, config, grid, 3000) == m.pack_pixel(3000, 1000, 0)
+
+
+def test_stream_levels():
+    grid = identity_grid()
+    config = m.Config(1, (2, 2, 2), (8, 8, 11))
+    word = m.pack_pixel(3000, 2000, 1000)
+    # One-pixel frames back to back, each with its own level
+    pixels = [(word, 1, 1)] * 3
+    out = m.process_stream(pixels, [config] * 3, grid, [4095, 1500, 0])
+    assert [o[0] for o in out] == [word, m.pack_pixel(1500, 1500, 1000), 0]
+    # The level holds to the frame's last pixel, and defaults to 4095
+    frame = m.frame_pixels(3, 2, lambda x, y: word)
+    out = m.process_stream(frame + frame, [config, config], grid, [2500, 4095])
+    assert [o[0] for o in out] == [m.pack_pixel(2500, 2000, 1000)] * 6 + [word] * 6
+    assert m.process_stream(frame, [config], grid) == m.process_stream(frame, [config], grid, [4095])
+    # Pixels before the first tuser pass unchanged
+    assert m.process_stream([(word, 0, 0)] + pixels[:1], [config], grid, [0])[0][0] == word
 
 
 def test_commit():
