Sign-off from a clean checkout
==============================

Speed grade ccm8k and the five earlier levels
---------------------------------------------

In a fresh clone of commit fa395fa, with a locked copy beside it, ``make signoff
SIGNOFF_ARGS=--record`` built and signed off all six levels in three lanes: 1.0
and then the 1.1 ECO, ``ccm5`` and then ``ccm5-lp``, and ``ccm-lp`` and then
``ccm8k`` with its read path check (run ``signoff-7``). While ``ccm-lp`` was
being signed off, the clone was brought to commit 012c27c, which adds only
documents and the grade's power workload name (the first grade configuration
named its workload by the old run name, which the power and drop checks did
not find); ``ccm8k`` was then built and signed off at that commit. The make command ended with status 0 after 67 minutes:

- ``SIGNOFF PASS ccm: 29 passed; not applicable: frozen, antenna, levels, faults, record``
- ``SIGNOFF PASS ccm-eco: 30 passed; not applicable: antenna, levels, faults, record``
- ``SIGNOFF PASS ccm5: 29 passed; not applicable: frozen, antenna, levels, faults, record``
- ``SIGNOFF PASS ccm5-lp: 29 passed; not applicable: frozen, antenna, levels, faults, record``
- ``SIGNOFF PASS ccm-lp: 29 passed; not applicable: frozen, antenna, levels, faults, record``
- ``SIGNOFF PASS ccm8k: 29 passed; not applicable: frozen, antenna, levels, faults, record``

The ``record`` check was not applicable because the run wrote its figures; the
rows of the five earlier levels in ``runs/signoff.csv`` came out unchanged, and
the 19 rows of ``ccm8k`` were written for the first time and are committed with
this record. The own scripts passed on every level, among them, for ``ccm8k``,
the floorplan check (52.6% starting utilization), the scan shift through its 16
chains (259 to 695 flops), the four-state reset run on its RTL and final netlist,
the SLVT share (1.5% after synthesis, 1.0% in the final netlist), the register
fanout (none over 32), the macro counts on the final netlist and the SRAM read
path (864 read data pins straight into registers, and a failing copy). The final
DEF of ``ccm8k`` is the same file as in the working build of run ``ccm8k-6``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ccm8k``
   * - setup slack at SS, hold at FF and SS
     - +42.4 ps, +10.2 ps, +30.5 ps
   * - power on the workload at TT (SRAMs at 3 mW each, an estimate)
     - 40.6 mW, against a goal of at most 45.5 mW
   * - static IR drop
     - VDD 0.49%, VSS 0.72%
   * - standard-cell area after routing, wire length
     - 8,223 um2, 339,369 um
   * - clock latency at SS, skew, clock slew at TT, port-register skew
     - 278.0 ps, 36.3 ps, 40.4 ps, 16.6 ps
   * - testbench, mutants, coverage
     - every run and the four own cases on the RTL, its synthesis and final
       netlist; 29 of 30 and 19 of 20 mutants (28 and 19 by the locked bench
       alone); 100% of lines, 99.0% of branches

The one control mutant that survives holds a bank's read request on whenever a
pixel passes (``pixel_valid & ~same_word`` with the first term stuck at 1), so
every pixel reads the macro again. Only the power shows it; the macro counts
catch the same class of fault (the reuse compare stuck at 0) but are not part
of the bench that sign-off mutates.

In the same clone, ``signoff run signoff/ccm8k.toml --release`` gave ``SIGNOFF
PASS ccm8k: 30 passed; not applicable: frozen, antenna, levels, faults`` (run
``release-6``), with the ``record`` check passing on all 21 main figures.

A clean clone of commit 012c27c ran ``.ci/run`` with an empty ``HOME`` in 22
minutes 26 seconds: 23 of 24 steps passed, and ``k8-datapath`` failed because
its joint-patch check compared with a copy that no rule had built yet in a
clean folder (run ``ci-7``). The rule was fixed, and ``make k8-datapath`` then
passed from an empty build folder in 328 s.


Release 1.2 and the three earlier levels
----------------------------------------

