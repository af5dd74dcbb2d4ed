Closure of the hold margin, the clock tree and the flow's timing
================================================================

The first signed-off design (run record "Sign-off from a clean checkout")
passed with +23.4 ps of setup and +2.1 ps of hold, and its worst ends are in
the run record "Worst paths of the first sign-off".
A hardened block timed flat inside a chip on this kit has read 4 to 6 ps less
hold than the block alone, so the block must carry at least +6 ps of hold of
its own. This record follows the margins to their causes, the flow's own
timing to sign-off's, and the changes that followed.

Flow against sign-off
---------------------

The flow's final timing read the first design 5 ps better in hold and 7.5 ps
worse in setup than sign-off. Every session already timed one mode at one
corner, held ``scan_en`` as sign-off does and read the same constraints, with
the SRAM's derate, so the difference had to lie in what each session read.
Timing the routed database in the router with sign-off's own parasitics
instead of the flow's gave +22.8 ps of setup at SS, +2.1 ps of hold at SS and
+2.65 ps at FF, within 0.6 ps of sign-off. The parasitics were the cause.

Both sides run the same extraction rules, but on the same layout the router's
extractor gave 58.5 pF of wire capacitance in all, where the open extractor
that sign-off runs gave 53.9 pF. The open extractor also needs the cut layers'
resistance in the database (the platform gives it per via, 17.2 to 6.3 ohm),
which sign-off sets and the technology LEF leaves out. Two more differences
came to light once the flow read sign-off's wires. The router's timer gave an
input that is timed from a register's clock pin no clock reconvergence credit,
which read 22 ps too little hold on the AXI4-Lite inputs (for example
``s_axil_awaddr[10]`` to ``u_csr.write_target[6]``, +28.6 ps against +50.5 ps).
The open timer, with the kit's sequential library as it is, passed no edge
through a clock gate whose test enable was held at 1 and so lost the control
clock's latency in the shift mode (-53 ps of hold at ``u_loader.pending``,
where sign-off read +30 ps). Sign-off times that arc without its condition.

The flow now extracts every routed database from its DEF in the open
extractor with the platform's via resistance, and every hold ECO round reads
the wires of the round before. The final timing reads the final DEF and its
extraction in the open timer, one mode and corner a session, with a copy of
the sequential library whose clock gate output arc has no condition
(``flow/extract.tcl``, ``flow/final_timing.tcl``, ``tools/route.mk``).

.. list-table:: Worst ends, flow's final timing against sign-off (ps)
   :header-rows: 1

   * - Design, check
     - End
     - Flow
     - Sign-off
   * - first, setup at SS (``func``)
     - ``g_lane[1]...u_lerp_x.scaled[12]``
     - +15.9
     - +23.4
   * - first, hold at SS (both modes)
     - ``g_bank[4].u_bank.read_word[3]``
     - +7.4
     - +2.1
   * - first, hold at FF (both modes)
     - ``g_bank[4].u_addr.ram_write_data[107]``
     - +7.8 (worst +6.4 at ``ram_write_data[59]`` of bank 2)
     - +2.7
   * - final, setup at SS (``func``)
     - ``g_lane[3].u_lane.g_y[1].u_lerp_y.scaled[12]``
     - +33.8
     - +33.8
   * - final, setup at SS (``shift``)
     - ``u_queue.credits[4]``
     - +5538.7
     - +5538.7
   * - final, hold at SS (both modes)
     - ``g_bank[1].u_addr.ram_write_data[93]``
     - +30.2
     - +30.2
   * - final, hold at FF (both modes)
     - ``g_bank[1].u_addr.ram_write_data[93]``, and a tie at ``g_bank[6].u_bank.read_word[30]``
     - +10.1
     - +10.1

The first design's flow figures are those of ``make final`` on a rebuild of
the first design. Its sign-off figures are from the timing checks of that
rebuild (run record "Worst paths of the first sign-off"). The final figures are the flow's
``final_*`` logs and the whole sign-off run below, on the same build.

Hold margin
-----------

On the first design the hold ECO repaired to 5 ps on the router's wires, which
read about 5 ps too much hold, and the worst ends sat on the deepest gated
branches of the tree: the SRAM read registers 197 ps behind their macro's
clock at SS, and scan hops inside a channel whose gate subtree ran seven
buffers deep. The second clock tree (run record "Scan chains and clock tree", section
"Second tree")
removed that depth. The hold ECO now repairs to 10 ps on sign-off's wires, in
both modes at SS and FF: 6 ps for the chip and 4 ps against the rounds, each of
which times one mode at one corner. In the final design only the first round
(``func`` at FF, 91 ends) had anything to repair.

Clock tree
----------

The run record "Scan chains and clock tree" reads the first tree group by group and gives the
second tree's figures before routing. On the whole flow and sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - First design
     - Final design
   * - ``clk`` insertion at SS, min and max (ps, clock report of ``8_cts``)
     - 456.2, 510.9
     - 282.5, 315.7
   * - ``clk`` skew at SS and FF (ps, same report)
     - 54.6, 50.1
     - 33.2, 22.5
   * - Clock buffers
     - 1,232
     - 669
   * - Hold buffers before routing
     - 3,448
     - 1,226
   * - Clock power at TT (mW, placed)
     - 5.46
     - 3.92
   * - Sign-off setup, worst of both modes
     - +23.4 ps
     - +33.8 ps
   * - Sign-off hold, worst of both modes
     - +2.1 ps
     - +10.1 ps
   * - Sign-off power on the workload
     - 59.6 mW
     - 58.4 mW
   * - Sign-off static drop, VDD and VSS
     - 0.92%, 0.87%
     - 0.47%, 0.53%

Decaps
------

The route stage places decaps in the free rows after the repair at global
route (run record "Routing, fill and hand-off views", section "Decoupling"). In the final design::

    decaps: 26335 cells, 81.4 pF (estimated), 6309 um2 on 46% of the 950236 free sites
    decaps by place: 10882 in the channel fences, 10757 near clock drivers, 4696 in dense bins

They are 15,455 ``DECAPx10``, 3,009 ``DECAPx6``, 2,084 ``DECAPx4``, 3,305
``DECAPx2`` and 2,482 ``DECAPx1``. The capacitance is an estimate, since the
kit gives none for these cells. The detailed router left no violation, the
final design rule check found none, and sign-off's ``routing``, ``drc`` and
``lvs`` passed.

Sign-off
--------

The whole sign-off of the final build (``signoff run signoff/ccm.toml -D
build=build -j 4 --record`` after ``make final views gds``) ended::

    PASS  slack        36 of 36 items passed, 818 s
    PASS  clocks       16 of 16 items passed, 1103 s
    PASS  ir           2 of 2 items passed, 1430 s
    PASS  drc          3 of 3 items passed, 1776 s
    figures: ... setup_slack_ns=0.033845 hold_slack_ns=0.010138 ...
    SIGNOFF PASS ccm: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

That run was made in a second working tree of the repository, where the lock
check had nothing to compare. The project's own scripts (``make own-checks`` and ``scripts/check_ir.py``)
passed on it. The clean-checkout run that signs the design off is in the run
record "Sign-off from a clean checkout".

Not done
--------

Hold was not raised further than the ECO's 10 ps, and the decap rules (reach,
density, share) are not sized from a noise analysis. The SRAM's timing, power
and drop rest on its typical-only view and are estimates.
