Chip timing trial
=================

The timing models relate every AXI4-Lite arc to ``clk``, while the block
samples and drives those pins only on ``ctl_clk`` edges. The integration notes
therefore ask the chip for a two-cycle exception on these paths, which had not
been tried in a chip timing session. This trial times the release 1.1 models of
``ccm`` and the models of ``ccm5`` in a small chip top, with the exception and
without it, at SS and FF.

The runs were ``make -f tools/chip_timing.mk chip-timing`` (``views/1.1``, cell
``ccm``) and ``make -f tools/chip_timing.mk chip-timing
CHIP_TIMING_VIEWS=views/ccm5 CHIP_TIMING_CELL=ccm5``, on commit 69861b8 with the
trial's files added. Each corner is one OpenSTA session that reads the kit's
LVT flops and buffers and the block's model at that corner. The reports, logs
and slack tables are in ``build/chip_timing/`` (``ccm_ss.rpt``, ``ccm_ss.log``,
``ccm_ss.txt`` and so on).

Test top and constraints
------------------------

The test top holds the block as ``u_block``, with the chip's ``clk`` port on
its ``clk`` pin. 73 master registers (``fabric_*_reg``) drive the AXI4-Lite
inputs and 41 capture its outputs, all ``DFFHQNx1_ASAP7_75t_L`` clocked
straight from ``ctl_clk_out``. Each output passes four
``HB4xp67_ASAP7_75t_L`` hold buffers on its way to its register (section "Hold
at the master"). The block's other ports go to chip ports and are not timed.

The constraints declare ``clk`` at 1 GHz on the chip port and ``ctl_clk`` as a
generated clock on ``u_block/ctl_clk_out`` with edges 1, 2 and 5, propagate
both, and set the specification's uncertainty (30 ps setup, 8 ps hold) and 5%
OCV on cells and nets. The exception is a multicycle of 2 for setup and 1 for
hold, counted on ``clk`` at the block's end of each path. The top has no master
logic, so the script gives each master wire the master's 1.1 ns budget as an
assigned late delay (1,155 ps after the 5% derate) and no early delay, as the
notes' minimum of 0 asks. The master registers' own clock-to-output and setup,
and the hold buffers, come on top of the budget, so the trial is stricter than
the budget.

Each session reads the constraints twice, as a mode with the exception and a
mode without it, and reports the worst setup and hold path of each direction in
each mode. It asks for a path through every AXI4-Lite pin that has an arc in
the model, so that a constraint that drops paths fails the run. Twelve inputs
have no arc, the unread ones that the port timing table lists
(``s_axil_araddr[1:0]``, ``s_axil_awaddr[1:0]``, ``s_axil_wdata[15:12]`` and
``s_axil_wdata[31:28]``). The run passes when, with the exception, setup meets
and hold keeps the notes' 6 ps port margin in both directions, and when,
without it, setup misses in both directions.

Results
-------

Both blocks pass at both corners. Hold is the same in both modes, because the
hold counterparts put every hold check back on the launching edge.

.. list-table::
   :header-rows: 1

   * - Block
     - Corner
     - Direction
     - Setup with the exception
     - Setup without it
     - Hold
   * - ``ccm`` 1.1
     - SS
     - into the block
     - +143.4 ps
     - -856.6 ps
     - +206.7 ps
   * - ``ccm`` 1.1
     - SS
     - out of the block
     - +360.7 ps
     - -639.3 ps
     - +120.0 ps
   * - ``ccm`` 1.1
     - FF
     - into the block
     - +463.1 ps
     - -536.9 ps
     - +111.1 ps
   * - ``ccm`` 1.1
     - FF
     - out of the block
     - +585.0 ps
     - -415.0 ps
     - +58.4 ps
   * - ``ccm5``
     - SS
     - into the block
     - +92.5 ps
     - -907.5 ps
     - +270.3 ps
   * - ``ccm5``
     - SS
     - out of the block
     - +443.4 ps
     - -556.6 ps
     - +54.7 ps
   * - ``ccm5``
     - FF
     - into the block
     - +429.0 ps
     - -571.0 ps
     - +137.3 ps
   * - ``ccm5``
     - FF
     - out of the block
     - +627.0 ps
     - -373.0 ps
     - +30.1 ps

The worst input path of ``ccm`` at SS, with and without the exception. Only the
capture edge differs:

.. code-block:: text

   == with exception, inputs, setup
    394.0  394.0 ^ u_block/ctl_clk_out (ccm)
     89.0  483.0 ^ fabric_araddr_5_reg/QN (DFFHQNx1_ASAP7_75t_L)
   1155.0 1638.0 ^ u_block/s_axil_araddr[5] (ccm)
   2000.0 2000.0   clock clk (rise edge)
    -30.0 1970.0   clock uncertainty
   -188.7 1781.3   library setup time
           143.4   slack (MET)
   == without exception, inputs, setup
   1000.0 1000.0   clock clk (rise edge)
    -30.0  970.0   clock uncertainty
   -188.7  781.3   library setup time
          -856.6   slack (VIOLATED)

The worst output path of ``ccm`` at FF. The timer shows the launch at the
``clk`` edge at 1,000 ps and, with the exception, moves the capture edge to
3,000 ps in place of moving the launch edge back to 0, which gives the same
2,000 ps:

.. code-block:: text

   == with exception, outputs, setup
   1000.0 1000.0   clock clk (rise edge)
    272.7 1272.7 v u_block/s_axil_rdata[23] (ccm)
   3000.0 3000.0   clock ctl_clk (rise edge)
    197.4 3197.4 ^ u_block/ctl_clk_out (ccm)
           585.0   slack (MET)
   == without exception, outputs, setup
   2000.0 2000.0   clock ctl_clk (rise edge)
    197.4 2197.4 ^ u_block/ctl_clk_out (ccm)
          -415.0   slack (VIOLATED)

At SS the output path of ``ccm`` (``s_axil_rdata[20]``, 475.0 ps out of the
block) meets by +360.7 ps and misses by -639.3 ps without the exception. At FF
the input path of ``ccm`` (``s_axil_araddr[2]``) meets by +463.1 ps and misses
by -536.9 ps. The worst ``ccm5`` paths are its input ``s_axil_wstrb[3]`` at SS
(``ctl_clk_out`` 441.1 ps, setup 186.4 ps) and its output ``s_axil_rdata[0]``.

With the exception, the master's clock reaches its registers 394.0 ps after the
``clk`` edge at SS (``ccm``), and the model asks for the input 188.7 ps before
the second ``clk`` edge. That leaves the master 1,387 ps from its clock for its
clock-to-output, wires and logic. Without any assigned budget, the case without
the exception met by +298.4 ps into the block and +515.7 ps out of it at SS
(``ccm``, a run with the budget set to 0). The exception is therefore needed as
soon as the master spends more than about 0.3 ns on these paths, and not with
bare registers at the pins.

Source of the generated clock
-----------------------------

The notes said to declare the generated clock of the instance's ``clk`` pin.
With ``-source [get_pins u_block/clk]`` OpenSTA never returned. The first
session was stopped after 30 minutes. A top with the block and one register
hung the same way in ``sta`` and in ``openroad`` (stopped after 30 s and 60 s),
and so did the final top (stopped after 120 s). With the chip's ``clk`` port as
the source, each session takes under a second, and the clock's latency runs
through the model's arc from ``clk`` to ``ctl_clk_out``. The constraints and
the notes now take the point where the chip defines ``clk`` as the source.

Hold at the master
------------------

The first top had the master registers straight on the outputs. Setup passed,
but the outputs missed hold at the master in both modes:

.. code-block:: text

   == with exception, outputs, hold
      0.0    0.0   clock clk (rise edge)
    313.9  313.9 v u_block/s_axil_rdata[13] (ccm)
      0.0  313.9 v fabric_rdata_13_reg/D (DFFHQNx1_ASAP7_75t_L)
      0.0    0.0   clock ctl_clk (rise edge)
    394.0  394.0 ^ u_block/ctl_clk_out (ccm)
      8.0  402.0   clock uncertainty
     33.7  435.6   library hold time
          -121.8   slack (VIOLATED)

The outputs leave the block 313.9 ps after the ``clk`` edge at the earliest,
and ``ctl_clk_out`` reaches the master 394.0 ps after it at the latest. The port
timing table gives 358.4 ps and 348.3 ps at the block's own 8 fF loads. Here
``ctl_clk_out`` drives the 114 register clock pins with no tree, and the 5% OCV
acts on both arcs of the model. Hold buffers in front of the master's
capturing registers, as the chip's hold repair would add them, closed the gap.
Three buffers were not enough for ``ccm5``.

.. list-table::
   :header-rows: 1

   * - Block
     - Corner
     - Output hold, no buffers
     - Three ``HB4xp67``
     - Four ``HB4xp67``
   * - ``ccm`` 1.1
     - SS
     - -121.8 ps
     - +66.7 ps
     - +120.0 ps
   * - ``ccm`` 1.1
     - FF
     - -71.0 ps
     - +28.7 ps
     - +58.4 ps
   * - ``ccm5``
     - SS
     - -192.0 ps
     - +1.5 ps
     - +54.7 ps
   * - ``ccm5``
     - FF
     - -102.6 ps
     - +0.1 ps
     - +30.1 ps

``ccm5`` needs more delay than ``ccm``, because its outputs come earlier (340.3
ps at SS in its port timing table) and its ``ctl_clk_out`` reached the loaded
master later (441.1 ps at SS). With the block instance left out of the 5% OCV,
the three-buffer top of ``ccm`` read +102.0 ps at SS and +49.4 ps at FF in
place of +66.7 ps and +28.7 ps. Whether the models' arcs already hold the
block's own OCV cannot be read from the models, so the chip figures keep it.

Ends of the exception
---------------------

The notes gave the multicycle without its ends. With the default ends (setup on
the capturing clock, hold on the launching one), ``ccm`` read as follows:

.. list-table::
   :header-rows: 1

   * - Exception
     - Corner
     - Input setup, hold
     - Output setup, hold
   * - Ends named (``-end`` in, ``-start`` out)
     - SS
     - +143.4 ps, +206.7 ps
     - +360.7 ps, +120.0 ps
   * - Default ends
     - SS
     - +143.4 ps, +1,206.7 ps
     - +1,360.7 ps, -880.0 ps
   * - Default ends
     - FF
     - +463.1 ps, +1,111.1 ps
     - +1,585.0 ps, -941.6 ps
   * - Setup only, no hold counterpart
     - SS
     - +143.4 ps, -793.3 ps
     - +360.7 ps, -880.0 ps
   * - Setup only, no hold counterpart
     - FF
     - +463.1 ps, -888.9 ps
     - +585.0 ps, -941.6 ps

With the default ends the outputs were checked over three ``clk`` cycles, the
inputs' hold one cycle too loosely and the outputs' hold one cycle too strictly.
Without the hold counterparts both hold checks moved one ``clk`` cycle later
and missed by 0.8 to 0.9 ns. The
constraints name both ends, and the notes now give the four commands.

Release 1.2
-----------

The trial ran again on the release 1.2 models of both blocks, with ``make
chip-timing BUILD=build/chip-1.2 CHIP_TIMING_VIEWS=views/1.2`` and
``CHIP_TIMING_CELL=ccm`` or ``ccm5``, on the models committed with the release
1.2 layouts. Both pass at both corners. The figures in parentheses are the
predecessors', from the table above.

.. list-table::
   :header-rows: 1

   * - Block
     - Corner
     - Direction
     - Setup with the exception
     - Setup without it
     - Hold, four ``HB4xp67``
   * - ``ccm`` 1.2
     - SS
     - into the block
     - +239.2 ps (+143.4)
     - -760.8 ps
     - +203.3 ps
   * - ``ccm`` 1.2
     - SS
     - out of the block
     - +391.3 ps (+360.7)
     - -608.7 ps
     - +128.8 ps (+120.0)
   * - ``ccm`` 1.2
     - FF
     - into the block
     - +493.0 ps (+463.1)
     - -507.0 ps
     - +107.3 ps
   * - ``ccm`` 1.2
     - FF
     - out of the block
     - +592.8 ps (+585.0)
     - -407.2 ps
     - +66.6 ps (+58.4)
   * - ``ccm5`` 1.2
     - SS
     - into the block
     - +160.2 ps (+92.5)
     - -839.8 ps
     - +283.9 ps
   * - ``ccm5`` 1.2
     - SS
     - out of the block
     - +431.6 ps (+443.4)
     - -568.4 ps
     - +49.5 ps (+54.7)
   * - ``ccm5`` 1.2
     - FF
     - into the block
     - +453.9 ps (+429.0)
     - -546.1 ps
     - +148.5 ps
   * - ``ccm5`` 1.2
     - FF
     - out of the block
     - +620.0 ps (+627.0)
     - -380.0 ps
     - +24.1 ps (+30.1)

The AXI4-Lite inputs of ``ccm`` 1.2 need less setup than those of 1.1, whose
ECO decoded the ``CLIP`` address from the pins in the handshake cycle. The
output hold with four buffers moved by less than 10 ps against the
predecessors, so the chip's hold repair on these paths must be run again with
the 1.2 models, but needs about the same delay. The unbuffered hold at the
master was not measured for 1.2, because the top holds its four buffers.

Checks of the trial
-------------------

The timer's two modes are read before either scene is defined. With each scene
defined right after its own mode, the second scene found no paths at all. A
session of one mode with the exception, on the three-buffer top at SS, gave the
same four worst slacks as the two-mode session (+143.4, +206.7, +442.0 and
+66.7 ps), and the same without it.

These inputs were seen to fail the target: a folder without models (``model
not found`` at both corners), the constraints with the default ends, without
the hold counterparts, without the exception (setup misses in the mode that
should meet), with a pin name that matches nothing (warnings in the log), and
the script with a budget of 0 (the case without the exception meets).

What was not checked
--------------------

The master has no placement, wires, logic or clock tree. Its wires carry only
the assigned budget, and its registers hang straight on ``ctl_clk_out``. The
hold buffers stand in for the chip's hold repair and were sized for this top
alone. Only the functional mode, one instance and the SS and FF corners were
timed. Two instances with control clocks one ``clk`` cycle apart, the shift
mode, the 1.0 models and flat timing with the netlists and their SPEF were not
run.