In a fresh clone of commit 4ec3105, with a locked copy beside it, ``make
signoff`` built and signed off all five levels in three lanes side by side:
1.0 and then the 1.1 ECO, ``ccm5`` and then ``ccm5-lp``, and ``ccm-lp``, each
sign-off with four jobs and followed by the project's own scripts. On its first
pass ``ccm``, ``ccm5``, ``ccm-lp`` and ``ccm5-lp`` gave ``SIGNOFF PASS``, and
``ccm-eco`` ended with ``ERROR`` in ``mutants`` and ``drc`` when the disk filled
(``No space left on device``). Scratch folders of earlier trials were removed
and ``make signoff`` ran again in the same clone (run ``signoff-6``, 44 minutes;
every layout was already built, so only the sign-off runs and scripts ran):

- ``SIGNOFF PASS ccm: 30 passed; not applicable: frozen, antenna, levels, faults``
- ``SIGNOFF PASS ccm-eco: 31 passed; not applicable: antenna, levels, faults``
- ``SIGNOFF PASS ccm5: 30 passed; not applicable: frozen, antenna, levels, faults``
- ``SIGNOFF PASS ccm-lp: 30 passed; not applicable: frozen, antenna, levels, faults``
- ``SIGNOFF PASS ccm5-lp: 30 passed; not applicable: frozen, antenna, levels, faults``

The make command ended with status 0, and the own scripts passed on every
level: floorplan and chain checks, clock report, M7 bands, SLVT share, the
static drop, the four-state reset simulation on the RTL and the final netlist,
the scan shift through every chain of the final netlist and, for the derived
levels, the register fanout of the final layout. The ``record`` check passed on
all five, so ``runs/signoff.csv`` did not change. The final DEF of ``ccm``,
``ccm-eco`` and ``ccm5`` and the final netlist of ``ccm5`` are the same files
as in ``signoff-5``, although the flow scripts and the functional constraints
changed for release 1.2, and the final DEFs of ``ccm-lp`` and ``ccm5-lp`` are
those of the working builds that the run record "Release 1.2: power recovery"
describes.

In the same clone, ``signoff run signoff/ccm5_lp.toml --release`` gave
``SIGNOFF PASS ccm5-lp: 30 passed`` (run ``release-4``) and ``signoff run
signoff/ccm_lp.toml --release`` gave ``SIGNOFF PASS ccm-lp: 30 passed`` (run ``release-5``). At
a release the second bench of own cases does not count, so the mutant and
coverage figures there are those of the locked bench alone (mutants 93.3% of
30 at nine lanes and 90.0% at five, against the bar of 85%). At five lanes the
reset value of the read reuse's mark is then a survivor, which only the own
case ``reset_in_read`` catches.

A clean clone of commit 34a67f7 ran ``.ci/run`` with an empty ``HOME`` in 14
minutes 19 seconds, and all 17 steps passed, among them the lock, design,
bench, mutant and coverage checks of ``ccm-lp`` and ``ccm5-lp``, their early
constraint checks on their syntheses, the ``NODES_Y`` case and the read reuse
cases (run ``ci-4``). The same run on a clean clone of commit 4a7edf7, after the
records and documents of this release, passed all 17 steps in 14 minutes 22
seconds (run ``ci-5``).

Derivative ccm5 and both releases
---------------------------------

In a fresh clone of commit 1924bd5, with an empty build folder, ``make signoff
SIGNOFF_ARGS=--record`` built and signed off release 1.0, then the release 1.1
ECO on it, then the derivative ``ccm5`` from its patched copy, each followed by
the project's own target scripts (run ``signoff-4``, 71 minutes in all, each
sign-off with four jobs). The make command ended with status 0. Its verdicts:

- ``SIGNOFF PASS ccm: 28 passed; not applicable: lock, frozen, antenna,
  levels, faults, record``. The lock was not applicable because the clone had
  no locked copy beside it while ``ccm`` was judged. It was put in place before
  the ECO's run, and the ``lock`` checks of ``ccm-eco`` and ``ccm5`` passed.
- ``SIGNOFF PASS ccm-eco: 30 passed; not applicable: antenna, levels, faults,
  record``.
- ``SIGNOFF PASS ccm5: 29 passed; not applicable: frozen, antenna, levels,
  faults, record``. Its 18 figures were written to ``runs/signoff.csv`` for the
  first time and are committed with this record.

The figures of ``ccm`` and ``ccm-eco`` equal those of ``signoff-3`` in every
place, so their rows in ``runs/signoff.csv`` did not change. The figures of
``ccm5`` equal those of ``ccm5-signoff-1`` in the working build, and its final
netlist, placed netlist and final DEF are byte for byte the same files.

