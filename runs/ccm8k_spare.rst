Release 1.3 of ccm8k
====================

Release 1.3 of ``ccm8k`` is the speed grade laid out again with spare clusters
and metal-configurable revision cells, so that a later fault can be mended in
the metal and via layers alone. Its sources are the ``ccm8k`` copy with four
patches of its own in ``spare/``: ``revision.patch`` (the wrapper
``ccm_revision`` with its eight tie cells, read by ``STATUS.REVISION``),
``model.patch`` and ``tests.patch`` (``REVISION`` 3 in the model, its tests and
the testbench's expected ``STATUS``; the cases are generated again from that
model) and ``spec.patch`` (the specification's section and the interface
document). ``tools/ccm8k_spare.mk`` builds it in ``build/ccm8k-spare`` with the
grade's settings and four of its own: the wrapper as a black box in synthesis
(``SYNTH_BLACKBOX``), the spare stage (``CCM_SPARES``), the search of each
bank's clock feed (``CCM_MACRO_FEED_SEARCH``) and a 20 ps hold margin on
``ctl_clk_out`` (``CCM_FORWARD_HOLD_MARGIN``). The runs are ``ccm8k-spare-*``
in ``runs/runs.csv``.

Revision cells
--------------

Synthesis reads ``ccm_revision`` as a black box, so the read data registers of
bits 15 to 12 keep four inputs from it, and ``scripts/link_boxes.py`` puts the
wrapper's cells into the netlist afterwards (44,143 cells against the grade's
44,139). The linked netlist is proved equal to the RTL. The flow keeps the eight
cells dont_touch, places each open cell on its partner before legalization and
fixes both after it.

::

    revision cells: bit 0 s_axil_rdata[12] <- output1715 <- hold5413 <- _5945_ <- register u_csr.s_axil_rdata[12]$_DFF_P_
      <- u_csr.u_revision.u_bit0_high (TIEHIx1_ASAP7_75t_L, 1), open partner u_csr.u_revision.u_bit0_low (TIELOx1_ASAP7_75t_L) at 0.486 um
    revision cells: the cells give REVISION = 3
    revision cells: PASS

The same check fails on all four bits of the grade's synthesized netlist, where
synthesis folded the constant, and the gate-level ``STATUS`` read gives 3 on the
release's netlist and 1 on the grade's, which fails the read with ``EXPECT`` 3.

Spare clusters
--------------

``flow/spares.tcl`` runs after the first global placement. It plans a diamond
lattice over the rows below the macros and a column down the middle of each
channel, 3 um inside the 15 um reach to leave room for legalization, drops the
points on macros and halos, and gives each cluster the clock that most
registers around it take. It then adds clusters in four regions found from the
placed cells' names and clocks, and one wherever a register was still out of
reach.

::

    spare region control: 259 ctl_clk registers, 3 clusters
    spare region pixel_input: 40 clk registers, 2 clusters
    spare region output: 840 clk registers, 3 clusters
    spare region matrix_last: 40 clk registers, 2 clusters
    spare clusters: 103 on the grid, 10 in the regions, 11 filling gaps; 111 on clk, 13 on ctl_clk, 32 in channel fences
    spare cells: 124 clusters, 1488 cells, 215.1 um2
    spare utilization: 55.72% before, 56.35% after, with taps and macros

The plan estimated about 100 clusters, 1,200 cells and 174 um2. The count is
higher because the lattice is planned with the legalization margin and the
ctl_clk registers along the south edge needed clusters of their own. A 4 um
margin gave 146 clusters and 253 um2. The starting utilization, set by the
synthesized cell area, is 52.6% as in ``ccm8k``.

``make ccm8k-spare-spares`` checks the final layout against the placement
stage's record and then a copy with one spare removed, one rewired and one
moved:

::

    spares: 124 clusters (111 on clk, 13 on ctl_clk), 1488 of 1488 cells found: flop 248, nand2 248, nor2 248, aoi22 124, oai22 124, xor2 124, inv 124, buf 124, tie 124
    spares: clk worst reach 13.45 um, from g_bank[7].u_addr.ram_write_data[26]$_DFF_P_ to cluster 38 (limit 15.0 um)
    spares: ctl_clk worst reach 12.96 um, from u_csr.g_pair[3].high[10]$_DFF_P_ to cluster 123 (limit 15.0 um)
    PASS ccm8k-spare spares: the check fails on the broken copy with exactly its three findings

