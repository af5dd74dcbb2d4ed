Borbalo-CCM design review
=========================

The plan of Borbalo-CCM was reviewed before any design work by reviewers who
had not written it. They worked concrete cases through the plan and reported
each fault that they could show with a failing case. A second reading of the
plan and the statement of work added R10 and R11. Every row below was accepted,
and the specification carries its fix. The last column names the testbench run
(``+test=NAME`` of the top-level testbench) or the flow run that covers the
case. The run records in ``runs/`` give their results.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Both resets held from power-up and released together. With the phase
       register held by the core reset, ``ctl_clk`` had no edge during reset, the
       control domain never took its synchronous reset, and the AXI4-Lite
       outputs and the loader stayed unknown. ``rst_n`` alone also froze
       ``ctl_clk_out`` in the middle of a transfer.
     - Either reset alone leaves ``ctl_clk`` running at 500 MHz. The control
       reset is synchronized on ``clk`` and stretched, so the control registers
       take their reset on the first ``ctl_clk`` edges after a joint release
       (see R10 for the clock during a joint reset).
     - ``both_resets``, ``core_reset``, ``control_reset``; four-state reset simulation (``make reset-sim``)
   * - R2
     - high
     - ``LANES`` = 9, latency 17, output always ready. A queue of 19 entries
       returns each credit after 20 cycles, so the input runs at 95% of the
       pixel rate, below the 98% target.
     - The queue holds ceil((L + 3) / cycles per pixel) entries, 20 at nine lanes
       and 11 below, and the pop-to-ready path is part of the specification.
     - ``workload`` (rate figure), ``backpressure``
   * - R3
     - high
     - ``LANES`` = 5. Phase 2's z result was written at edge 14, the edge at
       which the collect stage was to take both phases, so coefficients 5 to 8
       of every pixel were wrong.
     - Phase 1 is held at edge 14 and phase 2 joins it at 15. The latency is 18
       cycles below nine lanes and 17 at nine.
     - every run, bit-exact against the model; ``workload`` (latency figure); a five-lane copy of the RTL passing every run (run record "Testbench, mutants and coverage")
   * - R4
     - medium
     - Frames back to back with the engine disabled between them. The shadow
       registers changed when the new ``tuser`` pixel was accepted, while up to
       16 pixels of the previous frame were still in the pipeline.
     - The configuration is captured at ``tuser`` and loaded into each stage's
       own copy when the ``tuser`` pixel reaches that stage. The enable travels
       in the delay line.
     - ``frame_change``
   * - R5
     - medium
     - Word 5 of node A, then words 1 and 2 of node B, sent without waiting for
       A's response. The bank was written after B's words had replaced A's
       staged coefficients. A control reset in the same window wrote zeros.
     - The committed node is copied into a core-domain commit register, no
       write is accepted until the response is sent, and a committing word is
       not accepted while the core is in reset.
     - ``commit_order``
   * - R6
     - medium
     - ``LANES`` = 5 with one-cycle gaps. A valid register gated by the incoming
       valid passed a pixel twice, one gated by its own valid never left 0, and
       unknown gate enables at power-up kept pointers and the credit count from
       resetting.
     - Only data registers are gated. Valid bits, pointers, the credit count,
       counters and the phase register are never gated.
     - four-state reset simulation (``make reset-sim``); ``workload``, ``gaps``
   * - R7
     - medium
     - Row count 15 in a 4-bit field made a pixel read row 14, an aliased or
       unwritten word. A luma count of 15 wrapped the address to another node.
       Counts of 0 or 1 made the last cell negative.
     - Legal ranges (2 to 16 columns, 2 to 12 rows, 2 to 10 luma nodes, shifts 0
       to 11). Writes saturate, and the model applies the same rule.
     - ``registers``
   * - R8
     - medium
     - The first matrix stage held three 12 x 12 products and their sum, about
       36 partial-product rows, estimated near 1,080 ps against 1,000 ps.
     - Products are registered in carry-save form at the first matrix edge. The
       sum, final add, round, clamp and bypass follow at the second.
     - placed timing at SS (run record "First placements"); sign-off ``slack`` (run record "Sign-off from a clean checkout")
   * - R9
     - medium
     - Registers over the 32-load limit that the plan had not duplicated: the
       synchronized ``rst_n`` (about 86 loads), the phase select at five lanes
       (96 multiplexer selects per channel) and the bypass select (36
       multiplexers).
     - Each synchronized reset is registered into copies of at most 32 loads,
       the phase select is copied per lane and the bypass select per colour.
     - register fanout count after placement, with the WNS before and after
       each duplication (run record "Register fanout after placement")
   * - R10
     - high
     - Both resets asserted. The plan forced the clock gate open, so
       ``ctl_clk`` and ``ctl_clk_out`` pulsed every 1 ns while the limits time
       them at 2 ns. Fabric logic on ``ctl_clk_out`` and reset paths timed at
       2 ns could capture wrong values as the forcing started or ended.
     - The gate is never forced open. The phase register is cleared and held
       while both resets are asserted, so ``ctl_clk`` stops low and never runs
       faster than 500 MHz. Unlike a phase register that keeps toggling, this
       also gives it a known value in a four-state simulation.
     - ``both_resets`` (clock period monitor); four-state reset simulation (``make reset-sim``)
   * - R11
     - high
     - ``rst_n`` alone asserted between the acceptance of a committing word and
       its SRAM write. The pipeline reset cancelled the write slot, the SRAM was
       never written, ``s_axil_bvalid`` never rose and no further write was
       accepted.
     - The commit register and its pending flag are kept through ``rst_n``. A
       cancelled write slot is sent again after the release, and the response
       follows the write.
     - ``commit_order`` (core reset inside the commit window)

