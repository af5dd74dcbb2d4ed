Release 1.1 ECO
===============

Release 1.1 adds the white clip (the ``CLIP`` register, ``STATUS.REVISION`` and
the clip of the matrix result on its way into the output queue) as an ECO on
the routed release 1.0 database that ``make`` rebuilds. The patched RTL,
model, specification and testbench are the patches in ``eco/``. The ECO's
layout stages (``eco/patch.tcl``, ``eco/repair.tcl``, ``eco/route.tcl``) then
make the change at gate level, and the 1.0 final stage, extraction and final
timing run on the result unchanged (``make eco-final``).

The run below is ``eco-1`` in ``runs/runs.csv``: ``make eco-final eco-views
eco-paths eco-equivalence eco-checks`` and ``signoff run signoff/ccm_eco.toml
-D build=build -j 4`` on the build of the 1.0 database from the same commit.

What the ECO changed
--------------------

The patch adds the 24 registers under the names that synthesis of the patched
RTL gives them (``u_csr.clip_level[*]$_DFFE_PP_`` on ``ctl_clk``,
``u_matrix.white_level[*]$_DFFE_PP_`` on ``clk``) and 200 gates named
``eco_clip_*``. The CSR registers are clocked from the ungated ``ctl_clk`` leaf
of ``u_csr.s_axil_awready`` and the matrix registers from the ungated ``clk``
leaf of ``u_matrix.product_valid``, with no new clock buffer. The decode of a
``CLIP`` write, its strobes and its reset, the frame level offered to the core,
the address decode of both ports, the write error, the read response, the read
data and the ``REVISION`` bit are gates in front of the D pins that they change,
and each old D net stays as one input of the new gate. The clip is a 12-bit
compare per colour, split into two carry chains of six bits, and a select in
front of each of the 36 inverters that fed the queue entries from the result
register, while the result register's scan outputs stay on their nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO stage's count
     - Sign-off ``frozen`` figure
     - Bound in ``ccm-eco``
   * - Cells added
     - 240 (24 registers, 200 gates, 16 hold buffers), and 209 fillers
     - 240
     - at most 260
   * - Cells removed
     - 183 (the tie cell of read data bit 12, 171 decaps, 11 fillers)
     - 1 (decap and filler cells are not judged)
     - at most 1
   * - Cells resized, moved
     - 0, 0
     - 0, 0
     - 0, 0
   * - Nets rerouted
     - 379 (240 new, 124 touched 1.0 nets, 15 1.0 nets that the router moved)
     - 381
     - at most 400

.. image:: ../doc/img/ccm_eco.png
   :width: 560
   :alt: Routed release 1.1 layout with the ECO's 240 cells in blue: one group beside the control registers in the south-west, one beside the matrix result and the output queue in the south, and the hold buffers near the scan hops

The picture (``make eco-picture``) marks the ECO's cells. The CSR group lies
beside the control registers, the clip and the white level beside the matrix
result and the output queue.

Every removed cell is listed with the new cell that took its sites in
``build/eco/layout/reports/eco_changes.txt``. The 171 decaps are 1,141 of the
190,032 decap sites of 1.0 (0.6%), and the decap capacitance, which is
estimated from the sites, falls by the same share.

The 12 ``clip_level`` flops were threaded into chain 0 between
``u_csr.write_strobe[3]`` and ``u_csr.write_data[24]`` (257 flops, 34 um more
scan wire), and the 12 ``white_level`` flops into chain 3 between
``u_matrix.product_carry[73]`` and ``u_matrix.product_sum[150]`` (672 flops,
29 um). Each new flop takes the scan enable of the nearest scan enable buffer
that has a load to spare, and no buffer drives more than 32 pins.

Faults found on the way
-----------------------

The first patch decoded ``0x0010`` from address bit 2 where word address 4 is
bit 4. The equivalence check of a netlist written from the patched database
against the patched RTL found it (difference at ``s_axil_rdata[0]``), and it
passed once the decode took bit 4.