Where the time is, before and after the spares
----------------------------------------------

``make ccm8k-spare-stage-slack`` tabulates the worst setup slack of every stage
at 833 ps on the final layout, as ``make ccm8k-stage-slack`` did for the grade
(slow corner, extracted wires, ps). The stages move by placement noise of up to
about 40 ps both ways; no stage loses its margin to the spares, whose own row
has 533.9 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``ccm8k``
     - Release 1.3
   * - pixel input register (``in``)
     - 115.3
     - 98.7
   * - bank address (``addr``)
     - 114.9
     - 152.6
   * - read register (``rd``)
     - 103.9
     - 122.8
   * - interpolators, first and second halves (``x1`` to ``z2``), worst
     - 87.3
     - 104.7
   * - matrix, first and second stage
     - 47.5, 54.6
     - 51.4, 77.5
   * - output queue pointers and credits
     - 42.4
     - 42.7
   * - control registers (``ctl_clk``)
     - 91.3
     - 102.7
   * - pixel output, ``s_axis_tready``
     - 95.8, 108.3
     - 116.2, 138.7
   * - AXI4-Lite inputs, outputs
     - 262.4, 345.2
     - 243.7, 326.3

At placement with ideal clocks the worst setup was +38.7 ps against the grade's
+30.4 ps, with 47,193 cells against 45,685 and no register over 32 loads in
either, so no duplication was needed.

Closure
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at SS, hold at FF
     - Chip timing trial, AXI4-Lite output setup at SS
   * - ``ccm8k-spare-1``
     - first layout with the spares
     - +53.3 ps, +10.0 ps
     - not run
   * - ``ccm8k-spare-2``
     - each bank's clock feed searched along its source net
     - +40.2 ps, +10.0 ps
     - -9.9 ps
   * - ``ccm8k-spare-3``
     - ``ctl_clk_out`` fed 60 ps behind the control registers' mean
     - +81.3 ps, +10.1 ps
     - -21.1 ps
   * - ``ccm8k-spare-4``
     - ``ctl_clk_out`` delayed to 40 ps of hold slack
     - +42.5 ps, +10.0 ps
     - -19.6 ps
   * - ``ccm8k-spare-5``
     - ``ctl_clk_out`` delayed to 20 ps of hold slack (kept)
     - +42.7 ps, +10.0 ps
     - -8.5 ps

The swing of setup between runs 2 to 5 comes from the hold ECO's buffers and
the control tree, which differ from run to run; in every run the worst path is
the output queue's step register or a matrix sum.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure (clock report of the final layout)
     - Release 1.3
     - ``ccm8k``
   * - ``clk`` insertion at SS, min, mean, max; skew
     - 266.6, 284.7, 297.4 ps; 30.8 ps
     - 278.7, 297.3, 320.9 ps; 42.2 ps
   * - ``clk`` insertion at FF, mean; skew
     - 160.9 ps; 30.0 ps
     - 167.8 ps; 37.9 ps
   * - ``ctl_clk`` insertion at SS, mean; skew
     - 280.4 ps; 35.8 ps
     - 295.9 ps; 17.1 ps
   * - Clock tree buffers, hold buffers in the final layout
     - 698, 5,822
     - 714, 5,670
   * - Macro clock lead at FF, at the tree stage
     - 18.1 ps (bank 7) to 30.7 ps, 16 hold buffers on macro inputs
     - -1.3 ps (bank 7) to 26.3 ps, 7 hold buffers on macro inputs

The 248 spare flops are sinks of the ungated trees. The ``clk`` tree came out
with less skew than the grade's; the ``ctl_clk`` branch has 26 more sinks
spread along the south edge and twice the grade's skew.

Bank leads. The tree stage reports each bank's lead over the mean early
arrival of its address and data registers at FF. The first layout gave

::

    bank 2 clock from clknet_0_clk at 143.5 ps, 5.0 ps ahead of its address and data registers (fast corner)
    bank 3 clock from clknet_0_clk at 150.6 ps, -2.0 ps ahead of its address and data registers (fast corner)

Every feed comes from the root net, the earliest tree net within reach, and the
feed buffer stood at that net's cell nearest the macro. For banks 0 to 3 that
cell lies at x 33 um, late on the long root net, and banks 2 and 3 are 88 and
100 um from it. With ``CCM_MACRO_FEED_SEARCH`` the stage tries the feed at every
cell of the source net and keeps the place that brings the macro nearest its
aim; all eight banks then lead by 18.1 to 30.7 ps. The 50 ps aim is not reached
by any bank, since no tree net comes earlier than the root; hold repair covers
the rest with 16 buffers on macro inputs, at most one an input.

