First placements
================

The first placements judged the floorplan and the pipeline at the slow corner
(SS, 0.63 V, 100 C) in the functional mode, with scan flops, clock gates, the 5%
derates, 30 ps of setup uncertainty and ideal clocks. The target at this stage
was a worst setup slack no worse than -50 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes
     - Cells placed
     - WNS (ps)
     - TNS (ps)
     - Utilization after placement
   * - ``make layout`` on the first full RTL
     - 5
     - 30,099
     - +53.0
     - 0.0
     - 55.6%
   * - ``make -f tools/synth.mk BUILD=build/lead synth``, then ``make -f tools/layout.mk BUILD=build/lead layout``
     - 9
     - 42,314 synthesized
     - +57.8
     - 0.0
     - 54.7%
   * - ``bash .ci/run`` on a clean clone (register copies, kit-cell reset bypass)
     - 9
     - 44,267 with taps
     - +54.2
     - 0.0
     - 54.9%

Every run met the target, so no pipeline stage had to move. The worst paths of
the last run lie inside single interpolators, from the lane's fraction or
operand registers to the product register of a ``ccm_lerp`` stage::

    Startpoint: g_lane[3].u_lane.y_result_fraction_z[2]$_DFF_P_
    Endpoint: g_lane[3].u_lane.u_lerp_z.scaled[11]$_DFF_P_
                                  54.2   slack (MET)
    Startpoint: g_lane[0].u_lane.operand[72]$_DFF_P_
    Endpoint: g_lane[0].u_lane.g_x[3].u_lerp_x.scaled[12]$_DFF_P_
                                  61.3   slack (MET)

These are the subtract and the 13 x 8 product of one interpolation, 24 to 29
cells deep, with short wires. The matrix, which the plan review had estimated
at about 1,080 ps for one stage (R8), comes next with its second stage
(``u_matrix.out_pixel``, 76.7 ps of slack) now that the products are registered
in carry-save form.

The hold figure of -8.0 ps in every run is the forwarded clock ``ctl_clk_out``
against its 8 ps hold uncertainty with ideal clocks. It is left to the clock
tree, which adds the buffer that the forwarded clock needs.

The global-route estimate showed no overflow. At most 0.4% of the die was above
100% of what detailed routing can fill, at the south ends of the pin channels.
The cell count after placement includes the taps and the buffers added by
repair.
