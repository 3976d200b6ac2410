============================================================
Release 1.5: four faults at the ports
============================================================

1 Faults and mends
============================================================

Four faults of release 1.4 broke rules of the interface and
specification documents at the ports. Each was mended at its cause in
the RTL (review table, section 6), and the layout was built again by
the flow from the sources, on release 1.4's outline, clock and floorplan.

.. list-table:: Faults, their tests and the results
   :header-rows: 1

   * - Fault
     - Test
     - Release 1.4 RTL
     - Release 1.5 RTL
   * - P15-1, tx reset in a relock
     - bench ``reset_tx_relock``
     - fails: first segment sync of the restart at 44,928 T + 2,331.0 ns
       (seed 1, rx reset of 20 periods), RETIME_COUNT 1 and a second
       restart; +1,082.5 ns and +3,024.6 ns at seeds 4 and 5
     - passes at seeds 1 to 5, restarts at -41.7 to +8.0 ns,
       RETIME_COUNT unchanged
   * - P15-2, cut coefficient readback
     - bench ``reset_cfg_read``
     - fails with 227 errors, such as COEF_Q[55] read SLVERR after a
       reset that cut a read of COEF_I[53]
     - passes, OKAY and the tap's value in every combination
   * - P15-3, first-start pattern bytes
     - bench ``first_start``; interleavers unit test
     - fails with 506 errors, the first byte 0 of packet 259 of field
       4 sent as 0x00 where the pattern gives 0xFF; the unit test
       fails with 352 errors
     - both pass
   * - P15-4, FIFO reset assertion
     - sign-off crossings with the reset waiver limited to each pin's
       own synchronizer
     - fails: 24 unlisted crossings, such as ``core_rst_n`` into
       ``u_rx_fifo.u_wr_reset.meta`` (rx_clk)
     - passes, 9 of 9 items

The crossing check was run with ``--only crossings`` on both netlists,
each with the configuration of release 1.5. On release 1.4's netlist
the draft it wrote lists, for each pin, the FIFO synchronizers of the
other domains. On release 1.5's first layout it found six crossings
from the synchronized resets into the FIFO catches, which the second
reset entry of the configuration now names.

2 Layouts
============================================================

.. list-table:: Layouts of release 1.5
   :header-rows: 1

   * - Run
     - Setup ss
     - Hold ff
     - Utilization
     - Result
   * - ``ports_1``
     - +0.196 ns
     - +0.082 ns
     - 46.33%
     - every own check passes; sign-off electrical fails in
       ``record_1_5`` with 0.550 ns of slew at ss on a core reset
       tree buffer, behind a buf_8 repeater that the slew step could
       not resize, because buf_16 is kept out
   * - ``ports_2``
     - +0.196 ns
     - +0.082 ns
     - 46.33%
     - the slew step takes buf_12 where twice the drive is kept out;
       electrical and slack pass; 30 first stages of the new FIFO
       synchronizers lie on scan chains, which the scan check did not
       see
   * - ``ports_3``
     - +0.103 ns
     - +0.084 ns
     - 46.33%
     - the scan swap and the scan check take the new first stages (42
       plain flops, 6 before); the check fails on ``ports_1`` with each
       of them listed and passes here; hold buffers 0.32%

The figures of ``record_1_5`` come from ``ports_1``, a clean clone of
commit 173857a built by ``make signoff SIGNOFF_RELEASE=--record``.
Every check but electrical passed, every own check passed, and the
proof of the final netlist against the RTL ended EQUIVALENT. The one
cell that ``ports_2`` changes moves none of the recorded figures
(``--only electrical,slack`` on ``ports_2``: setup +0.19645 ns, hold
+0.082245 ns, as recorded).

Run ``record_1_5b`` renewed the layout's figures on ``ports_3`` with
``--only size,placement,routing,power,slack,constrained,exceptions
--record``. Every figure lies within the record check's 2% of
``record_1_5``: setup +0.103 ns against +0.196 ns (0.7% of the period),
hold +0.084 ns, wire length 2.979 m against 2.956 m (+0.8%),
``power_mw`` 127.14 against 127.06, excepted endpoints 232 against 230.
The first release run, ``release_8`` on commit 23a873e, compared
against ``record_1_5``'s figures and failed the record check alone:
excepted endpoints 232 against 230, a count, which the check holds to
the recorded value. Every other check, own check and bench figure
passed. The figures of ``record_1_5b`` were then committed, and run
``release_9`` is the release run.

The synthesized netlist has 47,074 cells against 43,901 in release
1.4, and the placed standard cells 659,982 um2 against 651,479 um2
(+1.3%). Utilization rose from 46.20% to 46.33%, inside the 46.5% of
the floorplan check and 0.01 points over the 46.32% that release 1.4's
job kept for repair's spread. Logic power on the workload rose from
55.72 mW to 57.27 mW in ``record_1_5`` (``power_mw`` 127.06 mW against
125.51 mW), with the clock network at 22.44 mW, sequential 17.44 mW and
combinational 17.39 mW.

3 Reset distribution
============================================================

Each reset pin now reaches only its own domain's synchronizer and bypass
multiplexer (three loads), in place of five to seven loads. The core
reset's synchronized tree reaches 3,446 pins, the FIFO catches in the
rx and tx domains among them, through 14 stages.

.. code-block:: text

   synchronizer                loads stages  delay ns (ss)   recovery   removal
   u_cfg_reset                    84      3  1.006-  1.043   +22.483    +1.017
   u_core_reset                 3446     14  2.914-  4.893    +6.108    +2.542
   u_rx_reset                     30      4  0.790-  1.049   +10.673    +1.076
   u_tx_reset                      9      2  0.565-  0.567   +10.411    +1.481

4 Not checked
============================================================

Zero-delay simulation cannot show a reset of one domain landing in the
setup window of another domain's edge, so the FIFO mend rests on the
crossing check's structure and on the reasoning in units section 1.2.
That section also gives the one weakness left: a read side that flushes
may move its pointer by more than one entry at once, and the write side
can see a wrong fill for one cycle before it sees the read domain's
reset. The bench holds ``tx_valid`` and ``rx_clean_valid`` to 0 from
the fourth edge after a core reset, and the third edge was not measured
on its own.
