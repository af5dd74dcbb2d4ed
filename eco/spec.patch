diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -51,8 +51,8 @@
      - Kept
      - Ports while asserted
    * - ``rst_n`` alone
-     - pixel pipeline, output queue, position counters, configuration shadows
-     - control registers, staging words, grid contents, a grid commit already accepted
+     - pixel pipeline, output queue, position counters, configuration shadows, the white level in use
+     - control registers (``CLIP`` included), staging words, grid contents, a grid commit already accepted
      - ``s_axis_tready`` and ``m_axis_tvalid`` low. AXI4-Lite keeps working,
        except that a committing word is not accepted.
    * - ``ctl_rst_n`` alone
@@ -81,6 +81,8 @@
      - at least 3, at most 6
    * - ``ctl_rst_n`` falls: AXI4-Lite ready and valid outputs low
      - at most 12
+   * - ``ctl_rst_n`` falls: control registers, ``CLIP`` among them, take their reset values
+     - at most 12
    * - ``ctl_rst_n`` rises: AXI4-Lite ready outputs may rise
      - at most 12
    * - both resets asserted: ``ctl_clk_out`` stops low
@@ -91,13 +93,24 @@
 A transfer that you offer in the first cycle after a reset ends simply waits
 for its ready.
 
+Hold each reset input low for at least 12 cycles of ``clk``, and release one
+reset at least 12 cycles before you assert the other if each is to act alone.
+A shorter pulse reaches the registers only after its release at the port, so a
+transfer offered right after that release can be accepted just before the
+reset arrives, and is then lost. Two pulses closer together than 12 cycles can
+overlap inside the block and act as both resets.
+
 After ``rst_n`` alone, the configuration shadow holds its reset values (engine
 disabled) until the next pixel with ``tuser`` arrives, so pixels before that pass
-through unchanged. The position counters restart at column 0, row 0.
+through unchanged. The white level in use returns to 4095, so nothing is
+clipped until the next pixel with ``tuser`` reaches the clip. The position
+counters restart at column 0, row 0.
 
 After ``ctl_rst_n`` alone, the pixel path finishes its frame with the
-configuration that it captured. The next frame takes the reset values of the
-control registers. A grid commit whose committing word was accepted before
+configuration that it captured, and with the white level that it sampled if its
+sampling edge (see "White clip") came before the reset reached ``CLIP``. Later
+frames take the reset values of the control registers, ``CLIP`` = ``0x0FFF``
+among them. A grid commit whose committing word was accepted before
 ``ctl_rst_n`` was asserted still writes its node, exactly as committed, but its
 write response is not sent.
 
@@ -262,7 +275,12 @@
      - ``STATUS``
      - read only
      - see fields
-     - bits 3:0 ``LANES``, bit 8 ``CORE_RESET``, bit 9 ``COMMIT_BUSY``
+     - bits 3:0 ``LANES``, bit 8 ``CORE_RESET``, bit 9 ``COMMIT_BUSY``, bits 15:12 ``REVISION``
+   * - ``0x0010``
+     - ``CLIP``
+     - read/write
+     - ``0x00000FFF``
+     - bits 11:0 ``CLIP_LEVEL``
    * - ``0x0020``
      - ``COEF01``
      - read/write
@@ -293,7 +311,12 @@
 answers them OKAY.
 
 ``ENABLE`` = 0 passes every pixel through unchanged with the same latency. With
-``ENABLE`` = 1 the pixel is corrected as the specification describes.
+``ENABLE`` = 1 the pixel is corrected as the specification describes, and each
+output component is then clipped to ``CLIP_LEVEL`` (below).
+
+``CLIP`` at ``0x0010`` answered SLVERR in release 1.0 and answers OKAY from
+release 1.1 on. ``STATUS.REVISION`` tells the two apart: it reads 0 in release
+1.0 and 1 in release 1.1.
 
 Legal ranges
 ~~~~~~~~~~~~
@@ -330,6 +353,11 @@
      - 0 to 11
      - (none)
      - 11
+   * - ``CLIP_LEVEL``
+     - 12
+     - 0 to 4095
+     - (none)
+     - (none)
 
 The grid has ``NODES_X`` x ``NODES_Y`` x ``NODES_Z`` nodes, and a cell is
 2^``SHIFT_X`` pixels wide, 2^``SHIFT_Y`` rows high and 2^``SHIFT_Z`` luma codes
@@ -339,7 +367,35 @@
 core domain is in reset, and changes at the third rising edge of ``clk`` after
 ``rst_n`` changes, in both directions. ``COMMIT_BUSY`` is 1 from the acceptance
 of a committing word until its ``s_axil_bvalid`` rises. A control reset clears
