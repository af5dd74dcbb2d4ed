Borbalo-CCM integration notes
=============================

Borbalo-CCM is the colour-correction engine of the image signal processor. It
multiplies every pixel of a 12-bit RGB stream by a 3x3 colour matrix that it
interpolates from a bilateral grid held in eight SRAM banks. It takes one pixel
per cycle of a 1.0 GHz clock and gives it back 17 cycles later. The block is
delivered as one flat hard macro, ``ccm``, in ASAP7. The chip holds two
instances, one in each pipe, each between demosaic on its west edge and tone
mapping on its east edge. Firmware loads the grid over AXI4-Lite on a 500 MHz
control clock that the block makes from ``clk`` and forwards on
``ctl_clk_out``.

This guide gives what you need to place, power, clock and time the two
instances. The ports and registers are described in the Borbalo-CCM interface
document, and the internal design in the Borbalo-CCM specification.

Views
-----

``make handoff`` builds the block from a clean checkout and collects its views
in one folder, with a manifest that lists every file. The LEF and both Liberty
models are also committed under ``views/``, so you can start the floorplan and
the timing of the chip without a build.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - The routed block with ``ccm`` as top cell and the standard cells as
       instances of the kit's layouts. The SRAM cell holds only its outline.
   * - LEF
     - The abstract: outline, signal pins, the M8 supply straps as pins, and
       obstructions on M1 to M8.
   * - Liberty SS
     - Timing model at SS (0.63 V, 100 C), from the extracted parasitics.
   * - Liberty FF
     - Timing model at FF (0.77 V, 0 C). Each model is written in a session of
       its own, so the FF model keeps the fast clock-to-output that hold at the
       chip depends on.
   * - Netlist
     - The final Verilog netlist, with the clock tree, the scan chains and the
       hold buffers.
   * - SPEF SS and FF
     - Parasitics of the routed block, for flat timing of the chip. The kit
       has one set of extraction rules, so both files hold the same
       extraction.
   * - SDC
     - The constraints of the modes ``func`` and ``shift``, written flat.

The models contain no input driver, so no driver delay is folded into their
arcs. Your own drivers come in through the chip netlist. Take the block's area
from the LEF outline. The models' area attribute counts only the cells and the
macros.

For a gate-level simulation of the netlist, use the project's SRAM model in
``tests/models``. The kit's model ORs a write into the old word.

Release 1.1
-----------

Release 1.1 adds a programmable white clip: every output component of an
enabled frame is clamped to ``CLIP_LEVEL``, a new register at ``0x0010``
(interface document, "White clip"). It was made as an ECO on the routed
release 1.0 layout. Every 1.0 cell keeps its place and size, the new registers
and gates stand on sites that decap and filler cells gave up beside the
control registers and the output queue, and only the nets that the change
touched were routed again. The pins, their order, the outline, the reserved M7
bands, the M8 supply pins, the port budgets, the latency of 17 cycles and the
rate of one pixel per cycle are those of 1.0, so your floorplan, power grid and
budgets stay as they are.

``make eco-handoff`` builds the 1.1 set in ``build/handoff-1.1/`` with its
manifest, and the 1.1 LEF and Liberty models are committed under
``views/1.1/``. Take every view again:

.. list-table::
   :header-rows: 1

   * - View
     - What changed
     - What to redo at the chip
   * - LEF
     - Outline, signal pins and M8 supply pins are equal to 1.0's (``make
       eco-abstract-check`` compares them). M1 to M6 are now obstructed over the
       whole block and M7 everywhere outside the eight bands. Each signal pin is
       left open on its own layer, with 0.072 um of the layer's spacing around it,
       so that a chip wire can reach it.
     - Route the chip again, and rerun its DRC and LVS over both instances. The
       1.0 abstract left the tracks between the block's own M3 to M6 shapes
       open, and a chip wire in such a track could now meet an ECO wire.
   * - Liberty SS and FF
     - The AXI4-Lite address inputs now reach the read data and the write error
       in the same cycle (table below). Other arcs moved by at most 0.5 ps.
     - Time the chip again with the new models.
   * - Netlist
     - 24 registers, 200 gates and 16 hold buffers added, one tie cell removed.
     - Rerun gate-level simulation and the chip's equivalence with the new
       netlist.
   * - SPEF SS and FF
     - New extraction of the changed layout (still one extraction in both files).
     - Time hold flat with it.
   * - GDS
     - The changed layout.
     - Merge it again.
   * - SDC
     - No change in the constraints.
     - None.

``STATUS.REVISION`` reads 1 in release 1.1 and 0 in 1.0, so firmware can tell
these two apart, though not 1.1 from the later releases that also read 1
(section "STATUS in each release"). ``CLIP`` answered SLVERR in 1.0 and answers
OKAY now. At its reset value, 4095, the block behaves as 1.0.

The new registers joined two scan chains, so the chain table and the length of
a full load changed:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain
     - Data at ``scan_out``
   * - 0
     - ``ctl_clk``
     - 257 (245 in 1.0)
     - inverted
   * - 3
     - ``clk``
     - 672 (660 in 1.0)
     - not inverted
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13, 14
     - ``clk``
     - 659
     - inverted
   * - 6, 9, 12, 15
     - ``clk``
     - 660
     - not inverted

A full load now takes 672 cycles. A tester that still shifts 660 reads chain 3
wrong. The shift is done as in 1.0 (section "Scan").

The port timing of the 1.1 models, generated as for 1.0:

.. include:: port_timing_1_1.rst

The AXI4-Lite inputs now need 184.0 ps of setup at SS (66.2 ps in 1.0),
because the address of a read or write of ``CLIP`` is decoded from the pins in
the handshake cycle. With the two-cycle exception of section "Clocks", the chip
timing trial met with the fabric's whole 1.1 ns budget on every AXI4-Lite wire,
with +143.4 ps of setup to spare at SS. Hold inside the block is again at least
+10.1 ps at FF and +30.2 ps at SS in both modes, and setup +33.8 ps at SS, the
1.0 figures, since the worst paths are 1.0 paths that the ECO left alone (run
record "Release 1.1 ECO").

Derivative ccm5
---------------

``ccm5`` is the same engine built with five coefficient lanes (``LANES`` = 5) in
place of nine. It has the function of release 1.1, white clip included, and
takes one pixel every second cycle, which gives 500 Mpixel/s at 1.0 GHz. Use it
in a pipe that needs no more than that, such as the 4K30 product, whose stream
needs 297 Mpixel/s with its blanking. It was laid out by the same flow as
``ccm``, on a smaller outline, and the views handed to you name the cell
``ccm5``.

The ports and their names, the clocks, the modes, the resets, the register map,
the I/O budgets and the constraint files are those of ``ccm``. The sections
after this one apply to a ``ccm5`` instance as well, with the figures of this
section in place of those of ``ccm``. The interface document and the
specification of the derivative, written by ``make ccm5-source``, give the
figures that depend on the lane count.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ccm`` 1.1
     - ``ccm5``
   * - Coefficient lanes
     - 9
     - 5
   * - Rate at 1.0 GHz
     - one pixel per cycle
     - one pixel per two cycles
   * - Sustained workload in the sign-off run
     - 100% of the rate
     - 100% of the rate
   * - ``m_axis_tvalid`` after the accepting edge, queue empty
     - 17 cycles
     - 18 cycles
   * - Output queue
     - 20 entries
     - 11 entries
   * - ``STATUS.LANES``
     - 9
     - 5
   * - ``STATUS.REVISION``
     - 1
     - 1
   * - White level sampled at the ``clk`` edge
     - *n* + 16
     - *n* + 17

Here *n* is the edge that accepts the frame's ``tuser`` pixel. With
``LANES`` = 5, ``s_axis_tready`` is low in the cycle after every accepted pixel.

Views of ccm5
~~~~~~~~~~~~~