Release 1.1
-----------

The white clip of release 1.1, made as an ECO on the routed 1.0 database, had
the same review before its RTL and scripts were written. The reviewer read the
statement of work, the plan with its release 1.1 section, and the released
interface, specification and integration notes. Every row was accepted, and
the patched specification and the ECO carry the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - Clip placed after the final add of the matrix's last stage. That stage
       had about 55 ps left at the 1.0 sign-off, and a 12-bit compare of the
       rounded result with ``CLIP_LEVEL`` adds three or more cells after the
       carry-propagate add, about 95 to 115 ps at SS, so the stage misses by 40
       to 60 ps. Neither the frozen placement nor the fixed latency leaves room.
     - The clip sits on the registered matrix result on its way into the output
       queue, where the path was a bare copy. The white level is sampled there,
       and a disabled frame samples 4095, so no enable bit travels further.
     - ECO sign-off ``slack`` at SS in ``func``, with the worst path through the
       clip on record (run record "Release 1.1 ECO")
   * - E2
     - medium
     - The ``clk`` chains hold 659 or 660 flops and the 1.0 integration notes
       give a full load of 660 cycles. The 12 new ``clk`` flops make one chain
       671 or 672 long, so a tester that shifts 660 cycles reads that chain
       wrong, and chain 0 grows from 245 to 257.
     - The new chain table and load count are in the integration notes, under
       what changed since 1.0.
     - scan shift simulation through every chain of the ECO's netlist, with the
       lengths that it traces (``make eco-checks``)
   * - E3
     - medium
     - The 1.0 abstract obstructs only the block's own shapes on M3 to M6 and
       leaves the tracks between them open. A chip wire in such a track can
       meet a new ECO wire, a short that only chip DRC and LVS would find.
     - The 1.1 abstract obstructs M1 to M6 over the whole block and M7 outside
       the eight bands. The integration notes tell the chip to take the new LEF
       and to rerun its routing checks over both instances.
     - sign-off ``rebuilt`` on the committed 1.1 LEF, and the abstract check
       (``make eco-abstract-check``)
   * - E4
     - medium
     - New scan hops join a new flop to a 1.0 flop on another branch with no
       logic between them (the 1.0 hop of this kind read +2.7 ps at FF before
       its repair). A repair after the last route leaves its buffers unrouted,
       and no repair leaves hold at about zero against the promised margin.
     - Setup and hold are repaired to the 10 ps margin before the incremental
       route, with every 1.0 cell fixed and new cells on free sites. The ECO's
       own targets ask setup of at least +20 ps and hold of at least +6 ps.
     - ECO sign-off ``slack``, ``routing`` and ``goals``
   * - E5
     - low
     - ``ctl_rst_n`` just before a frame start returns ``CLIP`` to ``0x0FFF``
       before that frame's first pixel reaches the clip. The frame is corrected
       with its captured grid but clipped at 4095, which disagrees with a model
       that keeps the level from before the reset.
     - The rule as built and specified: a frame takes the value that ``CLIP``
       holds at its sampling edge, whether a write or a control reset put it
       there.
     - ``control_reset``, with a level set and a frame start inside the reset
       window

The reviewer also worked these cases through and found them sound: a level of
0 and of 4095, ``ENABLE`` off, one-pixel frames back to back, the white level
under ``rst_n`` alone, the parity of the scan chains, and the lock and frozen
rules of the ECO's sign-off configuration.

Derivative ``ccm5``
-------------------

