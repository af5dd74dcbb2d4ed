Borbalo-CCM interface
=====================

Borbalo-CCM multiplies every pixel of a 12-bit linear RGB stream by a 3x3 colour
matrix that it interpolates from a bilateral grid. This document gives what you
see at the ports and in the registers. The arithmetic, the pipeline and the
floorplan are in the Borbalo-CCM specification.

The figures below hold for the lane count of this build, ``LANES``. Where they
depend on it, both cases are given: ``LANES`` = 9 accepts one pixel per cycle, and
any smaller count accepts one pixel every second cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - input
     - Core clock, 1.0 GHz. Every pixel port is synchronous to its rising edge.
   * - ``rst_n``
     - input
     - Core reset, active low, asynchronous. Synchronized inside.
   * - ``ctl_rst_n``
     - input
     - Control reset, active low, asynchronous. Synchronized inside.
   * - ``ctl_clk_out``
     - output
     - Control clock ``ctl_clk``, 500 MHz, made inside by gating ``clk``
       every second cycle. Every AXI4-Lite port is synchronous to its rising edge.

``ctl_clk`` is ``clk`` with every second pulse removed, so each of its rising
edges is a rising edge of ``clk``. It never runs faster than 500 MHz. While both
resets are asserted, ``ctl_clk`` stops low. It starts again when either reset is
released. Drive the AXI4-Lite inputs from ``ctl_clk_out`` and sample the outputs
on it.

Both resets can be asserted and released in any order and at any time, and
neither needs the other. The block reaches a known state in each of these
cases:

.. list-table::
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
     - Ports while asserted
   * - ``rst_n`` alone
     - pixel pipeline, output queue, position counters, configuration shadows
     - control registers, staging words, grid contents, a grid commit already accepted
     - ``s_axis_tready`` and ``m_axis_tvalid`` low. AXI4-Lite keeps working,
       except that a committing word is not accepted.
   * - ``ctl_rst_n`` alone
     - control registers, staging words, AXI4-Lite state, a pending write response
     - pixel pipeline and its configuration shadow, grid contents, a grid commit already accepted
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
       ``s_axil_bvalid`` and ``s_axil_rvalid`` low. Pixels keep flowing.
   * - both
     - everything above, and the grid loader
     - grid contents
     - ``ctl_clk_out`` stopped low, pixel outputs as for ``rst_n``

The synchronizers and the registered copies of each synchronized reset delay
both its action and its release. Each delay counts the rising edges of ``clk``
from the change at the input to the edge right after which the output has
changed.

.. list-table::
   :header-rows: 1

   * - Event
     - Delay in ``clk`` cycles
   * - ``rst_n`` falls: ``s_axis_tready`` and ``m_axis_tvalid`` low
     - at most 6
   * - ``rst_n`` rises: ``s_axis_tready`` may rise
     - at least 3, at most 6
   * - ``ctl_rst_n`` falls: AXI4-Lite ready and valid outputs low
     - at most 12
   * - ``ctl_rst_n`` rises: AXI4-Lite ready outputs may rise
     - at most 12
   * - both resets asserted: ``ctl_clk_out`` stops low
     - at most 6 after the later of the two falls
   * - either reset released: ``ctl_clk_out`` runs again
     - at most 8

A transfer that you offer in the first cycle after a reset ends simply waits
for its ready.

After ``rst_n`` alone, the configuration shadow holds its reset values (engine
disabled) until the next pixel with ``tuser`` arrives, so pixels before that pass
through unchanged. The position counters restart at column 0, row 0.

After ``ctl_rst_n`` alone, the pixel path finishes its frame with the
configuration that it captured. The next frame takes the reset values of the
control registers. A grid commit whose committing word was accepted before
``ctl_rst_n`` was asserted still writes its node, exactly as committed, but its
write response is not sent.

