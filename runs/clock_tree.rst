Scan chains and clock tree
==========================

The placed design is stitched into 16 scan chains after the first global
placement, and the clock tree is built on the legal placement. Both are made by
the layout's own stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Database
     - Wall time
   * - Global placement
     - ``flow/global_place.tcl``
     - ``7_1_global``
     - 20 s
   * - Scan stitch
     - ``flow/scan_stitch.tcl``
     - ``7_2_stitched``, ``scan_chains.txt``
     - 1 s
   * - Scan enable tree, repair and legal placement
     - ``flow/place.tcl``
     - ``7_placed``
     - 20 s
   * - Clock tree
     - ``flow/cts.tcl``
     - ``8_1_tree``
     - 28 s
   * - Hold repair in scan shift at SS and FF
     - ``flow/cts_shift.tcl``
     - ``8_2_shift``
     - 8 s
   * - Timing repair in the functional mode at SS and FF
     - ``flow/cts_repair.tcl``
     - ``8_cts``
     - 41 s

Every figure below comes from one run on 8 threads, from the synthesized
netlist to the clock figures::

    make BUILD=build/cts layout layout-cts clock-report cts-check

The times are those of ``build/cts/layout/logs/times.txt``. The run took
2.6 minutes in all, with each clock figure session under 4 s.

Scan chains
-----------

Every one of the 10,135 registers is a scan flop. The flops are sorted by the
clock that reaches them. The 245 registers behind the divider's gate form chain
0 on ``ctl_clk``, so no chain needs a lockup latch. The 9,890 registers on
``clk`` are cut into 15 bands of equal count from south to north, one band a
chain, which gives 659 or 660 flops a chain. Every ``scan_in`` pin lies west of
every ``scan_out`` pin on the south edge, so each chain runs west to east
through its band, in 2 um columns of alternating direction. Within a band the
flops of one clock net (one clock gate, or the free clock) are kept together.
A chain never ends on a reset synchronizer's first stage. The order is written
to ``build/cts/layout/scan_chains.txt``, one flop a line from ``scan_in`` to
``scan_out``, for the shift simulation. The chains invert at every flop,
because the scan flop has only ``QN``.

``scan_en`` reaches 10,135 scan enables and 190 clock gate test enables. The
placement stage takes out the 392 buffers and inverters that global placement
had put on it and builds a tree by place: 336 leaf buffers (BUFx4) of at most
32 pins, each kept inside the channel fence of its pins, under 13 buffers.
After repair the tree is at most six buffers deep and no net of it drives more
than 32 pins. ``flow/place.tcl`` prints the tree level by level and stops on
any scan enable net over 32 pins.

``scripts/check_floorplan.py`` traces every chain in the DEF through buffers
and holds it to the rules. On ``8_cts.def`` (``make BUILD=build/cts
cts-check``)::

    PASS  scan chains: 16 chains from scan_in to scan_out, 245 to 660 flops
    PASS  every scan flop on one chain: 10135 of 10135 scan flops
    PASS  chain ends: no chain ends on a synchronizer's first stage
    PASS  clock domains in chains: no chain changes clock without a lockup latch
    PASS  chain order file: build/cts/layout/scan_chains.txt lists the traced order of all 16 chains

A copy of that DEF with the scan inputs of one ``ctl_clk`` flop on chain 0 and
one ``clk`` flop on chain 1 swapped failed with exit status 1::

    FAIL  scan chains: 2 faults, first ['chain 0 ends at scan_out[1]', 'chain 1 ends at scan_out[0]']
    FAIL  clock domains in chains: 2 changes, first ['chain 0: ctl_clk to clk at g_line[8].data[10]$_DFF_P_ without a lockup latch', ...]
    FAIL  chain order file: chains [0, 1] differ from build/cts/layout/scan_chains.txt

A second copy, with ``u_core_reset_sync.first_n`` moved from the middle of
chain 1 to its end, failed on that rule alone (and on the order file)::

    FAIL  chain ends: chain 1 ends on u_core_reset_sync.first_n$_DFF_P_