The five-lane derivative ``ccm5`` had the same review. The reviewer read the
statement of work, the plan with its derivative section, and the released
specification, interface, RTL, testbench, constraints and flow settings. Every
row was accepted, and the derivative's specification and flow carry the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - medium
     - Channels narrowed to 10 or 12 um to suit the smaller core. The upper end
       of each channel carries the write side of both macros (108 write-data
       pins between 39.2 and 75.8 um up the pin edge, with the address, write
       enable, chip enable and clock above them) and the 2 x 108 write-data
       registers that the commit bus feeds. None of this shrinks with the lane
       count. With 12 um channels the first global route of ``ccm`` left 2.1%
       of the die over capacity at those ends, against 0.4% with 15 um, and a
       10 um channel leaves a fence of 7.84 um between the halos.
     - The channels stay 15 um wide. The four pairs stand back to back and take
       193.76 um of the 207.456 um core width.
     - overflow and congestion map of the ``ccm5`` global route at the first
       layout (run record "Derivative ccm5", placement and global route);
       ``ccm5`` sign-off ``routing``
   * - D2
     - low
     - The interface says that ``CLIP`` is taken 16 cycles after ``CTRL``,
       ``GRID`` and ``CELL``. At five lanes the white level is loaded at edge
       *n* + 17 (a delay line of 15 registers, the products at 16 and the
       result at 17), as the RTL, the testbench and the interface's own table
       ("Where requests meet") have it. Firmware that times a ``CLIP`` write
       from the sentence is one cycle off.
     - The sentence gives 16 cycles, or 17 with ``LANES`` < 9.
     - ``frame_change`` at five lanes, with ``CLIP`` writes timed one cycle
       before, on, one after and two after the sampling edge; ``ccm5``
       sign-off ``bench``
   * - D3
     - low
     - Both blocks handed off as LEF ``MACRO ccm``, Liberty cell ``ccm`` and
       GDS top cell ``ccm``, with different sizes and timing arcs. A chip
       library or a GDS merge that holds both fails on a duplicate cell, or
       takes the wrong one.
     - Every view handed off for the derivative names the cell ``ccm5``. The
       signed-off GDS keeps the top cell ``ccm``, so the hand-off GDS is shown
       to hold the same geometry.
     - the cell names of the hand-off set, and the geometry comparison of the
       signed-off and hand-off GDS (``make ccm5-handoff``)

The reviewer also worked these cases through and found them sound: phase 2
joining phase 1 at edge 15, with lane 4 taking its only coefficient there and
lanes 0 to 3 carrying coefficients 5 to 8, a grid write slot between the two
operand loads, which leaves the read register alone, one lost input slot per
commit, the queue of 11 entries (full rate in a cycle model, against 95.2% with
10), the testbench's latency, queue, rate and sampling edge at five lanes, the
loads of the phase-select and reset copies, the outline, the M7 bands, the pin
counts per edge, and the constraint files, which serve five lanes unchanged.

Release 1.2
-----------

The power recovery of release 1.2 had the same review before its RTL and
scripts were written. One reviewer who had no part in the plan read the
statement of work, the whole plan with its release 1.2 section, and the
project's RTL, run records and integration notes, and worked each case from the
kit's Liberty tables and the run records. Rows P1 to P4 are its findings.