The own scripts passed on ``ccm5``: the floorplan and chain checks on the placed
and the clocked layout (18 of 18 each), the clock report (11 of 11), the M7
bands, the SLVT share (11.0% of 37,128 cells in the final netlist), the static
drop (VDD 0.525%, VSS 0.810%), the four-state reset run on the five-lane RTL and
on the final netlist, the scan shift through all 16 chains of the final
netlist (257 to 485 flops, 740 bits shifted, no mismatch), and the register
fanout of the final layout (none over 32). In the same clone ``make
ccm5-handoff`` built the hand-off set: the abstract passed its check, the
hand-off GDS (top cell ``ccm5``) held the geometry of the signed-off GDS (top
cell ``ccm``) on all 46 items, and the manifest lists nine files.

The same command was repeated in a fresh clone of commit 6a6652c, which adds
records, documents and trials after 1.0, 1.1 and ``ccm5`` (run ``signoff-5``,
76 minutes, with a locked copy beside the clone from the start). It gave
``SIGNOFF PASS ccm: 29 passed``, with the lock passing this time, ``SIGNOFF
PASS ccm-eco: 30 passed`` and ``SIGNOFF PASS ccm5: 29 passed``, with the own
scripts passing on all three. ``runs/signoff.csv`` did not change, and the
final DEF of each level and the final netlist of ``ccm5`` are the same files as
in ``signoff-4``.

