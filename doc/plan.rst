Borbalo-CCM specification
=========================

Borbalo-CCM corrects mixed lighting in a camera image signal processor. Every
pixel looks up the eight corners of its cell in a bilateral grid of up to
16 x 12 x 10 nodes, each holding a 3x3 colour matrix, interpolates the nine
coefficients trilinearly and multiplies its RGB value by the result. The block is
one flat hard macro in ASAP7 with eight ``fakeram_256x128`` SRAM macros, and runs
at 1.0 GHz at the SS corner (0.63 V, 100 C).

The ports, the register map and the ordering rules are in the Borbalo-CCM
interface document. This document gives the arithmetic, the memories, the
pipeline, the clocks and resets, and the floorplan.

Arithmetic
----------

The reference model (``model/ccm_model.py``) computes exactly what this section
says, and the testbench compares every output pixel with it bit for bit.

Position and luma
~~~~~~~~~~~~~~~~~

A pixel has a column *x* and a row *y* (16-bit counters, see the interface
document) and a luma

    Y = (R + 2 G + B) >> 2,

which lies in 0 to 4095.

Cell and fraction
~~~~~~~~~~~~~~~~~

Each axis has a position *p* (*x*, *y* or Y), a shift *S* (``SHIFT_X``,
``SHIFT_Y``, ``SHIFT_Z``) and a node count *N* (``NODES_X``, ``NODES_Y``,
``NODES_Z``). The cell index and the 8-bit fraction are

    cell = p >> S

    frac = ((p << 8) >> S) & 255

so the fraction is the 8 bits just below the index, filled with zeros when *S*
is below 8. The last cell of the axis is *N* - 2. A cell index above it is set
to *N* - 2 and its fraction to 255. An index equal to *N* - 2 keeps its fraction.
The three cell indices (*i*, *j*, *k*) give the base node of the pixel's cell, and
the fractions are *fx*, *fy* and *fz*.

Because every register saturates to its legal range, every node that a pixel
addresses lies inside the 16 x 12 x 10 grid.

Interpolation
~~~~~~~~~~~~~

Coefficients are signed 12-bit with 9 fraction bits (s2.9, -4.0 to
+3.998). An interpolation between *a* and *b* with fraction *f* (0 to 255) is

    lerp(a, b, f) = a + (((b - a) * f + 128) >>> 8)

where ``>>>`` is an arithmetic shift, so the product is rounded half up. The
result lies between *a* and *b*, so it keeps the 12-bit format.

Corner *d* = *dx* + 2 *dy* + 4 *dz* of the cell is node (*i* + *dx*, *j* + *dy*,
*k* + *dz*), and *v*\ :sub:`d` is one coefficient of that node. Each of the nine
coefficients is interpolated in this order:

    x\ :sub:`e` = lerp(v\ :sub:`2e`, v\ :sub:`2e+1`, fx) for *e* = 0 to 3

    y\ :sub:`g` = lerp(x\ :sub:`2g`, x\ :sub:`2g+1`, fy) for *g* = 0, 1

    c = lerp(y\ :sub:`0`, y\ :sub:`1`, fz)

Matrix
~~~~~~

With the interpolated coefficients *c*\ :sub:`0` to *c*\ :sub:`8`, each output
channel *r* (0 = R, 1 = G, 2 = B) is

    o\ :sub:`r` = clamp((c\ :sub:`3r` R + c\ :sub:`3r+1` G + c\ :sub:`3r+2` B + 256) >>> 9, 0, 4095)

Each product is 24 bits signed and the sum 26 bits, so nothing overflows before
the clamp. With ``ENABLE`` = 0 the output is the input pixel unchanged.

Memories
--------

Node (*i*, *j*, *k*) lives in bank

    b = (i & 1) + 2 (j & 1) + 4 (k & 1)

at address

    a = ((k >> 1) * 6 + (j >> 1)) * 8 + (i >> 1).

Every bank holds 8 x 6 x 5 = 240 nodes at addresses 0 to 239 of its 256 words. The
eight corners of a cell have eight different parities, so they fall in eight
different banks, and one pixel reads every bank exactly once. Bank *b* holds
corner *d* = *b* xor *p*, where *p* = (*i* & 1) + 2 (*j* & 1) + 4 (*k* & 1) is the
parity of the base node.

A word holds coefficient *n* in bits 12 *n* + 11 to 12 *n*, for *n* = 0 to 8. Bits
127 to 108 are written as zero and never read.

