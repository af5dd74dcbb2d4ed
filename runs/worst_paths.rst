Worst paths of the first sign-off
=================================

These excerpts come from the sign-off timing reports of the design that the
clean-checkout run of 5ef5f9d signed off (run record "Sign-off from a clean
checkout"). That run's
reports were not kept, so the same flow was built again from 3dfee19, whose
flow, constraints and RTL equal those of 5ef5f9d, and timed with::

    make final gds views
    signoff run signoff/ccm.toml --only timing -j 4 --out build/signoff-timing-base

It gave the same figures as the recorded run: setup +23.4 ps (``func``, SS) and
hold +2.1 ps (SS, both modes), +2.7 ps at FF. Times below are in ps, rounded
from the reports, and the clock arrivals are the propagated latencies at each
register's clock pin. The run record "Closure of the hold margin, the clock tree and the flow's
timing" follows each margin to its cause
and gives the changes that followed.

.. list-table::
   :header-rows: 1

   * - Check
     - Start point
     - End point
     - Launch, capture clock
     - Slack
     - Unit
   * - setup, ``func``, SS
     - ``g_lane[1].u_lane.operand[72]``
     - ``g_lane[1].u_lane.g_x[3].u_lerp_x.scaled[12]``
     - 501.7, 1440.7 (440.7 in its cycle)
     - +23.4
     - x interpolator of lane 1 (``ccm_lerp`` in ``ccm_lane``)
   * - hold, ``func`` and ``shift``, SS
     - ``g_bank[4].u_bank.u_ram`` (clock pin)
     - ``g_bank[4].u_bank.read_word[3]``
     - 330.7, 528.2
     - +2.1
     - read register of bank 4 (``ccm_sram_bank``)
   * - hold, ``func`` and ``shift``, FF
     - ``g_bank[4].u_addr.ram_write_data[103]``
     - ``g_bank[4].u_addr.ram_write_data[107]`` (``SI``)
     - 248.9, 289.7
     - +2.7
     - write data register of bank 4 (``ccm_bank_addr``), one scan hop

Setup
-----

The worst setup path runs from an operand register, behind the lane's operand
clock gate, through the 8-bit weight multiply and the sum of the x
interpolator: 14 full-adder levels, most of them SLVT, with two repair buffers::

    0.5017 ^ g_lane[1].u_lane.operand[72]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.5678 ^ g_lane[1].u_lane.operand[72]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.6360 v g_lane[1].u_lane.g_x[3].u_lerp_x._424_/CON (FAx1_ASAP7_75t_SL)
    0.8169 ^ g_lane[1].u_lane.g_x[3].u_lerp_x._466_/Y (INVx1_ASAP7_75t_SL)
    1.2149 ^ g_lane[1].u_lane.g_x[3].u_lerp_x._600_/CON (FAx1_ASAP7_75t_L)
    1.4068 ^ g_lane[1].u_lane.g_x[3].u_lerp_x.scaled[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    1.4407 ^ g_lane[1].u_lane.g_x[3].u_lerp_x.scaled[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
             -0.0300 clock uncertainty, +0.0413 clock reconvergence pessimism, -0.0218 library setup time
    0.0234   slack (MET)

The logic takes 905 ps. The margin is set as much by the clock as by the
logic: the launching register's gate branch is seven buffers deep and arrives
61 ps after the capturing register's, so the path loses 61 ps of its cycle to
skew between two gated branches of one lane.

Hold at SS
----------

The worst hold end is a read register of bank 4, taking the SRAM's read data
directly (no port is involved)::

    0.3273 ^ macro_clock_buffer_4/Y (BUFx4_ASAP7_75t_L)
    0.3307 ^ g_bank[4].u_bank.u_ram/clk (fakeram_256x128)
    0.5269 v g_bank[4].u_bank.u_ram/rd_out[3] (fakeram_256x128)
    0.4104 ^ g_bank[4].u_bank.u_read_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
    0.5282 ^ g_bank[4].u_bank.read_word[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
             +0.0080 clock uncertainty, -0.0185 clock reconvergence pessimism, +0.0072 library hold time
    0.0021   slack (MET)

The SRAM's access (218 ps typical, 196 ps with the 10% early derate) must
cover the 197 ps by which the read registers' clock trails the macro's. The
macro is clocked early on purpose, 50 ps ahead of its address and data
registers at FF, to meet its inputs' hold. The read registers sit behind their
clock gate and three more buffers, 118 ps after the gate's input, so the two
aims met with 2 ps to spare. The same end is the worst in the shift mode,
since scan shift does not change the read path.

Hold at FF
----------

The worst hold end at FF is a scan hop between two write data registers of
bank 4, under one clock gate::

    0.1045 ^ g_bank[4].u_addr.u_data_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
    0.2489 ^ g_bank[4].u_addr.ram_write_data[103]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.2809 v g_bank[4].u_addr.ram_write_data[107]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    0.2897 ^ g_bank[4].u_addr.ram_write_data[107]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
             +0.0080 clock uncertainty, -0.0281 clock reconvergence pessimism, +0.0087 library hold time
    0.0027   slack (MET)

The hop has no logic (32 ps from clock to ``SI``), and the gate's subtree is
seven buffers deep inside the channel fence, so the two registers' clocks part
after the gate and arrive 41 ps apart. The scan input's hold is timed in both
modes, so this end is the worst at FF in ``func`` and ``shift`` alike. It does
not lie at a port.

What sets the margins
---------------------

All three ends lie in the first or last stages around the SRAMs and lanes, and
each depends on the clock tree more than on its logic: gated branches that run
seven levels deep, from a tree that the builder delayed to match its branches
into the channel fences. The flow's own final timing read these ends 4 to 5 ps
better in hold and 7.5 ps worse in setup than sign-off, which the closure
record explains.
