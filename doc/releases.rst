Borbalo-CCM releases
====================

Every level of Borbalo-CCM is the same colour-correction engine, built from the
frozen release 1.0 sources with the patches of its release applied to a copy in
the build folder. Release 1.1 adds a white clip as an ECO on the routed 1.0
layout. The derivative ``ccm5`` has the function of 1.1 at five lanes. Release
1.2 lowers the power of both blocks, and the speed grade ``ccm8k`` closes
release 1.2 of ``ccm`` at 1.2 GHz. The README gives the levels, their commits
and their targets against the measured figures. What each release reads in
``STATUS`` is given in the Borbalo-CCM interface, section "STATUS in each
release".

Release 1.0
-----------

Release 1.0 is commit 9248e8a. Its RTL is frozen at commit 036797c, ``make
handoff`` still builds its set, and its LEF and Liberty models stay under
``views/``, where every sign-off run proves them equal to the ones it builds.
It was signed off from a clean checkout in run ``signoff-2`` and at the release
bars in run ``release-1`` (run record "Sign-off from a clean checkout").

Release 1.1
-----------

Release 1.1 is commit 0912bfc. It adds a programmable white clip: each output
component of an enabled frame is clamped to ``CLIP_LEVEL``, a new register at
``0x0010``, and ``STATUS.REVISION`` reads 1. At the reset value the block
behaves as release 1.0. Ports, outline, latency, rate and every other register
stay as they were.

The change was made as an ECO on the routed 1.0 layout, as the statement of
work asks for a change to a released block. The 1.0 RTL and scripts are
frozen, so ``make`` still rebuilds the 1.0 database. The RTL, model,
specification and testbench changes are patches in ``eco/``, which make
applies to a copy in the build folder, and the ECO's own stages in ``eco/``
add 24 registers, 200 gates and 16 hold buffers to the 1.0 database with no 1.0
cell moved or resized. The ECO's netlist is proved equal to the patched RTL,
and the ECO has its own sign-off configuration, ``ccm-eco``, with the same
locked limits, a frozen table against the 1.0 layout and its own targets. The
run record "Release 1.1 ECO" tells how it was built and what it found on the
way.

The 1.1 hand-off set is built by ``make eco-handoff``, and its LEF and Liberty
models are committed under ``views/1.1/``. The 1.1 abstract obstructs M1 to M6
over the whole block and M7 outside the reserved bands, with the pins and M8
supply pins of 1.0. The Borbalo-CCM integration notes, section "Release 1.1",
list what the chip must take again: the LEF (and a rerun of its routing checks
over both instances), the models, netlist, SPEF and GDS, the new scan chain
table with a full load of 672 cycles, and the new port timing.

The ECO's own targets, from run ``signoff-3``:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
     - Check
   * - What stays of 1.0
     - ports, pins, pin order, outline, placement and clock tree (new sinks aside)
     - unchanged, with the 24 new registers as sinks and the tie cell of read
       data bit 12 removed
     - sign-off ``frozen``
   * - Cells added, removed, moved, resized, and nets rerouted
     - at most 260, 1, 0, 0, and at most 400
     - 240, 1, 0, 0, and 381
     - sign-off ``goals``
   * - Equivalence with the patched RTL
     - proved
     - proved
     - ``make eco-equivalence``, sign-off ``equiv``
   * - The 1.1 abstract
     - M1 to M6 obstructed over the block, M7 outside the bands, outline and
       pins as 1.0
     - passes, and equals 1.0's outline and 234 pins (the ``ccm5`` abstract of
       the same kind, on its own outline and 232 signal pins, passes the same
       check)
     - ``make eco-abstract-check``, sign-off ``rebuilt``

From a clean checkout of commit 0912bfc, ``make signoff`` gave ``SIGNOFF PASS``
for ``ccm`` and ``ccm-eco`` (run ``signoff-3``), and release 1.1 passed its own
release run in the same clone (run ``release-2``).

Derivative ccm5
---------------

