diff -ruN a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -818,3 +818,76 @@
 release must still meet the bars of ``ccm8k``: the same period, port budgets
 and power limit, setup at SS and hold at SS and FF in both modes, and no
 register over 32 loads.
+
+Release 1.4 of ccm8k
+--------------------
+
+Release 1.4 of ``ccm8k`` adds ``STATUS.CLIPPED``, so that tuning firmware can
+tell that a frame was corrected with a matrix or a white level that saturates
+without reading its pixels. ``STATUS.REVISION`` reads 4. Everything else at the
+ports is that of release 1.3. The change is made in the metal and via masks
+alone on the routed 1.3 layout, with the spare cells, so the logic below is
+kept as small as the rule allows.
+
+A pixel of a frame with ``ENABLE`` = 1 sets the flag when the matrix clamped a
+component to 0 or 4095 or the white clip lowered one. The clamp decisions are
+formed in the matrix's second stage and the clip's one stage later, on the way
+into the output queue. The OR of the three clamp decisions, with the pixel's
+enable and the stage's valid bit, is therefore registered once, so that both
+terms enter the flag at the edge that writes the pixel into the queue (*n* + 17
+at nine lanes). The clip's term is the OR of the three compares with the
+result register's valid bit. The matrix and clip data registers are gated and
+hold the last pixel through blanking, so each term must take its own stage's
+valid bit.
+
+The clear is one ``clk`` pulse at the write's handshake edge: the write decode
+of ``STATUS`` from the registered address, write data bit 10 with its strobe,
+and the accepted write (``write_ready``), gated with ``control_edge``. The
+accepted write is high for a whole ``ctl_clk`` cycle, two ``clk`` edges, so
+without the gate the flag would clear one ``clk`` edge early, and a read of
+``STATUS`` accepted at the handshake edge would return 0. The flag's next
+value is the set terms OR the flag without the clear, so a pixel that counts
+at the clear's edge wins.
+
+The flag and the matrix term are ``clk`` registers without a clock gate, in the
+matrix unit beside the clip. The flag takes the matrix's copy of the core
+reset, and no control reset reaches it. Its output reaches the ``STATUS`` read
+data register on ``ctl_clk``, a single-cycle path, and the clear crosses the
+core from the register port to the flag.
+
+The change takes two ``clk`` flops and 18 gates from three spare clusters,
+counted with the cluster's cells and the inverted output of the scan flop:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Function
+     - Flops
+     - Gates
+     - Cluster near
+   * - matrix term
+     - 1
+     - 4: two NAND2, an inverter, the AOI22
+     - matrix, second stage
+   * - flag, with its core reset and its output for the read
+     - 1
+     - 7: two NAND2, two NOR2, the OAI22, the AOI22, an inverter
+     - clip, at the output queue's input
+   * - clear
+     - 0
+     - 5: two NAND2, the OAI22 as a third NAND2, a NOR2, an inverter
+     - AXI4-Lite registers
+   * - read data bit 10
+     - 0
+     - 2: the AOI22 and a NOR2 as an inverter
+     - the same cluster as the clear, beside the read data register
+
+A third gate is needed at the read data register if the ECO finds the bit's
+net only after its reset term. The flag's output and the clear cross the core,
+so spare ``BUFx4`` cells along their way drive them, as many as placement asks.
+
+The revision cells change as for any metal change: bits 0 and 1 move to their
+``TIELOx1_ASAP7_75t_L`` cells and bit 2 to its ``TIEHIx1_ASAP7_75t_L`` cell, so
+that ``REVISION`` reads 4. The reference model and the testbench expect
+``REVISION`` 4 and model ``CLIPPED``, and the test cases are generated from
+that model.
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -51,13 +51,13 @@
      - Kept
      - Ports while asserted
    * - ``rst_n`` alone
-     - pixel pipeline, output queue, position counters, configuration shadows, the white level in use
+     - pixel pipeline, output queue, position counters, configuration shadows, the white level in use, ``STATUS.CLIPPED``
      - control registers (``CLIP`` included), staging words, grid contents, a grid commit already accepted
      - ``s_axis_tready`` and ``m_axis_tvalid`` low. AXI4-Lite keeps working,
        except that a committing word is not accepted.
    * - ``ctl_rst_n`` alone
      - control registers, staging words, AXI4-Lite state, a pending write response
-     - pixel pipeline and its configuration shadow, grid contents, a grid commit already accepted
+     - pixel pipeline and its configuration shadow, grid contents, a grid commit already accepted, ``STATUS.CLIPPED``
      - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
        ``s_axil_bvalid`` and ``s_axil_rvalid`` low. Pixels keep flowing.
    * - both
