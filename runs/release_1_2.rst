Release 1.2: power recovery
===========================

Release 1.2 lowers the power of ``ccm`` 1.1 and ``ccm5`` on the sustained
workload, in a new layout of each that keeps the function, ports, outline and
timing of its predecessor. This record holds the figures that every measure is
judged against and the way they are taken.

Method
------

Power is judged by sign-off's ``power`` check on the final layout. The timer
reads the routed database with its TT parasitics, takes the toggle rate and
duty of every pin from the simulation of the sustained workload on the final
netlist, and writes the power of each instance to ``power/instances.tsv`` in
the run folder, with the activity in ``activity/activity.tcl``. The block's
total adds 3 mW for each SRAM macro, as the specification asks, to the kit's
own view of the macros. Every SRAM figure rests on the kit's typical-only view
and is an estimate, and the simulation has no cell delays, so glitches are
left out.

``scripts/power_by_unit.py`` splits that table. You give it each sign-off run
folder with its name and lane count (``--run``) and, for the scan hops, the
run's final netlist (``--netlist``). It prints the tables as reStructuredText
and reports its progress on standard error. It stops with an error on a
missing file, on any line of the three files that it cannot parse, on a pin
that it needs and the activity lacks, and on a netlist whose cells differ from
those of the power table (fill, decap and taps aside). It was seen to stop on
a netlist with a stray character, on a pin whose direction it does not know,
on a scan input wired to the output of a logic gate, on the other block's
netlist and on an activity line that did not parse.

The clock network is sorted by the toggle rate at each register's and clock
gate's clock pin, each tree buffer's output and each macro's ``clk`` pin.
``clk`` runs at 1 GHz, which is 2,000 M/s (million transitions per second).

.. list-table::
   :header-rows: 1

   * - Rate at the pin
     - Branch
   * - 1,980 M/s or more
     - every ``clk`` edge
   * - 990 to 1,010 M/s
     - every edge of the control clock, which is ``clk`` behind the
       divider's clock gate
   * - any other rate
     - behind a clock gate

Clock tree buffers are the instances named ``clkbuf*``, ``clkload*``,
``macro_clock_buffer*`` and ``macro_feed_buffer*``, and the last two are
shown apart as the macros' feed. Clock gates are the ``ICG*`` cells. When a
netlist is given, the script also follows each register's clock pin back to
the ``clk`` port and stops if a register below the full rate has no clock gate
on that path. In both runs below, no register at the full rate had a gate on
its path and every other register had one or two.

The registers on every ``clk`` edge are grouped by their RTL name, taken
without the synthesis suffix (``$_DFF_P_``, ``$_DFFE_PP_``, ``$_SDFF_PP0_``)
and without any index in brackets, so that a group holds a register's bits in
every lane and bank. A group's power is that of its whole instances (clock
pin, data and leakage), and its share is taken of all registers on every
``clk`` edge. The toggle rate is the mean over the group's ``D`` pins.

For every scan flop (``SDF*`` cell), the script follows the net on its ``SI``
pin back through cells with only the pins ``A`` and ``Y`` (buffers and
inverters) to the flop output or ``scan_in`` port that drives it, and stops if
it meets any other cell. The cells on a path that starts at a flop make up that
scan hop. Hold buffers are the instances whose names begin with ``hold``,
which the hold repair adds. A hold buffer on a hop drives only scan inputs
when each of its loads is an ``SI`` pin or another such buffer. A new scan
order can remove those, but not the hold buffers that also feed a functional
path.

Before
------

The figures before release 1.2 come from the clean-checkout sign-off run
``signoff-5``: its ``signoff-eco`` run for ``ccm`` 1.1 and its ``ccm5`` run.
They were made from the root of that clone with the script of this version::

    python3 scripts/power_by_unit.py \
      --run "ccm 1.1" build/signoff-eco 9 \
      --netlist "ccm 1.1" build/eco/layout/ccm_final.v \
      --run ccm5 build/ccm5/signoff-full 5 \
      --netlist ccm5 build/ccm5/layout/ccm_final.v

The totals, the split by kind and by unit and the lanes' pin rates are those
of the run record "Derivative ccm5", section "Power on the workload", which
explains them. The row of hold buffers is new, and its power is part of the
logic row above it.

.. list-table:: Power by kind of cell
   :header-rows: 1

   * - Kind of cell
     - ccm 1.1
     - ccm5
   * - SRAM macros, the kit's view
     - 22.56 mW (8)
     - 22.72 mW (8)
   * - SRAM macros, 3 mW each added by the specification
     - 24.00 mW (8)
     - 24.00 mW (8)
   * - Registers
     - 5.83 mW (10,159)
     - 5.13 mW (7,527)
   * - Clock tree buffers
     - 3.17 mW (677)
     - 2.69 mW (700)
   * - Logic and repair buffers
     - 2.64 mW (38,870)
     - 3.95 mW (28,763)
   * - Hold buffers, included in the row above
     - 0.27 mW (3,990)
     - 0.27 mW (4,443)
   * - Clock gates
     - 0.21 mW (190)
     - 0.15 mW (138)
   * - Total
     - 58.41 mW
     - 58.65 mW

.. list-table:: Power by unit, without the SRAM macros
   :header-rows: 1

   * - Unit
     - ccm 1.1
     - ccm5
   * - Banks
     - 0.58 mW (3,094)
     - 0.59 mW (3,096)
   * - Lanes with a second phase
     - none
     - 5.59 mW (12,865)
   * - Lanes with one phase
     - 5.08 mW (27,143)
     - 0.41 mW (3,133)
   * - Matrix
     - 1.06 mW (5,299)
     - 0.72 mW (5,015)
   * - Clock tree
     - 3.17 mW (677)
     - 2.69 mW (700)
   * - Other
     - 1.96 mW (13,683)
     - 1.92 mW (12,319)

