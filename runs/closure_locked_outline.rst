============================================================
Violations at the locked outline with the rebuilt clock tree
============================================================

1 Runs
============================================================

The locked outline (core 3,024.04 x 2,156.96 um) and the clock tree of
the run record of the latency budget were taken through every stage.
Each class of violation was read at the stage that first shows it, on
the layout of run ``latency_tree_3``, and then on the sign-off
command's own checks of the same layout (``signoff run --only
placement,routing,antenna,electrical,slack,clocks``, run
``tree_partial``). The one antenna violation that this found was fixed
and checked again in run ``record_final``.

2 Violations by class
============================================================

The table below gives each class before and after its repair, with the
stage that repaired it.

.. list-table:: Violations by class (ss unless stated)
   :header-rows: 1

   * - Class
     - Found
     - Repair
     - After
   * - setup
     - WNS -0.461 ns, 19 canceller endpoints, after the tree (estimate)
     - ``3_cts`` repair: 1,424 resized, 3,820 buffers
     - +0.946 ns func, +11.557 ns shift (extracted); sign-off slack passes
   * - hold
     - 144 endpoints after the tree (estimate)
     - ``3_cts`` repair: 131 hold buffers, 26 resized
     - +0.088 ns at ff in both modes, no ECO delay cell needed; 279 hold buffers in all, 0.29% of the cell area
   * - slew and capacitance, signal nets
     - 3,405 slew and 51 capacitance violations with 20% margin after the tree
     - ``3_cts`` repair: 3,049 buffers in 2,654 nets
     - none; sign-off electrical passes (19 of 19)
   * - slew, clock nets
     - 0.525 ns on a region feed line driven by ``clkbuf_8`` (run ``latency_tree_2``)
     - at the cause: the feed became ``clkbuf_16``
     - none in the ECO's slew rounds; clock-pin slew 0.121 ns at tt
   * - congestion
     - no overflow in global routing (0 / 0 / 0)
     - ``-``
     - none
   * - router DRC
     - 0 after detailed routing
     - ``-``
     - 0; sign-off routing passes
   * - antennas, router's check
     - 421 after global routing
     - diodes and jumpers at ``4_route``
     - 0
   * - antennas, open checker with the platform views
     - 11 pins on ``4_route``
     - ECO: a buf_8 at each pin
     - 1 left in sign-off: the buffer of an SRAM address pin (``u_tb_ram`` ``addr0[2]``) had gone to the macro's origin, 144 um from the pin, and its met4 side-area ratio was 3,881 against 3,487
   * - antennas, after the fix
     - 11 pins on ``4_route``, as before
     - ECO places each buffer at its pin
     - 0; sign-off antenna passes (run ``record_final``)

3 Result
============================================================

With the antenna buffers at their pins, the layout of the final flow
(run ``record_final``, the same clock and timing figures as
``latency_tree_3``) has no violation left in any class above. The
sign-off figures of that run renew ``runs/signoff.csv``. The whole
sign-off, with DRC, LVS, IR drop and the function checks, is the run of
``make signoff`` from a clean checkout.
