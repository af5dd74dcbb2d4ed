Release 1.4 of ccm8k
====================

Release 1.4 of ``ccm8k`` adds ``STATUS.CLIPPED`` (bit 10) and ``REVISION`` 4
to release 1.3 in the metal and via layers alone. It was built on the routed
database of run ``ccm8k-spare-8`` and signed off in ``make signoff`` (run
``signoff-12``), where it stands open on one pending item, the same fault of
the equivalence check as release 1.3's.

Sources
-------

The frozen 1.3 sources and scripts stay as they are. ``eco/ccm8k_1_4`` holds
the release's RTL, model, specification and test patches, which
``tools/ccm8k_eco.mk`` applies to a copy after release 1.3's. The sticky flag
``u_matrix.status_clipped`` is set at the clip stage by the white clip's term
and by the matrix's clamp term, which a second flop ``u_matrix.clamp_seen``
brings to the same stage, each qualified with its stage's valid bit (design
review, row U3). The clear is one ``clk`` pulse, the registered write decode of
``STATUS`` with data bit 10 and the strobe of byte 1, gated with
``control_edge`` (row U1). The patched RTL passed, in run ``ccm8k-eco-rtl-1``:

- the locked testbench with the release's patch, 13 runs in each simulator,
  and the ``CLIPPED`` bench (``tests/clipped/ccm_clipped_tb.sv``), 47 of 47
  checks, both failing on release 1.3;
- the seven mutants of the new logic in ``tests/mutants/clipped_*.patch``, each
  caught;
- the model's tests, 40 passed, with the six new ones failing against release
  1.3's model.

Synthesis of the patched copy gives 44,214 cells (1.4% SLVT), the netlist that
the level names as ``files.synth``.

The change
----------

``eco/ccm8k_1_4/clipped.tcl`` opens release 1.3's ``12_final.odb`` (run
``ccm8k-spare-8``) and names each spare's function and nets in one command. It
moves revision bits 0 and 1 to their low cells and bit 2 to its high cell,
takes the used spares' inputs off their tie nets, removes the wires of the
touched nets and routes them again. It stops on any cell that moved, changed
master or came and went. In run ``ccm8k-eco-1`` it used 26 spares in nine
clusters and added, moved and resized nothing:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares used
     - Free spares within 15 um of the cluster
   * - 72
     - both flops (``clamp_seen``, ``status_clipped``), NOR2, NAND2, AOI22,
       OAI22, INV
     - 16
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
     - BUFx4 for the 70 um ``out_valid`` net
     - 33
   * - 1
     - NAND2, AOI22, INV
     - 37
   * - 121
     - two NAND2, NOR2
     - 26
   * - 122
     - INV
     - 40

The change takes 24 gates, not the 18 estimated, because the matrix's clamp
decisions are taken from the complement nets of each colour's carry and
inverted in the cluster: a spare load on the true net, an x1 inverter on the
stage's worst path, cost 23 ps at SS in a first version. No spare was needed
as delay; every new path meets hold by at least +23.6 ps at FF. The change took
5 s and its route 1 s, with no route, design rule or antenna violation.
Sign-off counts 64 nets rerouted (61 touched and three neighbours that the
router moved), new wiring on M1 to M7 and the vias between them (M7 on one
net), and three cells added and removed, which are revision tie cells whose
outputs changed, as in the metal trial.

Timing, worst slack in ps at 833 ps with extracted wires:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - func, release 1.3 and 1.4
     - 43.3, 42.9
     - 32.5, 32.5
     - 156.0, 157.3
     - 9.8, 9.8
   * - shift, release 1.3 and 1.4
     - 5,520.9, 5,520.5
     - 32.5, 32.5
     - 5,730.3, 5,731.6
     - 10.2, 10.2

The tap on the matrix's clamp decisions loads its last stage, whose worst
setup goes from +95.5 to +88.9 ps at SS (an existing path ending at
``u_matrix.out_pixel[35]``). The worst path into ``clamp_seen`` has +94.7 ps at
SS, from ``u_matrix.product_carry[43]`` through ``spare_59_inv_0``,
``spare_59_aoi22_0``, ``spare_8_nand2_0``, ``spare_8_inv_0`` and
``spare_72_aoi22_0``.

Picture
-------

.. figure:: ../doc/img/ccm8k_eco_routed.png
   :width: 420
   :alt: Routed release 1.4 of ccm8k with the 64 nets whose wiring the change altered drawn in magenta near the south edge

   The final layout of run ``ccm8k-eco-1`` (``make ccm8k-eco-picture``), with
   the 64 nets that sign-off counts as rerouted drawn over it.

The changed nets stay in the south third of the die, between the matrix's last
stage, the output queue and the control registers. The longest is the queue's
valid bit to the clip term (70 um, driven by the spare BUFx4 of cluster 100),
and the clear and read data nets run from the control registers to cluster 72.

Checks
------

