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