Pixel input
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``s_axis_tdata``
     - 36
     - Pixel ``{B, G, R}``: R in bits 11:0, G in 23:12, B in 35:24, unsigned
   * - ``s_axis_tvalid``
     - 1
     - Pixel valid
   * - ``s_axis_tready``
     - 1
     - Pixel accepted at a rising edge where ``s_axis_tvalid`` and ``s_axis_tready`` are both high
   * - ``s_axis_tuser``
     - 1
     - First pixel of a frame
   * - ``s_axis_tlast``
     - 1
     - Last pixel of a line

The input follows AXI4-Stream. ``s_axis_tready`` comes straight from a register
and does not depend on ``s_axis_tvalid`` in the same cycle. With ``LANES`` < 9,
``s_axis_tready`` is low in the cycle after every accepted pixel, so at most one
pixel is accepted in any two consecutive cycles. It is also low while the output
queue has no free entry for a further pixel and while a grid write takes its slot.
At all other times after reset it is high.

The block keeps a column and a row counter. A pixel with ``tuser`` is at column 0,
row 0. Each further pixel is one column to the right of the previous one, and the
pixel after one with ``tlast`` starts the next row at column 0. Both counters are
16 bits wide and stop at 65535. Frames and lines may have any size, and
frames may follow each other with no gap.

Pixel output
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``m_axis_tdata``
     - 36
     - Corrected pixel ``{B, G, R}``, same layout as the input
   * - ``m_axis_tvalid``
     - 1
     - Pixel valid, from a register
   * - ``m_axis_tready``
     - 1
     - Output accepted at a rising edge where ``m_axis_tvalid`` and ``m_axis_tready`` are both high
   * - ``m_axis_tuser``
     - 1
     - ``tuser`` of the input pixel
   * - ``m_axis_tlast``
     - 1
     - ``tlast`` of the input pixel

Pixels leave in the order in which they arrived, one output for each input,
with ``tuser`` and ``tlast`` carried unchanged. While ``m_axis_tvalid`` is high
and ``m_axis_tready`` is low, the output holds its values. While
``m_axis_tvalid`` is low, ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast``
are zero.

The latency is fixed. A pixel accepted at rising edge *n* with an empty output
queue appears with ``m_axis_tvalid`` high right after edge *n* + 18 (*n* + 17
with ``LANES`` = 9), so the earliest output handshake is at edge *n* + 19. The
latency figure of the testbench is this count, 18 (or 17).

``m_axis_tvalid`` is high right after every edge *t* at which a pixel accepted
at edge *t* - 18 (*t* - 17 with ``LANES`` = 9) or earlier has not yet been
taken.

The output queue holds 11 pixels (20 with ``LANES`` = 9), which is enough for the
input to run at its full rate while the output is always ready. When the output
stalls, the input stops before the queue can overflow, and no pixel is dropped.

AXI4-Lite
---------

The register port is AXI4-Lite with 16-bit addresses and 32-bit data, on
``ctl_clk``. It handles one write and one read at a time, independently.

.. list-table::
   :header-rows: 1

   * - Channel
     - Ports
   * - write address
     - ``s_axil_awaddr[15:0]``, ``s_axil_awvalid``, ``s_axil_awready``
   * - write data
     - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``
   * - write response
     - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``
   * - read address
     - ``s_axil_araddr[15:0]``, ``s_axil_arvalid``, ``s_axil_arready``
   * - read data
     - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``, ``s_axil_rready``

A write is accepted only when both ``s_axil_awvalid`` and ``s_axil_wvalid`` are
high. The write readies rise after the first ``ctl_clk`` edge at which both
valids are high and no write or response is outstanding, and the handshake is
at the next edge (a committing word also waits for the core, see section
`Where requests meet`_). A response taken at that same edge still counts as
outstanding. ``s_axil_awready`` and ``s_axil_wready`` rise together for one
cycle, so the address and data handshakes happen at the same edge, and the
register takes the new value at that edge. You can issue writes back to back
without waiting, and they complete in order. ``s_axil_bvalid`` rises right
after the write's handshake edge, so the response can be taken at the next
``ctl_clk`` edge, except for the committing word (below). ``s_axil_wstrb``
selects the bytes that are written; bytes without a strobe keep their value.

