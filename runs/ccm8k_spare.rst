Release 1.3 of ccm8k
====================

Release 1.3 of ``ccm8k`` is the speed grade laid out again with spare clusters
and metal-configurable revision cells, so that a later fault can be mended in
the metal and via layers alone. Its sources are the ``ccm8k`` copy with five
patches of its own in ``spare/``: ``revision.patch`` (the wrapper
``ccm_revision`` with its eight tie cells, read by ``STATUS.REVISION``),
``model.patch`` and ``tests.patch`` (``REVISION`` 3 in the model, its tests and
the testbench's expected ``STATUS``; the cases are generated again from that
model), ``spec.patch`` (the specification's section and the interface
document) and ``handshake.patch`` (the AXI4-Lite handshakes from registers,
below). ``tools/ccm8k_spare.mk`` builds it in ``build/ccm8k-spare`` with the
grade's settings and six of its own: the wrapper as a black box in synthesis
(``SYNTH_BLACKBOX``), the spare stage (``CCM_SPARES``), the search of each
bank's clock feed (``CCM_MACRO_FEED_SEARCH``), a 20 ps hold margin on
``ctl_clk_out`` (``CCM_FORWARD_HOLD_MARGIN``), the handshake registers'
constraint file in place of the settle mark's (``FUNC_SDC_EXTRA``) and the input
buffers kept out of the later repairs (``CCM_KEEP_PORT_BUFFERS``). The runs are
``ccm8k-spare-*`` in ``runs/runs.csv``. Runs 1 to 5 built the release as it was
signed off in ``signoff-8``; runs 6 to 8 built it again with the handshake
registers, and run 8 is the one that ``signoff-11`` signs off.

Revision cells
--------------

Synthesis reads ``ccm_revision`` as a black box, so the read data registers of
bits 15 to 12 keep four inputs from it, and ``scripts/link_boxes.py`` puts the
wrapper's cells into the netlist afterwards (44,143 cells against the grade's
44,139; sign-off counts 44,190 after the handshake patch, in ``signoff-11``).
The linked netlist is proved equal to the RTL. The flow keeps the eight cells
dont_touch, places each open cell on its partner before legalization and fixes
both after it.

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

AXI4-Lite handshake registers
-----------------------------

Run ``ccm8k-spare-5`` missed the chip timing trial's AXI4-Lite output setup at
SS by 8.5 ps. The cause was the spread of the outputs, not the forwarded clock.
The five handshakes (``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
``s_axil_arready``, ``s_axil_rvalid``) were the AND of a ``ctl_clk`` register
and the settle mark, a ``clk`` register, so their path held an inverter, a hold
buffer with four loads, the AND gate, the output buffer and two hold buffers,
while every other AXI4-Lite output came from a register through buffers alone.

``spare/handshake.patch`` gives the handshakes the rule of the pixel ports:

- The control registers give each handshake's next state
  (``write_ready_next``, ``response_valid_next``, ``read_ready_next``,
  ``read_valid_next``) in place of the handshake.
- Five ``clk`` scan flops in ``rtl/ccm.sv`` drive the ports. They load only at
  ``control_edge``, the ``clk`` edges that are also ``ctl_clk`` edges, and take
  the next state ANDed with the mark's own next state (set, or set at this
  edge). The mark's clear sets them to 0 while ``ctl_clk`` stands still, which
  a ``ctl_clk`` register could not do. The kit has no scan flop with an
  asynchronous clear.
- ``constraints/ccm_handshake.sdc`` gives the paths into the five registers,
  from ``ctl_clk`` and from the five AXI4-Lite valids and readies, setup-2 and
  hold-1 multicycles at the capture end, and the paths from the registers to
  their pins the same at the launch end. Without the second pair, global route
  gave -375 ps on these outputs. Release 1.3 reads this file in place of
  ``constraints/ccm_settle.sdc``, which ``ccm-lp``, ``ccm5-lp`` and ``ccm8k``
  keep unchanged.

Sign-off counts 11 exceptions on 38 endpoints, against 7 on 18 before, and
notes the multicycles as in need of the project's assertion. That assertion
and the comparison of the ports with ``ccm8k`` are in the port bench below.