``make ccm8k-eco-checks`` passed: M7 bands, cell counts, register fanout, the
four-state reset runs on the RTL and the ECO netlist, scan shift through all
16 chains with release 1.3's chain table, the gate-level ``STATUS`` read
(``REVISION`` 4, failing on release 1.3's netlist), the revision cell trace and
the ``CLIPPED`` bench and the clipped case at gate level on the ECO netlist
(the bench fails on release 1.3's with 47 errors). The abstract equals release
1.3's apart from its header, and the port timing of the new models is within
0.5 ps of release 1.3's at every interface.

Equivalence
-----------

Sign-off's ``equiv`` proves all 82 outputs, 1,112 macro inputs, every clock
and reset and 10,747 of 10,759 registers' next states, the two spare flops in
use and read data bit 10 among them. It leaves 12 unused ``ctl_clk`` spare
flops undecided, as it leaves 14 on release 1.3:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 26 s
     registers: 12 of 10759 registers' next states are undecided: spare_0_flop_1,
     spare_114_flop_0, spare_115_flop_1, spare_116_flop_1, spare_118_flop_0 and 7 more

Run again with sign-off 1.6d at the start of this work, the check gave the
same 12 on release 1.4 and the same 14 on release 1.3. The spares that the
change did not touch are connected as in release 1.3, where the spare flop
table found nothing that sets the undecided apart, so the item stands on the
pending list as ``ccm8k-eco:equiv:registers``, a fault of the check.

The equivalence checker could not stand in, as it does for release 1.3: on
the ECO netlist against the patched RTL it gave no answer (exit 2, "no relation
between the registers was found"), with the spare flops renamed to the
registers that they hold and with release 1.3's synthesis hints alike, while it
proves the patched synthesis against the same RTL. ``make
ccm8k-eco-spare-flops`` stands in. It checks that each undecided flop takes its
own cluster's tie cell on D and that its output reaches, through buffers
alone, only the scan inputs of flops whose scan enable comes from ``scan_en``.
With ``scan_en`` at 0, as sign-off compares, the state of such a flop reaches
no output and no other register's next state, so its undecided next state
cannot change the design's behaviour. The check also holds the two flops in
use to proved, and it fails on a list of points that names ``spare_72_flop_0``,
whose output drives the change's logic:

.. code-block:: text

   spare flops: PASS the 12 undecided spare flops reach only scan inputs and scan outputs, so with scan_en at 0
   none reaches an output or another register's next state
   spare flops: PASS the 2 spare flops in use (spare_72_flop_0, spare_72_flop_1) are not undecided
   PASS the spare flop check fails on a list that names spare_72_flop_0, whose QN drives the change's logic

Sign-off
--------

Run ``signoff-12``, ``make signoff SIGNOFF_ARGS=--record`` from one clean
checkout of commit 50dd91b with an empty HOME and no update during the run,
built release 1.3 and then this release on its database from an empty build
folder, with every other level, in 72 minutes. The release's lane ended at
14:09, 18 minutes after the other three. Every level but the two releases of
``ccm8k`` with spares gave ``SIGNOFF PASS`` with its figures unchanged, and
this release gave:

.. code-block:: text

   PASS  frozen       12 of 12 items passed
   OPEN  equiv        5 of 6 items passed
   PASS  slack        33 of 33 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN ccm8k-eco (not signed off): 29 passed; open: equiv; not applicable: antenna, levels, faults, record

Its figures, now in ``runs/signoff.csv``: setup +42.9 ps at SS, hold +9.8 ps
at FF and +32.5 ps at SS, 44,210 cells after synthesis, 53,548 placed cells of
8,426 um2, 41.3 mW on the workload at TT, IR drop 0.80% and 0.67%, 357,728 um
of wire, 0 DRC violations outside the stock classes. ``frozen`` counts 0 cells
moved, 0 resized, 3 added and 3 removed (the revision tie cells whose outputs
changed) and 64 nets rerouted. Mutants: 30 of 30 and 18 of 20 in the control
logic, 28 and 18 by the locked testbench alone. Every own script passed: IR
drop, M7 bands, register fanout, the reset runs on the RTL and the final
netlist, scan shift through 16 chains, the ``STATUS`` read and revision cells
with their failing runs on release 1.3, the gate-level ``CLIPPED`` runs and
the spare flop check.

``signoff run signoff/ccm8k_eco.toml --release`` in the same clone (run
``release-9``, 19 min 46 s): ``SIGNOFF FAIL ccm8k-eco (not signed off): 30
passed; failed: equiv``. At the release bars nothing may stay open, so the
pending equivalence item fails there. Every other check passed, the record
against ``runs/signoff.csv`` among them.

CI
--

``bash .ci/run`` on a clean clone of 4ae26d4 with an empty HOME (run
``ci-10``), with the release's CI and early checks in the first lane:

::

    ci: ccm8k-eco-ci passed in 320 s
    ci: ccm8k-eco-early passed in 57 s
    33 passed, 0 failed in 854 s

No step needed the second run that CI now gives a step which the sign-off
command could not start.

Views
-----

``make ccm8k-eco-views`` writes the views from the changed database as release
1.3's were written, one corner a session with only that corner's libraries
loaded, from the functional constraints without input drivers. The FF model's
``clk`` tree is 98.8 to 163.8 ps against 161.9 to 271.5 ps at SS, so the fast
model carries fast delays. The abstract, both models and the constraints of
both modes are committed under ``views/ccm8k_1_4`` and compared with the
rebuilt ones by sign-off's ``rebuilt``. The constraints differ from release
1.3's in the header and in the register nearest the mean ``clk`` arrival,
which the port budgets refer to. ``make ccm8k-eco-handoff`` gathers the GDS,
netlist and parasitics beside them with a manifest of checksums. These three
are not committed, since the repository keeps no netlist, GDS or SPEF.

Not checked
-----------

- The chip timing trial was not run with the 1.4 models. Their port figures
  are within 0.5 ps of release 1.3's, whose trial met at SS and FF.
- The release's clipped case and ``CLIPPED`` bench are sign-off's extra
  benches, so sign-off's gate-level runs (``gatesim``) do not take them;
  ``make ccm8k-eco-gates`` runs both on the ECO netlist.
- The equivalence of the ECO netlist with the RTL rests on sign-off's proof
  of all but the 12 undecided spare flops and on the spare flop check, not on
  a proof by the equivalence checker.