.. list-table:: Mean toggle rate of the lanes' pins
   :header-rows: 1

   * - Pins
     - ccm 1.1
     - ccm5
   * - Lanes with a second phase
     - none
     - 274.9 M/s
   * - Lanes with a second phase, x interpolators
     - none
     - 242.7 M/s
   * - Lanes with a second phase, y interpolators
     - none
     - 218.5 M/s
   * - Lanes with one phase
     - 143.6 M/s
     - 114.5 M/s
   * - Lanes with one phase, x interpolators
     - 79.5 M/s
     - 46.4 M/s
   * - Lanes with one phase, y interpolators
     - 40.5 M/s
     - 27.4 M/s

The macros take 46.6 mW (``ccm`` 1.1) and 46.7 mW (``ccm5``) of the total,
24.0 mW of it the fixed 3 mW a macro. The clock pin of every macro toggles at
2,000 M/s, on every ``clk`` edge, and the kit's view charges each edge whether
the macro is enabled or not, so its 22.6 mW and 22.7 mW follow the clock. The
16 tree buffers that feed the macros take another 0.21 mW.

.. list-table:: Power by clock branch
   :header-rows: 1

   * - Branch
     - ccm 1.1
     - ccm5
   * - Registers on every clk edge
     - 0.44 mW (348)
     - 0.66 mW (325)
   * - Registers on every edge of the control clock
     - 0.02 mW (22)
     - 0.01 mW (22)
   * - Registers behind a clock gate
     - 5.38 mW (9,789)
     - 4.45 mW (7,180)
   * - Tree buffers at the full rate, to the macros
     - 0.21 mW (16)
     - 0.21 mW (16)
   * - Tree buffers at the full rate, to registers and gates
     - 0.70 mW (54)
     - 0.84 mW (114)
   * - Tree buffers on the control clock
     - 0.05 mW (22)
     - 0.06 mW (16)
   * - Tree buffers behind a clock gate
     - 2.21 mW (585)
     - 1.58 mW (554)
   * - Clock gates
     - 0.21 mW (190)
     - 0.15 mW (138)
   * - SRAM macros, the kit's view, by the rate at their clock pins
     - 22.56 mW (8), clock pins at 2,000 M/s
     - 22.72 mW (8), clock pins at 2,000 M/s

Outside the macros, the clock that switches on every ``clk`` edge takes
1.56 mW in ``ccm`` 1.1 and 1.87 mW in ``ccm5``: the registers on every edge
(0.44 mW and 0.66 mW), the tree buffers at the full rate (0.92 mW and
1.05 mW, the macros' feed included) and the clock gates (0.21 mW and
0.15 mW), whose clock pins are all at the full rate or on the control clock.
Most of the tree is already behind a gate. The clock tree builder buffered
each gated net below its gate, so 585 of the 677 tree buffers in ``ccm`` 1.1
(2.21 mW) and 554 of the 700 in ``ccm5`` (1.58 mW) switch only when their
gate is open. Their clock pins and those of the gated registers toggle at no
more than 886 M/s in ``ccm`` 1.1 and 1,222 M/s in ``ccm5``. The control clock
takes less than 0.1 mW in both.

.. list-table:: Hold buffers on scan hops
   :header-rows: 1

   * - Buffers
     - ccm 1.1
     - ccm5
   * - Scan hops from a flop
     - 10,143
     - 7,511
   * - Scan hops from a flop through hold buffers
     - 806
     - 550
   * - Hold buffers on scan hops
     - 0.05 mW (1,076)
     - 0.06 mW (746)
   * - Hold buffers on scan hops that drive only scan inputs
     - 0.05 mW (1,000)
     - 0.06 mW (709)
   * - Hold buffers between a scan input port and its first flop
     - 0.02 mW (43)
     - 0.02 mW (51)
   * - Hold buffers elsewhere
     - 0.20 mW (2,871)
     - 0.18 mW (3,646)
   * - Other buffers and inverters on scan hops
     - 0.04 mW (430)
     - 0.13 mW (340)

The hold buffers on scan hops take 0.05 mW in ``ccm`` 1.1 (1,076 buffers on
806 of the 10,143 hops) and 0.06 mW in ``ccm5`` (746 on 550 of the 7,511
hops). Nearly all of them drive only scan inputs, so a new scan order can
recover at most these figures. The hold buffers together take 0.27 mW in both
blocks. The workload drives the ``scan_in`` ports at about 500 M/s, so the
hold buffers behind them take 0.02 mW, which a chip that holds those ports
steady would not see.