The first layout with the patch (``ccm8k-spare-6``) met the trial with +22.0
ps at SS, but the repair after the tree had removed the input buffer of
``s_axil_bready``, which now fed both a control register and a handshake
register, so sign-off's ``electrical`` check failed on a port without a buffer.
Keeping every port's buffer out of the later repairs (``ccm8k-spare-7``) held
the outputs about 30 ps later and gave -6.3 ps. Run ``ccm8k-spare-8`` keeps the
input buffers alone, since only an input's buffer had been removed, and meets
the trial with +13.2 ps.

The plan expected about +40 ps. Two things keep the gain smaller. The
handshake registers share the clock path with ``ctl_clk_out`` only down to the
root buffer, while the ``ctl_clk`` registers share it down to the divider's
tree, so at FF their output hold gets 3.8 to 8.9 ps of reconvergence credit
against 16.1 ps. Hold repair therefore puts three or four buffers on each
handshake against two or three on the other outputs (final layout of run 8,
FF, ``s_axil_rdata[0]``, ``[31]`` and ``s_axil_bresp[0]`` for comparison). The
forwarded clock also leaves about 10 ps earlier than in run 5 (from 294.8
against 304.9 ps at SS), which the fabric's capture loses; the latest
handshake came 33.5 ps earlier.

Where the time is, before and after the spares
----------------------------------------------

``make ccm8k-spare-stage-slack`` tabulates the worst setup slack of every stage
at 833 ps on the final layout, as ``make ccm8k-stage-slack`` did for the grade
(slow corner, extracted wires, ps). The stages move by placement noise of up to
about 40 ps both ways; no stage loses its margin to the spares, whose own row
has 533.9 ps in run 5 and 478.8 ps in run 8. In run 8 the read register row's
worst path runs from a core reset copy to a bank's ``read_ready`` (435.5 ps),
and the ``read_word`` registers have 582.5 ps from the macros' outputs. The
path behind run 5's 122.8 ps was not kept, so that change was not traced.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``ccm8k``
     - Release 1.3, run 5
     - Release 1.3, run 8
   * - pixel input register (``in``)
     - 115.3
     - 98.7
     - 110.4
   * - bank address (``addr``)
     - 114.9
     - 152.6
     - 163.1
   * - read register (``rd``)
     - 103.9
     - 122.8
     - 435.5
   * - interpolators, first and second halves (``x1`` to ``z2``), worst
     - 87.3
     - 104.7
     - 94.6
   * - matrix, first and second stage
     - 47.5, 54.6
     - 51.4, 77.5
     - 79.7, 95.5
   * - output queue pointers and credits
     - 42.4
     - 42.7
     - 43.3
   * - control registers (``ctl_clk``)
     - 91.3
     - 102.7
     - 112.4
   * - AXI4-Lite handshake registers
     - none
     - none
     - 235.9
   * - pixel output, ``s_axis_tready``
     - 95.8, 108.3
     - 116.2, 138.7
     - 121.1, 161.9
   * - AXI4-Lite inputs, outputs
     - 262.4, 345.2
     - 243.7, 326.3
     - 235.9, 352.2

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
   * - ``ccm8k-spare-6``
     - AXI4-Lite handshakes from registers
     - +40.6 ps, +10.1 ps
     - +22.0 ps, but ``s_axil_bready`` without its buffer
   * - ``ccm8k-spare-7``
     - every port buffer kept out of the later repairs
     - +32.0 ps, +10.1 ps
     - -6.3 ps
   * - ``ccm8k-spare-8``
     - the input buffers kept out of the later repairs (kept)
     - +43.3 ps, +9.8 ps
     - +13.2 ps