Each bank is one ``fakeram_256x128`` (16.72 x 84 um, every signal pin on M4
along one 84 um edge) behind the wrapper ``ccm_sram_bank``. The address, write
enable, chip enable and write data are registered at the macro pins, and the read
data is registered beside the macro in the cycle after the read. The kit gives
the macro a typical view only, so every SRAM timing figure in this project is an
estimate, and sign-off derates the macro by 10%. The macro's read data is unknown
in any cycle after one without chip enable, so only read data of a cycle with
chip enable is ever used.

A grid commit copies the staged node, its bank and its address into a commit
register in the core domain. The loader then takes one input slot: the input
holds ``s_axis_tready`` low for that slot, and a write marker travels down the
pipeline in its place. When the marker reaches the address stage, the node's
bank gets write enable with the commit register's address and data, and the
loader reports the write as done. The control domain sends the write response
only then. The commit register and its pending flag are not cleared by ``rst_n``
alone: a marker cancelled by a core reset is sent again after the release.
Neither are they cleared by ``ctl_rst_n`` alone, so a control reset never turns
an accepted commit into a write of zeros. Only both resets together clear the
loader.

Pipeline
--------

A pixel is accepted every cycle when ``LANES`` = 9 and every second cycle
otherwise. With ``LANES`` < 9 the nine coefficients pass the lanes in two
phases: lane *l* computes coefficient *l* in phase 1 and coefficient *l* +
``LANES`` (if below 9) one cycle later in phase 2. The read data register holds
its word for both cycles.

The table gives the clock edge, counted from the edge that accepts the pixel, at
which each stage's result is registered. It is for ``LANES`` < 9.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Unit
     - Work
   * - 0
     - in
     - indexer
     - pixel, ``tuser`` and ``tlast`` registered, column and row counters
   * - 1
     - ix1
     - indexer
     - luma sum, column and row index and fraction
   * - 2
     - ix2
     - indexer
     - luma index and fraction, clamps, base parities
   * - 3
     - send
     - indexer
     - node coordinates, fractions and parities registered again for each channel and lane
   * - 4
     - addr
     - bank address generator
     - address of each bank, grid write select, registered at the macro pins
   * - 5
     - ram
     - SRAM
     - the macro samples its address
   * - 6
     - rd
     - read register
     - 864 bits of read data registered beside the macros
   * - 7
     - lin
     - lanes
     - phase select, x stage of the corner order, lane operands registered
   * - 8, 9
     - x
     - lanes
     - x interpolation
   * - 10, 11
     - y
     - lanes
     - y stage of the corner order, y interpolation
   * - 12, 13
     - z
     - lanes
     - z stage of the corner order, z interpolation
   * - 14, 15
     - col
     - lanes
     - phase 1 held at 14, phase 2 joins it at 15 and travels toward the matrix
   * - 16, 17
     - mat
     - matrix
     - products in carry-save form at 16, then sum, final add, round, clamp and bypass select at 17
   * - 18
     - out
     - output queue
     - written, and its head drives ``m_axis_*``

The latency from the accepting edge to ``m_axis_tvalid`` is therefore 18 cycles
with ``LANES`` < 9. With ``LANES`` = 9 there is no second phase, the col stage is
one edge shorter and the latency is 17 cycles. Both are within the limit of 20
cycles from the statement of work, and the line-timing controller of the image
signal processor delays the frame's metadata by the same count.

The pixel, its ``tuser`` and ``tlast`` and the frame's enable bit travel in a
delay line beside the datapath.

Flow control
~~~~~~~~~~~~

There is no pipeline stall. The input accepts a pixel only when the output queue
will have a free entry for it and for every pixel already in flight. A credit
counter, set to the queue size at reset, is decremented for each accepted pixel
and incremented for each output handshake. ``s_axis_tready`` and
``m_axis_tvalid`` come straight from registers, and ``m_axis_tready`` feeds only
the queue's read side at the east edge. An output handshake is registered there
and reaches the ``s_axis_tready`` register one cycle later, so a credit returns
*L* + 3 cycles after it was taken, with *L* the latency. For the input to run at
its full rate with the output always ready, the queue holds

    Q = ceil((L + 3) / cycles per pixel)

entries: 11 with ``LANES`` < 9 (21 / 2) and 20 with ``LANES`` = 9. Backpressure
never reaches the lane registers.