@@ -325,9 +325,9 @@
      - bits 3:0 ``SHIFT_X``, bits 11:8 ``SHIFT_Y``, bits 19:16 ``SHIFT_Z``
    * - ``0x000C``
      - ``STATUS``
-     - read only
+     - read only, bit 10 write 1 to clear
      - see fields
-     - bits 3:0 ``LANES``, bit 8 ``CORE_RESET``, bit 9 ``COMMIT_BUSY``, bits 15:12 ``REVISION``
+     - bits 3:0 ``LANES``, bit 8 ``CORE_RESET``, bit 9 ``COMMIT_BUSY``, bit 10 ``CLIPPED``, bits 15:12 ``REVISION``
    * - ``0x0010``
      - ``CLIP``
      - read/write
@@ -359,8 +359,8 @@
      - ``0x00000000``
      - bits 11:0 coefficient 8, bits 19:16 node ``I``, bits 23:20 node ``J``, bits 27:24 node ``K``
 
-Bits not listed read as zero and ignore writes. ``STATUS`` ignores writes and
-answers them OKAY.
+Bits not listed read as zero and ignore writes. ``STATUS`` answers writes OKAY
+and ignores them, except that a 1 in bit 10 clears ``CLIPPED``.
 
 ``ENABLE`` = 0 passes every pixel through unchanged with the same latency. With
 ``ENABLE`` = 1 the pixel is corrected as the specification describes, and each
@@ -420,7 +420,23 @@
 ``rst_n`` changes, in both directions. ``COMMIT_BUSY`` is 1 from the acceptance
 of a committing word until its ``s_axil_bvalid`` rises. A control reset clears
 ``COMMIT_BUSY``, and a commit that it cut off is still written. ``REVISION``
-reads 1, and 3 in release 1.3 of ``ccm8k``.
+reads 1, 3 in release 1.3 of ``ccm8k`` and 4 in release 1.4.
+
+``CLIPPED`` exists from release 1.4 of ``ccm8k`` and reads 0 before. It is set
+by every pixel of a frame with ``ENABLE`` = 1 that has at least one component
+clamped to 0 or 4095 by the matrix or lowered by the white clip. A pixel counts
+at the rising edge of ``clk`` that writes it into the output queue, edge *n* +
+17 (*n* + 18 with ``LANES`` < 9), where *n* is the edge that accepts it. With an
+empty queue, ``m_axis_tvalid`` shows the pixel right after that edge. Pixels of
+a frame with ``ENABLE`` = 0 and cycles without a pixel never set it.
+
+``CLIPPED`` stays 1 until you write ``STATUS`` with bit 10 set and
+``s_axil_wstrb[1]`` high. It is cleared at that write's handshake edge, and a
+pixel that counts at the same edge sets it again, so the flag reads 1 after
+it. A pixel that counts at an earlier edge is cleared. A ``STATUS`` read
+accepted at the handshake edge of the clearing write returns the value from
+before the write. ``rst_n`` clears ``CLIPPED``, and ``ctl_rst_n`` alone keeps
+it.
 
 White clip
 ~~~~~~~~~~
@@ -506,6 +522,10 @@
      - Not accepted until the core leaves reset. Other register writes are accepted.
    * - Read and write in the same cycle
      - Both are accepted. A read of the register being written returns the old value.
+   * - Clearing write to ``STATUS`` and a pixel that counts at its handshake edge
+     - The pixel wins, and ``CLIPPED`` reads 1 after that edge.
+   * - Read and clearing write of ``STATUS`` accepted at the same edge
+     - The read returns ``CLIPPED`` from before the write.
    * - Configuration write at a frame start
      - A frame uses the values that ``CTRL``, ``GRID`` and ``CELL`` hold at the
        rising edge of ``clk`` that accepts its ``tuser`` pixel. A write whose
diff -ruN a/doc/status_by_release.rst b/doc/status_by_release.rst
--- a/doc/status_by_release.rst
+++ b/doc/status_by_release.rst
@@ -48,6 +48,11 @@
      - 9
      - 3
      - not needed
+   * - 1.4 of ``ccm8k``, with ``CLIPPED``
+     - ``ccm8k``
+     - 9
+     - 4
+     - not needed
 
 In releases 1.0, 1.1 and ``ccm5``, ``ctl_clk`` stands still while both resets
 are asserted, so after a joint reset from power-up the AXI4-Lite ready outputs
@@ -79,3 +84,5 @@
   release. Its four bits come from tie cells that a metal-only change can
   rewire, so a later metal fix of that release may read another value, which
   its notes give.
+- ``REVISION`` 4 is release 1.4 of ``ccm8k``, the first metal fix of 1.3,
+  which adds ``STATUS.CLIPPED``. Earlier releases read that bit as 0.