The swing of setup between runs comes from the hold ECO's buffers and the
control tree, which differ from run to run; in every run the worst path is the
output queue's step, head or count register or a matrix sum. Run 8's hold at
SS is +32.5 ps. Runs 6 and 7 were made on an earlier machine, and their
databases were not kept.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure (clock report of the final layout)
     - Release 1.3, run 5
     - Release 1.3, run 8
     - ``ccm8k``
   * - ``clk`` insertion at SS, min, mean, max; skew
     - 266.6, 284.7, 297.4 ps; 30.8 ps
     - 261.6, 278.4, 292.0 ps; 30.4 ps
     - 278.7, 297.3, 320.9 ps; 42.2 ps
   * - ``clk`` insertion at FF, mean; skew
     - 160.9 ps; 30.0 ps
     - 160.2 ps; 28.4 ps
     - 167.8 ps; 37.9 ps
   * - ``ctl_clk`` insertion at SS, mean; skew
     - 280.4 ps; 35.8 ps
     - 274.9 ps; 13.0 ps
     - 295.9 ps; 17.1 ps
   * - Clock tree buffers, hold buffers in the final layout
     - 698, 5,822
     - 704, 5,514
     - 714, 5,670
   * - Macro clock lead at FF, at the tree stage
     - 18.1 ps (bank 7) to 30.7 ps, 16 hold buffers on macro inputs
     - 21.8 ps (bank 7) to 35.1 ps, 10 hold buffers on macro inputs
     - -1.3 ps (bank 7) to 26.3 ps, 7 hold buffers on macro inputs

The 248 spare flops are sinks of the ungated trees. The ``clk`` tree came out
with less skew than the grade's. In run 5 the ``ctl_clk`` branch, with 26 more
sinks spread along the south edge, had twice the grade's skew; in run 8, with
28 spare flops on it and the five handshake registers moved to ``clk``, it has
13.0 ps. The hold buffers of run 8 are the cells named ``hold*`` in its final
netlist.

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
CHIP_TIMING_PERIOD_PS=833``, on the models of run ``ccm8k-spare-5`` and then of
run ``ccm8k-spare-8`` (the committed views). The trial is unchanged: master
registers on ``ctl_clk_out``, four hold buffers on each output and the whole
1.1 ns on each wire.

.. list-table::
   :header-rows: 1

   * - Models, corner
     - Into the block, setup and hold
     - Out of the block, setup and hold
     - Setup without the exception, in and out
   * - run 5, SS
     - +57.5 ps, +211.4 ps
     - -8.5 ps, +179.6 ps
     - -775.5 ps, -841.5 ps
   * - run 5, FF
     - +248.9 ps, +110.4 ps
     - +237.5 ps, +89.4 ps
     - -584.1 ps, -595.5 ps
   * - run 8, SS
     - +64.9 ps, +186.1 ps
     - +13.2 ps, +183.1 ps
     - -768.1 ps, -819.8 ps
   * - run 8, FF
     - +248.5 ps, +100.4 ps
     - +247.6 ps, +87.8 ps
     - -584.5 ps, -585.4 ps

With run 8's models the trial meets setup and hold at SS and FF with the
exception and fails without it. The trial also reports each output's
clock-to-pin delay, the earliest and latest of its rising and falling arrivals
after ``clk`` at the block's pin (``ctl_clk_out`` rising alone):

.. list-table::
   :header-rows: 1

   * - Models
     - ``ctl_clk_out`` at SS
     - handshakes at SS
     - other 36 outputs at SS
     - handshakes at FF
     - other 36 outputs at FF
   * - ``ccm8k``
     - 296.5 to 352.0 ps
     - 370.5 to 458.7 ps
     - 329.7 to 414.1 ps
     - 212.6 to 259.1 ps
     - 191.1 to 234.9 ps
   * - release 1.3, run 5
     - 304.9 to 363.4 ps
     - 387.1 to 481.8 ps
     - 342.3 to 430.6 ps
     - 217.2 to 270.1 ps
     - 196.2 to 241.1 ps
   * - release 1.3, run 8
     - 294.8 to 353.1 ps
     - 357.7 to 448.3 ps
     - 335.4 to 426.6 ps
     - 206.5 to 254.0 ps
     - 189.6 to 234.9 ps

The latest handshake moved from 51 ps after the latest other output to 22 ps
after it, and the whole spread of the AXI4-Lite outputs at SS from 139 ps to
113 ps. The figures that the plan gives (438.8 to 489.6 ps for the handshakes)
are the timing model's arcs at the constraints' loads, as in the integration
notes' port table, and are not comparable with these arrivals. What remains
of the handshakes' lead is their extra hold buffer (above).

Equivalence
-----------

