============================================================
Reset trees built by location
============================================================

1 Cause
============================================================

In the release 1.0 layout the synchronized core reset left
``u_core_reset.held`` through its scan bypass multiplexer and reached
its 3,348 reset and set pins through buffers that repair had inserted
(``load_slew*`` and ``rebuffer*``). The sign-off report of that layout
(run ``record_final``) shows the worst recovery path through 24 of
them, eight ``buf_2`` in a row each driving six to eight loads and the
next:

::

    2.6843 ^ rebuffer7190/X (sky130_fd_sc_hd__buf_2)
    ...
    9.5356 ^ rebuffer7172/X (sky130_fd_sc_hd__buf_2)
   12.4903 ^ u_rs_dec.cw_packet[2]$_DFFE_PP0P_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)
    3.3365   slack (MET)

``scripts/report_resets.tcl`` (``make reset-report``) was written to
read every reset distribution of a layout: the number of pins, the
buffer stages from the multiplexer output to the farthest pin, the
widest fanout at each stage, the delay from the multiplexer output to
the pins, and the worst recovery and removal slack at those pins in
func, one corner a session with the sign-off extraction. On release 1.0
it gave 24 stages and up to 7.954 ns at ss for the core reset, whose
fanout by stage read ``2/8/8/12/11/14/15/15/14/13/14/17/15/14/15/11/12/
12/13/11/11/11/13/13/10``. The recovery slack it reads, +3.337 ns, is
the sign-off figure.

2 Design
============================================================

Every synchronizer's multiplexer output now drives a tree built at
placement from its pins' locations (``flow/reset_tree.tcl``, with the
builder of the ``scan_en`` tree moved to ``flow/fanout_tree.tcl``). The
rules are in the clocking document, section 9. Five layouts led to
them, as the table below lists. Each was judged on its routed layout
with every own check, and the last is the one kept.

.. list-table:: Layouts with reset trees and spare groups
   :header-rows: 1

   * - Run
     - Tree
     - Finding
   * - ``reset_spares_1``
     - leaves of 20 pins (``buf_8``) within 250 um, a repeater every
       600 um
     - repair put 54 slew buffers on the upper branches at the tree
       stage (21 stages, 4.77 ns estimated there), and the new cells
       moved the k-means clock regions, so that the latest leaf came
       0.2 ns later (755 trim buffers); utilization reached 46.60%
   * - ``reset_spares_2``
     - leaves within 250 um, a repeater every 300 um, clock regions from
       four starts
     - clock back to 3.73 ns, utilization 46.47%, but repair put 46
       buffers on the core tree (slew and exposure to neighbours), 18
       stages and 5.13 ns at ss
   * - ``reset_spares_3``
     - ``buf_4`` leaves of 16 pins within 200 um
     - 15 stages and 4.28 ns already at placement; stopped before
       routing ended
   * - ``reset_spares_4``
     - leaves of 24 pins (``buf_8``) within 250 um, nets kept from repair
     - 11 stages, 3.45 ns at ss, no repair buffer on the trees, but
       utilization 46.65% with 29,800 um2 of slew buffers elsewhere
   * - ``reset_spares_5``
     - as ``reset_spares_4``, repair margin 10%
     - 11 stages, 3.36 ns, utilization 46.46%, every own check passes

3 Result
============================================================

The reset distributions of release 1.0 and of ``reset_spares_5`` are
compared below at ss. Stages count buffers from the multiplexer output
to the farthest pin.

.. list-table:: Reset distributions at ss (ns)
   :header-rows: 1

   * - Synchronizer
     - Pins
     - Stages before / after
     - Delay before
     - Delay after
     - Recovery before / after
     - Removal before / after
   * - ``u_core_reset``
     - 3,348
     - 24 / 11
     - 0.376-7.954
     - 2.282-3.361
     - +3.337 / +7.724
     - +0.433 / +1.972
   * - ``u_cfg_reset``
     - 74
     - 2 / 3
     - 0.389-0.896
     - 0.841-0.870
     - +22.542 / +22.604
     - +0.607 / +0.884
   * - ``u_rx_reset``
     - 26
     - 7 / 4
     - 0.196-2.439
     - 1.161-1.232
     - +87.630 / +88.832
     - +0.447 / +1.317
   * - ``u_tx_reset``
     - 7
     - 1 / 2
     - 0.384-0.386
     - 0.531-0.532
     - +88.966 / +88.901
     - +1.294 / +1.369
   * - ``u_rx_fifo.u_wr_reset``
     - 16
     - 2 / 2
     - 0.775-0.785
     - 0.767-0.769
     - +89.199 / +89.266
     - +0.999 / +0.961
   * - ``u_rx_fifo.u_rd_reset``
     - 17
     - 4 / 5
     - 0.498-1.334
     - 1.085-1.457
     - +9.879 / +9.981
     - +0.666 / +0.972
   * - ``u_clean_fifo.u_wr_reset``
     - 16
     - 0 / 2
     - 0.005-0.009
     - 0.491-0.494
     - +10.856 / +10.810
     - +0.363 / +0.470
   * - ``u_clean_fifo.u_rd_reset``
     - 16
     - 0 / 2
     - 0.001-0.008
     - 0.479-0.485
     - +90.062 / +89.768
     - +0.319 / +0.537
   * - ``u_tx_fifo.u_wr_reset``
     - 16
     - 0 / 2
     - 0.002-0.011
     - 0.554-0.556
     - +10.903 / +10.432
     - +0.353 / +0.659
   * - ``u_tx_fifo.u_rd_reset``
     - 16
     - 0 / 2
     - 0.005-0.010
     - 0.529-0.532
     - +89.759 / +89.571
     - +0.539 / +0.691

The core reset's worst recovery and removal slack at each corner is
given below.

.. list-table:: Core reset slack by corner (ns)
   :header-rows: 1

   * - Corner
     - Recovery before / after
     - Removal before / after
   * - ss
     - +3.337 / +7.724
     - +0.433 / +1.972
   * - tt
     - +7.262 / +9.698
     - +0.209 / +1.034
   * - ff
     - +8.903 / +10.499
     - +0.123 / +0.670

The core tree's fanout by stage is now ``1/1/3/1/4/4/4/24/24/24/23/12``:
the multiplexer drives one repeater, the upper levels four branches
each, and the leaves up to 24 pins. The small FIFO resets, which the
multiplexer used to drive directly, now pass a repeater beside it and
a leaf, about 0.5 ns at ss, and their worst removal slack rose with it
(``u_clean_fifo.u_rd_reset`` at ff from +0.103 to +0.173 ns).

4 Not checked
============================================================

The trees were timed in func only. In shift the reset pins bypass the
synchronizers and drive the same trees, whose timing sign-off checks
in both modes. Slew on the tree nets is left to the ECO stage's routed
check and to sign-off, since repair may not touch them. No faster
clock was tried. The nets from the reset pins to the synchronizers and
to the bypass multiplexers were left to repair as before: at tt the
worst recovery path, from ``core_rst_n`` to the write-side synchronizer
of the rx FIFO, passes 28 repair buffers and keeps +7.05 ns
of slack.