.. list-table:: Registers on every clk edge in ccm 1.1, by name (25 of 49 groups)
   :header-rows: 1
   :widths: 46 10 14 14 16

   * - Register group
     - Registers
     - Power
     - Share of these registers' power
     - Mean D toggle rate
   * - ``g_lane.u_lane.pixel_valid``
     - 90
     - 0.104 mW
     - 23.8%
     - 0.2 M/s
   * - ``core_reset``
     - 23
     - 0.029 mW
     - 6.7%
     - 0.1 M/s
   * - ``u_queue.read_low``
     - 20
     - 0.027 mW
     - 6.2%
     - 44.0 M/s
   * - ``u_queue.write_select``
     - 20
     - 0.027 mW
     - 6.1%
     - 44.0 M/s
   * - ``u_queue.read_high``
     - 20
     - 0.027 mW
     - 6.1%
     - 44.0 M/s
   * - ``u_indexer.next_column``
     - 16
     - 0.022 mW
     - 4.9%
     - 54.1 M/s
   * - ``u_indexer.next_row``
     - 16
     - 0.020 mW
     - 4.6%
     - 0.9 M/s
   * - ``g_line.valid``
     - 14
     - 0.016 mW
     - 3.7%
     - 0.2 M/s
   * - ``u_matrix.white_level``
     - 12
     - 0.016 mW
     - 3.6%
     - 0.1 M/s
   * - ``control_reset``
     - 10
     - 0.013 mW
     - 2.9%
     - 0.1 M/s
   * - ``u_indexer.send_valid``
     - 9
     - 0.010 mW
     - 2.4%
     - 0.2 M/s
   * - ``g_bank.u_addr.ram_we``
     - 8
     - 0.010 mW
     - 2.3%
     - 3.6 M/s
   * - ``g_bank.u_addr.ram_ce``
     - 8
     - 0.009 mW
     - 2.1%
     - 3.8 M/s
   * - ``g_bank.u_addr.read_valid``
     - 8
     - 0.009 mW
     - 2.1%
     - 0.2 M/s
   * - ``g_bank.u_bank.read_ready``
     - 8
     - 0.009 mW
     - 2.1%
     - 0.2 M/s
   * - ``u_indexer.stage_shift_z``
     - 7
     - 0.009 mW
     - 2.0%
     - 0.0 M/s
   * - ``u_queue.count``
     - 5
     - 0.006 mW
     - 1.4%
     - 0.0 M/s
   * - ``u_queue.credits``
     - 5
     - 0.006 mW
     - 1.4%
     - 1.6 M/s
   * - ``u_clock_div.phase``
     - 1
     - 0.006 mW
     - 1.4%
     - 998.5 M/s
   * - ``u_clock_div.phase_copy``
     - 1
     - 0.005 mW
     - 1.2%
     - 998.5 M/s
   * - ``control_delay_n``
     - 4
     - 0.005 mW
     - 1.2%
     - 0.1 M/s
   * - ``u_indexer.range_z``
     - 4
     - 0.005 mW
     - 1.2%
     - 0.1 M/s
   * - ``u_indexer.stage_last_y``
     - 4
     - 0.005 mW
     - 1.1%
     - 0.1 M/s
   * - ``u_indexer.stage_last_x``
     - 4
     - 0.005 mW
     - 1.1%
     - 0.2 M/s
   * - ``u_indexer.stage_last_z``
     - 4
     - 0.005 mW
     - 1.1%
     - 0.1 M/s

.. list-table:: Registers on every clk edge in ccm5, by name (25 of 50 groups)
   :header-rows: 1
   :widths: 46 10 14 14 16

   * - Register group
     - Registers
     - Power
     - Share of these registers' power
     - Mean D toggle rate
   * - ``g_lane.u_lane.phase_second``
     - 48
     - 0.149 mW
     - 22.6%
     - 610.9 M/s
   * - ``g_lane.u_lane.pixel_valid``
     - 55
     - 0.139 mW
     - 21.0%
     - 610.9 M/s
   * - ``g_line.valid``
     - 15
     - 0.036 mW
     - 5.4%
     - 610.9 M/s
   * - ``core_reset``
     - 19
     - 0.024 mW
     - 3.6%
     - 0.1 M/s
   * - ``g_bank.u_addr.ram_ce``
     - 8
     - 0.021 mW
     - 3.2%
     - 613.4 M/s
   * - ``u_indexer.next_column``
     - 16
     - 0.021 mW
     - 3.2%
     - 37.6 M/s
   * - ``g_bank.u_bank.read_ready``
     - 8
     - 0.020 mW
     - 3.0%
     - 610.9 M/s
   * - ``u_indexer.next_row``
     - 16
     - 0.020 mW
     - 3.0%
     - 0.6 M/s
   * - ``g_bank.u_addr.read_valid``
     - 8
     - 0.019 mW
     - 2.8%
     - 610.9 M/s
   * - ``u_queue.read_low``
     - 11
     - 0.017 mW
     - 2.6%
     - 55.5 M/s
   * - ``u_queue.read_high``
     - 11
     - 0.017 mW
     - 2.6%
     - 55.5 M/s
   * - ``u_matrix.white_level``
     - 12
     - 0.015 mW
     - 2.3%
     - 0.1 M/s
   * - ``u_queue.write_select``
     - 11
     - 0.015 mW
     - 2.2%
     - 55.5 M/s
   * - ``control_reset``
     - 10
     - 0.013 mW
     - 1.9%
     - 0.1 M/s
   * - ``u_indexer.send_valid``
     - 5
     - 0.012 mW
     - 1.7%
     - 610.9 M/s
   * - ``g_bank.u_addr.ram_we``
     - 8
     - 0.010 mW
     - 1.5%
     - 2.5 M/s
   * - ``u_indexer.channel_valid``
     - 4
     - 0.010 mW
     - 1.5%
     - 610.9 M/s
   * - ``u_indexer.stage_shift_z``
     - 7
     - 0.009 mW
     - 1.3%
     - 0.0 M/s
   * - ``u_queue.count``
     - 4
     - 0.006 mW
     - 0.9%
     - 152.7 M/s
   * - ``u_clock_div.phase_copy``
     - 1
     - 0.006 mW
     - 0.9%
     - 999.0 M/s
   * - ``u_queue.shown_low``
     - 1
     - 0.006 mW
     - 0.8%
     - 610.9 M/s
   * - ``u_queue.shown_high``
     - 1
     - 0.005 mW
     - 0.8%
     - 610.9 M/s
   * - ``u_indexer.range_z``
     - 4
     - 0.005 mW
     - 0.8%
     - 0.0 M/s
   * - ``control_delay_n``
     - 4
     - 0.005 mW
     - 0.8%
     - 0.1 M/s
   * - ``u_queue.credits``
     - 4
     - 0.005 mW
     - 0.7%
     - 0.7 M/s