Data registers are clocked through clock gates enabled by their stage's valid
bit. Valid bits, queue pointers, the credit counter, the position counters and the
clock phase register are never gated, so they always take their reset and never
hold a stale value.

Configuration
~~~~~~~~~~~~~

``CTRL``, ``GRID`` and ``CELL`` are copied into a core-domain shadow set when a
``tuser`` pixel is accepted. Each stage that reads a field has its own copy,
loaded from the shadow set when the ``tuser`` pixel reaches that stage, and the
enable bit travels in the delay line. Every pixel of a frame, including the last
pixels of the previous frame when frames arrive back to back, is processed with
one configuration.

Clocks and resets
-----------------

``ctl_clk`` is ``clk`` gated every second cycle by an integrated clock gate
whose enable is a toggling phase register in the core domain. The same gated
clock leaves the block on ``ctl_clk_out``, the clock of the AXI4-Lite port. It is
declared as a generated clock of ``clk`` on the gate's output with edges 1, 2
and 5, so both clocks share one tree root and the block has no asynchronous
pair. Paths between ``clk`` and ``ctl_clk`` are single-cycle synchronous paths.
No multicycle path is used.

The phase register is cleared, and held at 0, while both synchronized resets
are asserted. ``ctl_clk`` is then stopped low, so it never runs faster than
500 MHz. This also gives the phase register a known value in a four-state
simulation from power-up, which a register that toggles during reset cannot
get. Either reset alone leaves ``ctl_clk`` running.

Both reset inputs are asynchronous. Each passes a two-register synchronizer
clocked by ``clk``, so the control reset is seen even while ``ctl_clk`` is
stopped. No ASAP7 scan flip-flop has an asynchronous reset, so the synchronized
reset is synchronous at every register. The core reset is registered once more
into copies of at most 32 loads each, one cycle after the synchronizer. The
control reset passes four more ``clk`` registers before its copies, so that when
both resets are released together, the control registers still see their reset
on the first ``ctl_clk`` edges after the clock starts again.

``test_mode`` bypasses the reset synchronizers, so that the resets are
controllable in scan test.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every register is a scan register, in 16 chains stitched by location after the
first global placement. Every clock gate is an ``ICGx1_ASAP7_75t_L`` whose test
enable is driven by ``scan_en``, so in the shift mode (100 MHz) every register
shifts on ``clk``, the control registers included. The chains invert, because
the scan flip-flop has only an inverted output.

Timing budgets
--------------

The core clock has 1000 ps at SS. Setup uncertainty takes 30 ps and the 5% on-chip
variation derate about 45 ps of a typical path, which leaves about 920 ps for
clock-to-output, logic and setup in each stage. The control clock has 2000 ps, and
paths between ``clk`` and ``ctl_clk`` have one core cycle, because every
``ctl_clk`` edge is a ``clk`` edge.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget outside the block
     - What is left inside
     - How the design meets it
   * - ``s_axis_*`` inputs
     - 400 ps
     - about 570 ps
     - registered at once in the input stage, with no logic in front
   * - ``s_axis_tready``
     - 400 ps
     - about 570 ps
     - straight from a register
   * - ``m_axis_*`` outputs
     - 500 ps
     - about 470 ps
     - straight from the queue's head registers
   * - ``m_axis_tready``
     - 500 ps
     - about 470 ps
     - feeds only the queue's read side and the pop register
   * - ``s_axil_*``
     - 1100 ps
     - about 870 ps of the 2000 ps control cycle
     - one address decode and the register write enables
   * - SRAM read
     - 218 ps access (typical view, 240 ps with the 10% derate)
     - about 680 ps for the wire and the read register's setup
     - read register placed beside the macro, in its channel

The matrix was the tightest stage of the plan. Three 12 x 12 products and their
sum need about 36 partial-product rows, which do not fit one cycle, so the products
are registered in carry-save form at the first matrix edge and summed, rounded and
clamped at the second.

The block is flat, so there is no hierarchy to time flat, and every figure of the
sign-off timing is the whole block's.

Clock tree and hold margin
~~~~~~~~~~~~~~~~~~~~~~~~~~

One tree is built from the ``clk`` pin for both clocks, with the divider next
to the pin, so that ``ctl_clk`` branches off near the root. The tree balances
every gated group of registers against the free ones. Its insertion delay sets
the port timing that the chip sees, so it is kept shallow (about 300 ps at SS).
Each SRAM takes its clock from a buffer of its own, about 30 to 50 ps ahead of
the registers that drive it at FF, which covers most of its 55 ps input hold.
The read data then has the SRAM's access time to cover the lead at the read
registers.

