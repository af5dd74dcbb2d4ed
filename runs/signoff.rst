Sign-off from a clean checkout
==============================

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