``s_axil_arready`` rises in the same way after the first edge at which
``s_axil_arvalid`` is high and no read data is outstanding, counting read data
taken at that edge. ``s_axil_rvalid`` and ``s_axil_rdata`` rise right after the
read's handshake edge, and hold until ``s_axil_rready``. A read and a write may
be accepted at the same edge. If they address the same register, the read
returns the value from before the write.

``s_axil_bresp``, ``s_axil_rresp`` and ``s_axil_rdata`` keep the values of the
last response while their valid is low, and are zero after a control reset.

Responses are OKAY (``2'b00``) or SLVERR (``2'b10``). An address outside the map
gives SLVERR: a write there changes nothing, and a read returns zero. The two
lowest address bits are ignored.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``CTRL``
     - read/write
     - ``0x00000000``
     - bit 0 ``ENABLE``
   * - ``0x0004``
     - ``GRID``
     - read/write
     - ``0x000A0C10``
     - bits 4:0 ``NODES_X``, bits 11:8 ``NODES_Y``, bits 19:16 ``NODES_Z``
   * - ``0x0008``
     - ``CELL``
     - read/write
     - ``0x00090808``
     - bits 3:0 ``SHIFT_X``, bits 11:8 ``SHIFT_Y``, bits 19:16 ``SHIFT_Z``
   * - ``0x000C``
     - ``STATUS``
     - read only
     - see fields
     - bits 3:0 ``LANES``, bit 8 ``CORE_RESET``, bit 9 ``COMMIT_BUSY``
   * - ``0x0020``
     - ``COEF01``
     - read/write
     - ``0x00000000``
     - bits 11:0 coefficient 0, bits 27:16 coefficient 1
   * - ``0x0024``
     - ``COEF23``
     - read/write
     - ``0x00000000``
     - coefficients 2 and 3, placed as in ``COEF01``
   * - ``0x0028``
     - ``COEF45``
     - read/write
     - ``0x00000000``
     - coefficients 4 and 5
   * - ``0x002C``
     - ``COEF67``
     - read/write
     - ``0x00000000``
     - coefficients 6 and 7
   * - ``0x0030``
     - ``COMMIT``
     - read/write
     - ``0x00000000``
     - bits 11:0 coefficient 8, bits 19:16 node ``I``, bits 23:20 node ``J``, bits 27:24 node ``K``

Bits not listed read as zero and ignore writes. ``STATUS`` ignores writes and
answers them OKAY.

``ENABLE`` = 0 passes every pixel through unchanged with the same latency. With
``ENABLE`` = 1 the pixel is corrected as the specification describes.

Legal ranges
~~~~~~~~~~~~

Each field is stored after saturation to its legal range, and reads back as
stored. Saturation applies to the field value after the byte strobes have been
merged.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Legal range
     - A written value below the range becomes
     - A written value above the range becomes
   * - ``NODES_X``
     - 5
     - 2 to 16
     - 2
     - 16
   * - ``NODES_Y``
     - 4
     - 2 to 12
     - 2
     - 12
   * - ``NODES_Z``
     - 4
     - 2 to 10
     - 2
     - 10
   * - ``SHIFT_X``, ``SHIFT_Y``, ``SHIFT_Z``
     - 4
     - 0 to 11
     - (none)
     - 11

The grid has ``NODES_X`` x ``NODES_Y`` x ``NODES_Z`` nodes, and a cell is
2^``SHIFT_X`` pixels wide, 2^``SHIFT_Y`` rows high and 2^``SHIFT_Z`` luma codes
deep.

