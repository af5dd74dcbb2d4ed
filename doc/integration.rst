Borbalo-CCM integration notes
=============================

Borbalo-CCM is delivered as one flat hard macro, ``ccm``, for each of the two
image signal processor pipes, where it sits between demosaic and tone mapping.
This document tells you what the block expects of the chip around it. The
ports and registers are in the Borbalo-CCM interface document, and the
internal design is in the Borbalo-CCM specification.

Views
-----

``make views`` builds the hand-off views from a clean checkout, through the
whole layout flow, into ``build/``.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the full layout, with the design as top cell and the kit's cells and
       SRAM macros as instances
   * - LEF
     - an abstract of the block: outline, pins, obstructions of its wiring on
       M1 to M7, and the M8 supply straps as pins
   * - Liberty
     - timing models at SS (0.63 V, 100 C) and FF, each written alone, from
       constraints without input drivers
   * - netlist
     - the final Verilog netlist with scan chains
   * - SPEF
     - parasitics extracted from the routed layout, for each corner
   * - SDC
     - ``constraints/ccm_func.sdc`` and ``constraints/ccm_shift.sdc``, with
       ``constraints/ccm_clocks.sdc``, which both source

The SRAM macro has only a typical timing view in the kit. Every timing figure
that involves it, in these views too, is an estimate, derated by 10%.

Placement in the chip
---------------------

Pixels enter on the west edge, where demosaic abuts the block, and leave on the
east edge toward tone mapping. ``clk``, the resets, ``ctl_clk_out``, the
AXI4-Lite port and the scan ports are on the south edge. Every signal pin is
below the macro row, which takes the northern 84 um of the block.

A third of the M7 tracks over the block is left free for the line-buffer buses
of the image signal processor, in eight evenly spaced vertical bands that cover
one third of the block's width. The block's LEF gives its own M7 wiring as
obstructions, and none of them lies in the bands. The block routes no signal
above M7.

Clocks and resets
-----------------

Drive ``clk`` at 1.0 GHz. The block makes its control clock by gating ``clk``
and sends it out on ``ctl_clk_out``. Clock the AXI4-Lite master (or the bridge
in front of the block) with ``ctl_clk_out``, so that the AXI4-Lite port and its
master share one clock at the boundary. ``ctl_clk_out`` runs at 500 MHz, and it
stops low while both resets are asserted, so logic that needs clock edges
during a full reset of the engine must not rely on it.

``rst_n`` and ``ctl_rst_n`` are asynchronous and are synchronized inside. Assert
both at power-up and hold them for at least 8 ``clk`` cycles, so that the grid
loader is cleared. After that, either reset can be used alone, in any order.

Timing budgets
--------------

The top-level owner has split the budgets as follows. The block meets its share
of each, counted from the mean clock arrival at its registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Load the block assumes
   * - ``s_axis_*``
     - 400 ps
     - 4 fF
   * - ``m_axis_*``
     - 500 ps
     - 12 fF
   * - ``s_axil_*``
     - 1.1 ns of the 2 ns control cycle
     - 8 fF
   * - every other port
     - 500 ps
     - 8 fF

Every input is assumed to be driven by a ``BUFx2_ASAP7_75t_L``.

Latency and metadata
--------------------

A pixel leaves exactly 17 cycles after it is accepted when the output is ready
and the queue is empty. The line-timing controller must delay the frame's
metadata by this count.

Power
-----

The supply pins are the M8 straps ``VDD`` and ``VSS``. The block's static drop
is held within 3% per rail with its supply fed at those straps and each SRAM
counted at 3 mW. Because drops of the levels add, the chip's own grid must keep
its share of the drop at the block's M8 pins within what remains of the chip's
budget.

Scan
----

The block has 16 scan chains from ``scan_in`` to ``scan_out``. Each chain
inverts, because the scan flip-flop has only an inverted output. In the shift
mode, hold ``scan_en`` and ``test_mode`` high and run ``clk`` at up to 100 MHz.
Every register of the block then shifts on ``clk``, the control registers
included.
