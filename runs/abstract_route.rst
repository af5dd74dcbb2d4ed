Abstract routing trial
======================

The hand-off abstracts of ``ccm5`` (``views/ccm5/ccm5.lef``) and of release 1.1
(``views/1.1/ccm.lef``) obstruct M1 to M6 over the whole block and M7 outside
the eight reserved bands. Each signal pin is left open on its own layer, with
0.072 um of the layer's spacing around it. The openings of the 1.1 abstract had
been tried with one open router on 12 pins, and those of ``ccm5`` not at all.
This trial routes every signal pin of both abstracts, and one bus net through
every band, with the project's router in a small test top.

The runs were ``make abstract-route`` and ``make abstract-route-closed``, on
commit c86681e with the trial's files added. Both targets are steps of CI. The logs, the router's violation reports, the routed DEF
files and a summary of each case are in ``build/abstract_route/``
(``ccm5.log``, ``ccm5/route_drc.rpt``, ``ccm5/route_trial.def``,
``ccm5/summary.txt`` and so on).

Test top
--------

``tests/abstract_route/route_trial.tcl`` reads the kit's technology and cell
LEFs and one abstract, and builds the top in the database. The block is placed
in R0 (integration notes, section "Orientation") with its lower-left corner at
30.72 um and 30.24 um, on the grid that the notes give, and the die leaves the
same margins on the far sides. The die is 273.216 x 211.680 um for ``ccm5`` and
285.120 x 220.320 um for ``ccm``. The platform's tracks are laid over it.

Every signal pin is joined to a top pin on the die edge of its own side. That
gives 40 nets on M4 at the west edge, 40 on M4 at the east edge and 152 on M5 at
the south edge. Each top pin has the shape and layer of the block pin that it
faces. In the level cases it lies on the same track, so the wire can cross the
margin straight. In the offset cases every top pin is moved 4.8 um along its
edge (about three pin pitches), so every wire must step aside outside the block
and still arrive on the pin's own layer.

Eight bus nets, one per band, run from an M7 pin on the north edge of the die to
one on the south edge, on the middle track of the band. The script computes the
bands from the block width by the floorplan's rule instead of reading them from
the abstract, so an abstract that closes a band cannot hide it. All eight
computed bands of each block equal those of the integration notes (``ccm5``
band 0 from 8.816 um to 17.584 um, ``ccm`` band 7 from 205.040 um to
214.384 um). OpenROAD's commands give no layer range to a single net, so the bus nets route on M2 to M7 like the
others. Over the block M1 to M6 are obstructed and M8 is above the routing
range, which leaves M7 inside the bands as the only way across.

The router runs global and detailed routing on M2 to M7 with 4 threads and no
capacity held back. The script then checks the routed wires itself. A case
passes when all four checks pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - Router violations
     - The detailed router's violation report lists none.
   * - Nets joined
     - The wire of every net touches all its terminals in one piece of metal,
       followed through touching boxes on each layer and through the vias.
   * - Obstructions
     - No wire overlaps an obstruction of the abstract on its layer, or comes
       closer to it than the layer's spacing for wide metal (0.072 um on M4 to
       M7, 0.018 um on M1 to M3).
   * - Bus nets
     - Every box of a bus net over the block lies on M7 inside the net's band,
       and these boxes span the full height of the block.

Results
-------

Both abstracts pass in both cases. Every pin was reached on its own layer
through its opening, and every bus net crossed the block as one straight M7
wire in its band.

.. list-table::
   :header-rows: 1

   * - Case
     - Top pins
     - Signal pins
     - Nets routed
     - Router violations
     - Obstruction faults
     - Bus nets across in their band
     - Vias
     - Wire length
   * - ``ccm5``
     - level
     - 232
     - 240 of 240
     - 0
     - 0
     - 8 of 8
     - 0
     - 8,747 um
   * - ``ccm5``
     - moved 4.8 um
     - 232
     - 240 of 240
     - 0
     - 0
     - 8 of 8
     - 660
     - 9,866 um
   * - ``ccm`` 1.1
     - level
     - 232
     - 240 of 240
     - 0
     - 0
     - 8 of 8
     - 0
     - 8,816 um
   * - ``ccm`` 1.1
     - moved 4.8 um
     - 232
     - 240 of 240
     - 0
     - 0
     - 8 of 8
     - 664
     - 9,935 um