The first stitch gave each new flop the scan enable of its chain neighbour,
which left two scan enable buffers with 43 and 40 pins against the flow's 32.
The next version chose the nearest buffer with room, but matched every cell of
the scan enable buffer's type, so that some new flops took a clock or repair
net as scan enable. The reset simulation of the ECO netlist read unknown pixel
outputs, the scan simulation read unknown data out of chains 0 and 3, and the
equivalence check failed. Only the scan enable tree's own buffers are taken
now, and all three pass.

Timing
------

The repair ran four rounds (``func`` and ``shift`` at SS and FF), each on the
1.0 extraction with the touched nets estimated from the placement, with every
1.0 cell and every untouched 1.0 net locked. Before repair, hold at SS in
``func`` read -39.9 ps on new scan hops and address decode paths. The repair
added 16 hold buffers. Some of them went on 1.0 scan hops of the ``clk`` leaf
that took the 12 new sinks, whose latency grew, for example
``g_lane[3].u_lane.pixel_valid[6]`` to ``pixel_valid[5]``, now +23.9 ps at FF.

The worst setup path through the clip, ``func`` at SS, from
``make eco-paths``:

.. code-block:: text

   Startpoint: u_matrix.white_level[6]$_DFFE_PP_
   Endpoint: u_queue.g_entry[5].stored[9]$_DFF_P_
                         316.3  316.3   clock network delay (propagated)
        6   13.3  171.9  142.0  458.2 ^ u_matrix.white_level[6]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        6   11.0   90.5   68.0  526.2 v eco_clip_white_6/Y (INVx2_ASAP7_75t_L)
        1    1.3   15.9   45.2  571.4 v eco_clip_red_carry_7/Y (AND2x2_ASAP7_75t_L)
        1    1.3   18.6   34.7  745.7 v eco_clip_red_carry_12/Y (MAJx2_ASAP7_75t_L)
       13    9.8   51.0   52.8  798.5 v eco_clip_red_below/Y (AO21x2_ASAP7_75t_L)
       12    7.8   44.9   31.3  829.8 ^ eco_clip_red_above/Y (INVx3_ASAP7_75t_L)
        1    3.4   50.8   48.6  878.4 ^ eco_clip_pixel_9/Y (AO22x1_ASAP7_75t_L)
        1   12.4  118.6   65.2  943.7 v u_queue._0301_/Y (INVx1_ASAP7_75t_L)
       20   16.2   53.9   87.2 1030.9 v rebuffer1200/Y (BUFx4_ASAP7_75t_L)
                               1040.0   data arrival time
                               1237.5   data required time
                                197.6   slack (MET)

The clip leaves 197.6 ps at SS, so the stage of the matrix's final add, which
the review's row E1 kept the clip out of, is untouched and keeps its 1.0 slack.
The worst ends of every mode and corner are the 1.0 ends, with the 1.0 figures:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup, 1.1 (1.0)
     - Worst hold, 1.1 (1.0)
     - Worst hold through a new cell
   * - ``func`` SS
     - +33.8 ps (+33.8), ``g_lane[3].u_lane.g_y[1].u_lerp_y.scaled[12]``
     - +30.2 ps (+30.2), ``g_bank[1].u_addr.ram_write_data[93]`` SI
     - +53.7 ps
   * - ``func`` FF
     - +285.9 ps (+284.6)
     - +10.1 ps (+10.1), ``g_bank[6].u_bank.read_word[30]`` SI
     - +23.9 ps
   * - ``shift`` SS
     - +5529.6 ps
     - +30.2 ps (+30.2)
     - +53.7 ps
   * - ``shift`` FF
     - +5728.8 ps
     - +10.1 ps (+10.1)
     - +23.9 ps