``make ccm5-handoff`` builds the set in ``build/handoff-ccm5/`` with its
manifest, and the LEF and both Liberty models are committed under
``views/ccm5/``. Each view holds what the ``ccm`` view of its kind holds
(section "Views"), under the cell name ``ccm5``:

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Where the name ``ccm5`` stands
   * - GDS
     - ``ccm5.gds``
     - top cell
   * - LEF
     - ``ccm5.lef``
     - ``MACRO`` and ``FOREIGN``
   * - Liberty SS and FF
     - ``ccm5_ss.lib``, ``ccm5_ff.lib``
     - cell, in the libraries ``ccm5_ss`` and ``ccm5_ff``
   * - Netlist
     - ``ccm5.v``
     - top module
   * - SPEF SS and FF
     - ``ccm5_ss.spef``, ``ccm5_ff.spef``
     - ``*DESIGN``
   * - SDC
     - ``ccm5_func.sdc``, ``ccm5_shift.sdc``
     - ``current_design``

The layout database and the signed-off GDS keep the top cell ``ccm``, as the RTL
does. ``make ccm5-handoff`` streams the hand-off GDS under the top cell ``ccm5``
and compares it with the signed-off one layer by layer, together with their
child cells and placements. The two hold the same geometry on all 46 items of
that comparison.

