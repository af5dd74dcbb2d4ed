STATUS in each release
~~~~~~~~~~~~~~~~~~~~~~

``STATUS`` (``0x000C``) gives the lane count in bits 3:0 (``LANES``) and, from
release 1.1 on, the revision in bits 15:12 (``REVISION``). Release 1.0 has no
``REVISION`` field, so those bits read 0 there. Each release reads:

.. list-table::
   :header-rows: 1

   * - Release
     - Cell
     - ``LANES``
     - ``REVISION``
     - Power-up wait
   * - 1.0
     - ``ccm``
     - 9
     - 0
     - needed
   * - 1.1
     - ``ccm``
     - 9
     - 1
     - needed
   * - ``ccm5``, the function of 1.1 at five lanes
     - ``ccm5``
     - 5
     - 1
     - needed
   * - 1.2 of ``ccm5``
     - ``ccm5``
     - 5
     - 1
     - not needed
   * - 1.2 of ``ccm``
     - ``ccm``
     - 9
     - 1
     - not needed
   * - ``ccm8k``, 1.2 of ``ccm`` at 1.2 GHz
     - ``ccm8k``
     - 9
     - 1
     - not needed
   * - 1.3 of ``ccm8k``
     - ``ccm8k``
     - 9
     - 3
     - not needed

In releases 1.0, 1.1 and ``ccm5``, ``ctl_clk`` stands still while both resets
are asserted, so after a joint reset from power-up the AXI4-Lite ready outputs
show the control registers' random power-up state until those registers take
their reset on the first ``ctl_clk`` edges after the release. A transfer
offered in that time can be accepted and then lost. The power-up wait avoids
this: after you release both resets, offer no AXI4-Lite transfer and ignore the
ready outputs for 12 ``clk`` cycles (6 cycles of ``ctl_clk_out``). From release
1.2 on, a settle mark holds the handshake outputs low until the control
registers have taken their reset, so a transfer offered at once simply waits
for its ready.

Several releases read alike, and firmware must then act as follows:

- Where ``REVISION`` reads 0 or 1, the block may be one that needs the
  power-up wait, so apply it. ``STATUS`` is itself read over AXI4-Lite, and
  that read is a transfer which the wait protects, so the wait cannot be
  decided from it. Firmware that can meet more than one release applies the
  wait after every joint release of both resets. It costs nothing where it is
  not needed.
- ``LANES`` 9 with ``REVISION`` 1 is release 1.1, release 1.2 of ``ccm`` or
  ``ccm8k``. Their registers are the same. Take the grade, and with it the
  ``clk`` frequency (1.0 or 1.2 GHz) and that of ``ctl_clk_out`` (500 or
  600 MHz), from the chip that the firmware is built for, never from
  ``STATUS``.
- ``LANES`` 5 with ``REVISION`` 1 is ``ccm5`` or its release 1.2, which differ
  for firmware only in the power-up wait.
- ``REVISION`` 3 marks release 1.3 of ``ccm8k`` apart from every earlier
  release. Its four bits come from tie cells that a metal-only change can
  rewire, so a later metal fix of that release may read another value, which
  its notes give.
