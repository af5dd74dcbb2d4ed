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

Proof of the survivor
~~~~~~~~~~~~~~~~~~~~~

``make mutant-proof`` (``tools/mutant_proof.mk``) asks the equivalence checker
whether the survivor can change an output from reset. The mutant is kept as
``tests/mutants/commit_request.patch``, which the target applies to a copy of
the patched RTL in the build folder. Each copy is synthesized, and the checker
compares the patched RTL with the mutant's netlist in its replace mode: after
both resets are held together for 20 ``clk`` cycles, every run of the netlist
must be a run of the RTL. ``clk`` is the only clock input (``ctl_clk`` is made
from it inside), and ``scan_en`` is held at 0 as the sign-off command holds it.
Each netlist is first proved against its own RTL, so that a difference belongs
to the mutant and not to synthesis. A second mutant of the same expression,
``loader_done`` stuck at 1 (``tests/mutants/loader_done.patch``), answers a
commit before its node is written, which the testbench sees. It must come out
different in every setting, to show that the setting can find a difference.
Each of the nine netlists (three copies in each of the three settings below)
was proved equal to its own RTL in 6 to 8 s. The checks ran on the 1.1 copy
only, because ``ccm_csr.sv`` is the same file in the five-lane copy. Each had a
budget of 900 s on 4 threads, and the whole target took 40 minutes.

.. list-table::
   :header-rows: 1

   * - Setting
     - Inputs held
     - Survivor
     - Visible mutant
   * - any
     - ``scan_en``
     - different at ``s_axil_bvalid``, frame 4,844, 148 s
     - different at ``s_axil_bresp[1]``, frame 8,582, 277 s
   * - functional
     - ``scan_en``, ``test_mode``
     - no answer: no relation found when the search ran out of its share at 669 s
     - different at ``s_axil_bresp[1]``, frame 10,348, 347 s
   * - reset rule
     - as functional, with each reset pulse held for at least 12 cycles by
       ``tests/mutants/ccm_reset_rule.sv``
     - no answer: no relation found when the search ran out of its share at 694 s
     - different at ``s_axil_bresp[1]``, frame 1,698, 74 s

The checker counts frames, in which ``clk`` is an input like any other, so a
``clk`` cycle takes two frames or more. With no setting proved, ``make
mutant-proof`` ends in FAIL. The difference with ``test_mode`` free is a real
run. Its inputs, replayed in
the simulator on the patched RTL and on the mutant, give the same difference.
After about 2,400 cycles of traffic a commit is accepted, and
``ctl_rst_n`` is low for one cycle three cycles later. With ``test_mode`` at 1
the raw reset passes the synchronizer, so it reaches the control registers four
cycles after that, for one cycle. It clears ``commit_request`` after the loader
has taken the node, the loader writes the node one cycle later, and the mutant
answers a write whose response the reset had cancelled. The interface document
asks you to hold ``test_mode`` low in functional operation ("Scan and test").

``make mutant-pulse`` shows the same effect in the functional mode, where the
checker gave no answer. It commits node (0, 0, 0) and pulses ``ctl_rst_n`` low
for 1 to 16 cycles, with the commit offered from 20 cycles before to 12 cycles
after the pulse falls (528 trials, no pixel traffic), on the patched copy and on
the mutant, and compares the write responses cycle by cycle.

.. list-table::
   :header-rows: 1

   * - Pulse
     - Commit offered, cycles after the fall, where the mutant answers
   * - 1 or 2 cycles
     - -4 to 1
   * - 3 or 4 cycles
     - -2 to 1
   * - 5 or 6 cycles
     - 0 and 1
   * - 7 to 16 cycles
     - none