``make ccm5-equivalence`` proved the placed and the final netlist of ``ccm5``
equal to the five-lane RTL, in 14 s each, on the working build whose netlists
are the same files. The target first ran against the frozen nine-lane RTL,
because the equivalence rules did not pass the copy's file list on. That was
fixed after this clone was made, and the same check of the final netlist
against the nine-lane RTL now serves as the failing case (``NOT-EQUIVALENT``,
3,352 registers without a partner).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ccm5``
   * - setup slack, worst of both modes at SS, TT and FF
     - +46.1 ps
   * - hold slack, worst of both modes and corners
     - +10.2 ps (FF), +31.1 ps (SS), +17.4 ps (TT)
   * - static IR drop
     - VDD 0.525%, VSS 0.810% (limit 3%)
   * - power on the workload (SRAMs at 3 mW each, an estimate)
     - 58.6 mW
   * - standard-cell area after routing
     - 5,708 um2 in a 30,465 um2 core (32,021 um2 die)
   * - wire length
     - 256,783 um
   * - committed views equal to the built ones
     - LEF, SS and FF models of the cell ``ccm5`` (``rebuilt``)
   * - testbench, mutants, coverage
     - 12 of 12 runs on the RTL, its synthesis and the final netlist; 28 of 30
       and 20 of 20 mutants; 100% of lines, 99.0% of branches
   * - DRC
     - no marker outside the 14 rule classes that stock blocks break too (52,012
       markers there, on 71 of the die's 352 windows)

``signoff run signoff/ccm5.toml --release -j 4`` on the same build, after
``make signoff`` had written the figures, gave ``SIGNOFF PASS ccm5: 30
passed; not applicable: frozen, antenna, levels, faults`` in 15 minutes (run
``release-3``), with the record check comparing every main figure with
``runs/signoff.csv``::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 302 s
    PASS  clocks       16 of 16 items passed, 469 s
    PASS  drc          3 of 3 items passed, 870 s
    PASS  mutants      2 of 2 items passed, 889 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ccm5: 30 passed; not applicable: frozen, antenna, levels, faults

CI (``.ci/run`` in a fresh clone of 87bb0b3 with an empty ``HOME``, run
``ci-3``) passed its 9 steps in 7.5 minutes, with the derivative's lock,
design, bench, mutant and coverage checks taking 96 s.

Release 1.1
-----------

Release 1.1 is commit 0912bfc. In a fresh clone of it, with an empty build
folder, ``make signoff SIGNOFF_ARGS=--record`` built release 1.0 from
synthesis to GDS and its views, signed it off, ran the project's own target
scripts on it, and then did the same for the ECO: the patched copy, its
synthesis, the ECO's stages on the 1.0 database, the final timing, GDS and
views, the sign-off command and the own scripts (65 minutes in all, each
sign-off with four jobs). Its verdicts:

- ``SIGNOFF PASS ccm: 29 passed; not applicable: frozen, antenna, levels,
  faults, record``. The recorded 1.0 figures equal those already committed in
  ``runs/signoff.csv``, so its rows did not change.
- ``SIGNOFF PASS ccm-eco: 30 passed; not applicable: antenna, levels, faults,
  record``. Its 18 figures were written to ``runs/signoff.csv`` for the first
  time and are committed with this record.

The own scripts passed on both: the floorplan, scan chain and M7 band checks,
the cell count and SLVT share, the register fanout, the four-state reset run
on each RTL and each final netlist, the scan shift through every chain of each
final netlist, and the static drop (with the clock report on 1.0). In the
same clone, ``make eco-equivalence`` proved the ECO's final netlist equal to
the patched RTL (the sign-off's own ``equiv`` had compared it with the patched
RTL's synthesis), and ``make handoff`` and ``make eco-handoff`` built both
hand-off sets. The 1.1 set passed its abstract check and its comparison with the 1.0
abstract, and its list names the commit, with ``runs/signoff.csv`` as the only
local change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``ccm``)
     - Release 1.1 (``ccm-eco``)
   * - setup slack, worst of both modes at SS, TT and FF
     - +33.8 ps
     - +33.8 ps
   * - hold slack, worst of both modes and corners
     - +10.1 ps
     - +10.1 ps
   * - static IR drop
     - VDD 0.47%, VSS 0.53%
     - VDD 0.47%, VSS 0.53%
   * - power on the workload (SRAMs at 3 mW each, an estimate)
     - 58.36 mW
     - 58.41 mW
   * - standard-cell area after routing
     - 7,712.7 um2
     - 7,746.0 um2
   * - wire length
     - 347,222 um
     - 352,590 um
   * - timed endpoints
     - 42,988
     - 43,086
   * - synthesized cells
     - 42,640
     - 42,473 (the patched RTL)
   * - ECO figures (``frozen``, ``goals``)
     -
     - 240 cells added, 1 removed, 0 moved, 0 resized, 381 nets rerouted
   * - mutants, coverage
     - 29 of 30 and 20 of 20; 100% lines, 98.9% branches
     - 29 of 30 and 20 of 20; 100% lines, 99.0% branches

From the report of the ECO's run::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 156 s
            note: placement: frozen.except allows 1 changes
            note: clock_tree: frozen.except allows 24 changes
    PASS  equiv        6 of 6 items passed, 335 s
    PASS  slack        36 of 36 items passed, 455 s
    PASS  ir           2 of 2 items passed, 901 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS ccm-eco: 30 passed; not applicable: antenna, levels, faults, record

``signoff run signoff/ccm_eco.toml --release -j 4`` on the same build, after
``make signoff`` had written the ECO's figures, gave ``SIGNOFF PASS ccm-eco:
31 passed; not applicable: antenna, levels, faults``, with the record check
comparing every main figure with ``runs/signoff.csv`` (about 22 minutes). The
release run of 1.0 is the one below, since ``ccm`` and its build did not change.

Release 1.0
-----------

Release 1.0 is commit 9248e8a. In a fresh clone of it, with an empty build
folder, two runs were made:

- ``make signoff SIGNOFF_ARGS=--record``: the whole flow from synthesis to GDS
  and the views (about 9 minutes of layout stages on eight threads), the
  sign-off command with four jobs (29 minutes), then the project's own target
  scripts. The verdict was ``SIGNOFF PASS ccm: 29 passed; not applicable:
  frozen, antenna, levels, faults, record``. The recorded figures equal those
  already committed in ``runs/signoff.csv``, so the file did not change.
- ``signoff run signoff/ccm.toml --release -j 3`` on the same build, side by
  side with the first (38 minutes). The verdict was ``SIGNOFF PASS ccm: 30
  passed; not applicable: frozen, antenna, levels, faults``, with the record
  check comparing every main figure with ``runs/signoff.csv``.

``make handoff`` in the same clone then gathered the nine hand-off files with
their list, which names the commit and a clean tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off (5ef5f9d)
     - Release 1.0 (9248e8a)
   * - setup slack, worst of both modes at SS, TT and FF
     - +23.4 ps
     - +33.8 ps
   * - hold slack, worst of both modes and corners
     - +2.1 ps
     - +10.1 ps (FF), +30.2 ps at SS
   * - static IR drop
     - VDD 0.92%, VSS 0.87%
     - VDD 0.47%, VSS 0.53% (limit 3%)
   * - power on the workload (SRAMs at 3 mW each, an estimate)
     - 59.6 mW
     - 58.4 mW
   * - standard-cell area after routing
     - 8,016 um2
     - 7,713 um2 in a 34,113 um2 core (35,753 um2 die)
   * - wire length
     - 363,864 um
     - 347,220 um
   * - committed views equal to the built ones
     - not checked
     - LEF, SS and FF models (``rebuilt``)
   * - mutants, coverage
     - 29 of 30 and 20 of 20; 100% lines, 98.9% branches
     - the same

From the report of the release run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  slack        36 of 36 items passed, 798 s
    PASS  clocks       16 of 16 items passed, 1494 s
    PASS  drc          3 of 3 items passed, 2277 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ccm: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own scripts passed in the first run: the floorplan and chain
checks (18 passed on the placed and on the clocked layouts), the clock report
(11 passed), the M7 band check, the SLVT share (13.6% of 49,657 cells in the
final netlist), the drop check against 3% per rail, the four-state reset
simulation on the RTL and the final netlist, and the scan shift through all 16
chains of the final netlist (0 mismatches). CI (``.ci/run`` in a fresh clone
with an empty ``HOME``) passed its 7 steps on the same commit.

What was not checked in full: the DRC deck ran on 74 of the die's 368 windows,
as sign-off draws them, and 55,730 markers fell in the 14 rules that stock
blocks break too. The SRAM is a black box in DRC and LVS, and its timing,
power and drop are estimates from its typical-only view. The run record
"Closure of the hold margin, the clock tree and the flow's timing" gives the
causes of the changes since the first sign-off.

First sign-off
--------------

Run: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 5ef5f9d
(RTL frozen at 036797c), in an empty build folder. The commits after it change
only documents, the routed picture and its make target. The flow took about 5 minutes from synthesis to GDS and
views, and the sign-off command 57 minutes with four jobs.

The verdict was ``SIGNOFF PASS ccm: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. The figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of both modes at SS, TT and FF
     - +23.4 ps
   * - hold slack, worst of both modes and corners
     - +2.1 ps
   * - static IR drop
     - VDD 0.92%, VSS 0.87% (limit 3%)
   * - power on the workload
     - 59.6 mW (the SRAMs at 3 mW each, an estimate)
   * - synthesized cells
     - 42,640
   * - standard-cell area after routing
     - 8,016 um2 in a 34,113 um2 core
   * - wire length
     - 363,864 um
   * - DRC
     - no marker outside the 14 rule classes that stock blocks break too
   * - mutants
     - 29 of 30, and 20 of 20 in control logic

The project's own target scripts, run by the same command after the sign-off,
all passed: the floorplan and chain checks (18 passed, 0 failed, on the placed
and the clocked layouts), the clock report (11 passed), the M7 band check (no
shape in the eight bands), the SLVT share (10.9% of 52,157 cells in the final
netlist), the drop check against 3% per rail, the four-state reset simulation
on the RTL and on the final netlist, and the scan shift through all 16 chains
of the final netlist (0 mismatches).

The margins are thin. Hold at +2.1 ps rests on the routed hold ECO, whose
margin is 5 ps in the flow, and sign-off read about 4 ps less hold than the
flow's own timing. Setup at +23.4 ps is set by the interpolator stages. Every
figure that involves the SRAM rests on its typical-only view and is an
estimate.

Before this run, the first whole sign-off of a routed build failed on two
layout faults and one testbench fault, each fixed at its cause:

- Buffers that shared their net's name (the scan-enable tree, the SRAM clock
  buffers) broke the final netlist for the equivalence, structure, crossing,
  power and gate-level checks, and left 356 nets without parasitics. The flow
  now names buffers apart from their nets.
- The scan stitch left the constant driver of each ``scan_out`` on a net that
  kept the port's name, so each port had two drivers. The stitch now removes
  that driver chain.
- The testbench judged the AXI4-Lite response outputs while the control reset
  was still reaching them from a random start. It now follows them inside the
  reset window.
- The merged GDS had drawn the SRAM's LEF pins, which broke M4 width and
  spacing (168 markers). The SRAM now stays a black box with its outline.
