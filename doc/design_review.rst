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
