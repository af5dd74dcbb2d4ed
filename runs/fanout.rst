Register fanout after placement
===============================

The statement of work allows no register more than 32 loads after placement,
counted through buffers and inverters, and row R9 of the design review asks for
the WNS before and after each duplication. The layout's report step counts the
loads of every register and lists those over 32 in
``reports/register_fanout.rpt``. The duplications below aim at 28 loads, which
leaves four loads of margin for later buffering and the clock tree. Each one
copies an existing register in the RTL and loads the copy from the same source
with the same reset and clock, so nothing changes at the ports. Synthesis keeps
registers as written, so every copy is still in the placed netlist.

Runs
----

Each run is a synthesis and a layout to placement, on the RTL of the step:

    make -f tools/synth.mk BUILD=build/fanout/RUN synth
    make -f tools/layout.mk BUILD=build/fanout/RUN layout

WNS is the ``worst slack max`` line of ``reports/summary.log`` (SS, placement
parasitics, ideal clocks) and TNS is its ``tns max`` line. The counts over 28
come from the same fanout procedure as the report, run with a limit of 28 on
each run's ``7_placed.odb``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Registers
     - Over 32
     - Over 28
     - Most loads
     - WNS (ps)
     - TNS (ps)
   * - ``base``
     - as committed
     - 10,016
     - 11
     - 54
     - 42
     - +57.8
     - 0.0
   * - ``step1``
     - output valid, reset, register-port target and shadow reset copies
     - 10,025
     - 3
     - 35
     - 33
     - +62.5
     - 0.0
   * - ``step2``
     - ``step1`` and the column copy
     - 10,133
     - 0
     - 0
     - 28
     - +47.3
     - 0.0
   * - ``step3``
     - ``step2`` with the register clocks on the target copy (final RTL)
     - 10,135
     - 0
     - 0
     - 28
     - +44.6
     - 0.0

The worst hold slack was -8.0 ps in every run, before the clock tree. Placed
utilization stayed between 54.6% and 54.8%. Every run passed the floorplan
check (13 of 13).

Causes and fixes
----------------

The base report (``build/fanout/base/layout/reports/register_fanout.rpt``)
listed 11 registers over 32:

::

      42  u_matrix.out_valid$_DFF_P_
      37  g_lane\[0\].u_lane.column_first\[11\]$_DFF_P_
      37  g_lane\[2\].u_lane.column_first\[11\]$_DFF_P_
      36  core_reset\[7\]$_DFF_P_
      36  g_lane\[1\].u_lane.column_first\[11\]$_DFF_P_
      36  u_csr.write_target\[4\]$_DFF_P_
      34  g_lane\[3\].u_lane.column_first\[11\]$_DFF_P_
      34  g_lane\[4\].u_lane.column_first\[11\]$_DFF_P_
      34  u_csr.write_target\[6\]$_DFF_P_
      33  g_lane\[2\].u_lane.column_first\[6\]$_DFF_P_
      33  u_csr.write_target\[8\]$_DFF_P_

``u_matrix.out_valid`` is the output queue's input valid. It enabled all 20
entry clock gates, advanced the 20-bit one-hot write pointer and counted the
entries. The matrix now registers it twice. The copy (``out_valid_copy``)
enables the entry gates, and the original drives the pointer and the count.

``core_reset[7]`` was the queue's third reset copy, which reset the write
pointer, the entry count and the credit counter. The queue now takes four core
reset copies, and the fourth resets the write pointer alone. The core reset has
23 copies instead of 22, so every copy from the banks onward moved up one
index. The new copy is loaded in the same cycle as the others, so the release
timing does not change.

``u_csr.write_target`` selects the register word for the read-modify-write merge
of a write, and its ``GRID`` and ``CELL`` bits choose the saturated value on
every bit of the word. A bit of a coefficient pair or of the commit word
reached 31 to 36 loads. The target is now registered twice. The first copy
drives bits 15 to 0 of the merge and the saturation, and the second drives bits
31 to 16 and the register clock enables. In ``step1`` and ``step2`` the clock
enables still came from the first copy, so the second copy's ``CTRL`` and
``STATUS`` bits had no load and synthesis removed them. ``step3`` moved the
enables to the second copy, and all nine of its bits are now kept.

``core_reset[2]`` reset every shadow register of the indexer (32 loads), while
``core_reset[4]``, which resets the range copies and opens the shadow clock
gate, had 9. The last-cell shadows now take their reset from ``core_reset[4]``.

