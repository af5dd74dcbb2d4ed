Building Borbalo-CCM
====================

Every level of Borbalo-CCM is built by ``make`` from a clean checkout, with
the tools and versions that ``tools/README.rst`` lists and the sign-off command
``signoff``, which the project uses as its sign-off and does not contain. The
ASAP7 platform is read from ``$FLOW_HOME/platforms/asap7``. Every generated
file goes to ``build/``, which is never committed. The release 1.0 flow builds
in ``build/`` itself, and each later level in a folder of its own below it
(``build/eco``, ``build/ccm5``, ``build/ccm-lp``, ``build/ccm5-lp`` and
``build/ccm8k``, ``build/ccm8k-spare``, ``build/ccm8k-eco``), from a copy of the frozen sources with its
release's patches applied in ``src/``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make ci``
     - The continuous-integration steps: the model's tests, the unit benches,
       the sign-off command on the lock, design, testbench, mutants and coverage
       of both releases, of ``ccm5`` and of release 1.2 of both blocks
       (``ccm-lp``, ``ccm5-lp``), synthesis, the layout through detailed
       placement with its checks, the equivalence of the placed netlist with
       the RTL, the sign-off command's early check of the placed 1.0 design
       and of both 1.2 syntheses, the ``NODES_Y`` case, the read reuse cases,
       the settle mark's checks, the macro counts, the speed grade's lock,
       design, testbench, mutants, coverage and early check with its port and
       datapath benches, release 1.3's lock, design, testbench, mutants,
       coverage and early check with its revision cell check, ``STATUS``
       read and port checks, release 1.4's lock, design, testbench, mutants,
       coverage and early check, the premise of the valids' multicycle, the
       withdrawn-transfer bench on the copies before the valids' change, and
       the abstract routing trials, in five lanes
       side by side after one step that builds the shared copies and syntheses.
       A step that the sign-off command could not start (``Text file busy``)
       is run once more in full, and the summary names it. It ends with a
       line ``N passed, N failed in N s``. This is the project's test command.
   * - ``make synth``
     - Synthesis into ``build/synth/ccm.v``, with the cell count by unit.
   * - ``make layout``
     - Floorplan, macros, pins, power grid, taps, scan, placement, reports,
       the floorplan check and the layout picture, in ``build/layout/``.
   * - ``make bench``
     - Every testbench run in both simulators.
   * - ``make signoff``
     - The whole flow from a clean checkout to GDS and the hand-off views,
       the sign-off command on that build and the project's own target
       scripts, for eight levels in four lanes side by side: release 1.0
       (``make signoff-ccm``) and then the release 1.1 ECO built on it
       (``make eco-signoff``), ``ccm5`` (``make ccm5-signoff``) and then
       ``ccm5-lp`` (``make ccm5-lp-signoff``), and ``ccm-lp`` (``make
       ccm-lp-signoff``) and then the speed grade ``ccm8k`` (``make
       ccm8k-signoff``, ``make ccm8k-read-path``), and release 1.3 of
       ``ccm8k`` with its own checks, the metal trial, the chip timing trial
       and the port checks, and then release 1.4 built on its database with
       its chip timing trial. The ``ccm5`` lane also runs ``make
       valids-premise`` and ``make withdrawn-before``. From one clean checkout
       it took 97 minutes (run ``signoff-13``).
   * - ``make views``, ``make gds``
     - The hand-off views (LEF, Liberty at SS and FF, SPEF, netlist, SDC of
       both modes) and the GDS, in ``build/layout/``.
   * - ``make handoff``
     - The GDS and the views in one folder, ``build/handoff/``, with a list of
       the files and the commit and run that made them.
   * - ``make views-update port-timing``
     - Copies the built LEF and Liberty models over the committed ones in
       ``views/`` and regenerates their port timing table for the integration
       notes.
   * - ``make eco-final eco-views``
     - The release 1.1 ECO: the patched copy of the sources in
       ``build/eco/src/``, its synthesis, the ECO's stages on the routed 1.0
       database, the final checks, extraction, final timing, GDS and views, in
       ``build/eco/``.
   * - ``make eco-equivalence eco-checks eco-paths``
     - Proves the ECO's netlist equal to the patched RTL, runs the project's
       own target scripts on the ECO, and reports the worst paths through its
       cells.
   * - ``make eco-handoff``
     - The release 1.1 set in ``build/handoff-1.1/``, after the abstract checks.
   * - ``make eco-views-update eco-port-timing``
     - Copies the built 1.1 LEF and Liberty models to ``views/1.1/`` and
       regenerates their port timing table.
   * - ``make ccm5-final ccm5-views``
     - ``ccm5``: the patched copy in ``build/ccm5/src/``, its synthesis and the
       1.0 flow to final timing, GDS and the views named ``ccm5``, all in
       ``build/ccm5/``.
   * - ``make ccm5-equivalence ccm5-checks ccm5-picture``
     - Proves ``ccm5``'s placed and final netlists equal to its RTL, runs the
       project's own target scripts on it, and draws its layout, congestion and
       unit pictures.
   * - ``make ccm5-handoff``
     - The ``ccm5`` set in ``build/handoff-ccm5/``, after the abstract check and
       the comparison of the hand-off GDS with the signed-off one.
   * - ``make ccm5-views-update ccm5-port-timing``
     - Copies the built ``ccm5`` LEF and Liberty models to ``views/ccm5/`` and
       regenerates their port timing table.
   * - ``make ccm-lp-final ccm-lp-views``, ``make ccm5-lp-final ccm5-lp-views``
     - Release 1.2 of each block: the patched copy in ``build/ccm-lp/src/`` or
       ``build/ccm5-lp/src/``, its synthesis and the 1.0 flow on the
       predecessor's die to final timing, GDS and the views, in
       ``build/ccm-lp/`` or ``build/ccm5-lp/``.
   * - ``make ccm-lp-signoff``, ``make ccm5-lp-signoff``
     - Sign-off of one 1.2 level with the project's own scripts, its register
       fanout and the macro counts on its final netlist.
   * - ``make ccm-lp-ci ccm-lp-early``, ``make ccm5-lp-ci ccm5-lp-early``
     - The lock, design, testbench, mutants and coverage of a 1.2 level, and
       the early check of its synthesis.
   * - ``make ccm-lp-equivalence``, ``make ccm5-lp-equivalence``
     - Proves the placed and final netlists of a 1.2 level equal to its RTL.
   * - ``make ccm-lp-handoff``, ``make ccm5-lp-handoff``
     - The 1.2 set of a block in ``build/handoff-ccm-lp/`` or
       ``build/handoff-ccm5-lp/``, after the abstract check against its
       predecessor's and the comparison of the hand-off GDS with the
       signed-off one (``make ccm-lp-abstract-check``).
   * - ``make ccm-lp-views-update ccm-lp-port-timing``, and the same for ``ccm5-lp``
     - Copies the built 1.2 LEF and Liberty models to ``views/1.2/`` and
       regenerates their port timing table.
   * - ``make ccm-lp-fanout``, ``make ccm-lp-picture``, and the same for ``ccm5-lp``
     - The register fanout of the final layout, and the layout, congestion and
       unit pictures.
   * - ``make stream-power``
     - Sign-off's power check over the streaming window of the workload run
       alone (``STREAM_CONFIG``, ``STREAM_BUILD``, ``STREAM_OUT``; the grid load
       before the stream with ``STREAM_FROM=0 STREAM_TO='"stream_begin_ns"'``).
   * - ``make placed-power placed-power-window``
     - The power of a placed layout on the workload run, with the activity
       from a dump of the placed netlist's run.
   * - ``make nodes-y-case``, ``make reuse-cases``
     - The own cases of release 1.2 (``nodes_y_14``, ``commit_in_cell``,
       ``narrow_cells``, ``reset_in_read``) on the RTL copies, and on the faulty
       copies that each must catch.
   * - ``make settle-mark``
     - The settle mark's premise over random reset sequences on both 1.2
       copies and on a faulty copy that must fail it, and its constraint file
       on the 1.2 syntheses and on the 1.1 synthesis, which has no mark and
       must stop.
   * - ``make valids-premise``
     - The premise of the write valids' multicycle into ``clk`` registers:
       random traffic with withdrawn transfers, frames and resets on the
       three copies that take a transfer only while its valids are high
       (``ccm`` and ``ccm5`` 1.2, ``ccm8k`` 1.4), each checked at every ``clk``
       edge that is not a control edge, and a faulty copy that must fail.
   * - ``make withdrawn-before``
     - The withdrawn-transfer bench on those three copies as they were
       before the valids' change, where every run must fail with the bench's
       own failure.
   * - ``make macro-counts``, ``make ccm-lp-macro-counts-final``, ``make ccm5-lp-macro-counts-final``
     - Each SRAM macro's clock pulses, reads and writes over the workload
       against the model's counts, on both 1.2 copies and three faulty copies,
       and on the final netlists.
   * - ``make ccm8k-final ccm8k-views``, ``make ccm8k-handoff``
     - The speed grade ``ccm8k``: the 1.2 copy with the grade's patches in
       ``build/ccm8k/src/``, its synthesis and the 1.0 flow at 833 ps on the
       ``ccm`` die, the views and the hand-off set named ``ccm8k``.
   * - ``make ccm8k-signoff ccm8k-read-path``, ``make ccm8k-ci ccm8k-early``
     - Sign-off of the grade with the project's own scripts, its register
       fanout, the macro counts and the SRAM read path check, and its CI
       checks.
   * - ``make ccm8k-before``, ``make ccm8k-stage-slack``
     - The worst setup slack of every stage, unit and port group at 833 ps, of
       release 1.2 unchanged and of the grade.
   * - ``make k8-ports``, ``make k8-datapath``, ``make ccm8k-rtl-checks``
     - The grade's port and datapath benches against release 1.2, with their
       failing copies, and the macro counts and settle bench on its RTL.
   * - ``make ccm8k-spare-final ccm8k-spare-views``, ``make ccm8k-spare-handoff``
     - Release 1.3 of ``ccm8k``: the grade's copy with the patches in
       ``spare/``, synthesis with the revision wrapper as a black box, the flow
       with the spare stage, the views and the hand-off set named ``ccm8k``.
   * - ``make ccm8k-spare-signoff``, ``make ccm8k-spare-spares``,
       ``make ccm8k-spare-revision-final``, ``make ccm8k-spare-read-path``
     - Sign-off of release 1.3 with the project's own scripts, and the spare,
       revision cell and read path checks on its final layout, each with its
       failing copy.
   * - ``make ccm8k-spare-ci ccm8k-spare-early``,
       ``make ccm8k-spare-revision-synth ccm8k-spare-revision-read``,
       ``make revision-read NETLIST=... EXPECT=...``
     - Release 1.3's CI checks, the revision cell check on its synthesis and on
       the grade's, and the gate-level ``STATUS`` read of a netlist.
   * - ``make ccm8k-spare-equivalence``, ``make ccm8k-spare-stage-slack``,
       ``make ccm8k-spare-picture``
     - Equivalence of release 1.3's placed and final netlists with the RTL, its
       stage slack table, and its layout picture with the spares marked.
   * - ``make ccm8k-spare-metal-trial``
     - A metal-only change on a copy of the routed release 1.3: revision bits
       moved and one bit through a spare inverter, its GDS, its wiring against
       the release's, its ``--only`` sign-off and the ``STATUS`` read of both
       netlists.
   * - ``make ccm8k-spare-ports``, ``make ccm8k-spare-port-structure``
     - Release 1.3's ports against ``ccm8k``'s in every cycle, side by side
       over random traffic and the testbench's cases, with the handshake
       register assertion and three failing copies, and the check that every
       pixel and AXI4-Lite output of its synthesis comes from a register,
       failing on a synthesis without the handshake patch.
   * - ``make ccm8k-spare-spare-flops``, ``make ccm8k-spare-chip-timing``
     - Release 1.3's spare flop connections beside the undecided points of
       its last sign-off, with a failing copy, and the chip timing trial of its
       committed models.
   * - ``make ccm8k-eco-rtl-bench``, ``make ccm8k-eco-clipped-bench``,
       ``make ccm8k-eco-mutants``, ``make ccm8k-eco-model``
     - Release 1.4 of ``ccm8k`` at RTL: the grade's release 1.3 copy with the
       patches in ``eco/ccm8k_1_4/``, the testbench's runs and the clipped
       case in both simulators, the ``CLIPPED`` bench, its seven mutants and
       release 1.3 itself as failing copies, and the model's tests with the
       new ones failing on release 1.3's model.
   * - ``make ccm8k-eco-final``, ``make ccm8k-eco-views``,
       ``make ccm8k-eco-handoff``, ``make ccm8k-eco-picture``
     - The metal-only change on release 1.3's final database, its final
       timing with the paths through the matrix's tap, its wiring against
       release 1.3's, the views and hand-off set named ``ccm8k``, and the
       layout picture with the changed nets marked.
   * - ``make ccm8k-eco-signoff``, ``make ccm8k-eco-checks``,
       ``make ccm8k-eco-spare-flops``, ``make ccm8k-eco-ci ccm8k-eco-early``
     - Sign-off of release 1.4 with the project's own scripts: M7 bands,
       register fanout, reset runs, scan shift, the ``STATUS`` read and
       revision cells, the gate-level ``CLIPPED`` runs and withdrawn-transfer
       runs (``make ccm8k-eco-withdrawn-gates``), and the undecided spare flops
       held to scan paths, each with its failing copy; and its CI checks.
       ``make ccm8k-eco-chip-timing`` runs the chip timing trial on its
       committed models.
   * - ``make chip-timing``
     - Times a block's models in a test top with AXI4-Lite registers on
       ``ctl_clk_out``, with and without the two-cycle exception
       (``CHIP_TIMING_VIEWS=views/ccm5 CHIP_TIMING_CELL=ccm5`` for ``ccm5``,
       and with ``CHIP_TIMING_PERIOD_PS=833`` for ``ccm8k``, with
       ``CHIP_TIMING_VIEWS=views/ccm8k_1_3`` or ``views/ccm8k_1_4`` for its
       releases 1.3 and 1.4).
   * - ``make mutant-proof mutant-pulse``
     - The equivalence check and the reset pulse sweep of the release 1.1
       mutant survivor. ``mutant-proof`` fails, since no setting is proved.

The hand-off sets are collected in ``build/handoff/`` (1.0),
``build/handoff-1.1/``, ``build/handoff-ccm5/``, ``build/handoff-ccm-lp/``,
``build/handoff-ccm5-lp/``, ``build/handoff-ccm8k/``,
``build/handoff-ccm8k-spare/`` and ``build/ccm8k-eco/handoff/``, each with a list of its
files.