The registers on every ``clk`` edge take 0.44 mW in ``ccm`` 1.1 and 0.66 mW
in ``ccm5``, which bounds what gating them can recover. In ``ccm`` 1.1 the
largest group is the lanes' ``pixel_valid`` (90 registers, 0.10 mW), whose
data pins barely move (0.2 M/s), followed by the core reset copies and the
output queue's pointers. In ``ccm5`` the lanes' ``phase_second`` and
``pixel_valid`` take 0.29 mW together, and their data pins toggle at 611 M/s
on average.

Measures
--------

Each measure was judged by sign-off's power check on a final layout of its
own, built by ``make ccm-lp-final`` or ``make ccm5-lp-final`` with the trial's
list of patches in ``LP_MEASURES`` and a build folder of its own, and run with
``signoff run ... --only power``. The placement estimate of ``make
placed-power`` came later and was used on the final builds only (section
"Placement estimate").

.. list-table:: ``ccm``, nine lanes
   :header-rows: 1

   * - Layout
     - Total
     - SRAMs, kit's view
     - Registers
     - Clock tree
     - Logic
     - ``clk`` tree buffers
   * - 1.1 (``signoff-5``)
     - 58.41 mW
     - 22.56 mW
     - 5.83 mW
     - 3.17 mW
     - 2.64 mW
     - 661
   * - macro gates (1)
     - 46.76 mW
     - 10.54 mW
     - 5.83 mW
     - 3.51 mW
     - 2.64 mW
     - 719
   * - macro gates, lane gates (1, 2)
     - 47.00 mW
     - 10.54 mW
     - 5.83 mW
     - 3.76 mW
     - 2.68 mW
     - 1,112
   * - macro gates, read reuse
     - 37.40 mW
     - 2.09 mW
     - 5.45 mW
     - 3.08 mW
     - 2.59 mW
     - 666

.. list-table:: ``ccm5``, five lanes
   :header-rows: 1

   * - Layout
     - Total
     - SRAMs, kit's view
     - Registers
     - Clock tree
     - Logic
     - ``clk`` tree buffers
   * - ``ccm5`` (``signoff-5``)
     - 58.65 mW
     - 22.72 mW
     - 5.13 mW
     - 2.69 mW
     - 3.95 mW
     - 684
   * - macro gates (1)
     - 43.09 mW
     - 7.70 mW
     - 5.03 mW
     - 2.17 mW
     - 3.99 mW
     - 470
   * - macro gates, pairs (1, 5)
     - 41.97 mW
     - 7.70 mW
     - 4.72 mW
     - 2.37 mW
     - 2.98 mW
     - 462
   * - macro gates, lane gates, pairs (1, 2, 5)
     - 42.26 mW
     - 7.70 mW
     - 4.71 mW
     - 2.63 mW
     - 3.03 mW
     - 764
   * - macro gates, pairs, read reuse
     - 35.47 mW
     - 1.77 mW
     - 4.42 mW
     - 2.09 mW
     - 3.04 mW
     - 546

The macro gates (measure 1) cut the kit's view of the SRAMs to the share of
cycles with an access: their clock pins toggle at 881 to 886 M/s at nine lanes
and 612 to 615 M/s at five, against 2,000 M/s, which is 44% and 31% of the
cycles. They left ``ccm`` at 46.76 mW, 1.26 mW above its goal, and ``ccm5``
at 43.09 mW.

The gates above the lanes' stage gates (measure 2) did not pay. Each lane's
twelve stage gates hung on a lane gate, open whenever any of them is, so that
the tree above them would stop in idle cycles. The breakdown had already shown
that this part of the tree is small: 0.70 mW of buffers at the full rate in
1.1 and 0.84 mW in ``ccm5``, against 2.21 and 1.58 mW of buffers behind the
stage gates, which stop already. A second level of gates also made the tree
builder balance the deeper lane branches against the rest, with 1,112 buffers
in place of 719 at nine lanes. The total rose by 0.23 mW at nine lanes (in a
layout whose macros still had an ``ICGx1`` ahead of their buffers) and by
0.29 mW at five, so ``lp/lane_gate.patch`` stays in the repository as the trial
and is left out of the release.

The registers clocked every cycle (measure 3) take 0.44 mW at nine lanes and
0.66 mW at five, and most of them are valid bits, the lanes' phase registers,
reset copies, queue pointers and counters, which the review's row P2 keeps on
the free clock. The largest groups that need no clock in most cycles, the
white level (12 registers, 0.015 mW) and the row counter (16, 0.020 mW), hold
less than the clock gate that would stop them would save, so no gate was
added. The hold buffers on scan hops (measure 4) take 0.05 and 0.06 mW, so the
chain order was not changed.

Pairing coefficients of like sign in the two-phase lanes (measure 5) saved
1.12 mW at five lanes. Lanes 0 and 3 took ``m00`` with ``m12`` and ``m10``
with ``m22``, which differ in sign in the workload's daylight and tungsten
matrices, so every bit above the fraction toggled between phases. They now take
``m01`` with ``m02`` and ``m00`` with ``m22``. Between the two trial layouts
with macro gates, the x interpolators' pins fell from 242.8 M/s to 158.4 M/s
and the two-phase lanes from 5.60 mW to 4.43 mW.
At nine lanes the pairs are those of 1.1 and the netlist does not change.

