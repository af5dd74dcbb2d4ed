Derivative ccm5
===============

``ccm5`` is the block with five coefficient lanes for the 4K30 product: the
function of release 1.1 at one pixel per two cycles, on its own outline, handed
off under the cell name ``ccm5``. Its sources are a copy made by
``scripts/eco_source.py`` from the frozen RTL with the release 1.1 patches and
three of its own in ``ccm5/``: ``lanes.patch`` sets the default of ``LANES`` to
5, ``fanout.patch`` adds the register copies that the five-lane fanout report
asked for, and ``spec.patch`` gives the specification the derivative. Every
layout step is the 1.0 flow (``flow/*.tcl``) with the derivative's copy and a
build folder of its own (``tools/ccm5.mk``), and the views are written by the
release 1.1 views script under the cell name ``ccm5``. No flow setting differs
from ``ccm``.

The runs below are ``ccm5-*`` in ``runs/runs.csv``, made in one working build
(``make ccm5-layout``, ``make ccm5-final``, ``make ccm5-views``, ``make
ccm5-signoff``). The clean-checkout sign-off that repeats the last of them is in
the run record "Sign-off from a clean checkout".

Outline
-------

The first synthesis at five lanes (``ccm5-synth-1``) gave 29,942 cells, 12.5%
of them SLVT. The floorplan stage sums the cell footprints and sizes the die
from them exactly as for ``ccm``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ccm5``
     - ``ccm``
   * - Standard-cell area at the floorplan
     - 4,492.9 um2
     - 6,335.8 um2
   * - Macros, 8 x 16.72 x 84 um
     - 11,235.8 um2
     - 11,235.8 um2
   * - Core at 52%, (cells + macros) / 0.52
     - 30,247.5 um2
     - 33,319.9 um2
   * - Die at 1.4:1, height a multiple of 2.16 um, width of 0.192 um
     - 211.776 x 151.200 um (32,021 um2)
     - 223.680 x 159.840 um (35,753 um2)
   * - Rows and starting utilization
     - 30,465.0 um2, 51.6%
     - 34,113.0 um2, 51.5%
   * - Macro row, four pairs with 15 um channels
     - 193.76 of 207.456 um of core width
     - 193.76 of 219.360 um
   * - M7 tracks and reserved bands
     - 3,309 tracks, 1,103 in eight bands of 137 or 138
     - 3,495 tracks, 1,165 in eight bands of 145 or 146

The plan expected about 4,050 um2 of cells and a die near 31,300 um2. The white
clip and the kept registers brought 4,493 um2, and the die of 32,021 um2 lies
inside the limits' 30,000 to 32,800 um2. The copies that ``fanout.patch`` adds
(18 registers) leave the outline as it is, since it is rounded to whole row and
track steps.

Synthesis by unit, at the first synthesis and with the copies (``ccm5-synth-3``),
against release 1.1 at nine lanes:

.. list-table::
   :header-rows: 1

   * - Unit
     - ``ccm5-synth-1``
     - ``ccm5-synth-3``
     - ``ccm`` 1.1
   * - One lane with a second phase (lanes 0 to 3)
     - 3,268
     - 3,286
     - 3,093
   * - Lane 4 (one phase)
     - 3,187
     - 3,187
     -
   * - Matrix
     - 5,023
     - 5,053
     - 5,089
   * - Indexer
     - 1,148
     - 1,149
     - 1,257
   * - Output queue (11 or 20 entries)
     - 701
     - 714
     - 1,117
   * - CSR
     - 711
     - 713
     - 727
   * - Top level (delay line, reset copies, read data and bank address buses)
     - 2,988
     - 2,985
     - 3,336
   * - All cells
     - 29,942
     - 30,028
     - 42,473
   * - SLVT share
     - 12.5%
     - 12.4%
     - 12.8%

Placement and global route
--------------------------

The floorplan check passed its 18 items on every placement, with the same
macro row, channel widths (15 um), pin sides and chains as ``ccm``. The
floorplan picture (``make ccm5-picture``, the placed layout as openroad draws
it) shows the macro pairs at the north edge with the channel fences between
them, the reserved M7 bands and the cell density below.

.. image:: ../doc/img/ccm5_placed.png
   :width: 560
   :alt: Placed ccm5 as a density map: the eight macros in four pairs along the north edge, the channel fences between the macros of each pair, and the standard cells in the band below the macro row

Placed timing at SS in the functional mode, with scan flops, clock gates, the 5% OCV
derates and 30 ps of setup uncertainty on ideal clocks:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Worst setup slack
     - Hold
     - Registers over 32 loads
     - Utilization after placement
   * - ``ccm5-place-1``
     - five lanes, no copies
     - +61.5 ps
     - -8.0 ps
     - 6
     - 54.4%
   * - ``ccm5-place-2``
     - copies of bit 11
     - +62.3 ps
     - -8.0 ps
     - 1
     - 54.4%
   * - ``ccm5-place-3``
     - copies of bits 1 and 11 (committed)
     - +74.8 ps
     - -8.0 ps
     - 0
     - 54.6%

The worst placed paths lie inside the lanes' interpolators, as in ``ccm``. The
-8.0 ps of hold is ``ctl_clk_out`` against its hold uncertainty before the
clock tree gives it its buffer, as in every ``ccm`` placement.

The copies of bits 1 and 11 of each colour per matrix row came from the
placement reports, and the run record "Register fanout after placement",
section "Derivative ccm5", gives the trials of each duplication with its WNS
before and after.

Row D1 of the design review kept the channels at 15 um because their upper ends
carry the write side of both macros. The five-lane global routes show no
overflow after rip-up, and their tightest spots are not in the channels:

.. list-table::
   :header-rows: 1

   * - Global route
     - Usage
     - Die above 100%
     - Tightest area
   * - Placement estimate, ``ccm5-place-3``
     - 9.07%
     - 0.3%
     - (18.2, 140.2) to (20.5, 142.5) um, 115%
   * - Routing stage, ``ccm5-route-3``
     - 9.85%
     - 0.4%
     - (9.1, 136.8) to (11.4, 139.1) um, 118%

Both tightest areas lie over bank 0, away from its pin edge, near the top of
the macro. The congestion map below is openroad's own
global routing of the placed DEF (``make ccm5-picture``), which read 9.19% usage
and no overflow. In the four channels' upper ends, from 104 um up to the core
top, its gcells average 23% to 31% and peak at 66% to 84%. The lower ends of the
channels, where the read data leaves, average 31% to 38%. The busiest gcells lie
along the south edge of the macro row, above the x interpolators, and peak at
97% there.

.. image:: ../doc/img/ccm5_congestion.png
   :width: 560
   :alt: Congestion map of the placed ccm5 from openroad's global routing: the macro row in dark blue at the north with its four channels, the reserved M7 bands hatched, and the busiest gcells in brown along the south edge of the macro row

The unit map shows where placement put the pipeline. The bank address and read
registers stay in their channels, the lanes' x interpolators form a band
directly under the macro row, the y and z interpolators lie below them, the
matrix takes the south-east quarter and the output queue stands at the east
edge, beside the ``m_axis`` pins. The delay line runs from the indexer at the
west edge to the matrix.

.. image:: ../doc/img/ccm5_units.png
   :width: 560
   :alt: Placed ccm5 with cells coloured by unit: bank logic in the channels, x interpolators in a band under the macros, y and z interpolators below, matrix in the south-east, output queue at the east edge, indexer and delay line in the south-west

Clock tree
----------

The tree is built by the 1.0 clock stage with its settings: BUFx12, BUFx8 and
BUFx4 buffers, a 30 ps skew target, each SRAM clocked from a buffer of its own
ahead of its address and data registers, and ``ctl_clk_out`` delayed behind
the mean control register.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ccm5`` (``ccm5-route-3``)
     - ``ccm`` 1.1
   * - Buffers in the ``clk`` tree
     - 684
     - 661
   * - ``clk`` insertion at SS after the tree (min, mean, max)
     - 259.2, 270.5, 281.3 ps
     -
   * - Sign-off clock latency at SS (mean, routed)
     - 253.6 ps
     - 287.9 ps
   * - Sign-off clock skew
     - 24.2 ps
     - 46.0 ps
   * - Sign-off port-register skew
     - 9.7 ps
     - 17.1 ps
   * - Clock pin slew at TT (limit 60 ps)
     - 36.0 ps
     - 50.0 ps
   * - SRAM clocks ahead of their registers at FF
     - 11.0 to 25.2 ps
     -
   * - ``ctl_clk_out`` behind the mean control register at SS
     - 9.1 ps
     -

The tree figures after the clock stage come from ``logs/cts.log`` and
``reports/clock_SS.txt``, and the sign-off figures from the ``clocks`` check.
Insertion is 34 ps shorter than ``ccm``'s, and the skew is about half.

Routing, hold and final timing
------------------------------

Routing, the decaps, the four rounds of hold repair to the 10 ps margin (one
mode and corner a session), fill, extraction and final timing ran as for
``ccm``. Detailed routing left no violation, and no antenna rule was broken.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup at SS
     - Worst hold at FF
     - Worst hold at SS
     - Router violations
   * - ``ccm5-route-1`` (no copies)
     - +37.3 ps
     - +10.0 ps
     - +29.5 ps
     - 0
   * - ``ccm5-route-2`` (copies of bit 11)
     - +36.1 ps
     - +10.2 ps
     - +30.2 ps
     - 0
   * - ``ccm5-route-3`` (committed)
     - +46.1 ps
     - +10.2 ps
     - +31.1 ps
     - 0

Worst paths of ``ccm5-route-3`` at each mode and corner, as sign-off's timing
reports give them (``ccm5-signoff-1``, the same layout):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``func``, SS
     - +46.1 ps, ``g_lane[1].u_lane.x_result_swap_y[4]`` to ``g_y[1].u_lerp_y.scaled[12]``
     - +31.1 ps, scan hop ``g_bank[6].u_addr.ram_write_data[48]`` to ``[49]``
   * - ``func``, TT
     - +259.9 ps, ``m_axis_tready`` to ``u_queue.read_low[7]``
     - +17.4 ps, scan hop ``g_bank[4].u_bank.read_ready`` to ``g_bank[5].u_bank.read_ready``
   * - ``func``, FF
     - +304.2 ps, ``m_axis_tready`` to ``u_queue.read_low[7]``
     - +10.2 ps, scan hop ``g_bank[1].u_addr.ram_write_data[87]`` to ``[88]``
   * - ``shift``, SS
     - +5,557.1 ps, ``s_axil_wstrb[3]`` to the enable of ``u_csr.u_write_gate``
     - +31.1 ps, the same hop as in ``func``
   * - ``shift``, TT
     - +5,677.9 ps, the same path
     - +17.4 ps, the same hop as in ``func``
   * - ``shift``, FF
     - +5,745.1 ps, the same path
     - +10.2 ps, the same hop as in ``func``

The worst setup path is the y interpolator's subtract and 13 x 8 product, 27
cells from the lane's swapped x result to the product register. Its capture
register is clocked 46.7 ps before its launch register, which the path loses::

    Startpoint: g_lane[1].u_lane.x_result_swap_y[4]$_DFF_P_
    Endpoint: g_lane[1].u_lane.g_y[1].u_lerp_y.scaled[12]$_DFF_P_
                          278.0  278.0   clock network delay (propagated)
                                1147.0   data arrival time
                          231.3 1231.3   clock network delay (propagated)
                          -30.0 1201.3   clock uncertainty
                          -17.5 1193.0   library setup time
                                  46.1   slack (MET)

The worst hold ends are scan hops between neighbouring flops of one bank's
write data, held at the 10 ps margin of the hold repair at FF::

    Startpoint: g_bank[1].u_addr.ram_write_data[87]$_DFF_P_
    Endpoint: g_bank[1].u_addr.ram_write_data[88]$_DFF_P_
                                  10.2   slack (MET)

The final netlist has 37,128 cells (15,463 buffers, against 8,835 after
synthesis), 11.0% SLVT, and 256,780 um of wire.

.. image:: ../doc/img/ccm5_routed.png
   :width: 560
   :alt: Routed ccm5: eight SRAM macros along the north edge in four pairs with their pin channels, standard cells below them, the eight reserved M7 bands hatched, pins on the west, east and south edges

Power on the workload
---------------------

Sign-off's power check gives ``ccm5`` 58.65 mW on the sustained workload at
TT, against 58.41 mW for release 1.1, although ``ccm5`` streams at half the
rate. ``scripts/power_by_unit.py`` splits sign-off's table of instance power by
kind of cell and by unit, and averages the toggle rates of the lanes' pins from
its activity file. Both columns come from the clean-checkout sign-off
``signoff-4``::

    python3 scripts/power_by_unit.py --run "ccm 1.1" build/signoff-eco 9 \
      --run ccm5 build/ccm5/signoff-full 5

.. list-table::
   :header-rows: 1

   * - Kind of cell
     - ``ccm`` 1.1
     - ``ccm5``
   * - SRAM macros, the kit's view
     - 22.56 mW
     - 22.72 mW
   * - SRAM macros, 3 mW each added by the specification
     - 24.00 mW
     - 24.00 mW
   * - Registers
     - 5.83 mW (10,159)
     - 5.13 mW (7,527)
   * - Clock tree buffers
     - 3.17 mW (677)
     - 2.69 mW (700)
   * - Logic and repair buffers
     - 2.64 mW (38,870)
     - 3.95 mW (28,763)
   * - Clock gates
     - 0.21 mW
     - 0.15 mW
   * - Total
     - 58.41 mW
     - 58.65 mW

The SRAMs take 46.7 mW in both. The kit's view charges 1.345 pJ on each edge
of the macro's clock, whether the macro is enabled or not, so its 21.5 mW of
internal power follows the clock and not the reads, and the specification's
3 mW a macro is fixed. The clock tree and the registers' clock pins also
switch every cycle at both lane counts.

The logic is where the two differ. At nine lanes each lane takes the same
coefficient of successive pixels, which mostly lie in the same grid cell, so
its operands seldom change. At five lanes, lanes 0 to 3 alternate every cycle
between two unrelated coefficients, so their interpolators switch on most
cycles:

.. list-table::
   :header-rows: 1

   * - Unit
     - ``ccm`` 1.1
     - ``ccm5``
   * - Lanes with a second phase (0 to 3)
     - none
     - 5.59 mW, pins at 274.9 M/s on average
   * - Lanes with one phase (all nine, or lane 4)
     - 5.08 mW, pins at 143.6 M/s
     - 0.41 mW, pins at 114.5 M/s
   * - Matrix
     - 1.06 mW
     - 0.72 mW
   * - Bank address and read registers
     - 0.58 mW
     - 0.59 mW
   * - Clock tree
     - 3.17 mW
     - 2.69 mW
   * - Indexer, delay line, queue, CSR and the rest
     - 1.96 mW
     - 1.92 mW

The four two-phase lanes take more than the nine lanes of ``ccm``, and their x
interpolators' pins toggle at 242.7 M/s against 79.5 M/s. The activity comes
from a simulation without cell delays, so glitches are left out in both. Gating
the macros' clock in the cycles without a read, which at five lanes are every
second cycle, would lower the estimate of the kit's view by up to half. It was
not tried, because no requirement bounds the power and the figure rests on the
typical-only view.

Sign-off
--------

``make ccm5-signoff`` on this build (``ccm5-signoff-1``) passed 29 checks and
failed only ``record``, because ``runs/signoff.csv`` had no row for ``ccm5``
yet. The project's own scripts passed: the floorplan and chain check (18 of
18), the clocked layout's check, the clock report (11 of 11), the M7 bands, the
SLVT share, the reset simulation on the RTL and the final netlist, the scan
shift through all 16 chains of the final netlist (257 to 485 flops, no
mismatch), the static drop (VDD 0.525%, VSS 0.810%, with each SRAM at 3 mW) and
the register fanout of the final layout (none over 32). ``make ccm5-handoff``
then built the hand-off set, and the GDS comparison found the hand-off GDS
(top cell ``ccm5``) equal to the signed-off one (top cell ``ccm``) on all 46
items.

Two mutants survive at five lanes, one more than in release 1.1. The run record
"Testbench, mutants and coverage", section "Derivative ccm5", gives both.

Not checked
-----------

Every SRAM figure rests on the kit's typical-only view and is an estimate, as
for ``ccm``. The congestion picture is openroad's global routing of the placed
DEF, not the flow's own.

The placement report's own drop estimate read 3.63% (VDD) and 3.83% (VSS),
above the limit, as it read 3.51% for ``ccm``, against sign-off's 0.525% and
0.810% on the routed block. The cause is the power that the estimate spreads,
not the grid. A scratch session on the placed database of ``ccm5-place-3``,
without the report's wire estimate, read the same worst VDD drop (21.1 mV)
with the sources over the full M8 straps as with the report's strap sources,
and the layers and vias carry the same resistance in both analyses (M1 1.27
ohm a square, V1 17.2 ohm a cut). The placement estimate takes the timer's
default activity at SS, so its standard cells draw 65.0 mW (51.9 mW of it in
combinational cells), against 11.9 mW in sign-off's workload run at TT. The
worst drop follows the power, 22.1 mV at 0.63 V in a y interpolator of lane 1
against 3.67 mV at 0.70 V at the upper end of channel 0 in sign-off. The
placement figure is therefore a pessimistic bound on the grid and is not
compared with the limit.