Sign-off's ``equiv`` check, the final netlist against its synthesis, proves
every output, macro input, clock and reset but leaves ``ctl_clk`` spare flops
undecided: five of them in ``signoff-8`` (``spare_114_flop_1``,
``spare_116_flop_1``, ``spare_119_flop_1``, ``spare_123_flop_1``,
``spare_1_flop_0``) and 14 in run 8's sign-off:

::

    OPEN  equiv        5 of 6 items passed, 435 s
            error registers: 14 of 10758 registers' next states are undecided: spare_114_flop_0, spare_115_flop_1, spare_116_flop_1, spare_118_flop_0, spare_118_flop_1 and 9 more

A spare flop has no counterpart in the synthesized netlist. Its D is its
cluster's tie cell and its QN reaches only the scan input of the next flop in
the chain, which the check holds in functional mode. Behind the divider's clock
gate it holds its state between ``ctl_clk`` edges, and that holds for every
spare flop alike, so it cannot tell the undecided from the proved.

``make ccm8k-spare-spare-flops`` (``scripts/spare_flops.py``) tabulates every
spare flop's connections from the final netlist and the chain table beside the
check's ``points.txt``, and checks that each takes its own cluster's tie cell,
its chain's clock and ``scan_en`` through buffers alone, and sits on a chain. It
passes on run 8 and fails on a copy with ``spare_0_flop_0`` on another
cluster's tie cell. Of the 28 ``ctl_clk`` spare flops, 19 feed a design flop's
scan input and are compare points. The other nine feed another spare flop and
fold into constants. Part of the table, chain 0 (``ctl_clk``, 286 flops):

.. list-table::
   :header-rows: 1

   * - Flop
     - Clock net
     - Scan enable net
     - SI from
     - QN to
     - Place
     - ``equiv``, seed 0
     - ``equiv``, seed 1
   * - ``spare_114_flop_0``
     - ``clknet_leaf_0_net1817``
     - ``scan_enable_0_34``
     - ``u_csr.nodes_x[4]``
     - ``u_csr.write_address[8]``
     - 27
     - undecided
     - undecided
   * - ``spare_114_flop_1``
     - ``clknet_leaf_0_net1817``
     - ``scan_enable_0_34``
     - ``u_csr.write_address[9]``
     - ``u_csr.write_address[11]``
     - 33
     - proved
     - undecided
   * - ``spare_115_flop_0``
     - ``clknet_leaf_1_net1817``
     - ``scan_enable_0_68``
     - ``u_csr.write_data[7]``
     - ``u_csr.write_data[8]``
     - 50
     - proved
     - undecided
   * - ``spare_115_flop_1``
     - ``clknet_leaf_1_net1817``
     - ``scan_enable_0_68``
     - ``u_csr.write_data[8]``
     - ``u_csr.write_data[9]``
     - 52
     - undecided
     - undecided
   * - ``spare_0_flop_1``
     - ``clknet_leaf_2_net1817``
     - ``scan_enable_0_87``
     - ``spare_0_flop_0``
     - ``u_csr.write_data[6]``
     - 62
     - proved
     - undecided
   * - ``spare_1_flop_0``
     - ``clknet_leaf_4_net1817``
     - ``scan_enable_0_122``
     - ``hold7197``
     - ``u_csr.clip_level[0]``
     - 76
     - undecided
     - undecided
   * - ``spare_118_flop_0``
     - ``clknet_leaf_7_net1817``
     - ``scan_enable_0_170``
     - ``u_csr.read_address[12]``
     - ``u_csr.read_address[15]``
     - 121
     - undecided
     - undecided
   * - ``spare_117_flop_0``
     - ``clknet_leaf_7_net1817``
     - ``scan_enable_0_187``
     - ``u_csr.read_ready``
     - ``hold7453``, then ``spare_117_flop_1``
     - 126
     - proved
     - proved
   * - ``spare_117_flop_1``
     - ``clknet_leaf_8_net1817``
     - ``scan_enable_0_187``
     - ``hold7453``
     - ``u_csr.read_valid``
     - 127
     - proved
     - undecided