The breakdown then showed that the plan's measures could not reach the power
goal of ``ccm-lp`` (run record "Release 1.2: power recovery"), and a read reuse
in the banks was added to the plan. A second reviewer who had no part in it
read the statement of work, the plan and the release 1.2 specification, without
the RTL, and worked the reuse and the macro gate through ordinary operation,
resets, commits, frame changes, the two phases at five lanes and scan. Rows P5
to P9 are its findings. Every row was accepted, and the specification carries
its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - An ``ICGx1`` in place of the macro's own clock buffer drives the
       macro's ``clk`` pin (about 27 fF): about 200 ps of slew at TT against
       the 60 ps bar, and about 33 ps more delay at FF. The macro clock's lead
       over its address and data registers (26.9 to 42.4 ps at FF in 1.1) falls
       to about -6 to +9 ps, and most of the 944 macro inputs would need hold
       buffers (35 in 1.1).
     - The macro's gate is an ``ICGx4`` sized for the pin, in place of its
       buffer, fed from the tree like the buffer it replaces. The lead and the
       hold buffers on the macro inputs are recorded against 1.1. A first
       layout with an ``ICGx1`` ahead of the buffer gave leads of 14.6 to 37.1
       ps.
     - sign-off ``electrical`` and ``slack`` of ``ccm-lp`` and ``ccm5-lp``;
       the clock tree table of the run record "Release 1.2: power recovery"
   * - P2
     - medium
     - A gate over the whole pixel path, open only while a pixel is in flight
       or offered, during the workload's grid load (135 nodes, no pixel): the
       commit's marker registers stop, so the write is never answered and the
       bus hangs; or, if only the leaf gates stop, ``ram_ce`` and ``ram_we``
       write the previous address with the previous data. An ``rst_n`` pulse
       in blanking never reaches the registers under a closed gate.
     - A gate over the pixel path also covers a waiting write, every marker
       bit and the core reset copy, and valid bits, counters, pointers and
       ``ram_ce``/``ram_we`` stay above it. The gates above the lanes that
       were tried stopped only the lanes' stage gates, whose enables they
       covered. They did not pay and are left out.
     - the locked runs of grid loading and both resets, and the workload, on
       the 1.2 RTL, synthesis and final netlists (sign-off ``bench`` and
       ``gatesim``); four-state reset simulation
   * - P3
     - medium
     - Goals of 45.0 mW (``ccm``) and 42.0 mW (``ccm5``). The macro gates
       leave ``ccm5`` at about 43.7 mW, the gating above the leaves saves at
       most 1.1 mW at five lanes, and the other measures have little left,
       so 42.0 mW could not be reached while the two-phase lanes stayed out of
       scope.
     - Goals of 45.5 mW (``ccm-lp``) and 43.0 mW (``ccm5-lp``), and the
       two-phase lanes become a planned measure at five lanes.
     - sign-off ``goals`` of ``ccm-lp`` and ``ccm5-lp``; the run record's power
       by kind and unit before and after each measure
   * - P4
     - medium
     - A new layout taken as a drop-in: the chip balances its tree to the
       block's mean ``clk`` insertion (302 ps at SS, 173 ps at FF), sizes hold
       delay on the AXI4-Lite outputs from the 1.1 ``ctl_clk_out`` arc, and
       loads 672 cycles through chains whose lengths and inversions come from
       the stitch. A chip that took only the GDS would mistime its ports, and a
       1.1 tester program would read wrong.
     - The abstract stays equal, so the chip's floorplan and routing do not
       change. The chip takes the new models, netlist, SPEF, GDS and scan chain
       table, and the integration notes list insertion, the ``ctl_clk_out`` arc
       and the chains against the predecessor.
     - the integration notes, section "Release 1.2"; the chip timing trial
       with the 1.2 models; the scan shift simulation through every chain of
       each 1.2 netlist
   * - P5
     - medium
     - The interface said that the grid keeps its contents through a scan
       load. The last shift leaves ``ram_ce`` and ``ram_we`` set in the chains,
       ``scan_en`` falls, and the next clock edge writes the shifted address
       and data into the macro, whatever reset is applied at that edge.
     - The interface says that a shift neither reads nor writes the grid, and
       that the grid must be loaded again after a scan test, as in 1.1.
     - the specification's section on scan and clock gating, and the
       interface's scan section
   * - P6
     - medium
     - The clock of the mark of the last address was not stated. Behind the
       address stage's gate, it keeps its value through a core reset when no
       pixel follows the last one, and after the release a frame whose first
       pixel lies in the same cell reuses words of the old cell. From
       power-up it stays unknown until the first pixel.
     - The mark is on the free clock and is cleared by the core reset.
     - ``core_reset`` and ``both_resets`` on the 1.2 RTL and netlists;
       four-state reset simulation
   * - P7
     - medium
     - What is held was not stated. If a channel's x parity at the read
       stage shared the held register's enable, a pixel one column on in a
       cell one pixel wide takes the old parity and swaps its corners; if the
       read register's enable followed the chip enable, a write in the cycle
       after a read reloads it with the write cycle's data before phase 2.
     - Only the bank's 108 read-data bits are held, per bank, and they are
       loaded only after a pixel's read of that bank, never after a write.
       Parities, fractions and valid bits keep the 1.1 enables.
     - ``narrow_cells`` (cells one pixel wide, with a bank that ignores
       address bit 0 shown failing); ``commit_in_frame``
   * - P8
     - medium
     - The stage of the compare was not stated. Decided one stage early, a
       pixel right after a write of the same address reuses the old word and
       marks it again, so the old node is used until the address changes.
     - The compare, the chip enable and the mark are registered at the
       address stage, where a write also clears the mark.
     - ``commit_in_cell`` (commits to corners of the cell a stream stays in,
       with a bank that keeps its mark through a write shown failing)
   * - P9
     - low
     - The specification said that no gate of 1.2 changes what is seen in a
       register, but with the reuse ``ram_ce``, the read register's loads and
       the macro's output differ from 1.1.
     - It says that the ports see what 1.1 shows in every cycle, and that
       these three differ by design.
     - the specification's section on scan and clock gating

The second reviewer also worked these cases through and found them sound: a
write to another address of the bank, which also clears the mark, a commit
that writes nothing, a marker cancelled by ``rst_n`` and sent again, a control
reset alone, a reset at the edge of a macro access, changes of ``NODES``,
``SHIFT`` and ``ENABLE`` and disabled frames, whose addresses still name the
same nodes, backpressure and gaps, and the five-lane pairs with their read
register held for both phases.