``ccm5`` is the block for the 4K30 product, which needs about 297 Mpixel/s.
It has the function of release 1.1 at ``LANES`` = 5: one pixel every two cycles,
a latency of 18 cycles, an output queue of 11 entries, and ``STATUS.LANES``
reading 5. Its ports, clocks, modes, register map, budgets and constraint files
are those of ``ccm``, and every hand-off view names the cell ``ccm5``, so that a
chip can hold both blocks. Its sources are a copy of the frozen RTL with the
release 1.1 patches and three of its own in ``ccm5/``: five lanes, a copy of two
bits of each colour per matrix row that the five-lane fanout report asked for,
and the specification's derivative section. The 1.0 flow lays it out on its own
outline in ``build/ccm5`` with no setting changed, and the 1.0 and 1.1 builds
are untouched by it. ``make ccm5-handoff`` builds its set, its LEF and Liberty
models are committed under ``views/ccm5/``, and the integration notes, section
"Derivative ccm5", give its outline, pins, bands, supply pins, scan chains and
port timing. The run record "Derivative ccm5" tells how it was laid out.

.. figure:: img/ccm5_routed.png
   :width: 380
   :alt: Routed ccm5: the eight SRAM macros in four pairs along the north edge of a smaller die, standard cells below them, the eight reserved M7 bands hatched, pins on the west, east and south edges

   ``ccm5`` as routed in run ``ccm5-route-3``.