Every flop's D is its own cluster's TIELOx1, its clock a leaf of the ungated
``ctl_clk`` tree below the divider's gate, and its scan enable a branch of the
``scan_en`` buffer tree. No connection sets the undecided apart:
``spare_114_flop_0`` and ``spare_114_flop_1`` share cluster, tie cell, clock net
and scan enable net, and one is proved while the other is not. The check's own
draw decides it. ``signoff run signoff/ccm8k_spare.toml --only equiv --seed 1``
on the same netlist leaves 18 undecided and proves only ``spare_117_flop_0``.
By reasoning, not traced inside the check: it starts both netlists from
matching states, and a spare flop takes its tied value only once ``ctl_clk``
ticks, which the divider stops while both resets are asserted, so whether a
spare's state is known depends on the start states drawn. Moving the spares to the end
of the chain would hide them from the check without changing what it can
decide, so it was not done.

The item stays a fault of the check on the pending list, with this
comparison as its reason. ``make ccm8k-spare-equivalence`` stands in: the
equivalence checker proves the placed and final netlists of run 8 equal to the
RTL (38 s), with the revision cells put back into their box on both sides
(their value is covered by the revision cell check and the ``STATUS`` read).
The ``rtl`` check of the same sign-off passes on the same netlist against the
RTL.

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
hold (+10.0 ps) equal the release's.

On run 8's database the trial drives bit 2 from ``spare_89_inv_0``, 0.6 um from
the low cell, and reroutes five nets again (``u_csr._0036_``,
``u_csr._0037_``, ``spare_89_tie``, ``u_csr._0038_``, ``metal_trial_bit2``) on
M1 to M3 and the vias between them, in 3 s. Its ``--only`` sign-off passed
frozen (7 of 7), LVS, slack (33 of 33), routing and DRC. The check counts two cells added and two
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

``make ccm8k-spare-ci`` on run 5's sources: 15 of 15 bench runs, rate 100%,
latency 17 cycles; mutants 29 of 30 (control 19 of 20), the same two survivors
as ``ccm8k`` (``commit_request`` stuck at 1, seen only with a control reset
shorter than the interface allows, and a bank's read request stuck on, seen
only in macro activity); coverage 100% of lines and 99% of branches. The linked
synthesized netlist is proved equal to the RTL. The model's tests pass with
``REVISION`` 3 and fail against the old model.

With the handshake patch, run 8's sign-off gave 15 of 15 bench runs, 24 of 24
gate-level runs, coverage 100% of lines and 99.0% of branches, and mutants
29 of 30 (control 18 of 20). The control survivors are the bank's read request
stuck on, as before, and mutant 110, ``control_settled`` stuck at 0 in
``rtl/ccm.sv``. That mutant takes the mark's next state from its set term
alone, which holds the handshakes low at the control edges between a control
reset's assertion and its delayed copy. The locked testbench starts no
transfer in those cycles. The port bench below catches it.

Ports against ``ccm8k``. ``make ccm8k-spare-ports`` compares the release 1.3
RTL with ``ccm8k``'s, side by side on the same inputs, at every output in every
cycle, with ``STATUS.REVISION`` masked on reads of ``STATUS``
(``tests/ports/ccm_handshake_tb.sv``). It also asserts that the five handshake
registers change only at ``control_edge`` or under the mark's clear, and runs
the 16 locked and own cases of the testbench through both releases at once
(``tests/ports/ccm_pair.sv``). The equivalence checker was tried first on the
two designs' ports and gave no answer after 8 min 27 s, and again after 7 min
24 s with registers left free after reset, so the comparison rests on
simulation.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - random traffic, 8 seeds of 500,000 cycles, two-state
     - pass: 196,324 writes and 234,647 reads, 57,490 ``STATUS`` reads, 1,446
       reset sequences of 16 kinds (1,008 core and 1,081 control reset
       assertions, 146 pulses of 1 to 3 cycles), no mismatch, no handshake
       register fault
   * - random traffic, 2 seeds of 500,000 cycles, four-state
     - pass: 49,132 writes, 58,523 reads, 363 reset sequences
   * - the 16 cases through both releases, in both simulators
     - 32 of 32 pass, no mismatch
   * - copy with ``s_axil_bvalid`` one control cycle late
     - fails on ``s_axil_bvalid`` alone, in the random bench and in the
       locked case ``core_reset``
   * - copy with ``s_axil_rvalid`` also cleared between control edges
     - fails on the handshake register assertion
   * - copy with mutant 110
     - fails on ``s_axil_bvalid`` and ``s_axil_rvalid`` after a control reset