The abstract is of the release 1.1 kind. M1 to M6 are obstructed over the whole
block and M7 everywhere outside the eight reserved bands. Each signal pin is
left open on its own layer, with 0.072 um of the layer's spacing around it. M8
is obstructed over the supply straps by 13 rectangles 4.2 um high, each over a
VSS and VDD strap pair, and one 1.6 um high over the northmost VSS strap.
Nothing is drawn on M9. ``make ccm5-abstract-check`` holds the LEF to these
obstructions. In a test top, the project's router reached every signal pin of
this abstract and of the 1.1 abstract through its opening and took one bus net
across each band on M7, without a violation (run record "Abstract routing
trial"). The chip's own router was not tried.

Outline and pins of ccm5
~~~~~~~~~~~~~~~~~~~~~~~~

The block is 211.776 um wide and 151.200 um high (32,021 um2, 1.40:1). Its core
lies 2.16 um inside every edge. The eight SRAM macros stand in one row along the
north edge, from 65.04 um to 149.04 um above the south edge, and every signal
pin lies on the west, east or south edge below that row. Place the lower-left
corner on the grid given for ``ccm`` in section "Outline", and the instance in
R0 (section "Orientation"). The pins and bands of ``ccm5`` then fall on the
platform's tracks, as those of ``ccm`` do.

The pins have the shape, the layers and the order of the ``ccm`` pins (section
"Pins"), and only their offsets differ. The offsets below are pin centres,
measured along the edge from the lower-left corner of the block in R0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - First offset (um)
     - Last offset (um)
     - Pitch (um)
   * - ``s_axis_tdata[35:0]``
     - west
     - M4
     - 3.660
     - 55.452
     - 1.440 or 1.488
   * - ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tready``
     - west
     - M4
     - 56.940
     - 61.404
     - 1.488
   * - ``m_axis_tdata[35:0]``
     - east
     - M4
     - 3.660
     - 55.452
     - 1.440 or 1.488
   * - ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tready``
     - east
     - M4
     - 56.940
     - 61.404
     - 1.488
   * - ``scan_in[15:0]``, ``scan_en``, ``test_mode``
     - south
     - M5
     - 3.516
     - 26.556
     - 1.344 or 1.392
   * - ``s_axil_awaddr[15:0]``, ``s_axil_awvalid``, ``s_axil_awready``
     - south
     - M5
     - 27.900
     - 50.940
     - 1.344 or 1.392
   * - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``
     - south
     - M5
     - 52.332
     - 102.492
     - 1.344 or 1.392
   * - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``
     - south
     - M5
     - 103.836
     - 107.916
     - 1.344 or 1.392
   * - ``rst_n``, ``clk``, ``ctl_rst_n``, ``ctl_clk_out``
     - south
     - M5
     - 109.260
     - 113.340
     - 1.344 or 1.392
   * - ``s_axil_araddr[15:0]``, ``s_axil_arvalid``, ``s_axil_arready``
     - south
     - M5
     - 114.684
     - 137.724
     - 1.344 or 1.392
   * - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``, ``s_axil_rready``
     - south
     - M5
     - 139.068
     - 186.540
     - 1.344 or 1.392
   * - ``scan_out[15:0]``
     - south
     - M5
     - 187.884
     - 208.236
     - 1.344 or 1.392

``clk`` is at 110.604 um and ``ctl_clk_out`` at 113.340 um. The west and east
edges hold 40 pins each and the south edge 152, as on ``ccm``, and each input
bit of the pixel bus is again level with its output bit.

Bands and supply pins of ccm5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``ccm5`` instance has eight reserved M7 bands, as ``ccm`` has, and you use
them in the same way (section "Routing over the block"). They stand at new
positions, repeat about every 26.47 um, and hold 1,103 of the 3,309 M7 tracks of
the block.

.. list-table:: Reserved M7 bands of ccm5, from the west edge of the block in R0
   :header-rows: 1

   * - Band
     - From x (um)
     - To x (um)
     - M7 tracks
   * - 0
     - 8.816
     - 17.584
     - 137
   * - 1
     - 35.248
     - 44.080
     - 138
   * - 2
     - 61.744
     - 70.576
     - 138
   * - 3
     - 88.240
     - 97.072
     - 138
   * - 4
     - 114.672
     - 123.504
     - 138
   * - 5
     - 141.168
     - 150.000
     - 138
   * - 6
     - 167.664
     - 176.496
     - 138
   * - 7
     - 194.096
     - 202.928
     - 138

The supply pins are the block's M8 straps. They run east to west across the core
(x from 2.16 to 209.574 um), 1.6 um wide, every 10.8 um for each rail. Each VDD
strap lies 2.6 um above a VSS strap. The northmost VSS strap has no VDD strap
above it, so VSS has one strap more than VDD.

.. list-table::
   :header-rows: 1

   * - Rail
     - Straps
     - First centre y (um)
     - Last centre y (um)
     - Pitch (um)
   * - ``VDD``
     - 13
     - 10.16
     - 139.76
     - 10.8
   * - ``VSS``
     - 14
     - 7.56
     - 147.96
     - 10.8

Connect them as section "Power" describes for ``ccm``, with M9 straps that cross
every M8 strap of both rails. The sign-off run measured the drop inside the
block with each point of its M8 straps held at the supply, and your grid must
keep its drop at those straps within the rest of the 3% limit:

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - Block's own drop
     - Left for the chip grid at the block's M8 straps
   * - ``VDD``
     - 3%
     - 0.525%
     - 2.475%
   * - ``VSS``
     - 3%
     - 0.810%
     - 2.190%

These figures are at the typical corner with the activity of the sustained
workload (one pixel per two cycles), at which one instance takes 58.6 mW, and
with each SRAM macro counted at 3 mW.

Scan chains of ccm5
~~~~~~~~~~~~~~~~~~~

``ccm5`` has the 16 chains and the scan ports of ``ccm``, and it is shifted in
the same way (section "Scan"). Its 7,527 flops are stitched into these chains:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain
     - Data at ``scan_out``
   * - 0
     - ``ctl_clk``
     - 257
     - inverted
   * - 1, 4, 7, 10, 13
     - ``clk``
     - 484
     - not inverted
   * - 2, 3, 5, 6, 8, 9, 11, 12, 14, 15
     - ``clk``
     - 485
     - inverted

A full load takes 485 cycles. The shift simulation of the final netlist in the
sign-off run shifted 740 bits through all 16 chains at 100 MHz and found no
mismatch.

Port timing of ccm5
~~~~~~~~~~~~~~~~~~~

The port timing of the ``ccm5`` models, generated as for ``ccm``:

.. include:: port_timing_ccm5.rst

The AXI4-Lite inputs need 177.9 ps of setup at SS, against 184.0 ps in release
1.1.

Comparison with ccm
~~~~~~~~~~~~~~~~~~~

The table compares ``ccm5`` with release 1.1 of ``ccm``. The timing and clock
figures of both blocks come from their sign-off runs on the routed and
extracted layout (run records "Derivative ccm5" and "Release 1.1 ECO").

.. list-table::
   :header-rows: 1

   * - Item
     - ``ccm5`` against ``ccm`` 1.1
   * - Ports, their names, pin order, pin edges and pin layers
     - The same.
   * - Outline and pin offsets
     - Differ (section "Outline and pins of ccm5").
   * - Reserved M7 bands
     - Eight, as on ``ccm``, at new positions, with 1,103 tracks in place of
       1,165.
   * - Supply pins
     - M8 straps of the same width and pitch, 13 for ``VDD`` and 14 for ``VSS``
       in place of 14 each.
   * - Clocks and the forwarded clock ``ctl_clk_out``
     - The same.
   * - I/O budgets
     - The same.
   * - Constraints
     - The same files for both modes. The handed-off SDC is written from them
       for the ``ccm5`` layout.
   * - Worst setup at SS
     - +46.1 ps (+33.8 ps).
   * - Worst hold at FF and at SS, both modes
     - +10.2 ps and +31.1 ps (+10.1 ps and +30.2 ps).
   * - Mean clock arrival at the ``clk`` port registers, SS and FF
     - 253.6 ps and 144.3 ps (287.9 ps and 166.3 ps).
   * - Mean clock arrival at the ``ctl_clk`` port registers, SS and FF
     - 251.8 ps and 141.5 ps (282.9 ps and 162.3 ps).
   * - Clock skew
     - 24.2 ps (46.0 ps).
   * - Clock skew at the ``clk`` port registers at SS
     - 9.7 ps (17.1 ps).
   * - Clock slew at TT
     - 36.0 ps (50.0 ps).

What the chip does differently
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``ccm5`` instance is placed, powered, clocked and timed as a ``ccm`` instance
is, with these exceptions:

- A chip that holds both blocks reads both abstracts and both pairs of Liberty
  libraries. Their cell and library names differ, so a chip library or a GDS
  merge can hold both without a clash.
- Balance the clock tree of the chip to the ``ccm5`` clock arrival in the
  table above, which is earlier than that of ``ccm``.
- Route the line-buffer buses over a ``ccm5`` instance in the ``ccm5`` bands.
- Connect the chip grid to the ``ccm5`` straps, whose count and positions differ.
- The line-timing controller must delay the frame's metadata by 18 cycles.
- A tester shifts 485 cycles for a full load, in place of 672, and uses the
  chain table above.
- Firmware reads ``STATUS.LANES`` to tell which block it talks to (5 for
  ``ccm5``, 9 for ``ccm``), since both read ``REVISION`` 1 (section "STATUS in
  each release"). A ``CLIP`` write timed against a frame start counts 17 cycles
  in ``ccm5``.

The two-cycle AXI4-Lite exception of section "Clocks" applies to ``ccm5`` as it
does to ``ccm``.

As for ``ccm``, every path into or out of an SRAM, the power and the static drop
rest on the SRAM's typical-only view and are estimates (section "Estimates and
open points"). The outline, pins, bands and straps of ``ccm5`` were read from its
final DEF and its abstract, the band tracks from its floorplan, and the chain
table from its scan stitch. The timing, clock, drop and power figures and the
shift simulation come from its sign-off (``make ccm5-signoff``, which gave
``SIGNOFF PASS`` from a clean checkout; run records "Derivative ccm5" and
"Sign-off from a clean checkout"), and the port timing from the committed
``ccm5`` models.


Release 1.2
-----------

Release 1.2 lowers the power of both blocks on the sustained workload, from
58.4 to 37.5 mW for ``ccm`` and from 58.6 to 35.5 mW for ``ccm5``. Each SRAM
macro is clocked only in cycles in which it reads or writes, a bank skips the
read of a word that its read register already holds, and at five lanes each
two-phase lane takes two coefficients of like sign. Each block was laid out
anew on its predecessor's die, with the same pins, M7 bands and supply pins,
so your floorplan, power grid and routing stay as they are. The specification
and the interface document of each block's copy, section "Scan and clock
gating" and "Clocks and resets", describe the gating.

Function, registers and ``STATUS`` (``LANES``, ``REVISION`` 1) are those of
release 1.1 and ``ccm5``, so firmware cannot tell a 1.2 block from its
predecessor by ``STATUS`` (section "STATUS in each release"). The constraint
files are the same, with one more file for the AXI4-Lite valids. The AXI4-Lite
ports differ in two cases. The ready and valid outputs are now low while both
resets are asserted, and from power-up until the control registers have taken
their reset after the release. In release 1.1 they showed whatever the control
registers held then, and a transfer offered at the release could be taken and
dropped. A transfer is also taken only while its valids are high at the
handshake edge, where release 1.1 acted on one that the master withdrew in
reset (section "Resets and start-up").

``make ccm-lp-handoff`` and ``make ccm5-lp-handoff`` build the sets in
``build/handoff-ccm-lp/`` and ``build/handoff-ccm5-lp/``, under the cell names
``ccm`` and ``ccm5``, and the LEF and Liberty models are committed under
``views/1.2/``.

.. list-table::
   :header-rows: 1

   * - View
     - What changed
     - What to redo at the chip
   * - LEF
     - Outline, pins, their order, the metal obstructions on M1 to M7 and the
       M8 supply pins are equal to the predecessor's (``make
       ccm-lp-abstract-check``, ``make ccm5-lp-abstract-check``). The
       obstructions on the implant layers (LVTN, LVTP, SLVTN, SLVTP) follow
       where the LVT and SLVT cells stand, so the file differs from the
       predecessor's in those lines and in its first comment line.
     - Nothing for routing. Rerun any check that reads the implant layers of
       the abstract.
   * - Liberty SS and FF
     - New arcs of the new layout (tables below).
     - Time the chip again, with the two-cycle exception of section "Clocks".
   * - Netlist
     - A new synthesis and layout: 42,654 cells after synthesis for ``ccm``
       and 30,279 for ``ccm5``.
     - Rerun gate-level simulation and the chip's equivalence.
   * - SPEF SS and FF
     - New extraction.
     - Time hold flat with it.
   * - GDS
     - The new layout.
     - Merge it again.
   * - Scan chain table
     - New chains (table below).
     - Take the new table into the tester program.
   * - SDC
     - The same constraint files, which now also give the settle mark's paths
       to the AXI4-Lite handshake outputs a multicycle of 2, and the paths from
       ``s_axil_awvalid`` and ``s_axil_wvalid`` into ``clk`` registers a
       multicycle of 2. The mark exists only in release 1.2 netlists.
     - None.

The chip balances its tree to the block's mean ``clk`` insertion, which moved
with each new layout, and the ``ctl_clk_out`` arc moved with it. Take both from
the port timing tables at the end of this section, which are generated from
the committed 1.2 models.

The AXI4-Lite outputs still change before ``ctl_clk_out`` reaches the master's
registers, so their hold at the master needs the delay of section "Clocks".
The chip timing trial, run again with the 1.2 models and four
``HB4xp67_ASAP7_75t_L`` buffers on each output path, left +130.7 ps at SS and
+66.6 ps at FF for ``ccm`` (1.1: +120.0 and +58.4 ps) and +121.9 and +61.9 ps
for ``ccm5`` (+54.7 and +30.1 ps), and met setup with the exception in both
directions at both corners (run record "Transfers withdrawn by a control
reset"). Repair hold on these paths again with the new models.

The chains were stitched again. A full load takes 661 cycles for ``ccm`` (672
in 1.1) and 486 for ``ccm5`` (485). Each chain inverts its data when it holds
an odd number of flops:

.. list-table::
   :header-rows: 1

   * - Block
     - Chains
     - Clock
     - Flops in each chain
     - Data at ``scan_out``
   * - ``ccm`` 1.2
     - 0
     - ``ctl_clk``
     - 264
     - not inverted
   * - ``ccm`` 1.2
     - 1, 4, 8, 12
     - ``clk``
     - 660
     - not inverted
   * - ``ccm`` 1.2
     - 2, 3, 5, 6, 7, 9, 10, 11, 13, 14, 15
     - ``clk``
     - 661
     - inverted
   * - ``ccm5`` 1.2
     - 0
     - ``ctl_clk``
     - 264
     - not inverted
   * - ``ccm5`` 1.2
     - 1, 2, 3, 5, 6, 7, 9, 10, 11, 13, 14
     - ``clk``
     - 485
     - inverted
   * - ``ccm5`` 1.2
     - 4, 8, 12, 15
     - ``clk``
     - 486
     - not inverted

The SRAM macros get no clock edge while ``scan_en`` is high, so a shift
neither reads nor writes the grid. The registers in front of the macros hold
shifted values after a scan load, and the first clock edge with ``scan_en`` low
can write the grid from them, as any shift edge could in release 1.1, so load
the grid again after a scan test.

The port timing of the 1.2 models, generated as for 1.0:

.. include:: port_timing_ccm_lp.rst

.. include:: port_timing_ccm5_lp.rst

Speed grade ccm8k
-----------------

``ccm8k`` is release 1.2 of ``ccm`` closed at 1.2 GHz for the 8K30 product
(1,188 Mpixel/s with blanking, against 1,200 at one pixel per cycle). Its
function at the pixel ports, its registers, ``STATUS``, resets, latency of 17
cycles and output queue of 20 entries are those of ``ccm`` 1.2, and so are the
outline, pins, M7 bands and supply pins: it takes the slot of ``ccm`` in your
floorplan with no change to routing or the power grid. Every view names the
cell ``ccm8k``, so that a chip library can hold both blocks. ``make
ccm8k-handoff`` builds the set in ``build/handoff-ccm8k/``, and the LEF and
Liberty models are committed under ``views/ccm8k/``.

Clocks
~~~~~~

Drive ``clk`` at 1.2 GHz (833 ps). The block divides it by two as before, so
``ctl_clk`` and ``ctl_clk_out`` run at 600 MHz, and the fabric's AXI4-Lite port
to the block must meet 600 MHz. Declare ``ctl_clk_out`` as in section "Clocks",
with a period of 1,666 ps, and keep the two-cycle exception on the AXI4-Lite
paths. The block counts the fabric's 1.1 ns from ``ctl_clk_out``, the clock that
the fabric's registers take, where ``ccm`` counts it from the mean ``ctl_clk``
arrival inside the block. ``ctl_clk_out`` leaves through a BUFx12, and the
chip timing trial hung the fabric's 114 registers on it with no tree.

Port timing
~~~~~~~~~~~

Every pixel and AXI4-Lite input enters a register with no logic in front, and
every pixel output comes from a register, so the input setup times fell and the
pixel outputs settle earlier. From the models at SS, against ``ccm`` 1.2:

.. list-table::
   :header-rows: 1

   * - Port group
     - ``ccm8k``
     - ``ccm`` 1.2
   * - ``s_axis_*`` inputs, setup and hold
     - -10.0 ps, 156.6 ps
     - 172.3 ps, 169.0 ps
   * - ``m_axis_tready``, setup and hold
     - -8.1 ps, 169.9 ps
     - 24.8 ps, 170.1 ps
   * - ``s_axil_*`` inputs, setup and hold
     - -28.9 ps, 172.4 ps
     - 106.9 ps, 184.6 ps
   * - ``m_axis_*`` outputs, shortest and longest
     - 354.3 ps, 451.3 ps
     - 374.3 ps, 593.8 ps
   * - ``s_axis_tready``, shortest and longest
     - 502.8 ps, 536.3 ps
     - 428.4 ps, 451.7 ps
   * - ``s_axil_*`` outputs, shortest and longest
     - 376.9 ps, 464.8 ps
     - 350.9 ps, 433.5 ps
   * - ``ctl_clk_out``, shortest and longest
     - 304.4 ps, 334.2 ps
     - 297.4 ps, 333.3 ps
   * - Smallest ``clk`` period of the model
     - 786.0 ps
     - 976.7 ps

``s_axis_tready`` now also drives logic inside the block and leaves later, well
within its budget. The AXI4-Lite handshake is that of ``ccm`` but for one case,
a write that is not a committing word and is offered while the core is in reset
or a commit cut off by a control reset is pending: its readies rise one
``ctl_clk`` cycle later (interface document, section "Handshake cycles in
ccm8k").

The chip timing trial with the ``ccm8k`` models at 1.2 GHz and the two-cycle
exception met at SS with +77.2 ps into the block and +4.0 ps out of it, and
at FF with +257.2 and +244.1 ps, with hold met in both directions; without the
exception it failed (run record "Speed grade ccm8k"). Repair the AXI4-Lite
output hold at your fabric registers with these models, as for ``ccm``.

Insertion and scan
~~~~~~~~~~~~~~~~~~

Balance your tree to the block's mean ``clk`` insertion, from the clock report
of the final layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ccm8k``
     - ``ccm`` 1.2
   * - Mean ``clk`` insertion at SS and FF
     - 297.3 ps, 167.8 ps
     - 270.2 ps, 160.0 ps
   * - Mean ``ctl_clk`` insertion at SS and FF
     - 295.9 ps, 168.1 ps
     - 258.6 ps, 143.5 ps

The chains were stitched anew. A full load takes 695 cycles. Each chain inverts
its data when it holds an odd number of flops:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain
     - Data at ``scan_out``
   * - 0
     - ``ctl_clk``
     - 259
     - inverted
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13, 14
     - ``clk``
     - 694
     - not inverted
   * - 3, 6, 9, 12, 15
     - ``clk``
     - 695
     - inverted

Take the ``ccm8k`` GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of both
modes, time the chip again with the models at 1.2 GHz, rerun gate-level
simulation and equivalence with the netlist, and load the tester program with
the chain table above.

.. include:: port_timing_ccm8k.rst

Release 1.3 of ccm8k
--------------------

Release 1.3 of ``ccm8k`` is the speed grade laid out again with spare cells and
revision cells, so that a fault found after tape-out can be mended in the metal
and via masks alone. Its ports, registers, resets, latency and handshakes are
those of ``ccm8k``, and so are the outline, pins, order of pins, M7 bands and
supply pins: the abstract equals that of ``ccm8k`` in outline, pins and
obstructions on M1 to M8, and the hand-off cell is again ``ccm8k``, so the
release takes the grade's slot. ``make ccm8k-spare-handoff`` builds the set, and
the LEF and Liberty models are committed under ``views/ccm8k_1_3/``. The
figures below come from run ``ccm8k-spare-8`` and sign-off run ``signoff-11``.

The five AXI4-Lite handshakes (``s_axil_awready``, ``s_axil_wready``,
``s_axil_bvalid``, ``s_axil_arready``, ``s_axil_rvalid``) come from ``clk``
registers that change only at the ``clk`` edges that are also ``ctl_clk``
edges, or while ``ctl_clk`` stands still after the joint power-up reset, as
every other AXI4-Lite output comes from a register. Their values are those of
``ccm8k`` in every cycle. Time them as you time the other AXI4-Lite outputs,
against ``ctl_clk_out`` with the two-cycle exception.

Revision
~~~~~~~~

``STATUS.REVISION`` reads 3 (section "STATUS in each release"). Each bit comes
from a pair of tie cells under ``u_csr.u_revision``: ``u_bit<i>_high`` (TIEHIx1)
and ``u_bit<i>_low`` (TIELOx1), one driving the bit and the other placed beside
it with its output open (0.49 to 1.03 um apart, centre to centre). To give a
later metal-only change another revision, you move a bit's net from its driving
cell to the open one.

Clocks, insertion and port timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Drive ``clk`` at 1.2 GHz and take ``ctl_clk_out`` at 600 MHz as for ``ccm8k``.
Balance your tree to the new insertion:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - ``ccm8k``
   * - Mean ``clk`` insertion at SS and FF
     - 278.4 ps, 160.2 ps
     - 297.3 ps, 167.8 ps
   * - Mean ``ctl_clk`` insertion at SS and FF
     - 274.9 ps, 155.8 ps
     - 295.9 ps, 168.1 ps
   * - ``s_axis_*`` inputs, setup and hold at SS
     - -30.1 ps, 171.4 ps
     - -10.0 ps, 156.6 ps
   * - ``s_axil_*`` inputs, setup and hold at SS
     - -21.2 ps, 172.2 ps
     - -28.9 ps, 172.4 ps
   * - ``m_axis_*`` outputs, shortest and longest at SS
     - 342.3 ps, 428.1 ps
     - 354.3 ps, 451.3 ps
   * - ``s_axil_*`` outputs, shortest and longest at SS
     - 384.6 ps, 454.3 ps
     - 376.9 ps, 464.8 ps
   * - ``ctl_clk_out``, shortest and longest at SS
     - 302.7 ps, 334.3 ps
     - 304.4 ps, 334.2 ps

The chip timing trial with the release 1.3 models at 1.2 GHz, with master
registers on ``ctl_clk_out``, four hold buffers on each output, the whole 1.1
ns on each wire and the two-cycle exception, meets every AXI4-Lite input and
output at SS and FF:

.. list-table::
   :header-rows: 1

   * - Corner
     - Into the block, setup and hold
     - Out of the block, setup and hold
   * - SS
     - +64.9 ps, +186.1 ps
     - +13.2 ps, +183.1 ps
   * - FF
     - +248.5 ps, +100.4 ps
     - +247.6 ps, +87.8 ps

Without the exception it fails, by -768.1 ps into the block and -819.8 ps out
of it at SS. Output setup at SS has the least margin (``ccm8k``: +4.0 ps), so
time the chip with these models. The handshakes leave up to 448.3 ps after
``clk`` at SS and the other outputs up to 426.6 ps, because the handshakes'
own output hold takes one more hold buffer inside the block.

.. include:: port_timing_ccm8k_spare.rst

Scan chains
~~~~~~~~~~~

The spare flops are in the chains of their clock, and the five handshake
registers are in the ``clk`` chains, so a full load takes 710 cycles:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain
     - Data at ``scan_out``
   * - 0
     - ``ctl_clk``
     - 286
     - not inverted
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13, 14
     - ``clk``
     - 709
     - inverted
   * - 3, 6, 9, 12, 15
     - ``clk``
     - 710
     - not inverted

The chain order of run ``ccm8k-spare-8`` is ``build/ccm8k-spare/layout/scan_chains.txt``
in the hand-off set.

Spare clusters
~~~~~~~~~~~~~~

There are 124 clusters of 12 cells, 1,488 cells and 215.1 um2 in all. Each holds
two SDFHx1 scan flops, two NAND2x1, two NOR2x1, an AOI22x1, an OAI22x1, an
XOR2x1, an INVx1, a BUFx4 and a TIELOx1 that holds every spare input. They stand
on a lattice over the rows and down the middle of each channel between the
macros (103), among the AXI4-Lite and control registers, the pixel input
registers, the output queue and the matrix's last stage (10), and where a
register was still out of reach (11). 111 clusters take ``clk`` and 13 take
``ctl_clk``. Every register has both flops of a cluster of its own clock within
13.45 um (``clk``) or 12.96 um (``ctl_clk``), Manhattan.

.. list-table::
   :header-rows: 1

   * - Name
     - What it is
   * - ``spare_<n>_<kind>_<i>``
     - cell ``i`` of kind ``flop``, ``nand2``, ``nor2``, ``aoi22``, ``oai22``,
       ``xor2``, ``inv``, ``buf`` or ``tie`` in cluster ``n``
   * - ``spare_<n>_tie``
     - the net of the cluster's tie cell, on every spare input
   * - ``spare_<n>_flop_<i>_qn``
     - a spare flop's output, which continues its scan chain

The spare gates and tie nets are dont_touch, and every spare cell is fixed. A
spare flop hangs on the ungated tree of its clock and is balanced with the
registers around it, with its scan input, scan enable and clock in place, so a
fix that takes one adds no clock change and keeps the chain. To use a spare in a
metal-only fix, you release the dont_touch on the cells and nets that you
change, move their pins from the tie net to the nets of the fix, and reroute
only the changed nets. A flop taken as a functional register keeps its place in
the chain, so the chain table stays; its D then comes from the fix. Afterwards
rebuild the views from the changed database with the level's view targets, and
rerun the chip timing trial, gate-level simulation and equivalence.
``make ccm8k-spare-metal-trial`` is a worked example (run record "Release 1.3
of ccm8k"): it moves revision bits 0 and 1 to their low cells and drives bit 2
from the nearest spare inverter, reroutes five nets on M1 to M4 and reads
``REVISION`` 4 from the changed netlist.

Release 1.4 of ccm8k
--------------------

Release 1.4 of ``ccm8k`` adds ``STATUS.CLIPPED`` (bit 10), so that tuning
firmware can tell that a frame was corrected with a matrix or a white level
that saturates without reading its pixels, and ``STATUS.REVISION`` reads 4. The
interface document of the release, section "Registers", gives the flag's set,
clear and reset, and the edge at which a pixel counts. The release also takes
an AXI4-Lite transfer only while its valids are high at the handshake edge
(section "Resets and start-up"). Everything else at the ports is that of
release 1.3, and so are the outline, pins, placement, clock tree and abstract:
the change was made on the routed 1.3 database in the metal and via layers
alone, with every cell where it was. The hand-off cell is again ``ccm8k``. The
figures below come from run ``ccm8k-eco-valids-1`` and sign-off run
``signoff-13``.

``STATUS`` reads as follows (section "STATUS in each release"):

.. list-table::
   :header-rows: 1

   * - Release
     - Cell
     - ``LANES``
     - ``REVISION``
     - Power-up wait
   * - 1.4 of ``ccm8k``, with ``CLIPPED``
     - ``ccm8k``
     - 9
     - 4
     - not needed

Spares used
~~~~~~~~~~~

The change takes 31 of the 1,488 spare cells, in eleven clusters. Two spare
flops of cluster 72 hold the sticky flag (``spare_72_flop_1``) and the matrix's
registered clamp term (``spare_72_flop_0``), each on the ungated ``clk`` tree
and still in its scan chain, so the chain table of release 1.3 stands. The
gates form the clamp and clip terms at the matrix and queue, the clear from the
registered ``STATUS`` write, and bit 10 of the read data. Five more gates near
the port registers form the write and read handshake terms (the ready register
ANDed with its valids), which every action of a transfer now takes. Revision
bits 0 and 1 moved to their low tie cells and bit 2 to its high cell.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares used
     - Free spares within 15 um
   * - 72
     - both flops, NOR2, NAND2, AOI22, OAI22, INV
     - 14
   * - 8
     - two NAND2, AOI22, INV
     - 43
   * - 9
     - INV, OAI22
     - 30
   * - 59
     - INV, AOI22
     - none
   * - 79
     - NOR2, NAND2, AOI22
     - 31
   * - 100
     - BUFx4 on the 70 um net of the queue's valid bit
     - 33
   * - 1
     - NAND2, AOI22, INV
     - 37
   * - 121
     - two NAND2, two NOR2, BUFx4 on the write handshake term's 13 loads
     - 25
   * - 122
     - INV
     - 40
   * - 68
     - NAND2 of the write valids
     - 6
   * - 117
     - INV, NAND2 of the read handshake term
     - 55

The other 1,457 spares stay as release 1.3 left them, on their tie nets. A
later metal fix near the matrix's last stage should take its cells from
clusters 8, 79 and 122 rather than 59 and 72, and one near the register port
from clusters 117 and 122 rather than 68.

Views
~~~~~

``make ccm8k-eco-handoff`` builds the set in ``build/ccm8k-eco/handoff/``
with a manifest of sizes and checksums. The abstract, both Liberty models and
the constraints of both modes are committed under ``views/ccm8k_1_4/``. The
GDS, netlist and SPEF are built, not committed, since the repository keeps no
netlist, GDS or parasitics. The views were rebuilt from the changed database
as those of release 1.3 were: extraction of the whole layout, then one session
for each corner, each with only its own corner's libraries loaded and the
functional constraints without input drivers. The abstract equals that of
release 1.3 below its header line, so a chip floorplan made for 1.3 takes 1.4
unchanged. The port timing is that of 1.3 within 0.5 ps except at the
AXI4-Lite inputs, whose worst setup at SS grew from -21.3 to 195.3 ps, since the
write valids now reach the white level's frame view. With these models the chip
timing trial misses input setup at SS by 151.8 ps on ``s_axil_awvalid`` (run
record "Transfers withdrawn by a control reset"), while the block meets the
specification's 1.1 ns from ``ctl_clk_out`` on that path by +19.1 ps. Time the
AXI4-Lite inputs with your own fabric's delays before you take release 1.4.
Read the constraints
from the committed files. Apart from the header line they differ from those of
release 1.3 only in the register whose clock pin the pixel port budgets refer
to, the one nearest the mean ``clk`` arrival, which the constraints pick again
on the changed layout.

.. include:: port_timing_ccm8k_eco.rst

Placement
---------

Outline
~~~~~~~

The block is 223.68 um wide and 159.84 um high (35,753 um2, 1.40:1). Its
standard-cell rows start 2.16 um inside every edge. The eight SRAM macros stand
in one row along the north edge, from 73.68 um to 157.68 um above the south
edge, and every signal pin lies on the west, east or south edge below that row.

Place the lower-left corner of each instance at a multiple of 0.192 um in x and
2.16 um in y from the origin of the chip's track grid. Every pin and every
reserved M7 band then falls on the platform's tracks (M4 and M5 every 0.048 um
from 0.012 um, M7 every 0.064 um from 0.016 um), and the block's rows keep the
chip's row pitch in y. The north edge has no signal pins. Leave routing room in
front of the west, east and south edges, where the pins are reached from
outside.

Orientation
~~~~~~~~~~~

Place both instances in R0. The pin sides fix the pixel flow from west to east,
and R0 is the only orientation that sign-off has checked.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Pixel input
     - Clock, resets, AXI4-Lite, scan
     - Use
   * - R0
     - west
     - south
     - Released.
   * - MX
     - west
     - north
     - Not released (below).
   * - MY, R180
     - east
     - south or north
     - Not allowed, because the pixels would enter from tone mapping.
   * - R90, R270
     - south or north
     - west or east
     - Not allowed, because the M7 bands would turn across the buses.

MX keeps the flow from west to east and leaves the reserved M7 bands at the
same x ranges, because the bands run the full height of the block. It moves
``clk``, the resets, AXI4-Lite and scan to the north edge and the SRAM row to
the south edge. Nothing inside the block forbids that, but a mirrored instance
has not been checked. Its west and east pins would also lie half an M4 track
off the grid above unless the corner is placed at an odd multiple of 1.08 um in
y. Ask for MX to be checked before your floorplan relies on it.

Pins
~~~~

Every signal pin is a 0.024 um wide stub that reaches 0.24 um into the block
from its edge. West and east pins are on M4, and south pins are on M5. The
offsets below are pin centres, measured along the edge from the lower-left
corner of the block in R0. Bit 0 of every bus has the lowest offset. The pitch
alternates between the two values given, because the pins are spread evenly
and then put on the nearest track.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - First offset (um)
     - Last offset (um)
     - Pitch (um)
   * - ``s_axis_tdata[35:0]``
     - west
     - M4
     - 3.852
     - 63.084
     - 1.680 or 1.728
   * - ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tready``
     - west
     - M4
     - 64.764
     - 69.852
     - 1.680 or 1.728
   * - ``m_axis_tdata[35:0]``
     - east
     - M4
     - 3.852
     - 63.084
     - 1.680 or 1.728
   * - ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tready``
     - east
     - M4
     - 64.764
     - 69.852
     - 1.680 or 1.728
   * - ``scan_in[15:0]``, ``scan_en``, ``test_mode``
     - south
     - M5
     - 3.612
     - 27.948
     - 1.392 or 1.440
   * - ``s_axil_awaddr[15:0]``, ``s_axil_awvalid``, ``s_axil_awready``
     - south
     - M5
     - 29.388
     - 53.772
     - 1.392 or 1.440
   * - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``
     - south
     - M5
     - 55.212
     - 108.252
     - 1.392 or 1.440
   * - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``
     - south
     - M5
     - 109.692
     - 113.964
     - 1.392 or 1.440
   * - ``rst_n``, ``clk``, ``ctl_rst_n``, ``ctl_clk_out``
     - south
     - M5
     - 115.404
     - 119.724
     - 1.440
   * - ``s_axil_araddr[15:0]``, ``s_axil_arvalid``, ``s_axil_arready``
     - south
     - M5
     - 121.164
     - 145.548
     - 1.392 or 1.440
   * - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``, ``s_axil_rready``
     - south
     - M5
     - 146.940
     - 197.148
     - 1.392 or 1.440
   * - ``scan_out[15:0]``
     - south
     - M5
     - 198.588
     - 220.092
     - 1.392 or 1.440

Within a row the ports follow the order of the first column, so ``clk`` is at
116.844 um and ``ctl_clk_out`` at 119.724 um. The west and east edges hold 40
pins each and the south edge 152. The same offsets on the west and east edges
put each input bit of the pixel bus level with its output bit.

Abstract
~~~~~~~~

The LEF obstructs what the block draws on each layer:

- M1 and M2 are obstructed over nearly the whole core (92% of the outline).
- M3 to M6 carry the shapes of the block's own wiring and supply straps, with
  the tracks between them left open.
- M7 carries the block's wiring and its supply strap pairs outside the eight
  reserved bands (28% of the outline). Nothing is obstructed inside the bands.
- M8 is obstructed by 14 rectangles, each 4.2 um high over one VSS and VDD
  strap pair, across the core width.
- The threshold-voltage implant layers of the cells are obstructed inside the
  core.

Nothing is drawn on M9.

Routing over the block
----------------------

A third of the M7 tracks over each instance is reserved for the line-buffer
buses of the image signal processor. The block keeps every wire, its supply
included, out of eight vertical bands that run the full height of the block.
Route the buses north to south on M7 inside these bands, and use no other M7
track over the block. Everything outside the bands on M7 belongs to the block.

.. list-table:: Reserved M7 bands, from the west edge of the block in R0
   :header-rows: 1

   * - Band
     - From x (um)
     - To x (um)
     - M7 tracks
   * - 0
     - 9.328
     - 18.608
     - 145
   * - 1
     - 37.232
     - 46.576
     - 146
   * - 2
     - 65.264
     - 74.544
     - 145
   * - 3
     - 93.168
     - 102.512
     - 146
   * - 4
     - 121.136
     - 130.480
     - 146
   * - 5
     - 149.104
     - 158.384
     - 145
   * - 6
     - 177.072
     - 186.416
     - 146
   * - 7
     - 205.040
     - 214.384
     - 146

The bands hold 1,165 of the 3,495 M7 tracks of the block. Each band is centred
in one eighth of the width, so the bands repeat about every 27.96 um.

M8 over the block carries the supply straps. The abstract leaves M8 open
between the strap pairs, but the block was extracted with nothing above its own
wiring, so keep chip signals off M8 over the block. M9 is free for the chip's
supply grid and for chip signals.

Power
-----

The supply pins are the block's M8 straps. They run east to west across the core
(x from 2.16 to 221.508 um), 1.6 um wide, every 10.8 um for each rail. Each VSS
strap lies 2.6 um below its VDD strap, which leaves 1.0 um between them.

.. list-table::
   :header-rows: 1

   * - Rail
     - Straps
     - First centre y (um)
     - Last centre y (um)
     - Pitch (um)
   * - ``VDD``
     - 14
     - 10.16
     - 150.56
     - 10.8
   * - ``VSS``
     - 14
     - 7.56
     - 147.96
     - 10.8

Inside the block, M8 feeds three pairs of M7 straps in each of the seven gaps
between the reserved bands, which feed the M6 and M5 straps, the SRAM supply
pins and the cell rails. Connect your grid with vertical M9 straps that cross
every M8 strap of both rails, with V8 vias at each crossing. M9 straps over the
gaps between the bands give the shortest path down to the M7 straps. Give the
V8 arrays an explicit cut pitch, since the default arrays of the power grid
generator break the cut spacing of the upper vias on this kit. The technology
LEF asks for 0.04 um cuts at 0.057 um spacing, so the pitch must be at least
0.097 um, and 0.114 um in both directions leaves room. The platform gives M8
and M9 no resistance, so set one on both layers before you analyse the drop of
the chip grid.

The static drop is limited to 3% of the supply on each rail, from the chip's
supply to the cells of the block. The drops of the chip grid and of the block
add, so the limit is shared between the two levels. The block's own drop was
found with every point of its M8 straps held at the supply. Your grid must
therefore keep the drop at every point of those straps, including the drop
along them between your M9 crossings, within what the block leaves.

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - Block's own drop
     - Left for the chip grid at the block's M8 straps
   * - ``VDD``
     - 3%
     - 0.47%
     - 2.53%
   * - ``VSS``
     - 3%
     - 0.53%
     - 2.47%

The block's figures are at the typical corner, with the activity of the
sustained workload (one pixel per cycle), at which one instance takes 58.4 mW.
Each SRAM macro is counted at 3 mW of that.

Clocks
------

Drive ``clk``, on the south edge at 116.844 um, at 1.0 GHz from the chip's
tree. The block's timing assumed a ``BUFx2_ASAP7_75t_L`` driving every input,
``clk`` included. A slower edge at the pin lengthens the insertion delay as the
models give it.

The block makes its control clock ``ctl_clk`` by gating ``clk`` on every second
cycle, and forwards it through buffers on ``ctl_clk_out``. The constraints
declare it as a generated clock of ``clk`` with edges 1, 2 and 5. Each rising
edge of ``ctl_clk`` is therefore a rising edge of ``clk``, and the clock is high
for 500 ps and low for 1,500 ps. In the chip constraints, declare a generated
clock on the instance's ``ctl_clk_out`` pin with the same edges, take the point
where the chip defines ``clk`` as its source, and propagate it. Its latency then
runs through the chip's tree and the models' arc from ``clk`` to
``ctl_clk_out``. Do not take the instance's ``clk`` pin as the source, because
OpenSTA never finished its clock search with that source in the chip timing
trial.

Clock the AXI4-Lite master of each instance, or the bridge in front of it, with
that instance's own ``ctl_clk_out``. The timing models relate every AXI4-Lite
arc to ``clk``, because a model holds no generated clock, so a chip timing run
with the models checks these paths in one ``clk`` cycle. The block samples its
AXI4-Lite inputs and changes its AXI4-Lite outputs only at ``ctl_clk`` edges,
which are every second ``clk`` edge. Give the paths between the master's
registers and the ``s_axil_*`` pins a multicycle of 2 for setup and 1 for hold,
counted in ``clk`` cycles at the block's end of each path. That end captures the
inputs and launches the outputs, so the inputs take ``-end`` and the outputs
``-start``. Name the end in every command, because with the default ends the
outputs' setup is checked over three ``clk`` cycles and every hold check moves
by one ``clk`` cycle. For an instance ``u_ccm`` whose control clock you named
``ctl_clk``:

.. code-block:: tcl

   set axil_in [get_pins u_ccm/s_axil_* -filter "direction == input"]
   set axil_out [get_pins u_ccm/s_axil_* -filter "direction == output"]
   set_multicycle_path 2 -setup -end -from [get_clocks ctl_clk] -through $axil_in -to [get_clocks clk]
   set_multicycle_path 1 -hold -end -from [get_clocks ctl_clk] -through $axil_in -to [get_clocks clk]
   set_multicycle_path 2 -setup -start -from [get_clocks clk] -through $axil_out -to [get_clocks ctl_clk]
   set_multicycle_path 1 -hold -start -from [get_clocks clk] -through $axil_out -to [get_clocks ctl_clk]

Flat timing with the netlist and the block's constraints keeps ``ctl_clk`` and
needs no such exception.

``make chip-timing`` times the models of a block in a test top that has a
master register on every ``s_axil_*`` pin, clocked from ``ctl_clk_out``, with
the master's whole 1.1 ns on each wire between them (run record "Chip timing
trial"). With the exception, setup and hold meet at both corners. Without it,
setup misses in both directions, because in a single ``clk`` cycle the master
keeps only about 0.3 ns at SS for its wiring and logic.

The AXI4-Lite outputs of the block change before ``ctl_clk_out`` reaches the
master's registers, so their hold at the master needs delay that the chip adds.
In the trial the 114 master registers hang on ``ctl_clk_out`` with no tree.
Without added delay the outputs missed hold by the figures in the last column
of the table, and four ``HB4xp67_ASAP7_75t_L`` hold buffers on each output
path gave the figures in the hold column. Every picosecond of tree that you
build below ``ctl_clk_out`` adds to the delay needed. Keep that tree short,
and repair hold on these paths at both corners to the 6 ps port margin of
section "Timing budgets". The figures include 5% OCV on the models' arcs, as on
every cell.

.. list-table::
   :header-rows: 1

   * - Block
     - Corner
     - Worst setup with the exception
     - Worst setup without it
     - Worst hold, four hold buffers
     - Worst hold at the master, no added delay
   * - ``ccm`` 1.1
     - SS
     - +143.4 ps
     - -856.6 ps
     - +120.0 ps
     - -121.8 ps
   * - ``ccm`` 1.1
     - FF
     - +463.1 ps
     - -536.9 ps
     - +58.4 ps
     - -71.0 ps
   * - ``ccm5``
     - SS
     - +92.5 ps
     - -907.5 ps
     - +54.7 ps
     - -192.0 ps
   * - ``ccm5``
     - FF
     - +429.0 ps
     - -571.0 ps
     - +30.1 ps
     - -102.6 ps

``ctl_clk_out`` stops low while both resets are asserted together, within 6
``clk`` cycles of the later of the two falls. It runs again within 8 cycles of
the first release, and it keeps running through either reset alone. Logic that
needs clock edges while both resets of the engine are asserted, such as the
reset of the master itself, must not take them from ``ctl_clk_out``.

Which ``clk`` edges are ``ctl_clk`` edges is decided when the clock starts
again after a joint reset. The control clocks of the two instances can
therefore be one ``clk`` cycle apart, even with shared resets. Avoid paths
between the two control clocks, or time them in one ``clk`` cycle.

The port budgets count from the mean clock arrival at the block's registers.
Balance the chip's tree so that the chip's registers on paths to and from the
block get the clock at that mean latency. The clock must then reach the block's
``clk`` pin earlier than their clock pins by the latency in the table. Both
models also carry the range of the block's insertion delay on ``clk`` as minimum
and maximum clock tree paths, which a tree builder reads for a macro clock pin.

.. list-table::
   :header-rows: 1

   * - Clock latency from the ``clk`` pin
     - SS
     - FF
   * - ``clk`` registers, mean
     - 302 ps
     - 173 ps
   * - ``clk`` registers, earliest and latest
     - 283 ps, 316 ps
     - 162 ps, 185 ps
   * - ``ctl_clk`` registers, mean
     - 296 ps
     - 168 ps

Timing budgets
--------------

The top-level owner has split the cycle at each interface as in the table. For
an input, the budget is the latest time after the clock edge at which the data
may reach the pin. For an output, it is the time that the chip's path from the
pin to its capturing register may take. Both count from the clock edge as it
reaches the block's registers on average, at every corner. The block meets its
share of every budget at SS and FF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
     - Load the block assumes
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``
     - ``clk``
     - 400 ps
     -
   * - ``s_axis_tready``
     - ``clk``
     - 400 ps
     - 4 fF
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``
     - ``clk``
     - 500 ps
     - 12 fF
   * - ``m_axis_tready``
     - ``clk``
     - 500 ps
     -
   * - ``s_axil_*`` inputs
     - ``ctl_clk``
     - 1.1 ns of the 2 ns control cycle
     -
   * - ``s_axil_*`` outputs
     - ``ctl_clk``
     - 1.1 ns of the 2 ns control cycle
     - 8 fF
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - ``clk``
     - 500 ps
     - 8 fF on ``scan_out``
   * - ``ctl_clk_out``
     - ``ctl_clk``
     - 500 ps
     - 8 fF
   * - ``rst_n``, ``ctl_rst_n``
     - ``clk``
     - 500 ps, asynchronous, no hold requirement
     -

In the ``shift`` mode every port has 4 ns of the 10 ns cycle. The reset inputs
are synchronized inside, and the path from each to the first synchronizer
stage is bounded to 1 ns without clock latency.

The table below is generated from the SS and FF models. It gives, for each port
group, the figures that the chip's timing will see at the pins of the block.

.. include:: port_timing.rst

Hold at the ports is met with no delay outside the block, so the chip's paths
into and out of each instance need hold margin of their own. Keep at least
6 ps of hold slack at every port of the block in the chip's timing with the
models, because hold of a hardened block timed flat inside a chip on this kit
has read 4 to 6 ps worse than in the block alone. Time hold at the chip flat as
well, with the netlist and the SPEF of each instance.

Resets and start-up
-------------------

``rst_n`` resets the pixel path and ``ctl_rst_n`` the control registers. Both
are asynchronous, active low and synchronized inside on ``clk``, so you can
drive them from any domain, in any order and at any time. Every register takes
its reset synchronously, so ``clk`` must run while a reset is asserted.

At power-up, hold ``test_mode`` and ``scan_en`` low, run ``clk``, and assert both
resets together for at least 12 ``clk`` cycles. The grid loader is cleared only
while both synchronized resets are asserted together, and the control reset
reaches its registers four cycles after the core reset. After that, either
reset can be used alone.

.. list-table::
   :header-rows: 1

   * - Event
     - What you see
   * - ``rst_n`` released
     - ``s_axis_tready`` may rise 3 to 6 ``clk`` cycles later. The engine stays
       disabled, and pixels pass through unchanged, until the next pixel with
       ``tuser``.
   * - ``ctl_rst_n`` released
     - The AXI4-Lite ready outputs may rise within 12 ``clk`` cycles. The
       registers hold their reset values, with ``ENABLE`` at 0. The frame in
       progress finishes with the configuration that it captured.
   * - Both released after a joint reset
     - ``ctl_clk_out`` runs again within 8 ``clk`` cycles, and the control
       registers see their reset on its first edges.

A transfer that you offer in the first cycle after a reset ends waits for its
ready, except after a joint reset from power-up in releases 1.0, 1.1 and
``ccm5``, which need the power-up wait of section "STATUS in each release".

A transfer takes place only at an edge where its valid and ready are both high.
If the fabric master shares ``ctl_rst_n`` and drops its valids when the reset
is asserted, while the block's readies are still high, nothing is transferred:
no register, staging word or grid node changes, no commit starts and no
response rises. Release 1.2 of ``ccm`` and ``ccm5`` and release 1.4 of
``ccm8k`` behave so. Releases 1.0, 1.1 and ``ccm5``, and releases 1.2 and 1.3
of ``ccm8k``, act on such a withdrawn transfer as if it had been accepted. A
withdrawn write sets its register until the control reset reaches it, so a
frame that starts in those cycles can run with a value that was never written,
a withdrawn ``COMMIT`` writes its node for good, and a withdrawn read raises
``s_axil_rvalid`` during the reset. With those releases, keep the master out of
reset for 12 ``clk`` cycles after ``ctl_rst_n`` falls, by which time the
block's readies are low.
Resets never change the grid, and its contents are unknown after power-up, so
firmware must write every node that a frame can address before it sets
``ENABLE``.

With the output queue empty, a pixel accepted at a rising edge of ``clk``
appears with ``m_axis_tvalid`` right after the 17th edge that follows. The
line-timing controller must delay the frame's metadata by these 17 cycles. The
latency holds only while ``m_axis_tready`` stays high. Under backpressure the
pixels leave later, with ``tuser`` and ``tlast`` still attached to them.

.. include:: status_by_release.rst

Scan
----

Every register of the block is a scan register, in 16 chains from
``scan_in[k]`` to ``scan_out[k]``. Each flop inverts the data that it shifts,
because the scan flop has only an inverted output, so a chain of odd length
inverts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain
     - Data at ``scan_out``
   * - 0
     - ``ctl_clk``
     - 245
     - inverted
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13, 14
     - ``clk``
     - 659
     - inverted
   * - 3, 6, 9, 12, 15
     - ``clk``
     - 660
     - not inverted

To shift, hold ``scan_en`` and ``test_mode`` high and run ``clk`` at up to
100 MHz. ``scan_en`` opens every clock gate, so the control registers shift on
``clk`` as well, and chain 0 needs no lockup latch because it holds only the
control registers. A full load takes 660 cycles. ``test_mode`` bypasses the
reset synchronizers.

In the functional mode, hold ``scan_en`` and ``test_mode`` low. ``scan_out``
then carries the last register of each chain and has no defined value. Only
the shift is constrained and simulated in this release. Capture has no
constraints and no test patterns.

Estimates and open points
-------------------------

The kit gives the SRAM macro a typical view only, and several figures rest on
it:

- SRAM timing uses that one view at SS and at FF, with its delays derated by
  10% in place of 5% and its setup and hold checks raised by 10%. Every path
  into or out of an SRAM is an estimate.
- Power and the static drop count each macro at 3 mW.
- The GDS holds no SRAM layout, only its outline. DRC sees nothing inside it,
  and LVS traces the wires to its LEF pins. The chip's DRC and LVS will treat it
  the same way.

Hold inside the block is at least +10.1 ps in both modes at SS and FF, which
leaves more than the 4 to 6 ps by which flat timing in a chip has read worse on
this kit. Report any hold miss inside an instance rather than mending it at the
chip.

The block's parasitics include nothing above its own wiring. Coupling from the
line-buffer buses in the M7 bands, and from chip wires on M9, has not been
timed. Time it flat at the chip with the chip's extraction.

Figures
-------

The release 1.1 figures come from the ECO's sign-off (run record "Release 1.1
ECO"), its final timing and its chain table, and the 1.1 port timing from the
committed 1.1 models. The outline, the pins, the bands and the straps are fixed at the floorplan and
were read from the final DEF and the abstract. The hold margin, the static drop
and the power come from the clean-checkout sign-off of release 1.0 (run
record "Sign-off from a clean checkout"). The clock latencies come from the project's clock report of the
clock tree stage, on placement parasitics (run record "Scan chains and clock
tree", section "Second tree"), and the chain lengths from the scan stitch.