-``COMMIT_BUSY``, and a commit that it cut off is still written.
+``COMMIT_BUSY``, and a commit that it cut off is still written. ``REVISION``
+reads 1.
+
+White clip
+~~~~~~~~~~
+
+Highlights that the matrix pushes past the sensor's white level take on false
+colour, so every output component of a frame with ``ENABLE`` = 1 is clamped to
+0..``CLIP_LEVEL`` after rounding, in place of 0..4095. Frames with ``ENABLE`` = 0
+pass unchanged whatever ``CLIP`` holds. At the reset value, 4095, nothing is
+clipped and the block behaves as release 1.0.
+
+A frame has one white level. It is sampled when the frame's ``tuser`` pixel
+reaches the clip, at rising edge *n* + 16 of ``clk`` (*n* + 17 with ``LANES`` < 9),
+where *n* is the edge that accepts that pixel. Nothing stalls ahead of the clip,
+so the count holds under backpressure. The frame takes the value that ``CLIP``
+holds right after that edge, whether a write or a control reset put it there: a
+write whose handshake is at that edge or earlier is seen, a later one is not.
+The level is kept to the frame's last pixel, and the next ``tuser`` pixel samples
+again, so one-pixel frames back to back each take their own level.
+
+``CLIP`` changes only at rising edges of ``ctl_clk``, which are every second
+edge of ``clk``. A write can therefore land exactly on a frame's sampling edge
+only when that edge is also a ``ctl_clk`` edge.
+
+``CTRL``, ``GRID`` and ``CELL`` are taken at edge *n* and ``CLIP`` 16 cycles
+later, so a write between the two is seen by the clip and not by the rest of
+the frame's configuration. Write ``CLIP`` in vertical blanking, like the grid,
+where the two rules agree.
 
 Loading the grid
 ~~~~~~~~~~~~~~~~
@@ -407,6 +463,22 @@
    * - Frames back to back
      - No blanking is needed. Each frame keeps its own configuration to its
        last pixel.
+   * - ``CLIP`` write in a frame's sampling cycle
+     - The frame takes the new level if the write's handshake is at its sampling
+       edge (*n* + 16, or *n* + 17 with ``LANES`` < 9) or earlier, and the old one
+       if the handshake is later. A write in mid-frame takes effect at the next
+       frame.
+   * - Read and write of ``CLIP`` in the same cycle
+     - Both are accepted. The read returns the value from before the write, and
+       the write is seen by every frame whose sampling edge is at or after its
+       handshake.
+   * - ``ctl_rst_n`` around a frame start
+     - The frame is corrected with the configuration that it captured at edge
+       *n*, and clipped at the level that ``CLIP`` holds at its sampling edge. If
+       the control reset has returned ``CLIP`` to ``0x0FFF`` by then, the frame is
+       clipped at 4095, even if its configuration was captured before the reset.
+       A frame whose sampling edge came before the reset reached ``CLIP`` keeps
+       its level.
 
 Scan and test
 -------------
diff -ruN a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -78,7 +78,12 @@
     o\ :sub:`r` = clamp((c\ :sub:`3r` R + c\ :sub:`3r+1` G + c\ :sub:`3r+2` B + 256) >>> 9, 0, 4095)
 
 Each product is 24 bits signed and the sum 26 bits, so nothing overflows before
-the clamp. With ``ENABLE`` = 0 the output is the input pixel unchanged.
+the clamp. The white clip then gives
+
+    o'\ :sub:`r` = min(o\ :sub:`r`, ``CLIP_LEVEL``)
+
+with the frame's white level. With ``ENABLE`` = 0 the output is the input pixel
+unchanged and no clip applies.
 
 Memories
 --------
@@ -195,7 +200,7 @@
    * - 18
      - out
      - output queue
-     - written, and its head drives ``m_axis_*``
+     - clipped to the frame's white level on the way in, written, and its head drives ``m_axis_*``
 
 The latency from the accepting edge to ``m_axis_tvalid`` is therefore 18 cycles
 with ``LANES`` < 9. With ``LANES`` = 9 there is no second phase, the col stage is
@@ -239,6 +244,16 @@
 pixels of the previous frame when frames arrive back to back, is processed with
 one configuration.
 
+The white level is sampled later, at the clip. It sits on the registered matrix
+result on its way into the output queue, where the path is a bare copy, and not
+after the final add of the last matrix stage, which has too little time left for
+a 12-bit compare. When the ``tuser`` pixel is registered at the matrix's second
+edge (17, or 16 with ``LANES`` = 9), a core-domain register takes ``CLIP`` as it
+stands after that edge, or 4095 if the frame is disabled, and the three
+components of every pixel in the result register are clipped to it. A disabled
+frame thus needs no enable bit beyond the matrix. Carrying ``CLIP`` with every
+pixel from the input instead would take about 200 more registers.
+
 Clocks and resets
 -----------------
 