The sign-off of the first ``ccm5-lp`` layout then found row P10 in its
gate-level runs from a random start, a fault that releases 1.0 and 1.1 share.
Its fix, a settle mark on the AXI4-Lite handshakes, had the same review by a
third reviewer who had no part in it, who read the statement of work, the plan,
the release 1.2 specification and the change's RTL and constraints, and worked
reset patterns through a cycle model of the reset and clock logic. Rows P11
and P12 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P10
     - high
     - Both resets held from power-up for 12 cycles and released together,
       with a read offered at once, on the synthesized ``ccm5-lp`` netlist from
       the first random start. ``ctl_clk`` stands still during the joint reset,
       so the control registers keep their random first state, and
       ``s_axil_arready`` read 1 from cycle 13. The read was taken at the first
       ``ctl_clk`` edge after the release, the stretched control reset then
       dropped it, and the testbench waited for ever. The 1.1 and ``ccm5``
       netlists passed only because their random draws left the ready low.
     - A settle mark on ``clk``, cleared while both resets hold ``ctl_clk``
       still and set at a ``ctl_clk`` edge at which the control registers take
       their reset, holds the five AXI4-Lite handshake outputs low until then.
       Its port paths get a multicycle of 2 with its hold counterpart.
     - sign-off ``gatesim`` of ``ccm-lp`` and ``ccm5-lp`` (every run, three
       random starts and all ones); ``both_resets``
   * - P11
     - medium
     - ``rst_n`` held low and ``ctl_rst_n`` low for one cycle. The synchronized
       pulse makes both resets asserted for one cycle, which clears the mark,
       and the control reset copy then falls between two ``ctl_clk`` edges, so
       neither the control registers nor the mark see it. The AXI4-Lite
       handshakes stay low until the next control reset, where release 1.1
       changed nothing.
     - The mark is also set at a ``ctl_clk`` edge with no control reset on its
       way.
     - the reviewer's cycle model of 23,346 reset patterns, with no hang after
       the fix; ``control_reset`` and ``both_resets``
   * - P12
     - low
     - Resets that never overlap from power-up. The two phase registers start
       apart and toggle on their own, so the copy that marks ``ctl_clk`` edges
       marks the other ``clk`` edges: the mark can rise one ``clk`` cycle before
       a ``ctl_clk`` edge, against the multicycle's two cycles, and the
       configuration multiplexers of releases 1.0 and 1.1 take their edge one
       cycle off in the same case.
     - The copy follows the first phase register, so the two agree one cycle
       after any start.
     - the specification's section on clocks and resets; four-state reset
       simulation

The third reviewer also worked these cases through and found them sound:
either reset alone of any length, which never clears the mark, overlapping
resets in either order and the release of one while the other is held, a
joint release, where the mark and the control registers take the same edge,
pulses of 2 to 11 cycles, the mark's changes against the ``ctl_clk`` edges at
the rise and fall of the joint reset, scan shift and ``test_mode``, and the
multicycle's ends, which give two ``clk`` cycles for setup and the same edge
for hold in a two-cell timing session.

Release 1.2 corrections
-----------------------

A reading of release 1.2 before its hand-off, against the specification and
the sign-off records, found three faults in what had landed. None changes the
function or the layouts of release 1.2, and the rows below give the case, the
fix and the run that covers each. The run record "Release 1.2 corrections"
holds the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - medium
     - The settle mark's multicycle sat in the shared functional constraints
       under a quiet match and a condition. A renamed mark (a retimed RTL or
       another synthesis setting) would match nothing without a word, the five
       AXI4-Lite handshake outputs would be timed as single-cycle paths, and
       only an exception count one lower would show it. The premise of the
       two cycles had no test.
     - The exception moved into a constraint file of release 1.2, read only by
       the 1.2 levels, which stops with an error when the mark or one of the
       five outputs is missing. A bench checks the premise over random reset
       sequences.
     - ``make settle-mark``: the 1.1 synthesis stops on the file, and a copy
       that sets the mark between ``ctl_clk`` edges fails the bench; sign-off
       ``timing`` of ``ccm-lp`` and ``ccm5-lp`` with figures unchanged
   * - C2
     - medium
     - The macro gate's enable stuck at 1 and the read reuse compare stuck at
       0 leave every port output as it was, so no test could fail on the two
       features that release 1.2 adds for power.
     - A check counts each macro's clock pulses, reads and writes over the
       workload and holds them to the model's counts, exactly.
     - ``make macro-counts`` on both 1.2 copies and three faulty copies at
       both lane counts (in CI); the final netlists in each 1.2 sign-off
   * - C3
     - low
     - The README's building section and targets table stopped at release 1.1
       and ``ccm5``, its open list kept a ``ccm5`` power sentence that release
       1.2 made stale, and it did not say that releases 1.0, 1.1 and ``ccm5``
       can take and drop an AXI4-Lite transfer after a joint power-up reset,
       nor that the released constraints count the AXI4-Lite budget from the
       mean ``ctl_clk`` arrival while the fabric takes ``ctl_clk_out``.
     - The README names every 1.2 target, gives the 1.2 columns of the targets
       table with the run of each figure, and lists both points as open.
     - README; the run record "Release 1.2 corrections"