``STATUS.LANES`` reads the lane count of the build. ``CORE_RESET`` is 1 while the
core domain is in reset, and changes at the third rising edge of ``clk`` after
``rst_n`` changes, in both directions. ``COMMIT_BUSY`` is 1 from the acceptance
of a committing word until its ``s_axil_bvalid`` rises. A control reset clears
``COMMIT_BUSY``, and a commit that it cut off is still written.

Loading the grid
~~~~~~~~~~~~~~~~

The grid can only be written. A node holds nine signed 12-bit coefficients (two's
complement, 9 fraction bits). Coefficient *n* = 3 *r* + *c* multiplies input channel
*c* (R, G, B) into output channel *r*. To load node (I, J, K), write ``COEF01`` to
``COEF67`` in any order, then write ``COMMIT`` with coefficient 8 and the node
position. The write to ``COMMIT`` commits the node whatever its byte strobes, with
the strobed bytes merged first: the nine staged coefficients and the position are
copied into the core domain and written to the node's SRAM bank. The staging words
keep their values, so nodes that share coefficients need only the changed words.

The write response to ``COMMIT`` is sent only after the SRAM has been written.
Until then no further write is accepted, so the next node's words cannot
overwrite the staged node. A commit takes about 10 ``clk`` cycles from the
handshake to the response when pixels are flowing.

A ``COMMIT`` write whose ``J`` is above 11 or whose ``K`` is above 9 stores the
word, writes no node and answers SLVERR. Such a write is not a committing word
and is handled as any other write, also while the core is in reset. ``I`` can
take any value from 0 to 15.
Nodes outside the configured ``NODES_X`` x ``NODES_Y`` x ``NODES_Z`` may be
written and are simply not used.

The SRAM contents are unknown after power-up. Every node that a frame can address must
be written before the frame is sent with ``ENABLE`` = 1. Resets never change the grid.

.. include:: status_by_release.rst

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Grid commit while pixels flow
     - The write takes one input slot (``s_axis_tready`` low for one cycle, two
       with ``LANES`` < 9), between the handshake of the committing word and the
       rise of its ``s_axil_bvalid``. Pixels accepted before that
       handshake use the old node. Pixels accepted after ``s_axil_bvalid`` rises
       use the new one. A pixel accepted in between uses one or the other, and
       once one pixel uses the new node, every later pixel does. This holds at
       the first and the last pixel of a frame too.
   * - Commits back to back, without waiting for responses
     - Each write waits for the previous response. The nodes are written in
       order, each with its own coefficients.
   * - ``rst_n`` during a commit
     - The commit is kept. Its SRAM write is made after ``rst_n`` is released,
       and the response follows it.
   * - ``ctl_rst_n`` during a commit
     - The node is written exactly as committed. The response is dropped.
   * - Committing word while the core is in reset
     - Not accepted until the core leaves reset. Other register writes are accepted.
   * - Read and write in the same cycle
     - Both are accepted. A read of the register being written returns the old value.
   * - Configuration write at a frame start
     - A frame uses the values that ``CTRL``, ``GRID`` and ``CELL`` hold at the
       rising edge of ``clk`` that accepts its ``tuser`` pixel. A write whose
       handshake is at that edge or earlier is seen, a later one is not.
       Pixels of the previous frame still in the pipeline keep the previous
       frame's values.
   * - Frames back to back
     - No blanking is needed. Each frame keeps its own configuration to its
       last pixel.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - Shift enable. Hold low in functional operation.
   * - ``test_mode``
     - 1
     - Test mode: bypasses the reset synchronizers. Hold low in functional operation.
   * - ``scan_in``
     - 16
     - Chain inputs
   * - ``scan_out``
     - 16
     - Chain outputs. Each chain inverts its data, because the scan flip-flop has
       only an inverted output. In the functional mode they carry the last
       register of each chain and have no defined value.

In the shift mode every register shifts on ``clk`` at up to 100 MHz, with
``scan_en`` high and ``test_mode`` high. In the RTL the chains are not yet
stitched and ``scan_out`` is tied low. The layout adds the chains.