``column_first`` of a lane is one interpolated coefficient. The matrix recodes
the pixel colour into seven radix-4 digits, and every coefficient bit feeds the
one-times and two-times selectors of all seven partial-product rows. In the base
run 43 column bits had more than 28 loads, between 29 and 37. Which bits are
worst depends on how synthesis maps the selectors. In ``step1``, where the lane
RTL was unchanged and the matrix had only gained the valid copy, the sign bits
fell to 30 loads at most but bits 6, 7 and 10 rose to 33. A copy of the sign bits alone would therefore not have
held the limit. The whole column register is registered twice instead, and rows
0 to 2 take the coefficient from ``column_first`` and rows 3 to 6 from
``column_first_copy``. At nine lanes this adds 108 registers. Below nine lanes
``column_second`` is copied in the same way.

Loads and slack of each duplication
-----------------------------------

Loads are from each run's fanout count. The slack column is the worst setup
slack of the paths that start at the registers of the row, taken with
``find_timing_paths -from`` on the run's ``7_placed.odb`` after
``estimate_parasitics -placement``. Because ``step1`` holds four duplications,
its WNS and TNS stand for all four.

.. list-table::
   :header-rows: 1

   * - Registers
     - Loads before (``base``)
     - Loads after (``step3``)
     - Path slack before and after (ps)
     - WNS before and after (ps)
     - TNS before and after (ps)
   * - ``u_matrix.out_valid`` and its copy
     - 42
     - 24 and 20
     - 612.7, 633.7
     - +57.8, +62.5 (``step1``)
     - 0.0, 0.0
   * - queue reset copies ``core_reset[7]`` (count and credits) and
       ``core_reset[8]`` (write pointer)
     - 36
     - 14 and 21
     - 610.4, 637.7
     - +57.8, +62.5 (``step1``)
     - 0.0, 0.0
   * - ``u_csr.write_target`` and its copy
     - 36 at most (bits 4, 6, 8, 7 and 1 over 28)
     - 26 at most (bit 1), copy 17 at most
     - 371.3, 319.0
     - +57.8, +62.5 (``step1``), +44.6 (``step3``)
     - 0.0, 0.0
   * - indexer reset copies ``core_reset[2]`` and ``core_reset[4]``
     - 32 and 9
     - 18 and 24
     - 635.5, 684.3
     - +57.8, +62.5 (``step1``)
     - 0.0, 0.0
   * - ``column_first`` of every lane and its copy
     - 37 at most, 43 bits over 28
     - 16 at most, copy 22 at most
     - 245.5, 384.2
     - +62.5, +47.3 (``step2``)
     - 0.0, 0.0

The worst path of every run lies inside a lane interpolator, and none of them
passes through a duplicated register. The drop from +62.5 ps to +47.3 ps in
``step2`` is on ``g_lane[0].u_lane.g_x[2].u_lerp_x`` (operand to the registered
product). The lanes were synthesized anew with their 12 added registers, and in
the new netlist that interpolator has 21 of its 62 full adders in SLVT, against
32 of 63 in ``step1``. ``step2`` and ``step3`` have identical lane netlists and
differ only in the register port, yet their worst y-interpolator endpoints lie
at 66.2 ps and 49.8 ps. Placement and its repair therefore move these paths by about
15 ps from run to run, and the WNS changes above are of that size.

Final fanout
------------

In ``step3`` no register has more than 28 loads, so the lists over 32 and over
28 are both empty. The registers with the most loads are:

::

    28  control_reset\[8\]$_DFF_P_
    27  control_reset\[5\]$_DFF_P_
    26  control_reset\[7\]$_DFF_P_
    26  g_lane\[0\].u_lane.operand_fraction_x\[2\]$_DFF_P_    (and in every lane)

``control_reset[8]`` sits exactly at 28 and has no margin left. The pixel
copies ``g_line[14].g_copy.copy`` at the matrix input had 29 and 30 loads in
the base run and were not duplicated. After the matrix was synthesized again
they have 25 at most, but that figure depends on how the selectors are mapped.

Checks
------

All on the final RTL:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make -f tools/smoke.mk RTL_OUT=build/fanout/rtl smoke rtl-lint``
     - smoke bench passed in both simulators, lint clean at 5 and 9 lanes
   * - ``make -f tools/unit.mk BUILD=build/fanout unit``
     - lint clean, every unit bench passed (lanes at 5-0, 5-4, 6-2, 8-1 and 9-0)
   * - ``make -f tools/bench.mk BENCH_DIR=build/fanout/bench bench-verilator``
     - all 12 runs passed, rate 100.00%, latency 17 cycles
   * - the testbench in the four-state simulator (``tools/bench.mk``, output in ``build/fanout/bench``)
     - all 12 runs passed in four states
   * - the equivalence check of the synthesized netlist (``tools/synth.mk``, ``BUILD=build/fanout/step3``)
     - the ``step3`` netlist is equivalent to the RTL