Speed grade ccm8k
-----------------

The plan's section on the speed grade ``ccm8k`` was reviewed by a reviewer who
had no part in it, with the requirements, the plan, the specification, the
interface, the constraints, the run records and the 1.2 timing models. Three
faults were found and accepted, and the grade was built with each fix. The run
record "Speed grade ccm8k" holds the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - The pixel ports at 833 ps with the neighbours' budgets kept in ps. With
       the 1.2 models at SS and the chip's clock at the block's mean insertion
       *M*, the pixel inputs need 172.3 ps of setup (slack 230.7 - *M*), the
       pixel outputs take up to 593.8 ps (slack *M* - 290.8) and
       ``m_axis_tready`` needs 24.8 ps (slack 278.2 - *M*), so no *M* meets the
       east edge. The input's accept drove the input clock gate and the
       credit arithmetic, and ``m_axis_tdata`` passed the queue's 20-entry read
       multiplexer.
     - Every pixel input enters a register with no logic in front and with
       enables from registers, ``s_axis_tvalid`` and ``m_axis_tready`` act only
       as the last select of decisions prepared a cycle ahead, and every pixel
       output comes from a head register loaded ahead.
     - sign-off port timing of ``ccm8k``; the grade's models (pixel input
       setup -34.2 ps, output at most 427.5 ps, ``m_axis_tready`` -10.4 ps at
       SS); ``make k8-ports`` (port structure, side-by-side bench)
   * - S2
     - high
     - AXI4-Lite at 600 MHz. The released constraints count the 1.1 ns budget
       from the mean ``ctl_clk`` arrival, while the fabric's registers take
       ``ctl_clk_out``, which arrives later, so the chip trial's worst input
       path (+143.4 ps in 2,000 ps) becomes about -93 ps with the 1.2 model in
       1,666 ps.
     - The grade keeps the divide by two and says so, counts its AXI4-Lite
       budget from ``ctl_clk_out``, and registers the AXI4-Lite inputs at the
       pins; one write handshake takes a cycle more, as the interface document
       states.
     - sign-off timing of ``ccm8k``; ``make chip-timing`` with the ``ccm8k``
       models at 1.2 GHz, with and without the exception; the locked
       testbench's grid load and reset runs
   * - S3
     - medium
     - Moving the x stage of the corner order to the read register's input puts
       a multiplexer fed from both macros of a pair before each of the 864 read
       register bits, where the specification reads the statement of work's
       "registered at once" as no logic in front.
     - The move is dropped. The corner order acts on the interpolators'
       weights, since exchanging *a* and *b* equals exchanging *f* and 256 -
       *f*, and the data stays in bank order.
     - ``make ccm8k-read-path`` (every read data pin into a register's D alone,
       failing on a copy with a buffer); the interpolator and lane benches
       against 1.2 and the exhaustive interpolator run (``make k8-datapath``);
       the locked testbench

Documents and runs after the speed grade
----------------------------------------

A reading of the README, the integration notes and the sign-off records after
the speed grade, against the statement of work, found three faults. None
changes the function or a layout of any release.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - low
     - A reader looks in the README for the rate, latency, mutants, coverage,
       scan chains, register fanout, SLVT share, routing, DRC and LVS of
       ``ccm8k``. The targets table had no ``ccm8k`` column, so none of these
       figures was there, and the README had grown to 35 KB, with four release
       sections, each with its own table, and three pictures ahead of the
       targets table.
     - The README gives the block, one picture, a table of the levels, the
       targets with a column for each of the six signed-off levels and the
       runs behind their figures, the commands, the open points and the commit
       of its figures. A figure that no run record holds is left out with a
       note. The release sections, their tables and pictures and the list of
       make targets moved to Borbalo-CCM releases and Building Borbalo-CCM.
     - README; Borbalo-CCM releases, section "Figures without a run record"
   * - F2
     - medium
     - Firmware reads ``STATUS`` after a joint power-up reset to decide whether
       the block needs the power-up wait. Releases 1.1, 1.2 of both blocks and
       ``ccm8k`` all read ``REVISION`` 1 (``LANES`` 9, or 5 for ``ccm5``), so
       1.1 and ``ccm5``, which need the wait, read as 1.2 does, and ``ccm``
       reads as ``ccm8k``. The read is itself a transfer that the hazard can
       lose.
     - The released RTL stays as it is. The interface document and the
       integration notes give what each release reads in ``STATUS``, release
       1.3 of ``ccm8k`` with its planned ``REVISION`` 3 among them, and tell
       firmware to apply the wait wherever ``REVISION`` can read 0 or 1 and to
       take the grade from the chip.
     - the interface document and the integration notes, section "STATUS in
       each release", read from the control registers' RTL and each release's
       patches
   * - F3
     - medium
     - CI took 22 min 26 s in run ``ci-7`` against the statement's aim of 20
       minutes, and ran before the fix in b405dc7. ``signoff-7`` ran in a
       clone that was moved from fa395fa to 012c27c during the run.
     - Independent CI steps run side by side. CI is run again on a clean
       clone of the landing commit, and the seven-level ``make signoff`` is run
       from one clean checkout of one commit.
     - runs ``ci-8`` (CI in five lanes on a clean clone) and ``signoff-8``
       (seven levels from one clean checkout of a51144b), run record
       "Release 1.3 of ccm8k"