Clock tree
----------

One tree is built from the ``clk`` pin on the south edge for both clocks. The
divider (``u_clock_div``, six cells with its gate) is moved next to the pin
before the tree is built, so that ``ctl_clk`` starts at the root. The builder
hangs the gate on a net of its choice (255 to 290 ps at SS) to balance the
``ctl_clk`` branch against the rest. The clock wires are estimated on M5
(``set_wire_rc -clock -layer M5``, 19 ohm/um against the platform's 51). The
tree is built from BUFx12, BUFx8 and BUFx4 (LVT) under a BUFx24 root, with
``-max_skew 30`` and ``-max_slew 60`` (ps, at SS).

The SRAM clock pins are taken off the clock before the tree is built and hung
on the register tree afterwards. Each macro gets a BUFx4 of its own below its
clock pin, inside its channel, fed from the tree net whose arrival puts the
macro's late clock 50 ps ahead of the mean early clock of the registers that
drive its inputs, at FF. The lead covers the SRAM's 55 ps hold, so that its
inputs need no hold buffers at the placed stage. The read data keeps its hold
at the read registers, since the access takes 218 ps. ``ctl_clk_out`` is driven by a BUFx4 fed from a
``ctl_clk`` tree net at the mean arrival of the control registers.

From ``build/cts/layout/logs/cts.log``::

    [INFO CTS-0901]  Latency 413.5 - 481.1 ps, skew 67.6 ps, largest slew at a register 59.1 ps, wire 48893 um
    [INFO CTS-0018]     Created 1208 clock buffers.
    bank 0 clock from clknet_4_0__f_clk at 204.3 ps, 55.8 ps ahead of its address and data registers (fast corner)
    bank 7 clock from clknet_leaf_3_clk at 227.8 ps, 25.0 ps ahead of its address and data registers (fast corner)

The leads of the eight macros lie between 25 and 56 ps, since only a few
nets of the free clock pass within reach of the macros' north ends.

Clock figures
-------------

``make BUILD=build/cts clock-report`` measures each corner in a session of its
own (``flow/clock_report.tcl``) and judges the figures
(``scripts/clock_skew.py``). A register's latency is taken midway between its
early and late arrival, as the port budgets take it. Port registers are those
reached from a data input or reaching a data output, without the clock, the
resets and the test controls.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - ``clk`` insertion min, mean, max (ps)
     - 408, 462, 486
     - 239, 268, 290
     -
   * - ``clk`` skew (ps)
     - 78.0
     - 50.5
     - 100
   * - ``ctl_clk`` insertion min, mean, max (ps)
     - 440, 452, 468
     - 253, 262, 269
     -
   * - ``ctl_clk`` skew (ps)
     - 27.3
     - 16.1
     - 200
   * - ``ctl_clk`` mean less ``clk`` mean (ps)
     - -9.6
     - -6.2
     - 30
   * - ``clk`` port registers, worst from the mean (ps, 935 registers)
     - 24.0
     - 21.8
     - 50
   * - ``ctl_clk`` port registers, worst from the mean (ps, 99 registers)
     - 15.6
     - -8.4
     - 100

The largest clock pin slew at TT is 53.8 ps, against 60 ps. The port limits
are 5% of each clock's period, and every port register also lies within 30 ps
of its mean. The skew limits are the project's own, a tenth of the period. The
judge failed once on a copy of the figures with 61 ps on the ``clk`` port
registers and 71.5 ps of slew (``9 passed, 2 failed``, exit status 1), and on
a file with a line it could not read.

Timing repair
-------------

The tree stage saves ``8_1_tree``. Both repair stages open it with the SS and
FF Liberty sets (the SRAM's one view serves both) and read the constraints
with the tree built, so that the port budgets count from the mean arrival.
``flow/cts_shift.tcl`` repairs hold in the shift mode first, with a 5 ps
margin, since there the reset inputs are data with hold checks that the
functional constraints leave out (they had missed by 30 ps at SS). Its hold
WNS went from -51.8 to +14.0 ps at SS and from -35.2 to +5.8 ps at FF, and it
added nearly all the hold buffers. ``flow/cts_repair.tcl`` then repairs slew,
setup and hold in the functional mode and saves ``8_cts``. ``scan_en`` is left
free there, so that the shift paths also count. Its setup checks at the core
clock are dropped in the flow, since it is constant in the functional mode.
Figures in ps, from ``build/cts/layout/logs/cts_shift.log`` and
``cts_repair.log``, propagated clocks, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After repair
   * - Setup WNS, TNS at SS (func)
     - +18.3, 0
     - +10.5, 0
   * - Hold WNS, TNS at SS (func)
     - -51.8, -4,434
     - +13.9, 0
   * - Setup WNS at FF (func)
     - +264.6
     - +262.8
   * - Hold WNS, TNS at FF (func)
     - -35.2, -5,023
     - +5.8, 0
   * - Hold WNS at SS and FF (shift)
     - -51.8, -35.2
     - +13.9, +5.8
   * - Standard cells
     - 46,071
     - 48,578
   * - SLVT share
     -
     - 15.5%
   * - Slew, capacitance and fanout violations
     -
     - 0, 0, 0

The shift figures after the tree are printed by ``cts_shift.log`` before its
repair. The functional ones were printed by ``flow/cts_repair.tcl`` in the run before
the shift stage was added, when it opened ``8_1_tree`` directly. The tree
stage and its results were the same in both runs. The shift figures after repair were read from
``8_cts`` in a scratch session with ``LAYOUT_SDC=constraints/ccm_shift.sdc``. Repair added 2,471 hold
buffers, none of them in front of an SRAM input. The read registers keep 18.8
ps of hold at SS and 82.6 ps at FF. The design area is 19,130 um2, 56% of the
core with the macros, and each channel fence is 20 to 21% full, which leaves
room for five hold buffers on every SRAM input. The placed design before the
tree had a setup WNS of +68.1 ps against ideal clocks (``make BUILD=build/cts
layout-report``).

The routing stage starts from ``8_cts``. A global route of it in a scratch
session (``global_route``, then ``estimate_parasitics -global_routing``, both
corners loaded) took 3 s and gave a setup WNS of -0.9 ps at SS, and hold WNS
of -2.7 ps at SS (read registers of bank 1, 40 ends) and -3.9 ps at FF (scan
and lane registers). The macro feeds are long wires whose delay does not scale
with the corner as the cells do, so routing moves the leads. These misses are
left to the repair after global routing.

Causes and fixes
----------------

The first tree hung the macros on the leaf of the free clock nearest their
clock pins. The pins sit at the macros' north ends, far from any leaf before a
clock gate, so four macros shared one leaf over a long wire, and the SRAM
clock came 200 ps after the registers that drive it::

    460.2  460.2   clock network delay (propagated)
    457.4 ^ g_bank[3].u_bank.u_ram/clk (fakeram_256x128)
    -208.0   slack (VIOLATED)

Hold repair then added 10,241 buffers and still missed by 151 ps at FF. Each
macro now has its own buffer, fed by arrival with the lead above. A lead set
by late arrivals at SS (90 ps) left the inputs 7 ps short at FF after global
routing, so the lead is now set at FF, where the inputs' hold binds.

Hold at the scan inputs cost most of the remaining buffers. The chains had
been ordered by place alone, so neighbours often sat behind different clock
gates and shared only the top of the tree, and their shift paths carried the
on-chip variation of the rest. Keeping each clock net's flops together in a
chain brought the hold buffers from 6,398 to 3,184. The scan enable tree of
repair had reached 21 levels and 67 pins a net, and 17 scan enables missed the
slew limit. The tree by place brought both to the figures above and the hold
buffers to 2,689, and the lead set at FF to 2,468. The shift-mode repair added
three more.

With ``scan_en`` free, its setup at 1 GHz against the clock gates' early
clock drew placement repair to the test enables, which were its worst ends
(-132 ps at the start), and the placed WNS ended at -103 ps. Those checks are
dropped in the flow, and sign-off holds ``scan_en`` by case analysis in each
mode.

Moving the tree's buffers into the channel fences after the tree was built
moved them by up to 77 um, and the ``clk`` skew rose to 205 ps at SS. Tree and
repair buffers are therefore left where the builder put them, outside the
fences, and only the macros' own buffers and the scan enable leaves join them.

Open points
-----------

- The builder reports 67.6 ps of skew against ``-max_skew 30`` and keeps back
  68 ps for legalizing and routing (CTS-0911). The register figures above meet
  their limits, but the bound itself is not met.
- The clock gates see the clock up to 347 ps before their last register
  (CTS-0927), which shortens the enable paths.
- Slew at TT is 53.8 ps against 60 ps on placement estimates. Routing can add
  to it.
- The SRAM clock leads are coarse (25 to 56 ps at FF) and move with routing,
  so hold at the SRAM inputs and at the read registers is not yet settled on
  routed wires.
- All figures use placement parasitics. Every SRAM figure rests on the
  macro's typical-only view and is an estimate.
- Chain 0 holds 245 flops, the others 659 or 660, since the stitch has no
  lockup latch. Shift takes 660 cycles.

Second tree
-----------

The first tree met its register limits but was deep. On the current placed
database it gave 461.8 to 507.4 ps of latency, 45.6 ps of skew and 1,232
buffers, and repair then added 3,448 hold buffers before routing and 1,489
after global routing. The figures below compare that tree with the second one,
both built from the same ``7_placed`` in a build folder of their own with::

    make BUILD=<folder> LAYOUT_THREADS=8 layout-cts clock-report
    make BUILD=<folder> ROUTE_THREADS=4 route

``flow/clock_report.tcl`` now also writes the latency of each unit to
``reports/clock_groups_SS.txt`` and ``clock_groups_FF.txt``, with the registers
behind a clock gate apart from the free ones. The divider's gate counts as the
root of ``ctl_clk``. Mean latency in ps, midway between early and late:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - First tree, SS (FF)
     - Second tree, SS (FF)
   * - Channels, behind the banks' gates
     - 1,792
     - 487 to 493 (286 to 290)
     - 302 to 304 (174)
   * - Lanes, gated
     - 5,310
     - 490 (284)
     - 302 (171)
   * - Delay line, gated
     - 618
     - 483 (284)
     - 302 (174)
   * - Indexer, gated
     - 471
     - 482 (282)
     - 300 (172)
   * - Matrix and output queue, gated
     - 1,244
     - 483 to 486 (280 to 283)
     - 305 to 307 (176)
   * - Control registers (``ctl_clk``)
     - 245
     - 482 to 488 (281 to 283)
     - 295 to 296 (168)
   * - Free ``clk`` registers
     - 336
     - 484 to 492 (280 to 289)
     - 293 to 296 (164 to 171)

Every group of the first tree lay within 6 ps of 487 ps, so the spread was not
between groups. The depth was padding. The latest register's clock passed
seven buffers in a patch of 32 by 18 um in the middle of the die, from 67 to
358 ps, before its gate. The balance was set by the channel registers. Every
channel is an exclusive fence, and the builder keeps its cells off fences, so
the only free sites in the macro row are the strips at its two ends and the rows
below it. The gate of bank 3's write data got its clock at 138 ps beside the
macro, but the root of its branch stood 72 um west at the end of the row, and its
registers were reached at 485 ps through six more buffers. The builder had
already moved 157 clock gates to their registers (median 1.5 um from the
centroid), so gate placement was not the cause.

The tree stage now lifts the fences while the tree is built and restores them
afterwards. Every cell that the tree adds, and every clock gate that the
builder moved, joins the fence it stands in, or none. The builder's own choice
of group is undone, because it put a buffer whose loads lay in three channels
into one fence, and legalizing then pulled such buffers to the edge of that
fence (SS skew 72 ps in that trial, 52 ps without). A gate that was pushed
26 um out of channel 0 had put the indexer's port registers 32.5 ps from the
mean. The builder repeats the root cell behind every clock gate, so the root
is now a BUFx12. In the trial before the feed change below, that saved 689 hold
buffers and 0.7 mW of clock power against a BUFx24, for 9 ps more of SS latency.

The macro feeds were the last cause of skew. Hung on the tree nets after the
balance, their long wires delayed the registers by 23 ps on average and took
the SS skew from 31 to 59 ps (measured on ``8_1_tree`` with the eight feeds
taken off). Each feed now leaves the tree through a BUFx12 of its own, placed
where the source net passes nearest the macro, and that buffer drives the wire
to the macro's BUFx4. The source is sought within 160 um of the net's nearest
cell. All eight macros now take their clock from the root net, whose extra
load delays the whole tree alike.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Second tree
   * - Builder latency, skew (ps, ``cts.log``)
     - 461.8 to 507.4, 45.6
     - 267.9 to 298.8, 30.9
   * - Buffer levels, clock buffers, clock wire
     - 8 to 13, 1,232, 46.6 mm
     - 5 to 7, 661 and 8 feed buffers, 26.9 mm
   * - ``clk`` insertion min, mean, max at SS (ps)
     - 456.2, 488.4, 510.9
     - 282.5, 302.0, 315.7
   * - ``clk`` insertion min, mean, max at FF (ps)
     - 256.9, 284.2, 307.0
     - 161.9, 172.5, 184.5
   * - ``clk`` skew at SS, FF (ps)
     - 54.6, 50.1
     - 33.2, 22.5
   * - ``ctl_clk`` skew at SS, FF (ps)
     - 35.7, 20.4
     - 31.2, 19.6
   * - ``ctl_clk`` mean less ``clk`` mean at SS, FF (ps)
     - -6.1, -2.7
     - -6.4, -4.3
   * - ``clk`` port registers, worst from the mean at SS, FF (ps)
     - -18.9, -12.5
     - -12.3, 8.3
   * - ``ctl_clk`` port registers, worst from the mean at SS, FF (ps)
     - 11.8, 5.5
     - 17.3, 10.6
   * - Clock pin slew at TT (ps)
     - 54.2
     - 46.2
   * - SRAM clock leads at FF (ps)
     - 34.8 to 61.7
     - 26.9 to 42.4
   * - Hold buffers in shift and functional repair
     - 3,448
     - 1,226
   * - Setup WNS at SS, hold WNS at SS and FF after repair (ps)
     - +3.2, +17.5, +5.1
     - +23.1, +8.0, +5.2
   * - SLVT share, cells after repair
     - 10.4%, 49,550
     - 14.4%, 46,893
   * - Setup WNS at SS, hold WNS at FF on global routes, before repair (ps)
     - -4.4, -7.3
     - met, -2.6
   * - Hold buffers after global routing, setup WNS at SS after that repair (ps)
     - 1,489, +15.1
     - 1,193, +19.6
   * - Macro inputs behind a hold buffer after global routing
     - 9
     - 35
   * - Clock power at TT (mW)
     - 5.46
     - 3.92

The clock power is the clock group of ``report_power`` on ``8_cts`` at TT, with
placement parasitics and the default activity, in a session of its own. The
routed figures are from ``route.log``, ``groute_setup.rpt`` and a count on
``9_groute``. The route log prints a met setup WNS as 0. The detailed router
left no violation in either run. Two runs of the tree stages gave the same
``8_cts.def``.

The SRAM leads fall short of the 50 ps aim, since even the root net reaches the
far banks too late through the feed's two buffers. One macro input took a hold
buffer at the tree stages, and 35 took one after global routing (one each,
where the fences hold five). The ``clk`` registers of the channels, the
lanes, the matrix and the queue now lie within 5 ps of each other on average at
SS. Hold at the SRAM inputs after the ECO, the hold ECO itself and sign-off
were not run in these trials. The whole flow and sign-off on the second tree
are in the closure record ("Closure of the hold margin, the clock tree and the
flow's timing").
