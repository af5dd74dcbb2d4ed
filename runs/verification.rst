Testbench, mutants and coverage
===============================

Run: ``signoff run signoff/ccm.toml --only lock,design,bench,mutants,coverage -j 4``
on the RTL with nine lanes, after the testbench gained the checks of the
interface document's reset delays, output masking, held responses and
commit strobes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 12 of 12 runs pass, 3.4 s of simulation in all; rate 100%, latency 17 cycles
   * - mutants, all modules
     - 29 of 30 caught (limit 26)
   * - mutants, control logic
     - 20 of 20 caught (limit 14)
   * - coverage
     - lines 100% (620 of 620), branches 98.9% (184 of 186)

The one surviving mutant inverts bit 1 of a constant in
``sum_d ^ carry_d ^ term[5]`` in ``u_matrix.g_output[0]``. It changes only
``sum_e``, while ``carry_e`` is still formed from the original term, and bits 1
and 0 of ``carry_e`` are always zero. The mutant therefore flips bit 1 of the
26-bit total without a carry, and the output, which keeps bits 25 to 9, never
changes. A SAT miter of the output sum logic with and without the mutant found
no input that changes the rounded value, and a real "+2" change of the same sum
gave a counterexample, so the proof is not empty. The sign-off command could not
decide it within its time limit and keeps it as a survivor.

The testbench was still given a better test for it: a segment of the ``gaps``
run with fully random coefficients and pixels chosen so that each output
channel's sum lands at 510 or 511 modulo 512, below the clamp, 69 to 85 times
per channel. A copy of the RTL with a real "+2" fault in that sum fails at the
segment's first pixel.

The two branches that are not covered are the saturation of the 16-bit column
and row counters at 65,535 in ``ccm_indexer``. Reaching them needs a line of
65,536 pixels, which no short run gives, so they are left uncovered.

Each new check was seen to fail on a copy of the RTL with the matching fault
(for example ``s_axil_rdata`` not cleared by a control reset, ``m_axis_tdata``
not zero while invalid, a commit skipped when its strobes are off), run in
Verilator only.

Five lanes
----------

R3 of the design review concerns the two-phase lanes below nine lanes. A
copy of the RTL with the ``LANES`` default set to 5 (not committed) passed all
12 runs in both simulators, bit-exact, with ``FIGURE rate_pct 100.00`` and
``FIGURE latency_cycles 18`` (``make -f tools/bench.mk bench`` on that copy).
The unit bench of the lane also runs five-lane configurations
(``make unit``: lanes 5-0 and 5-4).

Release 1.1
-----------

The white clip's changes to the model, the case generator and the testbench
are the patch ``eco/tests.patch`` and ``eco/model.patch``, written from the
patched interface document and specification. The bench still has twelve runs.
Every run keeps its 1.0 stimulus, with the new cases appended: the
``registers`` run reads and writes ``CLIP`` (every level read back, strobes,
bits above 11, a read and a write in the same cycle, ``REVISION``), the
``frame_change`` run takes frames at levels 0, 1445, 2650 and 4095 with
``ENABLE`` on and off, a write in mid-frame, writes timed to land 1 before, on,
1 after and 2 after a frame's sampling edge (two of them under output
backpressure) and one-pixel frames back to back at different levels, and the
``core_reset``, ``control_reset`` and ``both_resets`` runs apply each reset in
mid-frame with a level set and access ``CLIP`` in the first cycle after it
ends, including row E5 of the design review (a control reset just after a frame
start clips that frame at 4095). The only 1.0 expectations that moved are the
``STATUS`` value and the response and data of the accesses to ``0x0010``.

Run: ``signoff run signoff/ccm_eco.toml --only lock,design,bench,mutants,coverage
-j 3`` on the patched copy (``make eco-ci``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Runs passing
     - 12 of 12
     - 12 of 12
   * - Mutants caught, all modules
     - 29 of 30
     - 29 of 30
   * - Mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - Lines covered
     - 620 of 620
     - 635 of 635
   * - Branches covered
     - 184 of 186
     - 196 of 198

The 1.1 draw left one survivor: ``u_csr.commit_request`` stuck at 1 in
``commit_request & loader_done``, in the logic of ``s_axil_bresp``. With it, a
grid write's completion raises a write response even when no commit is
waiting. That can only happen after a control reset has dropped a pending
commit, and in this RTL the loader's completion and the control reset both
reach the control registers 7 ``clk`` cycles after the committing handshake and
after the reset's fall. The reset holds the response low at that edge, so no
stimulus that the specification defines shows the mutant. The testbench now
fails on any write response with no write waiting for it, in and after a
control reset's release window, and the ``control_reset`` run gained a commit
with a 6-cycle control reset pulse right after its handshake. The new check was
seen to fail on a copy of the RTL whose grid write completes 8 cycles later,
with the mutant in (``s_axil_bvalid high with no write waiting for a
response``), and the mutant still survives on the real RTL. The two uncovered
branches are the counter saturations of 1.0.

The same work found two gaps in the interface document, now written into the
patched one: a control reset pulse shorter than the reset's 12-cycle delay can
let a write be accepted just before the reset arrives and then lose its
response, and two resets less than 12 cycles apart can act as both resets
inside the block. The document now asks for pulses of at least 12 cycles and
12 cycles between two resets that are to act alone. The 1.0 interface document
lacks these two sentences.

The patched bench also ran against the 1.0 RTL, where all 24 runs (Verilator
and the simulator) failed, on ``STATUS.REVISION``, the ``CLIP`` responses and
data and the unclipped pixels. Seven faults planted by hand in a copy of the
patched RTL (a compare bit, the sampling condition, the reset values, a strobe,
the sampling edge and the disabled-frame rule) were each caught by at least one
run.