Release 1.3 of ccm8k
--------------------

The plan for release 1.3 of ``ccm8k`` (spare clusters and metal-configurable
revision cells) was reviewed against the grade as built. The rows T1 to T5
are the plan review's, and F4 is a finding on ``ccm8k`` that the release
takes up.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - high
     - The locked testbench expects ``REVISION`` 1 in ``STATUS`` (release 1.1's
       patches), so a block reading 3 fails every bench, gate-level, mutant and
       coverage run.
     - The level's own patches set the model, the testbench's expected
       ``STATUS`` and the cases generated from the model to ``REVISION`` 3.
     - ``make ccm8k-spare-ci`` (15 of 15 bench runs, mutants, coverage); the
       sign-off of ``ccm8k-spare`` in ``signoff-8``
   * - T2
     - high
     - A dont_touch wrapper does not stop synthesis from folding a constant
       revision into the read multiplexer and dropping the open tie cells, so
       a moved net would change nothing.
     - Synthesis reads the wrapper as a black box and its eight tie cells are
       linked into the netlist after it; a check traces each revision bit of
       the read data to its tie cell with the opposite cell beside it.
     - ``make ccm8k-spare-revision-synth`` (passes on the release, fails on
       the ``ccm8k`` synthesis) and ``ccm8k-spare-revision-final`` (pairs 0.49
       to 1.03 um apart); the gate-level ``STATUS`` read (3 on the release, 1
       on ``ccm8k``)
   * - T3
     - medium
     - A ``[frozen]`` check alone passes a metal change whose bit still reads
       the old value, an open left by the route, or an antenna fault.
     - The metal trial reads ``STATUS`` from its own routed netlist and is
       judged with routing, antenna, DRC, LVS and slack beside frozen, with
       the rerouted nets counted.
     - ``make ccm8k-spare-metal-trial`` (``REVISION`` 4 read, 5 nets
       rerouted, frozen, routing, DRC, LVS and slack passed)
   * - T4
     - medium
     - A spare flop on ``clk`` behind an AXI4-Lite input captures a 600 MHz
       input in one 833 ps cycle.
     - Clusters among the control registers take their flops from the
       ungated ``ctl_clk`` net and join chain 0.
     - ``make ccm8k-spare-spares`` (13 ``ctl_clk`` clusters, every
       ``ctl_clk`` register within 12.96 um of one); chain table in the
       integration notes
   * - T5
     - low
     - The plan counted 1,000 cells and 130 um2 for 100 clusters, which holds
       only with the barred xp sizes.
     - The plan's table is corrected to 12 cells and 1.735 um2 a cluster.
     - the spare stage's count: 124 clusters, 1,488 cells, 215.1 um2
   * - F4
     - low
     - ``ccm8k``'s bank 7 macro clock came 1.3 ps after its registers at FF
       where the flow aims at a 50 ps lead, and nothing reported it. The first
       1.3 layout gave -2.0 ps on bank 3: the feed stood at the root net's
       nearest cell, which comes late on that long net.
     - Each bank's lead is reported at the tree stage, and the level searches
       the feed's place along its source net.
     - the tree stage's bank lines of ``ccm8k-spare``: 18.1 to 30.7 ps on all
       eight banks (run record "Release 1.3 of ccm8k")

Release 1.3 of ccm8k, closed
----------------------------

