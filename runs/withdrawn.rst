Transfers withdrawn by a control reset
======================================

A fabric master that shares ``ctl_rst_n`` drops its AXI4-Lite valids when the
reset is asserted, and the block may still hold its readies high for a few
cycles. A transfer then takes place at no edge. Every release acted on it all
the same: the register port took the write's response, the commit request, the
register clock enables and the ``CLIP`` write from its registered write ready
alone, and the read's ``s_axil_rvalid`` and data capture from its read ready
alone. A withdrawn write set its register until the control reset reached it,
so that a frame started in those cycles ran with a value never written, a
withdrawn ``COMMIT`` wrote its node for good, and a withdrawn read or write
raised its response during the reset. In release 1.4 of ``ccm8k`` a withdrawn
write of ``STATUS`` also cleared ``CLIPPED``, which a control reset alone keeps.

The fix
-------

Each action now takes the ready ANDed with the transfer's valids at the
handshake edge (``write_handshake``, ``read_handshake``). The busy terms of the
start logic keep the readies, so the handshake cycles are unchanged.

- Release 1.2 of ``ccm`` and ``ccm5``: ``lp/axi_valids.patch`` after each
  level's specification patch, and both blocks laid out anew by the 1.2 flow
  (runs ``ccm-lp-valids-1`` and ``ccm5-lp-valids-1``).
- Release 1.4 of ``ccm8k``: ``eco/ccm8k_1_4/valids.patch`` after the release's
  other patches, and a section of ``eco/ccm8k_1_4/clipped.tcl`` that makes the
  same change in the metal layers on the routed 1.3 database (run
  ``ccm8k-eco-valids-1``). It takes five spares near the port registers: a
  NAND2 of the write valids (cluster 68), a NOR2 with ``write_ready``'s QN and
  a BUFx4 (cluster 121) that drive the 13 loads that ``write_ready`` had but
  ``write_ready_before``'s D, and an INV and a NAND2 (cluster 117) that give
  the six loads of ``read_ready``'s QN the complement of the read handshake
  term. The script finds the flops, the valids' input buffers and the nearest
  free spares by query. The busy terms of the start logic take the new terms
  too, which changes no start, since a start needs the same valids.
  Sign-off's equivalence proves every register of the change against the
  patched synthesis.
- ``constraints/ccm_valids.sdc``: the valids now reach ``clk`` registers (the
  frame view of the configuration and of ``CLIP``, and in ``ccm8k`` the
  ``CLIPPED`` clear and the handshake registers), which take them only at the
  control edges. The file gives those paths a multicycle of 2 with its hold
  counterpart. Static timing found these ``clk`` endpoints: the indexer's
  frame registers and ``u_matrix.white_level`` in ``ccm`` 1.2, and
  ``u_matrix.white_level``, the ``CLIPPED`` flop and the five handshake
  registers in ``ccm8k`` 1.4. ``make valids-premise`` checks at every ``clk``
  edge that is not a control edge that the frame view and the clear follow the
  registers, over 100,000 cycles of random traffic with withdrawn transfers,
  frames and resets on the three copies with three seeds (505,044 checks at
  nine lanes with seed 1), and fails on a copy whose white level's view follows
  ``s_axil_awvalid`` off the control edges (1,975 errors).

Tests
-----

``tests/withdrawn/ccm_withdrawn_tb.sv`` was written from the interface
document. It loads a 2 x 2 x 2 grid, offers a transfer right after a
``ctl_clk`` edge, finds the edge after which the readies rise, and half a
``clk`` cycle later drops the valids and asserts ``ctl_rst_n`` together. Its
runs are a register write (``ENABLE`` with one-pixel frames at and around the
handshake edge, and ``CLIP`` under enabled frames), a ``COMMIT`` of a halving
matrix during a frame, a read of ``GRID``, and in a cell with ``CLIPPED`` a
write of ``STATUS`` bit 10. Each checks that no response rises without a
handshake of its own, that the outputs and the grid keep the old values, and
that an ordinary write and read pass after the reset. It is an extra bench of
each mended level's sign-off (coverage and mutants run it), and ``make
withdrawn-before`` runs it on the three copies before the fix:

.. list-table::
   :header-rows: 1

   * - Copy
     - write
     - commit
     - read
     - status
   * - ``ccm`` 1.2 before the fix
     - fails: ``s_axil_bvalid`` rose with no write accepted
     - fails: ``s_axis_tready`` 0 while pixels are offered
     - fails: ``s_axil_rvalid`` rose with no read accepted
     - not run
   * - ``ccm5`` 1.2 before the fix
     - fails, as above
     - fails, as above
     - fails, as above
     - not run
   * - ``ccm8k`` 1.4 before the fix
     - fails, as above
     - fails, as above
     - fails, as above
     - fails: ``s_axil_bvalid`` rose with no write accepted
   * - The three mended copies, RTL
     - passes
     - passes
     - passes
     - passes (``ccm8k`` 1.4)
   * - ``ccm8k`` 1.4 ECO netlist, gate level
     - passes
     - passes
     - passes
     - passes