The lane and matrix unit benches now also compare each copy with its original
at every edge. Each of these comparisons was seen to fail on a changed copy of
the RTL (the lane's second-phase copy loaded from the held first phase, and the
matrix copy of the output valid taken one stage early).

The clock tree, routing and the sign-off command were not run here. The four
duplications of ``step1`` were placed together, so their separate effects on
WNS were not measured.

Derivative ccm5
---------------

The five-lane derivative keeps the duplications of ``ccm`` and adds two that
only five lanes need. Lanes 0 to 3 run two phases, so each of them registers
its phase select once per corner pair and 4-bit slice (``phase_second``, 12
registers in each of those lanes). The core reset has 19 copies
(``core_reset[CORE_COPIES-1:0]``), and every unit takes its own. At the matrix
input, bits 1 and 11 of each colour are registered once more for each matrix
row (``g_line[15].g_copy.outer_copy``, 18 registers). Each trial below removes
one of these from the committed RTL, so that every duplication is placed once
with and once without it.

Runs
~~~~

Each run is the derivative's synthesis and layout to placement, in a build
folder of its own, with one trial patch applied after the derivative's own
patches::

    make ccm5-layout BUILD=build/runs/fanout5/RUN LAYOUT_THREADS=4 \
      CCM5_EXTRA_PATCHES=runs/fanout_ccm5/RUN.patch

``final`` is the same command without ``CCM5_EXTRA_PATCHES``. The trial patches
are in ``runs/fanout_ccm5/``. They are written against the patched copy, not the
frozen sources, because the copy is patched with no offset or fuzz allowed.

WNS is the ``worst slack max`` line of ``reports/summary.log`` (SS, placement
parasitics, ideal clocks). Its ``wns max`` and ``tns max`` lines read 0.0 in
every run, because no path fails. Hold is the ``worst slack min`` line. The
counts over 28 come from the report's fanout procedure, run with a limit of 28
on each run's ``7_placed.odb``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Registers
     - Over 32
     - Over 28
     - Most loads
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Utilization
   * - ``final``
     - as committed
     - 7,527
     - 0
     - 3
     - 31
     - +74.8
     - 0.0
     - -8.0
     - 54.6%
   * - ``top_only``
     - ``final`` with copies of bit 11 alone
     - 7,518
     - 1
     - 8
     - 33
     - +62.3
     - 0.0
     - -8.0
     - 54.4%
   * - ``no_top_copy``
     - ``final`` without the copies of bits 1 and 11
     - 7,509
     - 6
     - 7
     - 36
     - +61.5
     - 0.0
     - -8.0
     - 54.4%
   * - ``no_phase_copies``
     - ``final`` with one phase select register per lane
     - 7,483
     - 4
     - 7
     - 193
     - +60.5
     - 0.0
     - -8.0
     - 54.4%
   * - ``no_reset_copies``
     - ``final`` with one core reset register for every load
     - 7,509
     - 1
     - 4
     - 221
     - +74.1
     - 0.0
     - -8.0
     - 54.4%

Every run passed the floorplan check (18 of 18). The hold figures are taken
before the clock tree, as in the ``ccm`` runs.

Causes and fixes at five lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the pixel bit copies (``no_top_copy``, the RTL of the first five-lane
placement) six registers were over 32
(``build/runs/fanout5/no_top_copy/ccm5/layout/reports/register_fanout.rpt``):

::

      36  g_line\[15\].g_copy.copy\[23\]$_DFF_P_
      34  g_line\[15\].data\[23\]$_DFF_P_
      34  g_line\[15\].data\[35\]$_DFF_P_
      33  g_line\[15\].g_copy.copy\[11\]$_DFF_P_
      33  g_line\[15\].g_copy.copy\[59\]$_DFF_P_
      33  g_line\[15\].g_copy.copy\[71\]$_DFF_P_

Each of them is bit 11 of a colour in one matrix row's copy of the pixel
(``data`` feeds row 0, ``copy[0]`` row 1 and ``copy[1]`` row 2). The top two
bits of the padded colour are zero, so digit 6 of the recoding is bit 11 alone,
and synthesis takes the bit straight to that digit's selectors. In the run's
netlist (``build/runs/fanout5/no_top_copy/ccm5/synth/ccm.v``),
``copy[23]`` (green, row 1) drives 35 input pins, directly and through an
inverter. Nineteen
of them are on ``OA331x1`` and ``AO331x1`` cells, and nine of those cells take
the bit on both ``A1`` and ``B1``, with two neighbouring bits of lane 4's
``column_first_copy`` in its ``A`` and ``B`` inputs. Each such cell selects two
neighbouring bits of the top partial product, so the bit is counted twice at
every one of them. The other five registers have three to six cells of this
kind (``AO33x2``, ``OA331x1``, ``AO331x1`` and ``AO32x1``). The scan chain adds
one load after placement, the next register's scan input, which gives 36. At
nine lanes the pixel copies had 25 loads at most.