The interface document asks for reset pulses of at least 12 cycles ("Clocks
and resets"), and says that a transfer accepted just before a shorter pulse
arrives is lost. In the sweep the mutant changes only the outcome of stimuli
outside that rule, but the sweep is no proof that no stimulus inside the rule
shows it. The target fails if the mutant shows with a pulse of 12 cycles or more,
or in no trial. With ``tests/mutants/loader_done.patch`` in place of the
survivor (``MUTANT_PULSE_PATCH``) it fails, since that mutant differs at every
width. The five-lane copy gives the same table
(``MUTANT_PULSE_SOURCE=build/ccm5/src``).

The survivor stays a survivor of the sign-off command. A testbench run would
catch it with a commit offered in the cycle that a control reset pulse of 1 to
6 cycles falls, expecting no write response as the interface document says.
The testbench and its cases are unchanged.

Derivative ccm5
---------------

Run: ``signoff run signoff/ccm5.toml --only lock,design,bench,mutants,coverage
-j 4`` (``make ccm5-ci``) on the five-lane copy, whose testbench, model and cases
are those of release 1.1. The figures are from the copy with the lanes, fanout
and specification patches. A run on the copy before the fanout patch drew the
same mutants with the same verdicts and covered 652 of 652 lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ``ccm5``
   * - Runs passing
     - 12 of 12
     - 12 of 12, rate 100% of one pixel per two cycles, latency 18 cycles
   * - Mutants caught, all modules (limit 26)
     - 29 of 30
     - 28 of 30
   * - Mutants caught, control logic (limit 14)
     - 20 of 20
     - 20 of 20
   * - Lines covered
     - 635 of 635
     - 659 of 659
   * - Branches covered
     - 196 of 198
     - 200 of 202

Every bar is met, so nothing is pending. The counts differ from release 1.1
because code that ``LANES`` switches on or off is counted only where it is
built. Every line of the two-phase lanes is reached, and the draw took their
phase hold (``hold_first`` of lane 1 inverted, caught by ``both_resets``). Beside
the survivors, each draw had one mutant proved equivalent (the matrix constant
that survived in release 1.0, and ``(credits == ONE) & pop_seen`` stuck at 0 in
``credit_spare``) and one set aside by rule (a clock gate's test pin, and a
bank's chip enable stuck at 1).

The two survivors are both in ``ccm_csr.sv``, which is the same file in both
copies:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
     - Test that would
   * - ``u_csr.commit_request`` stuck at 1 in ``commit_request & loader_done``
       (line 264)
     - The release 1.1 survivor, above. It shows only with a control reset
       pulse shorter than the interface document allows.
     - A commit offered in the cycle that a control reset pulse of 1 to 6
       cycles falls, expecting no write response
   * - ``write_merged[9]`` inverted in ``write_merged[11:8] > 4'd12`` (line 207,
       the saturation of ``NODES_Y``)
     - The compare sees the written value with bit 1 flipped, which changes the
       stored value only for a write of 14: it is kept as 14 instead of 12. The
       cases write 0 to 5, 11, 12, 13 and 15 to that field, never 14.
     - A ``GRID`` write of ``0x000A0E08`` in the saturation list of the
       ``registers`` run, read back as ``0x000A0C08``. A copy of the patched
       RTL with the mutant reads back ``0x000A0E08``.

The two uncovered branches are the counter saturations of release 1.0
(``ccm_indexer.sv``, lines 113 and 114), which need a line of 65,536 pixels.

Case for the ``NODES_Y`` survivor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``nodes_y_14`` is a case of the project's own, written beside the locked cases
by ``tests/extra_cases.py`` with the locked generator's functions and model. It
loads a grid of 2 x 12 x 2 nodes, writes ``GRID`` as ``0x00000E01`` and
``CELL`` as ``0x000F0102``, which read back as ``0x00020C02`` and
``0x000B0102``, and streams one frame of 4 x 28 pixels. Its last six rows lie
past the last row cell of 12 nodes, so their 24 outputs depend on the
saturation. Rows 12 and 13 would share banks and addresses with four nodes of
luma planes 2 and 3, which the case also writes. A grid of 14 rows therefore
reads defined words, and the generator checks that all 24 outputs would differ.

``make nodes-y-case`` runs the case in the simulator on three copies of the
RTL, each with the testbench of its release, and fails unless every outcome is
the expected one. The mutant is ``tests/mutants/nodes_y_saturation.patch``,
applied to a copy of the five-lane RTL. The twelve locked runs were also run on
that copy, in Verilator.

.. list-table::
   :header-rows: 1

   * - RTL and runs
     - Expected
     - Result
   * - Release 1.1, ``nodes_y_14``
     - pass
     - pass, 112 pixels, 0 errors, 2,337 cycles
   * - ``ccm5``, ``nodes_y_14``
     - pass
     - pass, 112 pixels, 0 errors, 2,450 cycles
   * - ``ccm5`` with the mutant, ``nodes_y_14``
     - fail
     - fails on the ``GRID`` read back (``0x00020E02``) and from pixel 88, the
       first of row 22
   * - ``ccm5`` with the mutant, the twelve locked runs
     - pass
     - 12 of 12 pass

The target was seen to fail once with a RAM model that inverts one read bit
(both copies without the mutant fail) and once with a patch that changes only a
comment (the mutant run passes).

The locked bench already has the twelve runs that the sign-off command allows,
so only the release 1.2 levels run this case, as a second bench of the same top.
A copy of the ``ccm5`` configuration with that bench, which is not committed,
gave 29 of 30 mutants caught with ``--only design,bench,mutants,coverage``. The
``NODES_Y`` mutant was caught by ``nodes_y_14``, and the ``commit_request``
survivor remained. The sign-off command does not count a second bench at a
release, so there the ``NODES_Y`` mutant still survives.

Cases for the read reuse of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.2 a bank skips its macro read when the word that a pixel needs is
the one its read register already holds. The address register keeps the last
address, and ``last_read`` marks it as a pixel's read. A write or a reset clears
``last_read``. Three cases of the project's own, written by
``tests/extra_cases.py`` beside ``nodes_y_14``, aim at the three ways in which
this can go wrong.

``commit_in_cell`` loads a grid of 2 x 2 x 4 nodes and streams one frame of
64 x 8 pixels that all fall in cell (0, 0, 1), so no bank changes its address
during the frame. A quarter into the frame it commits corner (1, 0, 2) with
extreme coefficients, and five eighths into it corner (0, 1, 1), which lies in
another bank. Each commit must make the next pixel read the macro again. The
first node changes 126 of the 128 pixels from its commit to the middle of the
frame, and the second changes all 192 pixels after its commit.

``narrow_cells`` loads a grid of 4 x 4 x 3 nodes with column cells one pixel
wide and streams two frames back to back, 4 x 10 pixels and then 3 x 8. A
``CELL`` write during the first frame makes the rows of the second frame one
pixel high as well and halves the luma cells. Most lumas lie above the first
luma cell boundary and four in each frame below it. Of the 64 pixels, 38 leave
some banks on their address while others move, 52 move some bank to an address
that differs in bit 0 alone, and 14 cross into another luma cell. The reuse must
therefore compare every address bit.

``reset_in_read`` cuts pixel reads with core resets. The address register has no
reset, so after a core reset it still holds the address of the last pixel
accepted before it. That pixel's read was cancelled at its address edge, or its
read register load one edge later, so the read register still holds the word of
an earlier pixel, one or two places back. The reset must therefore clear
``last_read``, so that the first pixel after the release reads the macro again.
The case loads a grid of 2 x 2 x 7 nodes and streams frames of 4 x 12 pixels
that all lie in column and row cell 0. Their lumas step through luma cells 1, 3
and 5 from one pixel to the next, so every bank reads a new address at every
pixel, and no pixel reads what the pixel two before it read. Twelve core resets
of 16 cycles each are asserted one or two cycles after the 30th pixel of a frame
is accepted. The source offers a pixel in every cycle for the first six resets
and in every second cycle for the others. Each resumed frame starts one, two or
three luma cells on from the frame that the reset cut, so exactly one resume of
each three begins on the addresses that the banks hold. Its first six pixels
stay in that luma cell, so a stale word stays in the read register up to pixel 5
(column 1, row 1), where every corner has a weight. The generator checks that a
stale word in any one bank alone changes at least one of these six outputs after
every reset. A copy of the RTL that prints bank 2's registers at each reset
showed four hits at each lane count. At nine lanes, resets 1, 5 and 10 cancel
the read at its address edge and reset 9 cancels the read register load. At five
lanes, resets 4 and 10 cancel the read and resets 3 and 9 the load.

You run the three cases with ``make reuse-cases``. It runs each case in the
simulator on the nine-lane and five-lane copies of release 1.2, each with the
testbench of its release. It then applies each fault to a copy of the RTL and
runs the case that is meant to catch it. The faults are
``tests/mutants/reuse_write_clear.patch``, in which a write no longer clears
``last_read``, ``tests/mutants/reuse_address_bit.patch``, in which the compare
leaves out address bit 0, and ``tests/mutants/reuse_reset_value.patch``, in
which the reset sets ``last_read`` instead of clearing it. The first two are
applied to the nine-lane copy and the third to both copies, because the reset
cuts the reads at other phases at five lanes. Note that the simulator exits 0 on
a failed run, so each log is judged by its summary. A faulty copy must reach the
summary and report a wrong pixel, and the target fails unless every outcome is
the expected one. The target took 11 s.

.. list-table::
   :header-rows: 1

   * - RTL and case
     - Expected
     - Result
   * - Release 1.2, nine lanes, ``commit_in_cell``
     - pass
     - pass, 512 pixels, 0 errors, 1,231 cycles
   * - Release 1.2, nine lanes, ``narrow_cells``
     - pass
     - pass, 64 pixels, 0 errors, 1,973 cycles
   * - Release 1.2, five lanes, ``commit_in_cell``
     - pass
     - pass, 512 pixels, 0 errors, 1,746 cycles
   * - Release 1.2, five lanes, ``narrow_cells``
     - pass
     - pass, 64 pixels, 0 errors, 2,038 cycles
   * - Release 1.2, nine lanes, ``reset_in_read``
     - pass
     - pass, 420 pixels in and 294 out, 12 core resets, 0 errors, 1,973 cycles
   * - Release 1.2, five lanes, ``reset_in_read``
     - pass
     - pass, 414 pixels in and 324 out, 12 core resets, 0 errors, 2,200 cycles
   * - Nine lanes with the write fault, ``commit_in_cell``
     - fail
     - fails from pixel 138, the first accepted after the first commit's write
       response, with the old node
   * - Nine lanes with the address fault, ``narrow_cells``
     - fail
     - fails from pixel 2, and 8 of the first 16 pixels are wrong when the
       testbench stops
   * - Nine lanes with the reset value fault, ``reset_in_read``
     - fail
     - fails on pixels 48 to 53, the first six after reset 1, and on pixel 240
       after reset 5, where the testbench stops
   * - Five lanes with the reset value fault, ``reset_in_read``
     - fail
     - fails on pixels 144 to 149, the first six after reset 3, and on pixel
       192 after reset 4, where the testbench stops

Of the three cases, each fault is caught by its own one alone. On the faulty
copies, ``narrow_cells`` passes with the write fault and ``commit_in_cell`` with
the address fault, and ``reset_in_read`` passes with both. The twelve locked
runs, made by hand in the simulator on the faulty copies, catch the first two
faults as well. ``gaps``, ``control_reset`` and ``commit_in_frame`` fail with
the write fault, and every run but ``registers`` fails with the address fault.
``ccm_bank_addr.sv`` is the same file in both copies, so these two faults were
run at nine lanes only. With the reset value fault every locked run passes at
both lane counts, as do ``nodes_y_14``, ``commit_in_cell`` and ``narrow_cells``,
in line with the sign-off mutant check, where the fault, drawn in bank 2 alone,
survived. Made by hand with the fault in one bank at a time, ``reset_in_read``
fails for each of the eight banks at both lane counts. ``reset_in_read`` also
passes on the release 1.1 and ``ccm5`` copies, which have no read reuse. The
target runs the cases in the simulator only. Built by hand in Verilator,
``reset_in_read`` passes on both 1.2 copies and fails on both with the fault in
bank 2 alone. The cases also form the second bench of the release 1.2 sign-off
configurations, beside ``nodes_y_14``.

The target was seen to fail once, with a write fault patch that changes only a
comment, where ``commit_in_cell`` passes on the copy, and once more with such a
patch in place of the reset value fault, where ``reset_in_read`` passes on both
copies.