``make ccm8k-eco-withdrawn-gates`` runs it on the ECO netlist and its write run
on release 1.3's netlist, which fails.

The ``CLIPPED`` bench of release 1.4 failed on the mended RTL. It took the
``clk`` edge after the readies rose as its handshake edge and dropped its
valids after it, which at half of its transfers was a ``clk`` edge between two
``ctl_clk`` edges, so it withdrew them before the handshake. The old port took
those transfers all the same. The bench now waits for the next ``ctl_clk``
edge, as the interface gives, and passes on the mended RTL and the ECO
netlist.

Register fanout
---------------

The new 1.2 layouts drove register loads over the specification's 32, all in
the register port, whose read mux synthesis maps onto gates that take one
target bit on two pins. Each choice was judged on the routed layout, with the
flow's final timing at SS (setup) and FF (hold) and the fanout count:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at SS
     - Hold at FF
     - Registers over 32 loads
   * - ``ccm-lp-valids-1``
     - the valids' change alone
     - +33.2 ps
     - +10.0 ps
     - 4: ``u_csr.read_target[8]`` 47, ``[4]`` 36, ``[6]`` 36, ``[5]`` 34
   * - ``ccm-lp-valids-2``
     - read target registered twice, one copy per half of the read data
     - +12.6 ps
     - +10.4 ps
     - 1: ``control_reset[6]``, the port's reset copy, 38
   * - ``ccm-lp-valids-3``
     - and ``CLIP`` on the view's reset copy (10 loads) in place of the port's
     - +45.1 ps
     - +10.0 ps
     - none
   * - ``ccm5-lp-valids-1``
     - the valids' change alone
     - +49.5 ps
     - +10.1 ps
     - 1: ``u_csr.read_target[8]`` 34
   * - ``ccm5-lp-valids-3``
     - both copies, as ``ccm-lp-valids-3``
     - +33.0 ps
     - +10.1 ps
     - none

The second ``ccm5-lp`` run was stopped once ``ccm-lp-valids-2`` showed the
reset copy, and both moves went into ``lp/port_fanout.patch`` together. The
setup changes follow the placement of the lanes' interpolators, where the
worst path lies in each run, not the register port.

Mutants
-------

Sign-off's draw now takes the loader's done term of the write response
register, ``commit_request & loader_done`` with ``commit_request`` stuck at 1,
and no bench catches it. In run ``signoff-13`` it survives in ``ccm5-lp`` (28 of
30, with the matrix constant of earlier runs) and ``ccm8k-eco`` (29 of 30),
and in the work-tree run ``ccm-lp-valids-signoff-1`` also in ``ccm-lp``, whose
draw in ``signoff-13`` left only the matrix constant (29 of 30). It
changes ``s_axil_bresp`` only when the loader finishes a commit that a control
reset cut off after that reset has ended. A probe bench on the three copies,
original against mutant, found that this takes a ``ctl_rst_n`` pulse of 2 to 6
cycles ending 0 to 4 cycles before ``rst_n`` rises: in 37,884 reset timings
around a commit each, the 644 that keep the interface's 12-cycle pulses and
spacing gave equal outputs, while the loader answered 8 cycles after the
handshake whether pixels flowed or the output stalled. No test within the
interface can catch it, so it stays a survivor, as its like in the write
response's valid does in release 1.1 and ``ccm5``.

Figures
-------

Run ``signoff-13``, a ``make signoff`` with ``--record`` from one clean
checkout of commit 366ff19 with an empty ``HOME``, rebuilt all eight levels in
97 minutes. ``ccm-lp`` and ``ccm5-lp`` gave ``SIGNOFF PASS``, ``ccm8k-eco``
``SIGNOFF OPEN`` on its pending equivalence item, and the other five levels
their earlier verdicts with unchanged figures. The three mended levels against
run ``signoff-12``, before the change:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ccm-lp``
     - ``ccm5-lp``
     - ``ccm8k-eco``
   * - Setup at SS
     - +45.1 ps (+23.7 ps)
     - +33.0 ps (+22.0 ps)
     - +19.1 ps (+42.9 ps)
   * - Hold at FF, SS
     - +10.0, +30.1 ps (+10.3, +30.4 ps)
     - +10.1, +24.7 ps (+10.0, +26.2 ps)
     - +9.8, +32.5 ps (+9.8, +32.5 ps)
   * - Cells after synthesis
     - 42,654 (42,639)
     - 30,279 (30,304)
     - 44,195 (44,210)
   * - Cell area
     - 7,785 um2 (8,047 um2)
     - 5,667 um2 (5,758 um2)
     - 8,426 um2 (8,426 um2)
   * - Power on the workload
     - 37.3 mW (37.5 mW)
     - 35.5 mW (35.5 mW)
     - 41.3 mW (41.3 mW)
   * - Static IR drop, VDD and VSS
     - 0.70%, 1.07% (0.56%, 0.65%)
     - 0.46%, 0.52% (0.36%, 0.58%)
     - 0.80%, 0.67% (0.80%, 0.67%)
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 29 of 30, 19 of 20 (30, 18)
   * - Exceptions, endpoints under them
     - 9, 122 (7, 18)
     - 9, 122 (7, 18)
     - 13, 70 (11, 38)
   * - Nets rerouted against 1.3
     - not applicable
     - not applicable
     - 76 (64)

