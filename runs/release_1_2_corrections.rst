Release 1.2 corrections
=======================

Release 1.2 (commit 4ec3105) was signed off on both blocks. A reading of it
before hand-off found three faults in what had landed: the settle mark's
constraint could lapse without a word, no test could fail on the two power
features, and the README still described release 1.1. None of the fixes
changes the function or the layout of release 1.2, and the 1.0, 1.1 and
``ccm5`` builds are untouched.

The settle mark's constraint
----------------------------

The two-cycle exception on the paths from the settle mark to the five
AXI4-Lite handshake outputs sat in the shared functional constraints as a
quiet match under a condition, so that the builds without the mark read the
same file. A renamed mark would have matched nothing, the five outputs would
have been timed as single-cycle paths, and only an exception count one lower
would have shown it.

The exception now stands in ``constraints/ccm_settle.sdc``, which only the 1.2
levels read: their sign-off modes list it after the functional constraints,
and their synthesis, layout and views read it through ``FUNC_SDC_EXTRA``. It
stops with an error when it finds no mark or fewer than five outputs. On the
1.1 synthesis, which has no mark, reading it stops the session (``make
settle-mark``)::

    [WARNING STA-0349] instance 'control_settled*' not found.
    FLOW ERROR: constraints /work/main/constraints/ccm_settle.sdc stopped: Error: ccm_settle.sdc, 8 settle mark: expected one register control_settled, found 0

The premise of the exception is that the mark changes only at a ``clk`` edge
that is not followed by a ``ctl_clk`` edge one cycle later, so that its change
has two ``clk`` cycles to reach the fabric's next ``ctl_clk`` edge. A bench
(``tests/settle/ccm_settle_tb.sv``) drives the 1.2 RTL through 400 random
reset sequences a run (each reset alone, both together, overlapping in either
order, pulses of one cycle and more, releases at any phase of the clock) and
fails when the premise breaks. It refuses a run in which the mark changed
fewer than 100 times.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Mark rose, fell
     - Verdict
   * - ``ccm-lp`` RTL, seeds 1, 2, 3
     - 10,487, 10,887, 10,715
     - 210 and 209, 223 and 222, 215 and 214
     - pass
   * - ``ccm5-lp`` RTL, seeds 1, 2, 3
     - the same
     - the same
     - pass
   * - ``ccm-lp`` RTL with the mark set between ``ctl_clk`` edges
       (``tests/mutants/settle_off_edge.patch``), seed 1
     - 10,487
     - 214 and 213
     - fails, 214 errors

Both 1.2 layouts were rebuilt from a fresh build folder with the new files.
Their views (LEF, SS and FF Liberty) are byte for byte the committed release
1.2 views, and sign-off's ``timing`` group (``signoff run ... --only timing``,
runs ``ccm-lp-timing-1`` and ``ccm5-lp-timing-1``) passed all eight checks with
the figures of ``ccm-lp-signoff-1`` and ``ccm5-lp-signoff-1``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ccm-lp``
     - ``ccm5-lp``
   * - Setup slack, hold slack
     - +23.737 ps, +10.273 ps
     - +22.021 ps, +10.041 ps
   * - Timed endpoints
     - 41,322
     - 30,690
   * - Exceptions, excepted endpoints, multicycles, max delays
     - 7, 18, 3, 1
     - 7, 18, 3, 1

The whole sign-off of each 1.2 level then ran on the same builds, with the
project's own scripts and the macro counts on the final netlist (runs
``ccm-lp-signoff-2``, 27 minutes, and ``ccm5-lp-signoff-2``): ``SIGNOFF PASS``
on 30 checks each, with the ``record`` check passing on all 21 main figures, so
``runs/signoff.csv`` did not change.

The ``exceptions`` check now points at the file and its lines::

    PASS  exceptions   3 of 3 items passed, 275 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/ccm_settle.sdc:17, constraints/ccm_settle.sdc:18

Macro clock pulses and reads
----------------------------

The project's mutant analysis of release 1.2 listed two faults that no port
shows: the macro gate's enable stuck at 1, and the read reuse's compare stuck
at 0. Both leave every output as it was, and only the power differs.

``make macro-counts`` binds a counter into the macro model, which counts each
bank's clock pulses, reads and writes over the workload run of the locked
testbench. ``tests/macro_counts/macro_counts.py`` derives the same counts from
the workload's case file with the model's address map: a write for every node
committed to the bank, and a read for every pixel whose word in that bank
differs from the one its read register holds, a write to the bank or a reset
forcing a new read. The bound is exact, because the macro's gate takes the
registered chip enable, which is set in exactly the cycles of an access. Up to
four clock edges a bank may be unknown at power-up, before the core reset
reaches the chip enable; more fail. The script refuses a run whose testbench
failed, a missing count, a line it cannot parse and a wrong lane count, and it
was seen to refuse each.

The counts are the same in all four good runs (the RTL of ``ccm-lp`` and
``ccm5-lp``, and both final netlists):

.. list-table::
   :header-rows: 1

   * - Bank
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - Total
   * - Clock pulses
     - 498
     - 434
     - 483
     - 424
     - 484
     - 417
     - 472
     - 409
     - 3,621
   * - Reads
     - 468
     - 414
     - 468
     - 414
     - 460
     - 401
     - 460
     - 401
     - 3,486
   * - Writes
     - 30
     - 20
     - 15
     - 10
     - 24
     - 16
     - 12
     - 8
     - 135

The 3,486 reads of the 32,768 bank reads that the 4,096 pixels ask for are the
figure that the specification gives for the read reuse. Each fault below
passes the testbench and misses on the count named, at both lane counts:

.. list-table::
   :header-rows: 1

   * - Fault
     - Count that misses
     - Nine lanes
     - Five lanes
   * - Macro gate enable stuck at 1 (``macro_gate_open.patch``)
     - pulses
     - 9,312 a bank
     - 13,409 a bank
   * - Reuse compare stuck at 0 (``reuse_same_word.patch``)
     - reads
     - 4,096 a bank
     - 4,096 a bank
   * - Gate enable open while the core is in reset (``macro_gate_reset.patch``)
     - pulses
     - 13 more a bank (bank 0: 511 for 498)
     - 13 more a bank

The third fault moves the pulses by 13 a bank, which only an exact bound
catches. ``make macro-counts`` takes about 13 s and runs in CI; each 1.2
sign-off target runs the count on its final netlist. The counts were taken with
the simulator alone, not in Verilator, and the expected counts cover a run in
which every register write comes before the pixels and no reset falls in the
stream, as in the workload: the script stops on any other case rather than
guess.

README and open list
--------------------

The README's building section now names every 1.2 target and the present
``make signoff`` and ``make ci``, its targets table has a column for each 1.2
block with the run of each figure, and its open list drops the ``ccm5`` power
sentence that release 1.2 answered. It now says that releases 1.0, 1.1 and
``ccm5`` can take and drop an AXI4-Lite transfer after a joint power-up reset,
what a chip that keeps one of them must do, and that the released constraints
count the AXI4-Lite budget from the mean ``ctl_clk`` arrival, so that the chip
timing trial is the check of record for the fabric's timing.

What was not run
----------------

The settle mark's bench runs on the RTL only. The checks of this record were
not run in Verilator.
