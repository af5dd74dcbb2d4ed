Lane count from the first synthesis
===================================

The statement of work plans about 50,000 standard cells and lets the lane
count lie anywhere from 5 to 9 once the first synthesis has counted the cells.
The first full synthesis ran at five lanes, with registers kept and scan flops
not yet swapped in.

Run: ``make synth`` on the full RTL at ``LANES`` = 5 (netlist of 07:59, cell
table from ``scripts/count_cells.py``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 5 lanes
     - Cells at 9 lanes
   * - one lane (``g_lane[l].u_lane``)
     - 2,987 to 3,148
     - 3,080
   * - all lanes
     - 15,553
     - 27,720
   * - matrix
     - 4,277
     - 5,151
   * - indexer
     - 1,140
     - 1,298
   * - output queue
     - 636
     - 1,056
   * - registers and AXI4-Lite
     - 725
     - 650
   * - grid loader
     - 135
     - 139
   * - bank address generators and SRAM wrappers (8 each)
     - 2,944
     - 2,943
   * - clock divider, reset synchronizers, delay-line gates
     - 27
     - 31
   * - top level (delay line, reset copies, buffers)
     - 1,914
     - 3,326
   * - total
     - 27,351
     - 42,314

A lane costs about 3,100 cells and the rest of the block about 12,000, so the
count grows by one lane's worth for each lane added. Five lanes give 27,351
cells and nine give 42,314, 15% below the planned 50,000. No lane count in the
allowed range comes nearer, so ``LANES`` = 9 was chosen, which also takes one
pixel per cycle. The planned size has since been corrected to about 43,000
cells, the count that nine lanes give. About 12,300 of the cells are buffers that synthesis placed on
high-fanout nets. No logic was added to reach a size.

Run for the nine-lane column: ``make -f tools/synth.mk BUILD=build/lead synth``
on the RTL with ``LANES`` = 9 (netlist of 08:29). The SLVT share was 12.0% and
the synthesis estimate missed the clock by 23 ps, on an interpolator path
(``g_lane[0]`` operand to ``u_lerp_x`` product), before placement and repair.

With nine lanes the specification's second phase disappears, the latency is 17
cycles and the output queue holds 20 entries.