Read reuse
----------

With the plan's measures ``ccm`` stayed 1.26 mW above its goal, and the
breakdown left no measure of the plan with that much to take: the every-cycle
clock outside the macros was 1.56 mW in all. The workload's pixels lie mostly in
one grid cell with their neighbours, so most bank reads repeat the bank's last
address: a count with the reference model found 3,486 new addresses in 32,768
bank reads. The read reuse skips such a read and keeps the word in the bank's
read register. It was added to the plan, reviewed (design review rows P5 to P9)
and covered by the cases ``commit_in_cell``, ``narrow_cells`` and
``reset_in_read`` of the run record "Testbench, mutants and coverage". With it
the macros' clock pins toggle at 88 to 107 M/s at nine lanes and 61 to 74 M/s
at five, and the kit's view falls to 2.09 mW and 1.77 mW (the trial layouts
above).

Settle mark
-----------

The first whole sign-off of ``ccm5-lp`` failed ``gatesim`` in every run from
its first random start (12 of 24 items), on the synthesized netlist alone::

    FAIL  gatesim      12 of 24 items passed, 782 s
            fail synth/test=workload: fails from seed1: BENCH FAIL, after: ERROR run workload
            cycle 20017: no progress for 20000 cycles at record 0 (source 0 of 0, sink 0)

The log showed ``AXI4-Lite ready rose 0 cycles after ctl_rst_n was released``
at cycle 13, where the final netlist's run read 8 cycles. ``ctl_clk`` stands
still while both resets are asserted, so the control registers kept their
random first state, and a ready held high took the testbench's read at the
first ``ctl_clk`` edge, where the stretched control reset dropped it. Releases
1.0 and 1.1 have the same logic; their netlists passed because their random
draws left the ready low. The four-state reset simulation of the same netlist
passed, since there the ready is unknown, not high. A settle mark on ``clk``
now holds the five AXI4-Lite handshake outputs low until the control registers
have taken their reset (design review rows P10 to P12). With it every
``gatesim`` run passed on both levels.

Layouts
-------

Both blocks were laid out from synthesis by ``make ccm-lp-final`` and ``make
ccm5-lp-final`` on their predecessors' dies, and signed off by ``make
ccm-lp-signoff`` and ``make ccm5-lp-signoff`` (runs ``ccm-lp-signoff-1`` and
``ccm5-lp-signoff-1``). The routers of both left no violation; in an earlier
``ccm`` layout one V5 cut spacing fault stayed after the router's rounds, and
the flow's second route of the nets of a violation now clears such a fault.
The predecessors' figures, in parentheses, come from run ``signoff-5``, or for
the clock reports from their own layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ccm`` 1.2 (1.1)
     - ``ccm5`` 1.2 (``ccm5``)
   * - Cells after synthesis, registers
     - 42,639, 10,168 (42,473, 10,159)
     - 30,304, 7,536 (30,028, 7,527)
   * - SLVT share after synthesis, in the final netlist
     - 12.5%, 10.3% (12.8%, 13.5%)
     - 12.4%, 8.9% (12.4%, 11.0%)
   * - Setup at placement, SS
     - +55.2 ps
     - +2.1 ps (+74.8 ps)
   * - Registers over 32 loads after placement
     - none
     - none
   * - Global route overflow
     - 0
     - 0
   * - ``clk`` tree buffers
     - 672 (661)
     - 505 (684)
   * - ``clk`` insertion at SS, min, mean, max
     - 245.4, 270.2, 291.0 ps (282.5, 302.0, 315.7 ps)
     - 240.5, 263.2, 276.5 ps (259.2, 270.5, 281.3 ps)
   * - ``clk`` insertion at FF, min, mean, max
     - 142.0, 160.0, 179.1 ps (161.9, 172.5, 184.5 ps)
     - 133.9, 148.9, 166.4 ps (143.7, 152.6, 165.2 ps)
   * - Skew of the tree at SS and FF
     - 45.5 ps, 37.1 ps (33.2 ps, 22.5 ps)
     - 36.0 ps, 32.5 ps (22.1 ps, 21.5 ps)
   * - Clock power in sign-off's workload run
     - 3.26 mW (3.39 mW)
     - 2.28 mW (2.85 mW)
   * - Macro clock lead over its address and data registers, FF
     - 6.1 to 27.1 ps (26.9 to 42.4 ps)
     - 4.0 to 19.6 ps (11.0 to 25.2 ps)
   * - Hold buffers on the macro inputs
     - 40 (35)
     - 47 (48)
   * - Setup at SS, sign-off
     - +23.7 ps (+33.8 ps)
     - +22.0 ps (+46.1 ps)
   * - Hold at FF and SS, both modes, sign-off
     - +10.3 ps, +30.4 ps (+10.1 ps, +30.2 ps)
     - +10.0 ps, +26.2 ps (+10.2 ps, +31.1 ps)
   * - Static IR drop, VDD and VSS
     - 0.56%, 0.65% (0.47%, 0.53%)
     - 0.36%, 0.58% (0.52%, 0.81%)
   * - Wire length
     - 352,706 um (352,590 um)
     - 281,736 um (256,783 um)

