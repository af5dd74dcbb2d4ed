Speed grade ccm8k
=================

``ccm8k`` is release 1.2 of ``ccm`` closed at 1.2 GHz (833 ps) for the 8K30
product, with the latency of 17 cycles, one pixel per cycle and the outline,
pins, M7 bands and supply pins of ``ccm``. Its sources are the 1.2 copy with
five patches of its own in ``ccm8k/``: ``datapath.patch`` (lanes, corner order
and matrix), ``ports.patch`` (pixel and AXI4-Lite port registers),
``spec.patch`` (the specification's section "Speed grade ccm8k"),
``design.patch`` (the design description's period) and the 1.2 specification
patch under them. ``tools/ccm8k.mk`` lays it out with the 1.0 flow on the
``ccm`` die in ``build/ccm8k``, with four settings of its own: the period
(``CCM_CORE_PERIOD_PS`` = 833), the AXI4-Lite budget counted from
``ctl_clk_out`` (``CCM_CONTROL_REFERENCE`` = forwarded), and a BUFx12 as the
``ctl_clk_out`` driver and as the hold ECO's delay cell before that port. The
runs are ``ccm8k-*`` in ``runs/runs.csv``.

Where the time is
-----------------

``make ccm8k-before`` synthesizes the 1.2 RTL unchanged with the constraints at
833 ps and places it on the ``ccm`` die; ``flow/stage_slack.tcl`` then gives the
worst setup slack at SS of every stage, unit and port group, with the logic
depth (cells between the launching and capturing registers) and, on a layout
with its clock tree, the capture clock's arrival less the launch clock's, OCV
derates included. The third column times the signed-off 1.2 layout (built for
1.0 GHz) at 833 ps. Each cell gives slack in ps, depth and, where the clocks are
built, that arrival difference in ps (run ``ccm8k-before-1``):

.. list-table::
   :header-rows: 1

   * - Edge, stage
     - Unit or port group
     - 1.2 synthesized at 833 ps
     - 1.2 placed at 833 ps
     - 1.2 final layout timed at 833 ps
   * - 0, in
     - indexer
     - +55.0, 7
     - +85.2, 9
     - -5.6, 9, -58.9
   * - 1, ix1
     - indexer
     - +152.1, 20
     - +115.3, 17
     - +82.2, 16, -36.9
   * - 2, ix2
     - indexer
     - +302.3, 12
     - +242.2, 12
     - +205.9, 15, -33.3
   * - 3, send
     - indexer
     - +636.5, 4
     - +130.5, 3
     - +76.4, 5, -41.5
   * - 4, addr
     - bank address
     - +308.0, 14
     - +72.5, 12
     - +80.2, 15, -45.9
   * - 5, sram
     - SRAM macro pins
     - +648.2, 3
     - +445.9, 3
     - +370.1, 6, -90.1
   * - 6, rd
     - read register
     - +547.6, 2
     - +186.7, 2
     - +313.0, 13, -20.9
   * - 7, lin
     - lanes, operands
     - +611.5, 4
     - +196.3, 2
     - +373.6, 7, -51.9
   * - 8, x1
     - lanes, x
     - +88.5, 21
     - +49.8, 24
     - -143.3, 27, -44.4
   * - 9, x2
     - lanes, x
     - +219.1, 22
     - +112.3, 23
     - -13.3, 27, -32.0
   * - 10, y1
     - lanes, y
     - +83.4, 25
     - +53.7, 25
     - -132.9, 26, -46.7
   * - 11, y2
     - lanes, y
     - +216.8, 22
     - +147.3, 21
     - +38.4, 25, -43.5
   * - 12, z1
     - lanes, z
     - +88.6, 24
     - +57.4, 22
     - -128.7, 22, -44.9
   * - 13, z2
     - lanes, z
     - +219.1, 22
     - +141.0, 22
     - +81.8, 24, -47.2
   * - 14, col
     - lanes, column
     - +720.7, 3
     - +593.6, 3
     - +594.7, 5, -35.4
   * - 15, mat1
     - matrix
     - +114.9, 13
     - +115.5, 13
     - +17.1, 16, -31.1
   * - 16, mat2
     - matrix
     - +16.6, 28
     - +59.0, 20
     - -116.0, 19, -42.4
   * - 17, out
     - output queue, entries
     - +195.2, 12
     - +187.9, 12
     - +102.5, 13, -34.7
   * - -, queue
     - output queue, pointers and credits
     - +57.8, 5
     - +75.4, 10
     - -41.8, 10, -61.7
   * - -, control
     - registers (ctl_clk)
     - +265.0, 11
     - +211.8, 2
     - +140.3, 4, -44.5
   * - port
     - pixel inputs
     - +55.0, 7
     - +75.4, 10
     - -41.8, 10, -61.7
   * - port
     - ``s_axis_tready``
     - +318.8, 2
     - +190.2, 3
     - +198.2, 3, +21.6
   * - port
     - pixel outputs
     - +61.2, 6
     - +62.7, 9
     - -52.2, 7, +16.7
   * - port
     - ``m_axis_tready``
     - +57.8, 5
     - +99.1, 6
     - -5.7, 9, -59.1
   * - port
     - AXI4-Lite inputs
     - +259.8, 10
     - +233.6, 10
     - +135.3, 11
   * - port
     - AXI4-Lite outputs
     - +385.3, 2
     - +246.2, 5
     - +363.9, 4

The 1.2 netlist as synthesized for 1.0 GHz, read at 833 ps, gave -53 to -66 ps
on the first half of the x, y and z interpolators (25 to 27 cells) and -20 ps on
the matrix's second stage. Synthesis at 833 ps recovered them to +84 to +89 ps
and +17 ps, and the placed design kept +50 to +57 ps there. The routed 1.2
layout, with a tree built for 1.0 GHz, lost about 90 ps more on the
interpolators, 40 to 55 ps of it to the capture clock arriving before the
launch clock on gated branches of one lane. The port groups showed the
specification's own fault (review row S1): the input's accept drove the input
clock gate and the credit count (-41.8 ps), and the output passed the queue's
read multiplexer (-52.2 ps).

The 1.2 RTL unchanged, synthesized and laid out at 833 ps by the same flow
(trial ``ccm8k-before-2``), met setup at SS with +13.7 ps and hold at FF with
+10.3 ps. It stayed a trial: its ports keep the logic that review row S1
faults, and its interpolators and matrix kept 14 to 28 ps.

Moves
-----

The table decided four moves, none of which adds a stage:

- Interpolation as (a (256 - f) + b f + 128) >> 8: nine weight-selected rows
  and the rounding half reduced in carry-save form at the first edge, one
  carry-select add at the second. The subtraction b - a and the multiply left
  the first edge.
- The corner order on the weights (review row S3): exchanging *a* and *b* equals
  exchanging *f* and 256 - *f*, so ``ccm_corner_order`` now orders each
  interpolator's weight pair, formed a stage ahead, and the multiplexers in
  front of the y and z interpolators are gone. The read data still passes no
  cell into the read register (``make ccm8k-read-path``: 864 of 864 used read
  data pins straight into a register's D on the final layout, and a copy with
  a buffer after one pin fails).
- The matrix recodes each coefficient into six radix-4 digits and reduces the
  18 rows of each colour with the offset to three vectors at its first edge,
  leaving one carry-save level, the blocked final add, round, clamp and bypass
  to the second.
- Ports (review rows S1 and S2): every pixel and AXI4-Lite input enters a
  register with no logic in front, the valid and ready inputs act only as the
  last select of a decision prepared a cycle ahead, and every pixel output comes
  from a head register loaded ahead from the queue. One AXI4-Lite write
  handshake takes a cycle more (interface document, section "Handshake cycles
  in ccm8k").

The grade's RTL then gave, at synthesis, placement and on the final layout
(run ``ccm8k-6``):

.. list-table::
   :header-rows: 1

   * - Edge, stage
     - Unit or port group
     - grade synthesized
     - grade placed
     - grade final layout
   * - 0, in
     - indexer
     - +186.6, 22
     - +162.7, 21
     - +115.3, 5, -52.0
   * - 1, ix1
     - indexer
     - +168.9, 18
     - +127.8, 18
     - +110.1, 19, -31.8
   * - 2, ix2
     - indexer
     - +321.2, 13
     - +169.4, 15
     - +154.0, 15, -41.1
   * - 3, send
     - indexer
     - +636.5, 4
     - +148.0, 4
     - +95.4, 6, -48.1
   * - 4, addr
     - bank address
     - +310.0, 13
     - +30.4, 13
     - +114.9, 12, -61.9
   * - 5, sram
     - SRAM macro pins
     - +644.4, 3
     - +473.7, 3
     - +381.2, 5, -83.3
   * - 6, rd
     - read register
     - +547.6, 2
     - +198.0, 2
     - +103.9, 5, -37.7
   * - 7, lin
     - lanes, operands
     - +626.3, 3
     - +385.1, 5
     - +367.6, 5, -38.0
   * - 8, x1
     - lanes, x
     - +261.0, 9
     - +160.0, 10
     - +113.4, 5, -42.8
   * - 9, x2
     - lanes, x
     - +257.6, 20
     - +128.2, 19
     - +104.3, 19, -49.7
   * - 10, y1
     - lanes, y
     - +268.2, 10
     - +121.1, 14
     - +87.3, 14, -54.1
   * - 11, y2
     - lanes, y
     - +266.9, 20
     - +152.7, 20
     - +133.0, 21, -35.5
   * - 12, z1
     - lanes, z
     - +263.5, 10
     - +160.1, 10
     - +131.6, 10, -54.8
   * - 13, z2
     - lanes, z
     - +257.9, 20
     - +149.6, 20
     - +146.1, 20, -51.3
   * - 14, col
     - lanes, column
     - +720.7, 3
     - +598.4, 3
     - +581.2, 3, -41.9
   * - 15, mat1
     - matrix
     - +159.9, 16
     - +78.9, 11
     - +47.5, 11, -37.0
   * - 16, mat2
     - matrix
     - +142.6, 19
     - +94.6, 19
     - +54.6, 17, -42.3
   * - 17, out
     - output queue, entries
     - +260.4, 13
     - +219.4, 13
     - +217.8, 14, -47.5
   * - -, queue
     - output queue, pointers and credits
     - +91.7, 3
     - +122.5, 5
     - +42.4, 7, -56.0
   * - -, control
     - registers (ctl_clk)
     - +476.8, 3
     - +242.7, 2
     - +91.3, 6, -46.2
   * - port
     - pixel inputs
     - +320.0, 3
     - +165.4, 4
     - +145.4, 5, -52.3
   * - port
     - ``s_axis_tready``
     - +308.6, 2
     - +127.8, 5
     - +108.3, 5, +15.2
   * - port
     - pixel outputs
     - +208.6, 2
     - +100.0, 3
     - +95.8, 3, -5.1
   * - port
     - ``m_axis_tready``
     - +91.7, 3
     - +122.5, 5
     - +42.4, 7, -56.0
   * - port
     - AXI4-Lite inputs
     - +476.8, 3
     - +411.8, 3
     - +262.4, 7
   * - port
     - AXI4-Lite outputs
     - +392.3, 3
     - +366.6, 4
     - +345.2, 7

Closure
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at SS, hold at FF
     - Registers over 32 loads
   * - ``ccm8k-1``
     - first grade layout, with an earlier form of the datapath patch
     - +50.7 ps, +10.1 ps
     - not counted
   * - ``ccm8k-2``
     - the datapath patch as committed (weights registered twice)
     - +31.1 ps, +10.0 ps
     - 3 (frame-start copies 43 and 33, a control reset copy 33)
   * - ``ccm8k-3``
     - copies of the frame start, a control reset copy for the upper read data
       bytes
     - -4.0 ps at ``m_axis_tready`` to the head register; hold not read
     - not counted
   * - ``ccm8k-4``
     - the head register on the free clock
     - +68.0 ps, +10.1 ps
     - 7 (frame-start copies 38 and 36, five delay-line pixel bits 33 and 34)
   * - ``ccm8k-5``
     - per-byte frame-start copies; in the matrix each pixel bit meets one gate
       a row
     - +43.7 ps, +10.1 ps
     - none
   * - ``ccm8k-6``
     - BUFx12 at ``ctl_clk_out`` and as its hold delay cell
     - +42.4 ps, +10.2 ps
     - none

Run ``ccm8k-3`` lost setup on ``m_axis_tready``: the head register sat behind a
clock gate, clocked about 25 ps after the mean arrival that the input's budget
counts from, so hold repair padded the input with three buffers on the trunk
shared by all 55 loads. On the free clock, with the load prepared from
registers, the head needs no padding. Run ``ccm8k-5`` passed sign-off's
timing, but the chip timing trial with its models missed AXI4-Lite input setup
at SS by 51.8 ps. A BUFx12 as the forward buffer alone made it -62.2 ps, because
the hold ECO's BUFx2, put last before ``ctl_clk_out``, still drove the trial's
fabric registers, which hang on the port with no tree, and gave 458 ps of clock
at the pin. With a BUFx12 in both places the trial meets.

Clock tree
----------

The tree is built by the 1.0 flow with its 30 ps skew aim. Below every clock
gate of every lane and channel the grade's tree has at most two buffer levels
(1.2: the same, the divider's branch five against three here). The worst
interpolator paths see the capture clock 42 to 56 ps before the launch clock,
OCV derates included, against 44 to 55 ps in 1.2 at 833 ps.

.. list-table::
   :header-rows: 1

   * - Figure (clock report of the final layout)
     - ``ccm8k``
     - ``ccm`` 1.2
   * - ``clk`` insertion at SS, min, mean, max; skew
     - 278.7, 297.3, 320.9 ps; 42.2 ps
     - 245.4, 270.2, 291.0 ps; 45.5 ps
   * - ``clk`` insertion at FF, min, mean, max; skew
     - 152.4, 167.8, 190.3 ps; 37.9 ps
     - 142.0, 160.0, 179.1 ps; 37.1 ps
   * - ``ctl_clk`` insertion at SS and FF, mean
     - 295.9 ps, 168.1 ps
     - 258.6 ps, 143.5 ps
   * - Clock tree buffers, hold buffers in the final layout
     - 714, 5,670
     - 672, 7,401
   * - Macro clock lead over its address and data registers at FF, at the tree
     - -1.3 ps (bank 7) to 26.3 ps, 7 hold buffers on macro inputs
     - 6.1 to 27.1 ps, 40 hold buffers on macro inputs

Bank 7's macro clock came 1.3 ps after its registers' mean at the fast corner
when the tree was built, where the flow aims at a lead of 50 ps and finds no
tree net early enough within its reach; hold repair covered its inputs, and
hold met at the sign-off corners.

Chip timing trial
-----------------

``make chip-timing CHIP_TIMING_VIEWS=views/ccm8k CHIP_TIMING_CELL=ccm8k
CHIP_TIMING_PERIOD_PS=833`` times the grade's models in the test top with the
AXI4-Lite fabric registers on ``ctl_clk_out``, the whole 1,100 ps fabric budget
as wire and the fabric registers' own delays on top:

.. list-table::
   :header-rows: 1

   * - Corner
     - Into the block, setup and hold
     - Out of the block, setup and hold
     - Setup without the exception, in and out
   * - SS
     - +77.2 ps, +190.9 ps
     - +4.0 ps, +178.5 ps
     - -755.8 ps, -829.0 ps
   * - FF
     - +257.2 ps, +99.6 ps
     - +244.1 ps, +89.5 ps
     - -575.8 ps, -588.9 ps

Verification
------------

- ``make k8-ports``: the side-by-side bench against release 1.2 compares every
  pixel-port output in every cycle and the AXI4-Lite responses in order, eight
  seeds of 500,000 cycles in Verilator and two of 200,000 in the simulator, with
  random stalls, grid writes and each reset alone and together; a copy with
  ``m_axis_tvalid`` a cycle late fails. The port structure check passes on the
  grade and fails on 1.2 with 241 violations.
- ``make k8-datapath``: the interpolator, lane (five configurations) and matrix
  against their 1.2 counterparts over the same latency, each failing on a
  broken copy; both interpolators over all 2^33 inputs with no difference; the
  unit benches and the locked testbench on the grade's units.
- The proofs of the interpolator and the matrix against 1.2 ended undecided
  (``make k8-datapath-proof``), so the exhaustive run and the algebra carry the
  interpolator, and the benches the matrix.
- ``make ccm8k-rtl-checks``: the macro counts on the workload equal the model's
  (3,621 pulses, 3,486 reads, 135 writes), and the settle mark's premise holds
  over three seeds of random resets.
- The locked testbench, mutants and coverage run in sign-off and in CI
  (``make ccm8k-ci``).

Left open
---------

- The depth of the gated branches is measured, not bounded by a rule of the
  flow, and the macro clock lead of bank 7 is below the flow's aim.
- The grade's output setup in the chip timing trial is +4.0 ps at SS.
- The proofs of the retimed units are undecided.
- Every SRAM figure rests on the typical-only macro view and is an estimate.