Against release 1.1, from the clean-checkout sign-off runs that made each
figure (``ccm5``: ``signoff-4``, ``ccm`` 1.1: ``signoff-3``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ccm`` 1.1
     - ``ccm5``
   * - Lanes, rate at 1.0 GHz
     - 9, 1,000 Mpixel/s
     - 5, 500 Mpixel/s
   * - Cells after synthesis, in the final netlist
     - 42,473, 49,896
     - 30,028, 37,128
   * - Standard-cell area in the final layout
     - 7,746 um2
     - 5,708 um2
   * - Die, starting utilization
     - 223.7 x 159.8 um (35,753 um2), 51.5%
     - 211.8 x 151.2 um (32,021 um2), 51.6%
   * - Power on the sustained workload at TT
     - 58.4 mW, 46.6 mW of it the SRAMs
     - 58.6 mW, 46.7 mW of it the SRAMs
   * - Energy of the workload run per pixel streamed
     - 132.8 pJ (543.9 nJ over 9.31 us, 4,096 pixels)
     - 192.0 pJ (786.4 nJ over 13.41 us, 4,096 pixels)
   * - Setup at SS, hold at FF and SS
     - +33.8 ps, +10.1 ps, +30.2 ps
     - +46.1 ps, +10.2 ps, +31.1 ps
   * - Static IR drop, VDD and VSS
     - 0.47%, 0.53%
     - 0.52%, 0.81%
   * - SLVT share after synthesis, in the final netlist
     - 12.8%, 13.5%
     - 12.4%, 11.0%
   * - Wire length
     - 352,590 um
     - 256,783 um
   * - Clock tree: ``clk`` buffers, latency at SS, skew, slew at TT
     - 661, 287.9 ps, 46.0 ps, 50.0 ps
     - 684, 253.6 ps, 24.2 ps, 36.0 ps

Both workload runs stream the same 4,096 pixels after the same grid load, so
the energy per pixel covers the whole run, and the SRAMs' estimated power
dominates both. ``ccm5`` needs 29% fewer cells and 10% less die, but its
workload takes 44% longer at half the rate, so its run costs more energy.

From one clean checkout of commit 1924bd5, ``make signoff`` gave ``SIGNOFF
PASS`` for ``ccm`` with its 1.0 figures unchanged, for ``ccm-eco`` with its 1.1
figures unchanged and for ``ccm5``, with the project's own target scripts
passing on all three (run ``signoff-4``), and ``signoff run signoff/ccm5.toml
--release`` in the same clone gave ``SIGNOFF PASS`` at the release bars (run
``release-3``). The same ``make signoff`` in a clean checkout of commit 6a6652c
passed again at all three levels with the same figures (run ``signoff-5``).
``ccm5`` is commit 1924bd5, and the commits after it add only records,
documents and the checks of the mutant proof and the chip timing trial, apart
from one fix to the equivalence targets that the run record "Sign-off from a
clean checkout" describes.

Release 1.2
-----------

Release 1.2 lowers the power of both blocks on the sustained workload with the
function, registers, ``STATUS``, ports, outline, pins, M7 bands, supply pins
and constraints of their predecessors. Each SRAM macro is clocked through a
gate of its own only in cycles in which it reads or writes, a bank skips the
read of a word that its read register already holds, and at five lanes each
two-phase lane takes two coefficients of like sign. A settle mark holds the
AXI4-Lite handshakes low until the control registers have taken their reset,
which release 1.1 left to the random power-up state. The sources are one set of
patches in ``lp/`` on the 1.1 copy (``ccm-lp``) and on the ``ccm5`` copy
(``ccm5-lp``), and each block was laid out anew by the 1.0 flow on its
predecessor's die. ``make ccm-lp-handoff`` and ``make ccm5-lp-handoff`` build
the sets under the cell names ``ccm`` and ``ccm5``, and the models are committed
under ``views/1.2/``. The run record "Release 1.2: power recovery" tells how
each measure was judged, and the integration notes, section "Release 1.2",
list what the chip takes again.

Release 1.2 is commit 4ec3105 for both blocks. Against their predecessors, from
the sign-off runs ``ccm-lp-signoff-1`` and ``ccm5-lp-signoff-1`` and, in
parentheses, ``signoff-5``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ccm`` 1.2 (1.1)
     - ``ccm5`` 1.2 (``ccm5``)
   * - Power on the workload at TT, goal
     - 37.5 mW (58.4 mW), at most 45.5 mW
     - 35.5 mW (58.6 mW), at most 43.0 mW
   * - SRAMs, the kit's view and the specification's 3 mW each
     - 2.1 and 24.0 mW (22.6 and 24.0 mW)
     - 1.8 and 24.0 mW (22.7 and 24.0 mW)
   * - Registers, clock tree, logic, clock gates
     - 5.5, 3.1, 2.7, 0.2 mW (5.8, 3.2, 2.6, 0.2 mW)
     - 4.4, 2.1, 3.0, 0.2 mW (5.1, 2.7, 4.0, 0.2 mW)
   * - Power over the streaming window alone
     - 50.8 mW (71.0 mW)
     - 41.0 mW (65.0 mW)
   * - Power over the grid load before the stream
     - 26.9 mW (48.4 mW)
     - 26.7 mW (48.4 mW)
   * - Energy per pixel in the streaming window, over the whole run
     - 50.7 pJ, 85.3 pJ (71.0 pJ, 132.8 pJ)
     - 82.1 pJ, 116.2 pJ (130.0 pJ, 192.0 pJ)
   * - Cells after synthesis, in the final netlist
     - 42,639, 52,874 (42,473, 49,896)
     - 30,304, 38,120 (30,028, 37,128)
   * - Standard-cell area in the final layout
     - 8,047 um2 (7,746 um2)
     - 5,758 um2 (5,708 um2)
   * - Setup at SS, hold at FF and SS
     - +23.7, +10.3, +30.4 ps (+33.8, +10.1, +30.2 ps)
     - +22.0, +10.0, +26.2 ps (+46.1, +10.2, +31.1 ps)
   * - Clock tree: ``clk`` buffers, latency at SS, skew
     - 672, 260.4 ps, 48.3 ps (661, 287.9 ps, 46.0 ps)
     - 505, 253.6 ps, 39.2 ps (684, 253.6 ps, 24.2 ps)
   * - Static IR drop, VDD and VSS
     - 0.56%, 0.65% (0.47%, 0.53%)
     - 0.36%, 0.58% (0.52%, 0.81%)
   * - SLVT share in the final netlist
     - 10.3% (13.5%)
     - 8.9% (11.0%)
   * - Wire length
     - 352,706 um (352,590 um)
     - 281,736 um (256,783 um)

The streaming window runs from the first to the last pixel of the workload's
4,096 (sign-off's power check over that window alone, ``make stream-power``).
Both power goals are met. Of the plan's measures the macro gates and the
coefficient pairs paid, and the gates above the lanes' stage gates cost more
clock tree than they saved and were left out. With those alone ``ccm`` stayed
at 46.8 mW, and the read reuse, added to the plan and reviewed, took it to
37.5 mW. The abstracts equal their predecessors' in outline, pins, metal
obstructions and supply pins. Their implant-layer obstructions follow the new
placement.

From one clean checkout of commit 4ec3105, ``make signoff`` gave ``SIGNOFF
PASS`` for ``ccm-lp`` and ``ccm5-lp`` with their power and hold goals met, and
for ``ccm``, ``ccm-eco`` and ``ccm5`` with their figures and final layouts
unchanged, with the project's own scripts passing on all five (run
``signoff-6``, run again in the same clone after the first pass ran out of disk
during the ECO's sign-off). ``signoff run --release`` passed for both new
levels in that clone (runs ``release-4`` and ``release-5``). After the release
1.2 corrections both levels were signed off again from empty build folders
with the same figures (runs ``ccm-lp-signoff-2`` and ``ccm5-lp-signoff-2``, run
record "Release 1.2 corrections").

Both blocks of release 1.2 were laid out once more when the register port was
changed to take an AXI4-Lite transfer only while its valids are high at the
handshake edge (``lp/axi_valids.patch``), so that a transfer that a master
withdraws in ``ctl_rst_n`` does nothing. The new layouts also needed the port's
loads shared out again (``lp/port_fanout.patch``), and both take the valids'
multicycle file. The run record "Transfers withdrawn by a control reset" gives
the change and its runs. From run ``signoff-13``, against the first release 1.2
layouts in run ``signoff-12``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ccm`` 1.2, ``signoff-13`` (``signoff-12``)
     - ``ccm5`` 1.2, ``signoff-13`` (``signoff-12``)
   * - Setup at SS, hold at FF and SS
     - +45.1, +10.0, +30.1 ps (+23.7, +10.3, +30.4 ps)
     - +33.0, +10.1, +24.7 ps (+22.0, +10.0, +26.2 ps)
   * - Power on the workload at TT
     - 37.3 mW (37.5 mW)
     - 35.5 mW (35.5 mW)
   * - Cells after synthesis
     - 42,654 (42,639)
     - 30,279 (30,304)
   * - Standard-cell area in the final layout
     - 7,785 um2 (8,047 um2)
     - 5,667 um2 (5,758 um2)
   * - Static IR drop, VDD and VSS
     - 0.70%, 1.07% (0.56%, 0.65%)
     - 0.46%, 0.52% (0.36%, 0.58%)
   * - SLVT share in the final netlist
     - 9.5% (10.3%)
     - 10.8% (8.9%)
   * - Wire length
     - 343,920 um (352,706 um)
     - 277,734 um (281,736 um)

Both levels gave ``SIGNOFF PASS`` in run ``signoff-13``, a ``make signoff``
from one clean checkout of commit 366ff19, with the withdrawn-transfer bench
among their extra benches and no register over 32 loads.

Speed grade ccm8k
-----------------

``ccm8k`` is release 1.2 of ``ccm`` closed at 1.2 GHz for the 8K30 product,
which needs 1,188 Mpixel/s against the 1,200 that nine lanes give at one pixel
per cycle. It keeps the function, ``STATUS``, registers, resets, latency of 17
cycles, outline, pins, M7 bands and supply pins of ``ccm`` 1.2, and its views
name the cell ``ccm8k``. Its sources are the 1.2 copy with the grade's patches
in ``ccm8k/``: the interpolators compute a (256 - f) + b f in one carry-save
tree with the corner order acting on the weights, the matrix begins its sum a
stage earlier, every pixel and AXI4-Lite input enters a register at the pin and
every pixel output leaves one. The AXI4-Lite budget counts from
``ctl_clk_out``, which runs at 600 MHz, and one write handshake takes a cycle
more than in 1.2. The grade is commit 012c27c. ``make ccm8k-handoff`` builds its
set, and its models are committed under ``views/ccm8k/``. The run record "Speed
grade ccm8k" tells how it was closed, and the integration notes, section "Speed
grade ccm8k", what the chip takes.

.. figure:: img/ccm8k_routed.png
   :width: 380
   :alt: Routed ccm8k on the ccm die: the eight SRAM macros along the north edge, standard cells below them, the reserved M7 bands hatched and the pins on the west, east and south edges

   ``ccm8k`` as routed in run ``ccm8k-6``, whose final DEF run ``signoff-7``
   rebuilt unchanged.

Against ``ccm`` 1.2, from the sign-off runs ``signoff-7`` (``ccm8k``) and
``ccm-lp-signoff-2`` (``ccm`` 1.2) and, where a row says so, the flow's clock
report of each final layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ccm8k``
     - ``ccm`` 1.2
   * - Period, setup at SS, hold at FF and SS
     - 833 ps, +42.4, +10.2, +30.5 ps
     - 1,000 ps, +23.7, +10.3, +30.4 ps
   * - Cells and cell area after synthesis
     - 44,139, 6,486 um2
     - 42,639, 6,133 um2
   * - Cells and standard-cell area in the final layout
     - 52,100, 8,223 um2
     - 52,874, 8,047 um2
   * - Starting utilization on the ``ccm`` die
     - 52.6%
     - 51.6%
   * - SLVT share after synthesis, in the final netlist
     - 1.5%, 1.0%
     - 12.5%, 10.3%
   * - Clock tree (clock report): ``clk`` buffers, mean insertion at SS and FF, skew at SS
     - 714, 297.3 and 167.8 ps, 42.2 ps
     - 672, 270.2 and 160.0 ps, 45.5 ps
   * - Hold buffers in the final layout
     - 5,670
     - 7,401
   * - Power on the workload at TT, goal at most 45.5 mW
     - 40.6 mW
     - 37.5 mW
   * - Energy per pixel over the whole workload run
     - 76.9 pJ (314.8 nJ over 7.75 us)
     - 85.3 pJ
   * - Static IR drop, VDD and VSS
     - 0.49%, 0.72%
     - 0.56%, 0.65%
   * - Wire length
     - 339,369 um
     - 352,706 um

From a clean checkout, ``make signoff`` gave ``SIGNOFF PASS`` for all six
levels, ``ccm8k`` among them with its power and hold goals met, and the
project's own scripts passed on each (run ``signoff-7``, 67 minutes). The clone
was made at commit fa395fa and brought to 012c27c before ``ccm8k`` was built,
so the run does not stand for one commit (design review, row F3). ``signoff run
signoff/ccm8k.toml --release`` in the same clone gave ``SIGNOFF PASS ccm8k: 30
passed`` at the release bars (run ``release-6``). The chip timing trial with the
``ccm8k`` models at 1.2 GHz meets setup and hold at SS and FF with the
two-cycle exception and fails without it. The grade needed no timing exception
of its own and no stage.

Release 1.3 of ccm8k
--------------------

Release 1.3 of ``ccm8k`` is the grade laid out again with 124 spare clusters
and four pairs of revision cells, so that a fault found after tape-out can be
mended in the metal and via layers alone. Its function is that of ``ccm8k``
but for ``STATUS.REVISION``, which reads 3, and its five AXI4-Lite handshakes
come from registers, with the values of ``ccm8k``'s in every cycle. It keeps
the grade's outline,
pins, bands, supply pins, abstract and cell name ``ccm8k``. Its sources are the
grade's copy with the patches in ``spare/``, ``make ccm8k-spare-handoff``
builds its set, and its models are committed under ``views/ccm8k_1_3/``. The
run record "Release 1.3 of ccm8k" tells how it was built and closed, and the
integration notes, section "Release 1.3 of ccm8k", how a metal fix uses the
spares.

.. figure:: img/ccm8k_spare_routed.png
   :width: 380
   :alt: Routed release 1.3 of ccm8k: the spare clusters marked in blue on a lattice over the standard cells and down each channel between the SRAM macros

   Release 1.3 of ``ccm8k`` as routed in run ``ccm8k-spare-8``, with its spare
   clusters marked.

Against ``ccm8k``, from the sign-off runs ``signoff-11`` and ``signoff-7`` and,
where a row says so, the flow's clock report of each final layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - ``ccm8k``
   * - Setup at SS, hold at FF and SS
     - +43.3, +9.8, +32.5 ps
     - +42.4, +10.2, +30.5 ps
   * - Cells after synthesis
     - 44,190 (the eight revision cells and five handshake registers among them)
     - 44,139
   * - Standard cells and their area in the final layout
     - 53,548, 8,427 um2
     - 52,100, 8,223 um2
   * - Spare clusters, cells, area
     - 124, 1,488, 215.1 um2
     - none
   * - Clock tree (clock report): ``clk`` buffers, mean insertion at SS and FF, skew at SS
     - 704, 278.4 and 160.2 ps, 30.4 ps
     - 714, 297.3 and 167.8 ps, 42.2 ps
   * - Hold buffers in the final layout
     - 5,514
     - 5,670
   * - Power on the workload at TT, goal at most 45.5 mW
     - 41.3 mW
     - 40.6 mW
   * - Energy per pixel over the whole workload run
     - 78.0 pJ (319.6 nJ)
     - 76.9 pJ
   * - Static IR drop, VDD and VSS
     - 0.80%, 0.67%
     - 0.49%, 0.72%
   * - Wire length
     - 357,310 um
     - 339,369 um
   * - Scan chains, flops
     - 16 of 286 to 710
     - 16 of 259 to 695
   * - Chip timing trial, AXI4-Lite output setup at SS with the exception
     - +13.2 ps
     - +4.0 ps

In run ``signoff-11`` the release gave ``SIGNOFF OPEN``: every check passed but
the equivalence of the final netlist with its synthesis, which leaves 14 of
the 19 compared ``ctl_clk`` spare flops undecided. The connections of every
spare flop were tabulated beside the check's points and none sets the
undecided apart, while another draw of the check decides other spares, so the
item stands on the pending list as a fault of the check, with the equivalence
checker's proof against the RTL in its place. The spare, revision cell, read
path, macro count, register fanout, scan shift, port structure and port
comparison checks pass, and so does the metal trial. The chip timing trial
with the release 1.3 models meets setup and hold at SS and FF.

Release 1.4 of ccm8k
--------------------

Release 1.4 of ``ccm8k`` adds ``STATUS.CLIPPED``, set by every pixel of an
enabled frame with a component clamped by the matrix or lowered by the white
clip, and ``STATUS.REVISION`` reads 4, and it takes an AXI4-Lite transfer only
while its valids are high at the handshake edge. It is the first change made in
the metal and via layers alone: the script ``eco/ccm8k_1_4/clipped.tcl`` wires
31 spare cells of release 1.3 into the function and moves three revision bits,
on the routed 1.3 database, with no cell added, moved or resized. The 1.3 sources and
scripts stay as they are, and the release's RTL, model, specification and test
changes are patches in ``eco/ccm8k_1_4/``. The sign-off level ``ccm8k-eco``
holds the layout to that of 1.3 in ports, pins, pin order, outline, placement,
base layers and clock tree. ``make ccm8k-eco-handoff`` builds its set, and its
abstract, models and constraints are committed under ``views/ccm8k_1_4/``. The
run record "Release 1.4 of ccm8k" tells how it was built, and the integration
notes, section "Release 1.4 of ccm8k", list the spares that it used.

.. figure:: img/ccm8k_eco_routed.png
   :width: 380
   :alt: Routed release 1.4 of ccm8k: the 76 nets whose wiring the change altered drawn in magenta near the south edge, between the matrix, the output queue, the control registers and the AXI4-Lite pins

   Release 1.4 of ``ccm8k`` in run ``ccm8k-eco-valids-1``, with the nets whose
   wiring the change altered.

Against release 1.3, from the sign-off runs ``signoff-13`` and ``signoff-12``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.3
   * - Setup at SS, hold at FF and SS
     - +19.1, +9.8, +32.5 ps
     - +43.3, +9.8, +32.5 ps
   * - Cells after synthesis
     - 44,195
     - 44,190
   * - Standard cells and their area in the final layout
     - 53,548, 8,426 um2
     - 53,548, 8,427 um2
   * - Cells added, removed, moved, resized against 1.3
     - 3, 3 (revision tie cells whose outputs changed), 0, 0
     - not applicable
   * - Nets rerouted, goal at most 80
     - 76
     - not applicable
   * - Power on the workload at TT
     - 41.3 mW
     - 41.3 mW
   * - Static IR drop, VDD and VSS
     - 0.80%, 0.67%
     - 0.80%, 0.67%
   * - Wire length
     - 357,762 um
     - 357,310 um

The setup figure is that of the write valids' path to the matrix's white level,
which the release 1.3 layout never timed from the pin. In run ``signoff-13`` the
release gave ``SIGNOFF OPEN`` on the equivalence of
the final netlist with the patched synthesis alone. Every output, macro input,
clock, reset and register is proved, the two spare flops in use among them,
but for 12 unused ``ctl_clk`` spare flops that the check leaves undecided, as
it does on release 1.3. Each of them reaches only scan inputs, which
``make ccm8k-eco-spare-flops`` checks in its place. The chip timing trial of
its models misses input setup at SS by 151.8 ps on ``s_axil_awvalid``, which is
pending too. The release bars were last run before the valids' change (run
``release-9``), where the level failed on the equivalence item alone.

Open points
-----------

Three items are on the pending list. For each of releases 1.3 and 1.4 of
``ccm8k``, sign-off's equivalence of the final netlist with its synthesis
leaves unused ``ctl_clk`` spare flops undecided (sections "Release 1.3 of
ccm8k" and "Release 1.4 of ccm8k"). With the release 1.4 models the chip timing
trial misses input setup at SS by 151.8 ps on ``s_axil_awvalid`` (run record
"Transfers withdrawn by a control reset"). The following rest on estimates or
stay open.

- Releases 1.0, 1.1 and ``ccm5``, and releases 1.2 and 1.3 of ``ccm8k``, act
  on an AXI4-Lite transfer that the master withdraws in ``ctl_rst_n`` between
  the rise of the readies and the handshake edge. They are not rebuilt.
  Release 1.2 of ``ccm`` and ``ccm5`` and release 1.4 of ``ccm8k`` mend it
  (integration notes, section "Resets and start-up").

- The SRAM has only a typical timing view and no layout in the kit. Every SRAM
  timing, power and drop figure is an estimate, and DRC and LVS see the macro
  as a black box.
- One of the 30 sign-off mutants survives in each release, and two in
  ``ccm5``. In 1.0 it changes bit 1 of a constant in the matrix's final
  carry-save sum, and an equivalence proof shows that it changes no output. In
  1.1 and ``ccm5`` it lets a grid write's completion raise a write response with
  no commit pending. The equivalence checker found it visible only with
  ``test_mode`` free, where the raw control reset reaches the registers, and
  gave no answer in the functional mode. A simulator sweep shows it only with a
  control reset pulse of 1 to 6 cycles across a commit, shorter than the 12
  cycles that the interface document asks for, so it is not proved invisible.
  ``ccm5``'s second survivor is the saturation of ``NODES_Y`` with bit 1
  inverted, which only a write of 14 shows, and no case of the locked testbench
  writes 14. The locked testbench is unchanged, and the run record "Testbench,
  mutants and coverage" gives the test that would catch each. Two branches of
  a 16-bit counter's saturation are not covered.
- At the release bars of release 1.2, which count the locked testbench alone,
  28 of 30 mutants are caught at nine lanes and 27 at five. At five lanes the
  reset value of the read reuse's mark survives, and only the own case
  ``reset_in_read`` catches it (runs ``release-4`` and ``release-5``).
- In ``ccm8k`` a control mutant of the read reuse (a bank's read request stuck
  on) survives the locked testbench, since only the power shows it. The macro
  counts catch that class of fault but are not part of the bench that sign-off
  mutates.
- The decap capacitance is an estimate, since the kit gives none. The ECO took
  171 decaps (0.6% of the decap sites) for its cells.
- The timing models relate the AXI4-Lite arcs to ``clk``, so chip timing with
  the models needs a two-cycle exception on those paths. A chip timing trial of
  the 1.1 and ``ccm5`` models in a test top met with the exception and failed
  without it (run record "Chip timing trial"). It also showed that the chip
  must add hold delay on the AXI4-Lite outputs at its own registers, and that
  the generated clock must take the chip's ``clk`` as its source (integration
  notes, "Clocks"). The trial had no placement or wires at the chip. With the
  ``ccm8k`` models the output setup in the trial is +4.0 ps at SS, and with
  the release 1.4 models its input setup misses by 151.8 ps at SS (above).
- Only scan shift is constrained and simulated. Capture has no constraints and
  no patterns.
- The pin openings and bands of the 1.1 and ``ccm5`` abstracts were routed
  with the project's router in a test top, every signal pin and one bus net
  per band, clean (run record "Abstract routing trial"). The chip's router,
  full bands and a chip grid over the block were not tried.
- Releases 1.0, 1.1 and ``ccm5`` can take and drop an AXI4-Lite transfer after
  a joint power-up reset. A chip that keeps one of these releases must apply
  the power-up wait that the interface document, section "STATUS in each
  release", gives. Release 1.2 fixes this with the settle mark. ``STATUS``
  reads alike in several releases, and that section says what firmware must do
  where it does.
- The released constraint set counts the AXI4-Lite budget from the mean
  ``ctl_clk`` arrival at the block's registers, while the fabric's registers
  are clocked by ``ctl_clk_out``, which leaves the block later. The block's own
  AXI4-Lite slack is therefore not the chip's, and the chip timing trial is the
  check of record there. With the 1.1 models at 1.0 GHz and the two-cycle
  exception its worst AXI4-Lite input met with +143.4 ps at SS (run record
  "Chip timing trial"). ``ccm8k`` counts its budget from ``ctl_clk_out``.
- The retimed interpolator and matrix of ``ccm8k`` are shown equal to 1.2 by
  benches and, for the interpolator, an exhaustive run over all 2^33 inputs,
  while the proofs ended undecided.
- In ``ccm8k`` bank 7's macro clock came 1.3 ps after its registers when the
  tree was built, where hold repair covered its inputs, and the depth of the
  gated clock branches (at most two buffer levels below each gate) is
  measured, not held by a rule of the flow.
- CI runs its steps in five lanes side by side, since one after another they
  took 22 min 26 s in run ``ci-7``. Now and then the sign-off command fails to
  start a bench script that it has just written (``Text file busy``), which
  stopped a landing once, so CI runs such a step once more in full and says so.

Figures without a run record
----------------------------

The README's targets table takes its figures from ``runs/signoff.csv`` and the
run records. The earlier README gave the figures below as well, from the runs
named, but no run record holds them, so the targets table leaves them out. The
scan chain lengths of both 1.2 levels are those of the integration notes,
section "Release 1.2", read from the scan stitch.

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Value given
     - Run named
   * - ``ccm``
     - Outline, starting utilization at the floorplan
     - 1.400:1, 51.4%
     - ``signoff-3``
   * - ``ccm``
     - SLVT share after synthesis
     - 12.9%
     - ``signoff-3``
   * - ``ccm``
     - Port-register skew
     - 17.1 ps
     - ``signoff-3``
   * - ``ccm5-lp``
     - Clock slew at TT, port-register skew
     - 44.6 ps, 24.5 ps
     - ``ccm5-lp-signoff-2``
   * - ``ccm5-lp``
     - Starting utilization at the floorplan
     - 51.7%
     - ``ccm5-lp-signoff-2``
   * - ``ccm5-lp``
     - Mutants with the own cases, all and control logic, and coverage
     - 28 of 30, 20 of 20, 100% of lines, 99.0% of branches
     - ``ccm5-lp-signoff-2``
   * - ``ccm5-lp``
     - Scan chains
     - 16 chains of 257 to 486 flops, 0 mismatches
     - ``ccm5-lp-signoff-2``
   * - ``ccm-lp``
     - Clock slew at TT, port-register skew
     - 43.9 ps, 22.6 ps
     - ``ccm-lp-signoff-2``
   * - ``ccm-lp``
     - Starting utilization at the floorplan
     - 51.6%
     - ``ccm-lp-signoff-2``
   * - ``ccm-lp``
     - Mutants with the own cases, all and control logic, and coverage
     - 29 of 30, 20 of 20, 100% of lines, 99.0% of branches
     - ``ccm-lp-signoff-2``
   * - ``ccm-lp``
     - Scan chains
     - 16 chains of 257 to 661 flops, 0 mismatches
     - ``ccm-lp-signoff-2``