The worst hold end at FF is the 1.0 scan hop in bank 6, which the ECO left
alone, and the worst hold through a new cell is the 1.0 scan hop that took a
repair buffer on the re-loaded ``clk`` leaf (``func`` at FF, final timing and
``make eco-paths``):

.. code-block:: text

   Startpoint: g_bank[6].u_bank.read_word[32]$_DFF_P_
   Endpoint: g_bank[6].u_bank.read_word[30]$_DFF_P_
                         157.1  157.1   clock network delay (propagated)
        2    1.3   14.3   30.4  187.5 v g_bank[6].u_bank.read_word[32]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                               187.6   data arrival time
                         184.3  184.3   clock network delay (propagated)
                         -21.8  170.5   clock reconvergence pessimism
                           7.0  177.4   library hold time
                                 10.1   slack (MET)

   Startpoint: g_lane[3].u_lane.pixel_valid[6]$_SDFF_PP0_
   Endpoint: g_lane[3].u_lane.pixel_valid[5]$_SDFF_PP0_
                         146.6  146.6   clock network delay (propagated)
        2    1.3   14.0   30.3  176.9 v g_lane[3].u_lane.pixel_valid[6]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6    4.8   11.9  188.8 v hold7320/Y (BUFx2_ASAP7_75t_L)
        1    0.7    4.7    9.7  198.5 v eco_clip_repair_4/Y (BUFx2_ASAP7_75t_L)
                               198.6   data arrival time
                         179.4  179.4   clock network delay (propagated)
                         -20.1  167.3   clock reconvergence pessimism
                           7.4  174.7   library hold time
                                 23.9   slack (MET)

Checks
------

``make eco-equivalence`` proved the ECO's final netlist equal to the patched
RTL. The own scripts passed on the ECO (``make eco-checks``): floorplan and
scan chains (16 chains, 257 to 672 flops), the M7 bands, the SLVT share, the
register fanout (no register over 32 loads), the four-state reset run on the
patched RTL and on the ECO netlist, and the scan shift through every chain of
the ECO netlist. The 1.1 abstract passed its obstruction check and equals 1.0's
outline and pins (``make eco-abstract-check``).

Sign-off
--------

``signoff run signoff/ccm_eco.toml -D build=build -j 4`` passed 30 checks and
failed only ``record``, because ``runs/signoff.csv`` had no ``ccm-eco`` rows
before the clean-checkout run with ``--record`` (run record "Sign-off from a
clean checkout", section "Release 1.1"). Beside the 1.0 sign-off of the same
build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, worst
     - +33.8 ps
     - +33.8 ps
   * - Hold slack, worst
     - +10.1 ps
     - +10.1 ps
   * - Cell area
     - 7,712.7 um2
     - 7,746.0 um2
   * - Wire length
     - 347,222 um
     - 352,590 um
   * - Power, sustained workload
     - 58.36 mW
     - 58.41 mW
   * - Static drop, VDD and VSS
     - 0.47%, 0.53%
     - 0.47%, 0.53%
   * - Clock slew at TT, worst
     - 44.7 ps
     - 50.0 ps, at ``u_matrix.white_level[7]``
   * - DRC, LVS
     - no marker beyond the stock classes; every pin traced
     - the same

``frozen`` passed with the 24 new registers allowed as added sinks of the
clock tree and the tie cell allowed as removed, and ``goals`` passed with 240
cells added, 1 removed, 0 moved, 0 resized and 381 nets rerouted. The wire
length grew by 5.4 mm, about 14 um for each rerouted net, most of it in the
scan enables of the new flops, which reach the nearest buffer with a load to
spare, and in the compare chains.

Not checked: the ECO's repair read the 1.0 extraction with estimates for the
touched nets, not a fresh extraction, so the final timing above is the first
timing of the routed ECO. It needed no second round. The pin openings of the
1.1 abstract were tried with one open router on 12 pins, not with the chip's
router. A later trial routed all of them (run record "Abstract routing trial").
