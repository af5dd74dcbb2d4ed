Routing, fill and hand-off views
================================

The block is routed from the clock tree's database (``8_cts``) on M2 to M7,
with the eight M7 blockages of the floorplan keeping its wires out of the
reserved bands. A hold ECO follows on the routed database, then filler cells,
the final checks and the hand-off views. You run the whole chain with::

    make -f Makefile -f tools/route.mk BUILD=build/route ROUTE_THREADS=4 final views gds route-checks

Every figure below comes from that command on ``build/route`` unless its row
names another. Logs are in ``build/route/layout/logs`` and reports in
``build/route/layout/reports``. The wall times below are from a run with four
threads (``ROUTE_THREADS=4``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Database written
     - Wall time
   * - global and detailed route
     - ``flow/route.tcl``
     - ``9_groute``, ``10_routed``, ``10_routed.spef``
     - 47 s
   * - hold ECO, four rounds
     - ``flow/eco.tcl``
     - ``10_1_eco`` to ``10_eco``
     - 6 to 7 s a round
   * - filler cells
     - ``flow/fill.tcl``
     - ``11_filled``
     - 6 s
   * - checks, DEF, netlist, timing
     - ``flow/final.tcl``
     - ``12_final``, ``ccm_final.def``, ``ccm_final.v``, ``ccm_slow.spef``, ``ccm_fast.spef``
     - 11 s, then 3 to 7 s a session
   * - views
     - ``flow/views.tcl``
     - ``views/``
     - 9 to 11 s a corner
   * - GDS
     - ``scripts/merge_gds.py``
     - ``ccm.gds``
     - about 30 s

Global route
------------

The first global route of the tree's database showed little congestion. The
usage per layer stayed between 7 and 18%, and the most crowded gcells sat at
the pin edges of the macros near both ends of the row. Holding back half of
M2 (where the cells' pins are reached) and a fifth of each layer above lowered
the peak, but on three of four databases the router then ended one to three
tracks over the reduced capacity of single edges, on M2 or M6. The route
stage holds the final congestion total to zero, so those runs stopped before
detailed routing. The detailed router cleared both kinds of global route in 11
to 21 s, and M2 spacing made up nearly all faults of its first pass either
way, so the stage now routes on the full capacity of every layer.

.. list-table:: One database, both settings (an earlier ``flow/route.tcl`` that
   routed with the reserve first and without it when that overflowed)
   :header-rows: 1

   * - Setting
     - Overflow (tracks)
     - Most crowded gcell
     - Die above 100%
     - Wire length (um)
   * - half of M2, 0.3 of M3, 0.2 above
     - 1 (one M6 edge)
     - 104%
     - 0.6%
     - 452,386
   * - no capacity held back
     - 0
     - 120%
     - 1.2%
     - 451,439

On the final database the route stage printed::

    global route overflow: 0
    global route: setup at ss WNS 0.0 TNS 0.0 ps, hold at ff WNS -5.8 TNS -12.8 ps
    global route repair: setup at ss WNS 0.0 TNS 0.0 ps, hold at ff WNS 0.0 TNS 0.0 ps

The repair on the global routes added 1,475 hold buffers (margin 10 ps, 27
ends) and one slew buffer. The repair against crosstalk was left on, because
it added the same 5 and 20 buffers with and without it on an earlier database.

Decoupling
----------

The route stage places decap cells in the free row space after the repair at
global route and before the detailed route, so that the router treats them as
placed cells. ``flow/decap.tcl`` cuts every row into free stretches, splits
them at the channel fence edges and ranks them in three groups:

1. stretches inside the four channel fences, where the decaps join the
   fence's group,
2. stretches within 2 um of a cell that drives a clock net (tree buffers and
   clock gates, 1,430 cells), nearest first,
3. stretches in 10 um bins whose cells cover at least 40% of the row area,
   densest first. All of these lie below the macro row.

Each stretch keeps 8 sites (the width of a ``BUFx4f``) free at its left end
for the hold ECO, and the decaps may take at most 60% of the free sites. The
largest cell that fits goes first. The fill stage then places plain fillers
in what is left. OpenROAD's ``insert_decap`` was not used, because it places
by the hot spots of a static drop analysis, and the static drop here is under
1% and says nothing of where the clock and the channels draw their current.

The kit's Liberty has no decap cells and its LEF gives only their size, so
the capacitance is an estimate of 0.071 fF a fin. That is the gate oxide of a
20 nm gate over a fin 32 nm high and 6.5 nm wide at 1 nm EOT, as the cell
netlists and the TT model card give them, plus both overlaps. ``DECAPx1`` has
6 fins and ``DECAPx10`` has 60.

.. list-table:: Decaps placed, from ``logs/route.log`` and the final DEF
   :header-rows: 1

   * - Cell
     - Count
     - Estimated capacitance
   * - ``DECAPx10_ASAP7_75t_L``
     - 18,926
     - 81.0 pF
   * - ``DECAPx6_ASAP7_75t_L``
     - 2,998
     - 7.7 pF
   * - ``DECAPx4_ASAP7_75t_L``
     - 2,106
     - 3.6 pF
   * - ``DECAPx2_ASAP7_75t_L``
     - 3,479
     - 3.0 pF
   * - ``DECAPx1_ASAP7_75t_L``
     - 2,480
     - 1.1 pF
   * - total
     - 29,989
     - 96.4 pF

The route stage printed::

    decaps: 29989 cells, 96.4 pF (estimated), 7439 um2 on 55% of the 927181 free sites
    decaps by place: 10747 in the channel fences, 16233 near clock drivers, 3009 in dense bins

The 60% limit was not reached. A decap holds only its rails and first-metal
shapes inside its own outline, and the detailed router drew exactly the same
wires as without decaps (the ``NETS`` section of ``10_routed.def`` is
identical), with the same count of violations after each pass (3,522 after
the first). The hold ECO found the same 3 ends at FF in the functional mode
and placed its buffers with 0 router violations. The figures below come from
the same tree's database (``8_cts``). The run without decaps is the flow
before this change, in ``build`` with eight threads. The run with decaps is
``make BUILD=FOLDER ROUTE_THREADS=4 route eco fill final`` in a build folder
of its own, with four routing threads where the make files pin eight.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without decaps
     - With decaps
   * - wire length, vias
     - 362,913 um, 443,928
     - 362,913 um, 443,928
   * - detailed route violations left
     - 0
     - 0
   * - fillers placed
     - 468,385
     - 213,482
   * - ``drt::check_drc`` on the final design
     - 0
     - 0
   * - func at SS, setup and hold
     - +15.9 ps, +7.4 ps
     - +15.8 ps, +7.3 ps
   * - func at FF, setup and hold
     - +257.5 ps, +6.4 ps
     - +248.2 ps, +6.5 ps
   * - shift at SS, setup and hold
     - +809.9 ps, +7.4 ps
     - +809.8 ps, +7.3 ps
   * - shift at FF, setup and hold
     - +889.3 ps, +6.4 ps
     - +889.3 ps, +6.5 ps

A partial sign-off of the layout with decaps (``signoff run signoff/ccm.toml
--only drc,ir,routing,placement,lvs -j 2``, after ``make gds``) passed all
five checks. Its drc check ran the kit's deck on 74 of the die's 368 windows,
so the other windows are unchecked, and it found no marker outside the 14
rules that stock blocks break too. The static drop was 0.92% on VDD and 0.87%
on VSS, as in the whole sign-off without decaps. Neither the power check nor the timing checks were run,
and the decaps' gate leakage is counted nowhere, because the cells have no
Liberty view.

These runs used the first clock tree. The final design, on the second tree,
holds 26,335 decaps (81.4 pF, estimated), and its figures are in the closure
record ("Closure of the hold margin, the clock tree and the flow's timing").

Decaps placed after routing would also have been clean here. On the database
without decaps after its hold ECO (``10_eco``), ``filler_placement`` with the
decap cells in its list placed 53,140 decaps, and ``drt::check_drc`` then
found no violation (a session outside the flow). The fill stage keeps plain
fillers all the same, so that the decaps stay where the ranking puts them
and within their limit.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - wall time, four threads
     - 13 s
   * - violations after the first pass
     - 3,531 (3,079 of them M2 spacing)
   * - passes to zero violations
     - 6
   * - violations left, ``reports/route_drc.rpt``
     - 0
   * - wire length
     - 362,967 um
   * - vias
     - 438,848
   * - antenna violations (``check_antennas``)
     - 0

ASAP7's technology LEF has no antenna rules, so ``check_antennas`` can only
report none. It runs after routing and in the final stage all the same.

Hold ECO
--------

Routing is repaired in the flow for setup at SS and for hold at FF in the
functional mode, with ``scan_en`` left free so that the shift paths are held
too. Sign-off also times hold at SS and in the shift mode, where the reset
inputs are plain data. The ECO therefore times one mode at one corner a
round, on the parasitics extracted right after routing, and repairs the ends
under 5 ps. The forwarded control clock gets a buffer in front of its port,
since its data is the clock itself. On the final database every round found
nothing to repair. The two earlier databases in the table needed it.

.. list-table::
   :header-rows: 1

   * - Database, round
     - End
     - Hold before
     - Repair
     - Hold after
   * - earlier tree, func at FF
     - ``ctl_clk_out``
     - -7.0 ps
     - one BUFx2 before the port
     - +6.4 ps (new wires not extracted)
   * - later tree, shift at SS
     - ``u_core_reset_sync.first_n`` D, ``u_ctl_reset_sync.first_n`` D
     - -32.5 ps, -29.4 ps
     - 4 hold buffers
     - over 5 ps
   * - same, shift at FF
     - the same two ends
     - -2.1 ps
     - 2 hold buffers
     - +6.3 ps in the final session

The shift-mode misses were first seen in a partial sign-off
(``signoff run signoff/ccm.toml --only slack,electrical,placement,macros,grid,routing``)
of a layout routed before the ECO existed::

    fail hold/shift/SS: -0.039705 ns (at least 0), rst_n to u_core_reset_sync.first_n$_DFF_P_/D; 2 of 21396 endpoints miss

Timing after routing
--------------------

The final stage times each mode at each corner in a session of its own, on
parasitics extracted from the filled design, with ``scan_en`` held as
sign-off holds it.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup slack
     - Worst hold slack
     - Slew, capacitance faults
   * - func, SS
     - +12.4 ps
     - +18.7 ps
     - 0, 0
   * - func, FF
     - +264.6 ps
     - +6.7 ps
     - 0, 0
   * - shift, SS
     - +847.3 ps
     - +18.7 ps
     - 0, 0
   * - shift, FF
     - +913.1 ps
     - +6.7 ps
     - 0, 0

Fill, checks and GDS
--------------------

``flow/fill.tcl`` placed 474,122 fillers (``FILLER`` and ``FILLERxp5``, LVT
and SLVT) and kept the 5,384 taps. Every one of the 576 row lines is full.
The decaps are already in place from the route stage (see Decoupling above).
``check_power_grid`` finds both supplies
connected, and ``drt::check_drc`` finds 0 violations in the final design.

``scripts/check_m7_bands.py`` reads the final DEF and finds 2,478 wire pieces
and 6,145 vias on M7, supply straps included, and none in the eight reserved
bands. With one signal wire moved into the first band it fails::

    check_m7_bands: in a band: wire of _01524_ at 13.984 19.984 14.016 30.016
    check_m7_bands: FAIL 1 shapes on M7 lie in the reserved bands

``scripts/merge_gds.py`` streams ``ccm_final.def`` with the platform's layer
map and the LVT and SLVT cell layouts, keeping the cells as instances. The
platform ships no layout of ``fakeram_256x128``, so that cell keeps the
outline of its LEF view. The script reads the result back::

    merge_gds: build/route/layout/ccm.gds opens with top cell ccm, 529567 instances of 124 cells as in the DEF, 141 cells in all, none empty

Sign-off
--------

The partial sign-off on the layout before the last change of the global
route passed every check it ran::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  macros       7 of 7 items passed
    figures: ... setup_slack_ns=0.018441 hold_slack_ns=0.006668

The whole sign-off on the final layout
(``make -f Makefile -f tools/route.mk BUILD=build/route SIGNOFF_OUT=build/route/so_full signoff``,
46 minutes with four jobs) ended in ``SIGNOFF FAIL`` with 19 checks passed.
Slack passed at every mode and corner (setup +19.4 ps at SS, hold +5.8 ps at
FF), as did routing (0 router violations), lvs, grid, clocks and electrical.
The failures had three causes.

.. list-table::
   :header-rows: 1

   * - Checks
     - What the report says
     - Cause and fix
   * - equiv, rtl, structure, crossings, power, ir, gatesim (final netlist), parasitics
     - ``Cannot add cell `\macro_clock_0' because a signal with the same name was already created``;
       356 loaded nets without parasitics, ``macro_clock_*`` and ``scan_enable_*``
     - The clock tree and scan enable buffers had the names of their nets.
       They are named apart from their nets upstream now, and the final stage
       stops on any net that shares its name with a cell.
   * - drc
     - ``rule/M4.S.2: 132 of 'Min. horizontal spacing between M4 : 40nm'``,
       ``rule/M4.W.5: 36 of 'Min. horizontal width of M4 : 44nm'``, stock blocks have none
     - The merge had kept the SRAM's LEF pins, 24 nm stubs on M4, which the
       deck reads as metal. The SRAM cell now keeps only its outline.
   * - gatesim (synthesized netlist), record
     - ``s_axil_bresp is 00 while s_axil_bvalid is low, after a response of 10``;
       ``runs/signoff.csv has no row for ccm``
     - Not from the layout. The bench's check of the response outputs and the
       first recorded run are open.

``scripts/check_ir.py`` holds each rail of the sign-off report to 3%. On that
run it failed, because sign-off's ir check could not run::

    check_ir: sign-off's ir check is error
    check_ir: FAIL VDD: no drop reported
    check_ir: FAIL VSS: no drop reported

It also fails on a report without the ir check and on a rail over the limit::

    check_ir: FAIL VDD: 3.412% of the supply (limit 3%): 3.412 % (at most 3), 21.5 mV at _123_ (10, 20)

Open points
-----------

- The router warns that three pairs of macros abut with pins or obstructions
  too near (``g_bank[1]`` and ``g_bank[2]`` first). Its own check and
  sign-off's routing check pass, and the GDS has no macro layout to check
  against.
- The GDS has no layout of the SRAM macro, only its outline, so DRC sees
  nothing inside it and LVS traces the wires to its LEF pins.
- The SPEF of both corners comes from the one set of extraction rules that
  the platform has.