Hold is repaired on the routed and extracted layout to 10 ps in both modes at
SS and FF. A hardened block timed flat inside a chip on this kit has read 4 to
6 ps less hold than the block alone, so the block must keep at least 6 ps of
its own. The other 4 ps cover the hold ECO's rounds, each of which times one
mode at one corner and can take a little from the others.

Floorplan
---------

The macros dominate the area. With ``LANES`` = 9 the synthesized cells take
6,087 um2 and the eight macros 8 x 16.72 x 84 = 11,236 um2, so a starting
utilization of 52% asks for (6,087 + 11,236) / 0.52 = 33,310 um2 of core. At
1.4:1 this is about 216 x 154 um. The flow rounds the core up so that its width
and height fall on the row, M4 track and M7 track grids, which gives a core of
219.3 x 155.5 um (34,113 um2 of rows, 51.4% utilization) inside a die of
223.7 x 159.8 um. These figures come from ``make synth layout`` on the RTL with
the duplicated registers (run record of the register fanout).

Two macros stacked (168 um) do not fit that height, so the eight macros stand
in one row along the north edge. Each pair of banks 2c and 2c + 1, which differ
only in the x parity, faces a pin channel c:

::

    north  [M0|ch0|M1] [M2|ch1|M3] [M4|ch2|M5] [M6|ch3|M7]
            x interpolators below every channel
    west   y interpolators (ch0, ch1)   z interpolators   y interpolators (ch2, ch3)   matrix  queue   east
    south  clock, resets, AXI4-Lite, registers and loader, scan

The left macro of a pair is mirrored (MY), so that both pin edges face the
channel. A channel holds the pins of two macros, 2 x 267 on M4 of which 2 x 227
are in use, and the bank address generators, read registers and x stage of the
corner order behind them. About 400 wires leave a channel at its south end. In
the first global routing a 12 um channel came out over-full at its upper end
(2.1% of the die above 100% of the routing resource), and a 15 um channel cut
that to 0.4% at the same slack, so the channels are 15 um wide. The four pairs
with their channels take 193.8 um of the 219.3 um core width. Below the macro row
and its 2.16 um halo, a band 69 um high holds the lanes, the matrix, the queue and
the control logic.

The pins follow the data flow: ``s_axis_*`` on the west edge, ``m_axis_*`` on the
east edge, and ``clk``, the resets, ``ctl_clk_out``, ``s_axil_*`` and the scan
ports on the south edge, all below the macro row. West and east pins are on M4
and south pins on M5.

Routing and power
~~~~~~~~~~~~~~~~~

Signals route on M2 to M7. A third of the M7 tracks is kept free for the image
signal processor's line-buffer buses, which cross the block overhead: eight M7
routing blockages, evenly spaced, cover one third of the die width, and no wire
of the block, supply included, lies in them. The die width is a whole number of
three M7 pitches, so that a third of the tracks is a whole number.

The power grid has M1 and M2 rails, M5 and M6 straps every 5.4 um (M5 over the
macros joins their M4 supply pins), M7 straps in pairs only between the
reserved bands, and M8 straps every 10.8 um, which are the block's supply pins.
The static drop must stay within 3% on each rail, with each macro counted at
3 mW. Decap cells fill part of the free row space before detailed routing,
first in the channels, then beside the clock buffers and in the densest part
of the lane area, and plain fillers take the rest.

Closure rules
~~~~~~~~~~~~~

Registers that feed many loads are duplicated in the RTL: the fractions and
parities once per lane, the valid bits once per stage group, the phase select
once per lane, the bypass select once per colour, the last pixel register once
per matrix row, the lane's column register once for each half of the matrix's
partial products, and each synchronized reset once per 28 loads at most. After
placement no register drives more than 32 loads, counted through buffers and
inverters. LVT is the base flavour. SLVT is offered to synthesis and repair on
critical paths only, and stays below 32% of the cells.

RTL freeze
----------

The RTL is frozen at commit 036797c ("Build the reset synchronizer bypass from
kit cells"), the last change that the first full sign-off runs called for.
The routed design of the clean-checkout sign-off build passed the structure,
crossing and timing checks on this RTL. From here on, an RTL change needs a
reason from a sign-off report, a review row or a failing test, and the run
record that gives it.