The insertion table is the flow's clock report of the clocked layout
(``reports/clock_SS.txt``, ``clock_FF.txt``); the clock power is sign-off's.
The macro gates sit in the macros' place at the end of each feed, so the tree
builder balances fewer sinks near the root, and the mean insertion fell by 32
ps at SS for ``ccm`` and by 7 ps for ``ccm5``. The lead of the macro clocks
shrank with it: every macro is fed from the tree's first net, and the feed,
its wire and the gate take about as long as the registers' shorter tree. The
hold repair made up the difference with 5 more buffers on the macro inputs of
``ccm`` and one fewer on ``ccm5``'s, against the 944 inputs that the review's
row P1 feared. The setup margin at SS fell to +23.7 and +22.0 ps, in the lanes'
interpolators, as in the predecessors.

.. image:: ../doc/img/ccm5_lp_routed.png
   :width: 420
   :alt: Routed ccm5 of release 1.2: the eight SRAM macros in four pairs along the north edge, standard cells below them, the eight reserved M7 bands hatched, pins on the west, east and south edges

After
-----

The sign-off runs of the release 1.2 layouts (``ccm-lp-signoff-1``,
``ccm5-lp-signoff-1``) against their predecessors' of ``signoff-5``, made
with::

    python3 scripts/power_by_unit.py \
      --run "ccm 1.1" SIGNOFF5/signoff-eco 9 --netlist "ccm 1.1" SIGNOFF5/eco/layout/ccm_final.v \
      --run "ccm 1.2" build/ccm-lp/signoff-full 9 --netlist "ccm 1.2" build/ccm-lp/layout/ccm_final.v \
      --run ccm5 SIGNOFF5/ccm5/signoff-full 5 --netlist ccm5 SIGNOFF5/ccm5/layout/ccm_final.v \
      --run "ccm5 1.2" build/ccm5-lp/signoff-full 5 --netlist "ccm5 1.2" build/ccm5-lp/layout/ccm_final.v \
      --groups 5

where ``SIGNOFF5`` is the build folder of that clone. Both goals are met:
37.51 mW against 45.5 mW for ``ccm-lp`` and 35.49 mW against 43.0 mW for
``ccm5-lp``. The macros' clock now runs in 4.4 to 5.4% of the cycles at nine
lanes and 3.0 to 3.7% at five. What remains is mostly the specification's fixed
24 mW for the macros, and the standard cells, which the measures moved little: the lanes'
registers are clocked for every pixel, and the hold repair of the new layout
of ``ccm`` took 7,401 buffers in place of 3,990, although they draw only 0.37
mW.

.. list-table:: Power by kind of cell
   :header-rows: 1

   * - Kind of cell
     - ccm 1.1
     - ccm 1.2
     - ccm5
     - ccm5 1.2
   * - SRAM macros, the kit's view
     - 22.56 mW (8)
     - 2.09 mW (8)
     - 22.72 mW (8)
     - 1.77 mW (8)
   * - SRAM macros, 3 mW each added by the specification
     - 24.00 mW (8)
     - 24.00 mW (8)
     - 24.00 mW (8)
     - 24.00 mW (8)
   * - Registers
     - 5.83 mW (10,159)
     - 5.46 mW (10,168)
     - 5.13 mW (7,527)
     - 4.43 mW (7,536)
   * - Clock tree buffers
     - 3.17 mW (677)
     - 3.05 mW (680)
     - 2.69 mW (700)
     - 2.12 mW (513)
   * - Logic and repair buffers
     - 2.64 mW (38,870)
     - 2.71 mW (41,828)
     - 3.95 mW (28,763)
     - 3.03 mW (29,925)
   * - Hold buffers, included in the row above
     - 0.27 mW (3,990)
     - 0.37 mW (7,401)
     - 0.27 mW (4,443)
     - 0.28 mW (5,197)
   * - Clock gates
     - 0.21 mW (190)
     - 0.21 mW (198)
     - 0.15 mW (138)
     - 0.16 mW (146)
   * - Total
     - 58.41 mW
     - 37.51 mW
     - 58.65 mW
     - 35.49 mW

.. list-table:: Power by unit, without the SRAM macros
   :header-rows: 1

   * - Unit
     - ccm 1.1
     - ccm 1.2
     - ccm5
     - ccm5 1.2
   * - Banks
     - 0.58 mW (3,094)
     - 0.21 mW (3,147)
     - 0.59 mW (3,096)
     - 0.17 mW (3,151)
   * - Lanes with a second phase
     - none
     - none
     - 5.59 mW (12,865)
     - 4.47 mW (12,972)
   * - Lanes with one phase
     - 5.08 mW (27,143)
     - 5.07 mW (26,996)
     - 0.41 mW (3,133)
     - 0.41 mW (3,136)
   * - Matrix
     - 1.06 mW (5,299)
     - 1.06 mW (5,090)
     - 0.72 mW (5,015)
     - 0.73 mW (5,137)
   * - Clock tree
     - 3.17 mW (677)
     - 3.05 mW (680)
     - 2.69 mW (700)
     - 2.12 mW (513)
   * - Other
     - 1.96 mW (13,683)
     - 2.04 mW (16,961)
     - 1.92 mW (12,319)
     - 1.82 mW (13,211)