Chip timing trial
-----------------

``make chip-timing CHIP_TIMING_VIEWS=views/ccm8k_1_3 CHIP_TIMING_CELL=ccm8k
CHIP_TIMING_PERIOD_PS=833`` on the models of run ``ccm8k-spare-5``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Into the block, setup and hold
     - Out of the block, setup and hold
     - Setup without the exception, in and out
   * - SS
     - +57.5 ps, +211.4 ps
     - -8.5 ps, +179.6 ps
     - -775.5 ps, -841.5 ps
   * - FF
     - +248.9 ps, +110.4 ps
     - +237.5 ps, +89.4 ps
     - -584.1 ps, -595.5 ps

The trial misses output setup at SS, where ``ccm8k`` had +4.0 ps. The worst
output is a handshake ready that the settle mark gates: the mark is a ``clk``
register, and its path to the pin takes an inverter, a hold buffer that drives
four loads, the AND gate, the output buffer and two hold buffers, 489.6 ps after
``clk`` at SS, while the forwarded clock that the fabric's registers take
leaves from 312.8 ps. The trial's fabric then adds four hold buffers on each
output. What limits it is the spread between those outputs and the forwarded
clock: the block holds every output at least 8 ps after ``ctl_clk_out`` (its
output hold), so a later forwarded clock only drags the outputs' hold repair
after it. Three settings were tried: a 60 ps lag at the feed (the tree has no
later net near the port, so the feed came only 4 ps later, -21.1 ps), a 40 ps
hold margin at the port (two delay cells, +63 ps on the clock and +55 ps on the
outputs, -19.6 ps) and a 20 ps margin (one delay cell, -8.5 ps), which is kept.
The miss stands on the pending list with the integration notes' advice to the
chip.

Equivalence
-----------

Sign-off's ``equiv`` check, the final netlist against its synthesis, proves
every output, macro input, clock and reset and 10,747 of 10,752 registers, but
leaves five ``ctl_clk`` spare flops undecided:

::

    ERROR equiv        5 of 6 items passed, 268 s
            error registers: 5 of 10752 registers' next states are undecided: spare_114_flop_1, spare_116_flop_1, spare_119_flop_1, spare_123_flop_1, spare_1_flop_0

A spare flop has no counterpart in the synthesized netlist, and behind the
divider's clock gate it holds its state between ``ctl_clk`` edges, so its next
state is no constant. Its D is the tie cell and its output reaches only the
scan input of the next flop in the chain, which the check holds in functional
mode. The ``rtl`` check of the same run passes on the same netlist against the
RTL, with five spare points resting on random cycles. The check's patience
setting (4) gave the same five. The item stands as a fault of the check on the
pending list, and ``make ccm8k-spare-equivalence`` stands in: the equivalence checker proves
the placed and final netlists equal to the RTL, with the revision cells put back
into their box on both sides (their value is covered by the revision cell check
and the ``STATUS`` read). Before that change the checker gave no answer on the
placed netlist, since the synthesis stages that guide it hold the box.

Metal trial
-----------

``make ccm8k-spare-metal-trial`` copies nothing of the level's database: it
opens ``12_final.odb``, changes it in memory and writes into
``build/ccm8k-spare/metal_trial``. It moves bits 0 and 1 to their low cells,
drives bit 2 from the nearest spare inverter (``spare_118_inv_0``, 2.2 um from
the low cell), whose input leaves its cluster's tie net for the bit's low cell,
takes the wires off the five touched nets and routes them again.

::

    nets rerouted: 5 (u_csr._0033_, u_csr._0034_, spare_118_tie, u_csr._0035_, metal_trial_bit2)
    detailed route violations after the change: 0
    metal trial: 8 s

``scripts/compare_routes.py`` against the level's final DEF finds one net
added, four with other connections and no other net with other wiring; the new
wires use M1 to M4 and the vias between them.

In ``signoff-8`` the trial took 3 s and was judged by ``signoff run
signoff/ccm8k_metal_trial.toml --only frozen,routing,antenna,drc,lvs,slack``:

::

    PASS  frozen       7 of 7 items passed, 135 s
    PASS  lvs          7 of 7 items passed, 151 s
    PASS  slack        33 of 33 items passed, 257 s
    PASS  routing      5 of 5 items passed, 380 s
    PASS  drc          3 of 3 items passed, 989 s
    SIGNOFF PARTIAL ccm8k-metal-trial (not signed off): 5 passed; not applicable: antenna

Ports, pins, their order, the outline, the placement, the base layers and the
clock tree have no change; ``nets_rerouted`` is 5, and setup (+42.7 ps) and
hold (+10.0 ps) equal the release's. The check counts two cells added and two
removed, which are the high cells of bits 0 and 1 and their low partners, whose
outputs went from driving a net to open and back; no cell moved or changed its
master. Sign-off's antenna check has nothing to judge (the kit has no antenna
rules), and the trial's own ``check_antennas`` found none. The gate-level read
gives the new value on the trial's netlist and 3 on the release's:

::

    PASS revision read: build/ccm8k-spare/metal_trial/ccm_final.v reads REVISION 4
    PASS revision read: build/ccm8k-spare/layout/ccm_final.v reads REVISION 3

Verification
------------

``make ccm8k-spare-ci``: 15 of 15 bench runs, rate 100%, latency 17 cycles;
mutants 29 of 30 (control 19 of 20), the same two survivors as ``ccm8k``
(``commit_request`` stuck at 1, seen only with a control reset shorter than the
interface allows, and a bank's read request stuck on, seen only in macro
activity); coverage 100% of lines and 99% of branches. The linked synthesized
netlist is proved equal to the RTL. The model's tests pass with ``REVISION`` 3
and fail against the old model.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in one clean clone of a51144b with an
empty HOME, with no update during the run (run ``signoff-8``, 61 min 20 s, four
lanes):

::

    SIGNOFF PASS ccm: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ccm-eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS ccm5: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ccm5-lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ccm-lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ccm8k: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN ccm8k-spare (not signed off): 28 passed; open: equiv; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PARTIAL ccm8k-metal-trial (not signed off): 5 passed; not applicable: antenna

The six earlier levels' rows of ``runs/signoff.csv`` came out unchanged and the
release's 19 figures were added (setup +42.7 ps, hold +10.0 ps, 41.4 mW, cell
area 8,424 um2, wire length 350,237 um). Its own scripts: IR drop 0.70% (VDD)
and 0.67% (VSS), SLVT 1.4% after synthesis and 0.9% in the final netlist,
floorplan and scan targets, M7 bands, reset runs, register fanout (none over
32), macro counts equal to the model's, read path, spares and revision cells
passed. The scan shift run failed:

::

    scan_chains: problem: chain 15 forks or ends after 534 flops: []
    SCAN FAIL (303 errors)

Repair had put a CKINVDCx16 clock inverter on the data net after a flop of chain
15, and the chain tracer followed only cells named INV. With the tracer fixed,
the scan run on ``signoff-8``'s netlist passes on all 16 chains (285 to 710
flops), and the broken-chain copy still fails.

``signoff run signoff/ccm8k_spare.toml --release`` in the same clone (run
``release-7``): ``SIGNOFF FAIL ccm8k-spare (not signed off): 29 passed;
failed: equiv``. At the release bars nothing may stay open, so the pending
equivalence item fails there; every other check passed, the record among them.

Continuous integration
----------------------

``make ci`` now runs its steps in five lanes side by side after one step that
builds every shared copy and synthesis, each lane owning what it builds; no
step was dropped or shortened, and release 1.3 added four. ``bash .ci/run`` on a
clean clone of 45cdf19 with an empty HOME (run ``ci-8``):

::

    ci: ci-prepare passed in 15 s
    ci: k8-datapath passed in 424 s
    ci: ccm8k-ci passed in 306 s
    ci: ccm8k-spare-ci passed in 265 s
    29 passed, 0 failed in 616 s

The longest lane (``k8-datapath``, then ``k8-ports``) took 589 s. The steps'
own times add up to 2,565 s, about 43 minutes, which is what they would take one
after another while five lanes share the machine; run ``ci-7`` took 22 min 26 s
for 24 steps one after another on an otherwise idle machine.

Left open
---------

- The chip timing trial's AXI4-Lite output setup at SS, -8.5 ps (above).
- Sign-off's ``equiv`` leaves five ``ctl_clk`` spare flops undecided (above).
- The spares' own power is in the workload figure but was not split out.
- The metal trial changes no flop; a fix that takes a spare flop as a register
  was not tried.