Copying bit 11 alone once per row (``top_only``) moved the digit 6 selectors onto
the copies, which carry 15 to 18 loads, and left bit 11 of the pixel registers
with 3 to 6. Synthesis then mapped digit 0 of the green product in row 1
differently. ``copy[13]`` (green bit 1, row 1) went from 20 input pins in the
netlist to 32, with its ``AO332x1`` loads rising from 10 to 18 and five new
``OA33x2`` loads, and reached 33 after placement. Only one of these cells takes
the bit on two pins. Bit 1 gives the sign of digit 0 and, with bit 0 clear, its
double, so it feeds that digit's selectors as directly as bit 11 feeds digit 6.

The committed RTL therefore copies bits 1 and 11 of each colour once per row.
In ``final`` the bit 11 copies carry 15 or 16 loads and the bit 1 copies 16 to
27, and bits 1 and 11 of the pixel registers keep 7 at most. The most loaded
are the bit 1 copy of green in row 1 (``outer_copy[8]``) and green bit 0 of the
same row (``copy[12]``), with 27 each, one under the aim of 28. Which bit of
which product is worst depends on how synthesis maps the selectors, as it did
at nine lanes.

With one phase select per lane (``no_phase_copies``) the register drives 193
loads in each of lanes 0 to 3. Lane 4 has no second phase and no phase select.
The 12 copies of ``final`` carry 25 loads each. With one core reset register
(``no_reset_copies``) it drives 221 loads, and the 19 copies of ``final`` carry
5 to 27 (``core_reset[4]`` the most).

Loads and slack of each duplication at five lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slack column is the worst setup slack of the paths from the registers of
the row, originals and copies, to register inputs. It was taken with
``find_timing_paths -from`` on the run's ``7_placed.odb`` after
``estimate_parasitics -placement``, with ``-to [all_registers -data_pins]``
because a reset copy that ends a scan chain otherwise reports its path to
``scan_out``.

.. list-table::
   :header-rows: 1

   * - Registers
     - Loads before
     - Loads after
     - Path slack before and after (ps)
     - WNS before and after (ps)
     - TNS before and after (ps)
   * - bit 11 of every colour in the three row copies, and its copy per row
     - 36 at most, six over 32 (``no_top_copy``)
     - 6 at most, copies 18 at most (``top_only``)
     - 245.2, 292.3
     - +61.5, +62.3
     - 0.0, 0.0
   * - bit 1 of every colour in the three row copies, and its copy per row
     - 33 (``copy[13]``, ``top_only``)
     - 7 at most, copies 27 at most (``final``)
     - 166.0, 322.1
     - +62.3, +74.8
     - 0.0, 0.0
   * - ``phase_second`` of lanes 0 to 3
     - 193, one register per lane (``no_phase_copies``)
     - 25, 12 registers per lane (``final``)
     - 344.7, 576.2
     - +60.5, +74.8
     - 0.0, 0.0
   * - ``core_reset``
     - 221, one register (``no_reset_copies``)
     - 27 at most, 19 copies (``final``)
     - 428.1, 563.1
     - +74.1, +74.8
     - 0.0, 0.0

The worst path of every run lies inside a lane interpolator, and none of them
passes through a duplicated register. In ``final`` it runs from
``g_lane[0].u_lane.operand[24]`` to ``g_lane[0].u_lane.g_x[1].u_lerp_x.scaled[12]``.
The lane RTL is the same in every run but ``no_phase_copies``, yet lane 0 has
534 SLVT cells in ``top_only``, 556 in ``no_top_copy`` and 574 in ``final`` and
``no_reset_copies``. Those last two runs have the same lane cell counts, and
their WNS differs by 0.7 ps. The changes of 12.5 and 14.3 ps come with a
different lane netlist and are of the size that placement and its repair moved
the ``ccm`` runs, so none of these duplications is seen to cost or gain setup
slack.

Final fanout at five lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``final`` no register has more than 32 loads. Three control reset copies
are over the aim of 28:

::

    31  control_reset\[8\]$_DFF_P_
    30  control_reset\[6\]$_DFF_P_
    29  control_reset\[7\]$_DFF_P_

``control_reset[8]`` drives 30 input pins of the register port in the netlist,
27 of them on nine ``AO332x1`` cells that take it on ``A1``, ``B1`` and ``C1``.
It had 28 loads at nine lanes. These copies were not duplicated here, so they
keep the limit of 32 with one to three loads of margin.

The clock tree, routing, the sign-off command, the testbench and the
equivalence check were not run on these trials. The trials measure fanout and
placed slack only, and ``final`` alone is the committed design.