.. list-table:: Mean toggle rate of the lanes' pins
   :header-rows: 1

   * - Pins
     - ccm 1.1
     - ccm 1.2
     - ccm5
     - ccm5 1.2
   * - Lanes with a second phase
     - none
     - none
     - 274.9 M/s
     - 241.0 M/s
   * - Lanes with a second phase, x interpolators
     - none
     - none
     - 242.7 M/s
     - 159.3 M/s
   * - Lanes with a second phase, y interpolators
     - none
     - none
     - 218.5 M/s
     - 142.3 M/s
   * - Lanes with one phase
     - 143.6 M/s
     - 143.7 M/s
     - 114.5 M/s
     - 114.2 M/s
   * - Lanes with one phase, x interpolators
     - 79.5 M/s
     - 80.1 M/s
     - 46.4 M/s
     - 45.8 M/s
   * - Lanes with one phase, y interpolators
     - 40.5 M/s
     - 40.8 M/s
     - 27.4 M/s
     - 27.1 M/s

.. list-table:: Power by clock branch
   :header-rows: 1

   * - Branch
     - ccm 1.1
     - ccm 1.2
     - ccm5
     - ccm5 1.2
   * - Registers on every clk edge
     - 0.44 mW (348)
     - 0.45 mW (357)
     - 0.66 mW (325)
     - 0.63 mW (334)
   * - Registers on every edge of the control clock
     - 0.02 mW (22)
     - 0.01 mW (22)
     - 0.01 mW (22)
     - 0.01 mW (22)
   * - Registers behind a clock gate
     - 5.38 mW (9,789)
     - 4.99 mW (9,789)
     - 4.45 mW (7,180)
     - 3.78 mW (7,180)
   * - Tree buffers at the full rate, to the macros
     - 0.21 mW (16)
     - 0.10 mW (8)
     - 0.21 mW (16)
     - 0.10 mW (8)
   * - Tree buffers at the full rate, to registers and gates
     - 0.70 mW (54)
     - 0.84 mW (88)
     - 0.84 mW (114)
     - 0.66 mW (75)
   * - Tree buffers on the control clock
     - 0.05 mW (22)
     - 0.03 mW (13)
     - 0.06 mW (16)
     - 0.04 mW (21)
   * - Tree buffers behind a clock gate
     - 2.21 mW (585)
     - 2.07 mW (571)
     - 1.58 mW (554)
     - 1.32 mW (409)
   * - Clock gates
     - 0.21 mW (190)
     - 0.21 mW (198)
     - 0.15 mW (138)
     - 0.16 mW (146)
   * - SRAM macros, the kit's view, by the rate at their clock pins
     - 22.56 mW (8), clock pins at 2,000 M/s
     - 2.09 mW (8), clock pins at 88 to 107 M/s
     - 22.72 mW (8), clock pins at 2,000 M/s
     - 1.77 mW (8), clock pins at 61 to 74 M/s

.. list-table:: Hold buffers on scan hops
   :header-rows: 1

   * - Buffers
     - ccm 1.1
     - ccm 1.2
     - ccm5
     - ccm5 1.2
   * - Scan hops from a flop
     - 10,143
     - 10,152
     - 7,511
     - 7,520
   * - Scan hops from a flop through hold buffers
     - 806
     - 884
     - 550
     - 577
   * - Hold buffers on scan hops
     - 0.05 mW (1,076)
     - 0.07 mW (1,254)
     - 0.06 mW (746)
     - 0.05 mW (736)
   * - Hold buffers on scan hops that drive only scan inputs
     - 0.05 mW (1,000)
     - 0.06 mW (1,132)
     - 0.06 mW (709)
     - 0.05 mW (703)
   * - Hold buffers between a scan input port and its first flop
     - 0.02 mW (43)
     - 0.02 mW (47)
     - 0.02 mW (51)
     - 0.03 mW (54)
   * - Hold buffers elsewhere
     - 0.20 mW (2,871)
     - 0.28 mW (6,100)
     - 0.18 mW (3,646)
     - 0.20 mW (4,407)
   * - Other buffers and inverters on scan hops
     - 0.04 mW (430)
     - 0.04 mW (482)
     - 0.13 mW (340)
     - 0.14 mW (416)

.. list-table:: Registers on every clk edge in ccm 1.1, by name (5 of 49 groups)
   :header-rows: 1
   :widths: 46 10 14 14 16

   * - Register group
     - Registers
     - Power
     - Share of these registers' power
     - Mean D toggle rate
   * - ``g_lane.u_lane.pixel_valid``
     - 90
     - 0.104 mW
     - 23.8%
     - 0.2 M/s
   * - ``core_reset``
     - 23
     - 0.029 mW
     - 6.7%
     - 0.1 M/s
   * - ``u_queue.read_low``
     - 20
     - 0.027 mW
     - 6.2%
     - 44.0 M/s
   * - ``u_queue.write_select``
     - 20
     - 0.027 mW
     - 6.1%
     - 44.0 M/s
   * - ``u_queue.read_high``
     - 20
     - 0.027 mW
     - 6.1%
     - 44.0 M/s

.. list-table:: Registers on every clk edge in ccm 1.2, by name (5 of 51 groups)
   :header-rows: 1
   :widths: 46 10 14 14 16

   * - Register group
     - Registers
     - Power
     - Share of these registers' power
     - Mean D toggle rate
   * - ``g_lane.u_lane.pixel_valid``
     - 90
     - 0.103 mW
     - 23.1%
     - 0.2 M/s
   * - ``core_reset``
     - 23
     - 0.029 mW
     - 6.5%
     - 0.1 M/s
   * - ``u_queue.read_low``
     - 20
     - 0.027 mW
     - 6.1%
     - 44.0 M/s
   * - ``u_queue.write_select``
     - 20
     - 0.027 mW
     - 6.0%
     - 44.0 M/s
   * - ``u_queue.read_high``
     - 20
     - 0.026 mW
     - 5.9%
     - 44.0 M/s