In the level cases each pin net is one segment on the pin's layer. In the
routed DEF of ``ccm5``, ``m_axis_tdata[0]`` runs on M4 from the top pin at
x 273.204 um to x 242.469 um, which ends inside the block pin 0.027 um past the
east edge. In the offset cases the router stepped aside in the margin, on M2 to
M6 for the west and east pins and on M3 to M7 for the south pins, and entered
every opening on the pin's own layer and track. For example, ``s_axis_tdata[0]``
steps from y 38.700 um to 33.900 um on M5 at x 0.204 um, then runs on M4 to
x 30.732 um. The M7 wires of pin nets (10 nets of ``ccm5``, 13 of ``ccm``) all
lie in the margin south of the block.

.. code-block:: text

   abstract-route ccm5-offset: pin nets joined to their block pin: 232 of 232
   abstract-route ccm5-offset: bus_band0: band 39.536-48.304 um, wire 211.648 um, crosses on M7 inside the band
   abstract-route ccm5-offset: wires against the abstract's obstructions: 0 shorts, 0 under the wide spacing
     (M1 0.018, M2 0.018, M3 0.018, M4 0.072, M5 0.072, M6 0.072, M7 0.072, M8 1.000 um), on 0 nets
   abstract-route ccm5-offset: nets 240, routed 240, router DRC 0, obstruction faults 0, bus nets crossing in their bands 8 of 8
   abstract-route ccm5-offset: PASS

Each case took 0.2 to 0.3 s of wall time, of which global and detailed routing
took about 0.1 s each. Both make rules together ran in under 5 s.

Closed abstracts
----------------

``make abstract-route-closed`` writes three closed
copies of the ``ccm5`` abstract into ``build/abstract_route/closed/`` with
``tests/abstract_route/close_abstract.awk``, routes each level, and passes only
where the trial fails with its own verdict. All three failed.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change to the abstract
     - Router violations
     - Trial's finding
   * - ``pins``
     - M4 and M5 obstructed over the whole block, which closes every opening
     - 0
     - 232 shorts with the obstructions, one on every pin net
   * - ``narrow``
     - Every opening filled up to 0.024 um of its pin
     - 464
     - 544 places where a wire comes closer than 0.072 um to an obstruction, on
       all 232 pin nets
   * - ``bands``
     - A 2 um M7 bar across the whole width at half height
     - 0
     - No bus net crosses the block. All eight went round it, with 238 to 398 um
       of wire in place of 211.6 um

The ``pins`` copy shows why the trial checks the wires against the abstract
itself. The router took every wire straight into a pin that the abstract covers
and counted no violation, so it does not count a wire that overlaps an
obstruction lying over the pin that the wire reaches. OpenROAD's detailed
router also counted no violation on the same copy, in one run that stopped
before the trial's own checks. A router's count alone therefore cannot tell an
open pin from a closed one. In the ``narrow`` copy the router's 464 violations were metal spacing, two per pin,
each in the 0.024 um gap between a pin and the obstruction beside it.

.. code-block:: text

   abstract-route ccm5-closed-pins: FAIL: wires of 232 nets meet the abstract's obstructions (232 shorts, 0 too close)
   abstract-route ccm5-closed-bands: FAIL: bus nets not crossing in their bands: bus_band0, bus_band1, bus_band2,
     bus_band3, bus_band4, bus_band5, bus_band6, bus_band7

No closed copy left a net unjoined, so the check of joined nets was tried once
by hand on a copy of the script in ``build/abstract_route/selftest/``. With the
wire of ``s_axis_tdata[0]`` removed after routing, it failed with one net not
joined. With the block pins taken 1 um north of where they were routed, it
failed with all 232 pin nets not joined. The make rule also failed on a missing
abstract (the trial's own verdict), on a router command that exits at once (no
verdict) and on a time-out of 0.05 s (exit 124).

What was not checked
--------------------

The trial uses the project's router in a test top, not the chip's router or
flow, and OpenROAD's router only once, on the ``pins`` copy. The top has no
cells, no other macros and no traffic near the block, and each pin is reached
only from its own side, with no wire running along the edge in front of the
openings. Each band carried one wire on its middle track, so full bands (137 to
146 tracks) and the tracks next to the band edges were not routed. Only R0 and
one instance were tried. M8 and M9 lie above the routing range, so the supply
pins, a chip grid over the block and chip signals on M8 were not tried. The
obstruction check applies only the wide spacing of each layer and leaves
end-of-line and via rules near the obstructions to the router. The trial reads
the abstract and not the block's GDS, so it shows that chip wires keep off what
the abstract obstructs, not that the abstract covers the layout. The 1.0
abstract was not tried.