Every own script of the three levels passed: register fanout (none over 32),
scan shift, the reset runs, the macro counts, the premise of the valids'
multicycle, the withdrawn-transfer bench before the change, the gate-level
runs of release 1.4 and its spare flop check. Release 1.4's ``ccm8k-eco``
setup figure is the write valids' path through the frame view of ``CLIP`` to
``u_matrix.white_level``::

  s_axil_awvalid (in)  1458.4   input1732 (BUFx3)  1486.3   spare_68_nand2_0  1512.6
  spare_121_nor2_1     1529.0   spare_121_buf_0    1575.7   _7416_ (AND3x2)   1646.6
  u_matrix._4511_ (OR5) 1754.3  OA331 1821.9  AO21 1851.9   required 1871.0   slack +19.1

Before ``signoff-13`` each level was signed off from its work tree
(``ccm-lp-valids-signoff-1``, ``ccm5-lp-valids-signoff-1``,
``ccm8k-eco-valids-signoff-1``). All three failed only on the record, whose
figures had moved, and ``ccm8k-eco`` also on coverage and mutants, whose run of
the ``CLIPPED`` bench failed on the RTL as the mutation check reads it (section
"Tests"). After the bench's fix both passed (run ``ccm8k-eco-valids-cm-1``).
The 1.2 levels' own fanout counts failed after that first run, which led to
the port fanout patch.

CI on a clean clone of 366ff19 with an empty ``HOME`` (run ``ci-11``) passed
its 35 steps, the premise bench and the bench before the change among them, in
13 min 50 s.

Chip timing trial
-----------------

With the 1.2 models rebuilt from the new layouts (``make chip-timing
CHIP_TIMING_VIEWS=views/1.2``) the trial met every check with the two-cycle
exception at both corners:

.. list-table::
   :header-rows: 1

   * - Models
     - Inputs, setup and hold at SS
     - Outputs, setup and hold at SS
     - Outputs, hold at FF
   * - ``ccm`` 1.2
     - +196.5, +205.8 ps
     - +365.8, +130.7 ps
     - +66.6 ps
   * - ``ccm5`` 1.2
     - +194.7, +220.6 ps
     - +328.5, +121.9 ps
     - +61.9 ps

With the release 1.4 models it misses input setup at SS by 151.8 ps on
``s_axil_awvalid`` (release 1.3: +64.9 ps on the inputs)::

  Startpoint: fabric_awvalid_reg (ctl_clk)    Endpoint: u_block (clk)
    353.5  u_block/ctl_clk_out
     74.8  fabric_awvalid_reg/QN
   1155.0  u_block/s_axil_awvalid         1583.2 arrival
   1666.0  clock clk, two cycles; -30.0 uncertainty; -204.6 library setup
                                          1431.4 required     -151.8 slack

The model's setup arc of ``s_axil_awvalid`` is now 204.6 ps, the path through
the write handshake term and the frame view of ``CLIP`` to the matrix's white
level. The block's own timing, which counts the specification's 1.1 ns budget
from ``ctl_clk_out``, meets that path by +19.1 ps at SS. The trial puts the
fabric register's clock-to-output and the whole 1,100 ps budget with its 5%
derate before the pin, 130 ps more. The miss stands on the pending list
(``ccm8k-eco-chip-timing``).

Not checked
-----------

- Releases 1.0, 1.1, ``ccm5``, and 1.2 and 1.3 of ``ccm8k`` are not rebuilt,
  and keep the fault.
- The withdrawn-transfer bench runs on the 1.2 netlists only through
  sign-off's equivalence with the RTL, not in a gate-level simulation of its
  own.
- No chip-level timing with a real fabric was run.
- ``signoff run --release`` was not run on the three levels after the change.