In the four-state runs the first two cycles after power-up show X on three
handshakes of release 1.3 where ``ccm8k`` shows 0, from the reset synchronizer;
neither value is defined in silicon there, and the comparison of a port starts
once both sides are known, from cycle 3. In 0 to 2 runs per seed a response
comes with no request after a joint reset pulse of one cycle, shorter than the
12 cycles that the interface asks for, in both releases alike.

``make ccm8k-spare-port-structure`` checks on the synthesized netlist that the
40 pixel outputs and the 41 AXI4-Lite outputs come from registers through
buffers alone, and that the AXI4-Lite address, data and strobe inputs go
straight into registers. It passes on run 8's synthesis and fails on a
synthesis of release 1.3 without the handshake patch, with all five
handshakes driven by logic (an AND2 or NOR2).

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

With the handshake registers, ``make signoff SIGNOFF_ARGS=--record`` in one
clean clone of c4dabc5 with an empty HOME, with no update during the run (run
``signoff-11``, 56 min 33 s, four lanes):

::

    SIGNOFF PASS ccm: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ccm-eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS ccm5: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ccm5-lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ccm-lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ccm8k: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN ccm8k-spare (not signed off): 28 passed; open: equiv; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PARTIAL ccm8k-metal-trial (not signed off): 5 passed; not applicable: antenna

Every level's figures equal those in ``runs/signoff.csv``, which the run left
unchanged; release 1.3's had been written by run ``signoff-9`` of 6ebe165, the
same sources and layout. Its own scripts all passed: IR drop 0.80% (VDD) and
0.67% (VSS), SLVT 1.5% after synthesis and 0.6% in the final netlist,
floorplan and scan targets, clock report, M7 bands, the reset runs on the RTL
and the final netlist, the scan shift run through all 16 chains (286 to 710
flops), register fanout (none over 32), macro counts, read path, spares,
revision cells, the metal trial, the spare flop table, the chip timing trial,
the port structure and the port bench. Run ``signoff-9`` gave the same
verdicts from a clone outside the work folder, where the lock check had
nothing to compare, and run ``signoff-10`` was stopped after the kernel
killed release 1.3's sign-off for memory while another sign-off ran beside
it.

``signoff run signoff/ccm8k_spare.toml --release`` in the same clone (run
``release-8``, 12 min 17 s): ``SIGNOFF FAIL ccm8k-spare (not signed off): 29
passed; failed: equiv``. At the release bars the pending equivalence item
fails; every other check passed, the record among them.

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

Sign-off 1.6d was asked again for ``equiv`` alone on run 8 (run
``ccm8k-spare-equiv-retry``) and left the same 14 spare flops undecided. The
spare flop table now also checks that each undecided flop reaches only scan
inputs of flops whose scan enable comes from ``scan_en``, through buffers
alone, so that with ``scan_en`` at 0 its state reaches no output and no other
register. It passes on run 8, and on release 1.4 it fails on a list that
names a flop in use (run record "Release 1.4 of ccm8k").

Run ``signoff-12``, ``make signoff SIGNOFF_ARGS=--record`` from one clean
checkout of 50dd91b with an empty HOME and no update during the run, rebuilt
this release with the other seven levels in 72 minutes and gave the same
verdicts and figures as ``signoff-11``, ``SIGNOFF OPEN`` on the pending
equivalence item with every own script passing. The CI of commit 83510be
failed once on ``ccm-lp-ci``, where the sign-off command could not start a
mutant's bench script that it had just written (``Text file busy``); CI now
runs such a step once more in full and names it.

Left open
---------

- Sign-off's ``equiv`` leaves 14 of the 19 compared ``ctl_clk`` spare flops
  undecided in run 8 (above). It stays on the pending list as a fault of the
  check.
- The chip timing trial meets output setup at SS by +13.2 ps, not the plan's
  +40 ps, because each handshake takes one more hold buffer than the other
  outputs (above).
- The spares' own power is in the workload figure but was not split out.
- The metal trial changes no flop; a fix that takes a spare flop as a register
  was not tried.
- The equivalence checker gave no answer on the ports of release 1.3 against
  ``ccm8k``, so that comparison rests on the port bench.
