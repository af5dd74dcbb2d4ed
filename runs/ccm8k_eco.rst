Release 1.4 of ccm8k
====================

Release 1.4 of ``ccm8k`` adds ``STATUS.CLIPPED`` (bit 10) and ``REVISION`` 4
to release 1.3 in the metal and via layers alone. This record covers the
first change and its first sign-off runs; the level is not yet signed off and
is not yet part of ``make signoff``.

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

Checks and sign-off so far
--------------------------

``make ccm8k-eco-checks`` passed: M7 bands, cell counts, register fanout, the
four-state reset runs on the RTL and the ECO netlist, scan shift through all
16 chains with release 1.3's chain table, the gate-level ``STATUS`` read
(``REVISION`` 4, failing on release 1.3's netlist), the revision cell trace and
the ``CLIPPED`` bench at gate level on the ECO netlist (failing on release
1.3's with 47 errors). The abstract equals release 1.3's apart from its header.

``signoff run signoff/ccm8k_eco.toml`` (run ``ccm8k-eco-signoff-2``): 29 checks
passed, ``frozen`` among them (ports, pins, pin order, outline, placement, base
layers and clock tree unchanged, ``cells_moved`` and ``cells_resized`` 0,
``nets_rerouted`` 64 within the goal of 80), and two failed:

- ``equiv`` proves every output, macro input and synthesized register, the two
  new flops and read data bit 10 among them, but leaves 12 unused ``ctl_clk``
  spare flops undecided, the fault of the check that release 1.3's pending row
  describes.
- ``record`` has no figures of the level yet.

Left open
---------

- The level's ``equiv`` item needs its own pending row, and the equivalence
  checker's stand-in (``make ccm8k-eco-equivalence``) gives no answer on the
  ECO netlist, though the same script passes on release 1.3's netlist and on
  the patched synthesis. A run with the reset named was stopped after 20
  minutes.
- The release's testbench case and the ``CLIPPED`` bench are sign-off's
  extra benches, so its gate-level runs do not take them; the project's own
  gate-level run does.
- The Liberty models were written from the ECO database and compared with
  release 1.3's only on single arcs.
- The hand-off manifest has no entry for the release, the level is not in
  ``make signoff``, and the integration notes, README column and review rows U1
  and U3 are not written.
- The whole chain of targets was not run from an empty build folder.
