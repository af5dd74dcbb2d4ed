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