.. list-table:: Registers on every clk edge in ccm5, by name (5 of 50 groups)
   :header-rows: 1
   :widths: 46 10 14 14 16

   * - Register group
     - Registers
     - Power
     - Share of these registers' power
     - Mean D toggle rate
   * - ``g_lane.u_lane.phase_second``
     - 48
     - 0.149 mW
     - 22.6%
     - 610.9 M/s
   * - ``g_lane.u_lane.pixel_valid``
     - 55
     - 0.139 mW
     - 21.0%
     - 610.9 M/s
   * - ``g_line.valid``
     - 15
     - 0.036 mW
     - 5.4%
     - 610.9 M/s
   * - ``core_reset``
     - 19
     - 0.024 mW
     - 3.6%
     - 0.1 M/s
   * - ``g_bank.u_addr.ram_ce``
     - 8
     - 0.021 mW
     - 3.2%
     - 613.4 M/s

.. list-table:: Registers on every clk edge in ccm5 1.2, by name (5 of 52 groups)
   :header-rows: 1
   :widths: 46 10 14 14 16

   * - Register group
     - Registers
     - Power
     - Share of these registers' power
     - Mean D toggle rate
   * - ``g_lane.u_lane.phase_second``
     - 48
     - 0.143 mW
     - 22.7%
     - 610.9 M/s
   * - ``g_lane.u_lane.pixel_valid``
     - 55
     - 0.138 mW
     - 21.9%
     - 610.9 M/s
   * - ``g_line.valid``
     - 15
     - 0.037 mW
     - 5.8%
     - 610.9 M/s
   * - ``core_reset``
     - 19
     - 0.024 mW
     - 3.8%
     - 0.1 M/s
   * - ``u_indexer.next_column``
     - 16
     - 0.021 mW
     - 3.3%
     - 37.6 M/s


Streaming window and placement estimate
---------------------------------------

Sign-off's power check can count the activity over a window of the workload
run alone. ``make stream-power`` writes a configuration beside its output that
includes the level's own and adds the window from ``stream_begin_ns`` to
``stream_end_ns``, the figures that the workload run prints, and runs ``signoff
run --only power`` on the level's build. The 4,096 pixels of the workload all
stream inside the window.

.. list-table::
   :header-rows: 1

   * - Level
     - Window
     - Power in the window
     - Energy per pixel in the window
     - Energy per pixel, whole run
   * - ``ccm`` 1.1 (``signoff-5`` build)
     - 4,095 ns
     - 70.98 mW
     - 70.96 pJ
     - 132.8 pJ
   * - ``ccm`` 1.2
     - 4,095 ns
     - 50.75 mW
     - 50.73 pJ
     - 85.3 pJ
   * - ``ccm5`` (``signoff-5`` build)
     - 8,190 ns
     - 65.04 mW
     - 130.04 pJ
     - 192.0 pJ
   * - ``ccm5`` 1.2
     - 8,190 ns
     - 41.04 mW
     - 82.06 pJ
     - 116.2 pJ

The grid load before the stream, from 0 to ``stream_begin_ns`` (5,174.5 ns:
both resets, the register writes and the 135 node commits, with no pixel), was
measured the same way with ``STREAM_FROM=0 STREAM_TO='"stream_begin_ns"'`` on the
builds of ``signoff-6``. It took 48.39 mW for ``ccm`` 1.1 and 48.42 mW for
``ccm5``, nearly all of it the macros (46.55 mW), and 26.94 and 26.67 mW in
release 1.2, where the macros' clock runs only for the writes (25.10 mW, the
fixed 24 mW and the kit's leakage and writes).

``make placed-power`` estimates the placed layout's power with the workload's
own activity: it simulates the workload on the placed netlist, reads the dump
into the timer with placement parasitics at TT and adds 3 mW for each macro.
On the final release 1.2 builds it read 34.68 mW for ``ccm`` and 33.63 mW for
``ccm5`` over the whole run (46.18 and 38.64 mW over the window), against
sign-off's 37.51 and 35.49 mW on the routed layouts. The placed design has no
clock tree yet, which accounts for most of the difference (3.26 and 2.28 mW of
clock power at sign-off). The trials of the measures were judged on their
final layouts, since the estimate was built after them.

Sign-off
--------

A clean checkout of commit 4ec3105 gave ``SIGNOFF PASS`` for ``ccm-lp`` and
``ccm5-lp`` in ``make signoff``, beside the three earlier levels, and in
``signoff run --release`` (runs ``signoff-6``, ``release-4`` and ``release-5``;
run record "Sign-off from a clean checkout"). Its figures are those of
``ccm-lp-signoff-1`` and ``ccm5-lp-signoff-1`` above, and the final layouts are
the same files. ``make ccm-lp-equivalence`` and ``make ccm5-lp-equivalence``
proved the placed and final netlists of both equal to their patched RTL, and
``make ccm-lp-handoff`` and ``make ccm5-lp-handoff`` built both sets, nine files
each.

Not checked
-----------

Every SRAM figure rests on the kit's typical-only view and is an estimate, and
the 24 mW that the specification adds for the macros is fixed. The activity of
every power figure comes from a simulation without cell delays, so glitch power
is left out. The measures were judged on final layouts, one build each, so a
difference of a few tenths of a milliwatt between two trials also holds the
tree builder's own variation (the ``ccm5`` clock tree ranged from 2.17 to
2.63 mW over the trials). Mutants on logic that only saves power, such as a
macro gate's enable stuck at 1 or the reuse compare stuck at 0, leave every
port unchanged, so no test can catch them. The unbuffered hold of the AXI4-Lite
outputs at the chip's master was not measured for 1.2.