The sign-off of release 1.3 in ``signoff-8`` left two findings, F5 and F6. The
plan for closing them and for release 1.4 was then reviewed against the
release as built. Its rows U2 and U4 concern release 1.3, and U1 and U3
release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F5
     - medium
     - The chip timing trial with the release 1.3 models missed AXI4-Lite
       output setup at SS by 8.5 ps (``ccm8k``: +4.0 ps), and three settings
       of the forwarded clock moved both ends of the outputs' spread
       together.
     - Every AXI4-Lite output comes from a register with only buffers
       between it and its pin; the five handshakes are ``clk`` registers
       loaded at ``control_edge`` (``spare/handshake.patch``), and the
       layout keeps the input buffers out of the later repairs.
     - the chip timing trial on run ``ccm8k-spare-8``'s models (+13.2 ps
       out and +64.9 ps in at SS, met at FF, failing without the
       exception; ``make ccm8k-spare-chip-timing`` in ``signoff-11``); run
       record "Release 1.3 of ccm8k", section "Chip timing trial"
   * - F6
     - low
     - Sign-off's ``equiv`` left five of the ``ctl_clk`` spare flops
       undecided and proved the others, all built alike, and the pending
       row's reason held for every spare, so it did not explain the five.
     - The connections of every spare flop are tabulated beside the check's
       points and checked; none sets the undecided apart, and another draw
       of the check decides other spares. The row stays a fault of the
       check with that comparison, and the equivalence checker's proof
       stands in.
     - ``make ccm8k-spare-spare-flops`` (passes on run 8, fails on a copy
       with a spare on another cluster's tie cell); ``equiv`` at seeds 0 and
       1 (14 and 18 undecided); ``make ccm8k-spare-equivalence``
   * - U2
     - medium
     - The kit's only flop with an asynchronous clear has no scan input, and
       as single-cycle ``clk`` paths the AXI4-Lite inputs would miss the
       handshake registers by about 360 ps.
     - The five registers are ``clk`` scan flops that load only at
       ``control_edge`` and that the settle mark clears; the paths into and
       out of them are setup-2 and hold-1 multicycles in
       ``constraints/ccm_handshake.sdc``, which release 1.3 reads in place of
       the settle mark's file.
     - sign-off ``slack``, ``exceptions`` and ``constrained`` of
       ``ccm8k-spare`` in ``signoff-11``; ``make ccm8k-spare-ports`` (the
       register assertion, failing on a copy that loads off the control
       edge; ports equal to ``ccm8k``'s in every cycle over random traffic,
       1,446 reset sequences and the 16 locked and own cases, failing on a
       copy with ``s_axil_bvalid`` a cycle late);
       ``make ccm8k-spare-port-structure``; the reset runs on the RTL and
       the final netlist
   * - U4
     - low
     - The plan gave the other AXI4-Lite outputs from 313.9 ps, a figure of
       the 1.1 trial, and did not show that registering the handshakes
       closes the 8.5 ps.
     - Figures corrected in the plan; the trial records the outputs'
       clock-to-pin spread at SS and FF before and after.
     - run record "Release 1.3 of ccm8k", section "Chip timing trial"
       (spread 139 ps before and 113 ps after at SS; +13.2 ps against the
       plan's estimate of about +40 ps, with the reason)

Release 1.4 of ccm8k
--------------------

Rows U1 and U3 of the same review concern the ``CLIPPED`` flag of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - U1
     - medium
     - The accepted write is high for a whole control cycle, two ``clk``
       edges. A ``clk`` sticky flag cleared by it clears one edge early, so a
       ``STATUS`` read accepted at the same control edge as a clearing write
       returns 0 where the interface promises the value from before the
       write, and a pixel that sets the flag between the two edges is erased.
     - The clear is one ``clk`` pulse at the write's handshake edge: the
       registered write decode of ``STATUS`` with data bit 10 and the strobe
       of byte 1, gated with ``control_edge``.
     - the release's clipped case (three ``STATUS`` reads paired with a
       clearing write, each taken at the write's edge) and the ``CLIPPED``
       bench on the RTL in both simulators (run ``ccm8k-eco-rtl-1``) and on
       the ECO netlist (``make ccm8k-eco-gates`` in ``signoff-12``); mutant
       ``clipped_clear_ungated`` caught
   * - U3
     - medium
     - The matrix's clamp decisions are formed one stage before the white
       clip's, so "a set in the same cycle as the clear wins" meant different
       edges for the two causes, and the gated matrix and clip registers hold
       the last pixel through blanking, so an unqualified set re-arms in
       every blanking cycle.
     - The matrix's term is registered in a second spare flop so that both
       terms enter the sticky flag at the clip stage, each qualified with its
       stage's valid bit; the specification gives the edge at which a pixel
       counts; the tap on the matrix's last stage is judged from timing.
     - the ``CLIPPED`` bench (each colour clamped at 0 and 4095 and lowered
       by the white level, ``ENABLE`` 0, blanking after a clamped pixel, a
       clamped pixel at each ``clk`` edge around the clear) on the RTL and
       the ECO netlist; mutants ``clipped_matrix_valid``,
       ``clipped_clip_valid``, ``clipped_matrix_early`` and
       ``clipped_clear_wins`` caught; sign-off ``slack`` of ``ccm8k-eco`` in
       ``signoff-12`` (the matrix's last stage +95.5 to +88.9 ps at SS, the
       worst path into the registered clamp term +94.7 ps)
