============================================================
make signoff of release 1.1
============================================================

1 Run
============================================================

``make signoff`` ran once in a fresh clone of commit 9e31357, with an
empty build folder, from 04:30 UTC to 05:50 UTC on 2026-12-21
(80.1 minutes). It rebuilt the block from synthesis to GDS, ran the
whole sign-off command with ``--release`` in both modes at every corner
with ten jobs, built the testbench with the codeword buffer probe beside
it and ran the two bench figure runs, then ran the project's own checks,
proved the final netlist against the RTL beside them, and built and
read back the hand-off views. The placed and routed DEF files were byte
for byte those of run ``reset_spares_5``. The run is ``release_3`` in
the run table.

2 Sign-off command
============================================================

Every check passed under the release bars, with nothing in
``signoff/pending``. The last lines of its report were:

::

    PASS  mutants      2 of 2 items passed, 2405 s
    PASS  drc          3 of 3 items passed, 3499 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ceanothus_ecr: 30 passed; not applicable: frozen,
    rebuilt, levels, faults

The record check compared the run's main figures with
``runs/signoff.csv``, which the ``--record`` run ``record_v1_1`` had
written from the same DEF. The mutation check drew the same six
survivors as in release 1.0 (verification section 6). The comparison of
the final netlist with the RTL left 585 of 34,451 compare points to
random cycles, as its note says:

::

    note: not a full proof: 585 of 34451 compare points rest on 20000
      random cycles (u_canceller.estimate_i[0], u_canceller.estimate_i[1],
      u_canceller.estimate_i[5] and 582 more)

3 Worst paths
============================================================

The three worst paths of each path group in the functional mode follow,
setup at ss and hold at ff, as the sign-off command reported them in
this run. Each line gives the group, the slack in ns, the startpoint and
the endpoint.

Setup at ss (``timing/func/ss_100C_1v60/setup.rpt``):

::

    asynchronous      7.725  u_core_reset.held$_DFF_PN0_  ->  u_canceller.sweep_phase[1]$_DFFE_PP0P_
    asynchronous      7.745  u_core_reset.held$_DFF_PN0_  ->  u_canceller.read_lane[0]$_DFFE_PP0P_
    asynchronous      7.823  u_core_reset.held$_DFF_PN0_  ->  u_canceller.coef_read_data[13]$_DFFE_PP0P_
    path              1.650  core_rst_n  ->  _61542_/A0
    path              1.650  core_rst_n  ->  _35766_/A1
    path              1.998  core_rst_n  ->  _61566_/A0
    cfg_clk           5.744  cfg_araddr[11]  ->  u_regs.rdata[17]$_DFFE_PP0P_
    cfg_clk           5.882  cfg_araddr[11]  ->  u_regs.rdata[23]$_DFFE_PP0P_
    cfg_clk           5.903  cfg_araddr[11]  ->  u_regs.rdata[28]$_DFFE_PP0P_
    core_clk          0.934  u_sync_detect.history[3][0]$_DFFE_PP0P_  ->  u_sync_detect.corr[8]$_DFFE_PP0P_
    core_clk          1.085  u_canceller.g_lane[2].u_lane.window[0][0]$_DFF_P_  ->  u_canceller.g_lane[2].u_lane.product_q[21]$_DFF_P_
    core_clk          1.088  u_canceller.sum_first$_DFF_PP0_  ->  u_canceller.g_lane[5].u_lane.lane_sum_i[23]$_DFF_P_
    rx_clk           43.751  u_rx_if.in_sample_i[4]$_DFF_P_  ->  scan_lockup_7_2
    rx_clk           44.843  u_rx_if.rx_clean_i[6]$_DFF_PP0_  ->  rx_clean_i[6]
    rx_clk           44.934  u_rx_if.rx_clean_i[8]$_DFF_PP0_  ->  rx_clean_i[8]
    tx_clk           39.061  u_tx_if.tx_field_sync$_DFF_PP0_  ->  tx_field_sync
    tx_clk           39.263  u_tx_if.tx_seg_sync$_DFF_PP0_  ->  tx_seg_sync
    tx_clk           39.292  u_tx_if.tx_valid$_DFF_PP0_  ->  tx_valid

Hold at ff (``timing/func/ff_n40C_1v95/hold.rpt``):

::

    asynchronous      0.147  u_clean_fifo.u_wr_reset.held$_DFF_PN0_  ->  u_clean_fifo.g_sync[0].u_rd_to_wr.q$_DFF_PP0_
    asynchronous      0.147  u_clean_fifo.u_wr_reset.held$_DFF_PN0_  ->  u_clean_fifo.g_sync[1].u_rd_to_wr.q$_DFF_PP0_
    asynchronous      0.147  u_clean_fifo.u_wr_reset.held$_DFF_PN0_  ->  u_clean_fifo.wr_bin[3]$_DFFE_PP0P_
    cfg_clk           0.087  cfg_rready  ->  u_regs.rvalid$_DFFE_PP0P_
    cfg_clk           0.092  cfg_awaddr[2]  ->  u_regs.aw_address[2]$_DFFE_PP0P_
    cfg_clk           0.094  cfg_wdata[8]  ->  u_regs.w_data[8]$_DFFE_PP0P_
    core_clk          0.092  u_canceller.g_lane[3].u_lane.product_q[12]$_DFF_P_  ->  u_canceller.g_lane[3].u_lane.product_q[13]$_DFF_P_
    core_clk          0.099  u_trellis_dec.u_acs.metric[5][3]$_DFF_P_  ->  u_trellis_dec.u_acs.metric[7][2]$_DFF_P_
    core_clk          0.105  u_canceller.g_lane[1].u_lane.product_i[10]$_DFF_P_  ->  u_canceller.word[0]$_DFFE_PP_
    rx_clk            0.167  u_rx_if.rx_clean_q[8]$_DFF_PP0_  ->  u_rx_if.in_sample_i[7]$_DFF_P_
    rx_clk            0.179  u_rx_if.in_sample_i[2]$_DFF_P_  ->  u_rx_fifo.mem[7][25]$_DFFE_PP_
    rx_clk            0.183  u_rx_if.in_soft[2]$_DFF_P_  ->  u_rx_if.in_sample_q[4]$_DFF_P_
    tx_clk            0.198  u_tx_fifo.u_rd_reset.meta$_DFF_PN0_  ->  u_tx_fifo.u_rd_reset.held$_DFF_PN0_
    tx_clk            0.198  u_tx_fifo.g_sync[2].u_wr_to_rd.meta$_DFF_PP0_  ->  u_tx_fifo.g_sync[2].u_wr_to_rd.q$_DFF_PP0_
    tx_clk            0.200  u_tx_fifo.g_sync[3].u_wr_to_rd.meta$_DFF_PP0_  ->  u_tx_fifo.g_sync[3].u_wr_to_rd.q$_DFF_PP0_

The asynchronous group at ss now starts at +7.725 ns, against +3.337 ns
in release 1.0, because the core reset reaches its pins through its
tree (run record of the reset trees). The ``path`` group holds the
bounded paths from the reset pins to the FIFO synchronizers' bypass
multiplexers, whose nets repair still buffers; it fell from +2.321 to
+1.650 ns. The routed layout of the release is shown below.

.. image:: ../doc/layout.png

4 Own checks and bench figures
============================================================

Every own check passed on the same layout:

::

    PASS core_cfg ss: insertion 3.686 ns, at most 4.0
    PASS core_cfg ss: skew 0.391 ns, at most 0.6
    PASS canceller leaves ff: worst local skew 0.007 ns ..., at most 0.100
    PASS hold buffers take 0.28 % of standard-cell area, at most 8.0 %
    PASS utilization 46.46 %, target 46.0 +/- 0.5 %
    PASS core aspect 1.402:1, target 1.40:1 +/- 0.01
    PASS  check_scan: build/flow/6_final.odb
    scan_shift_tb: PASS, 2824 cycles
    RESET X PASS
    u_core_reset  3348  11  ...  2.282-  3.361  +7.724  +1.972
    report_resets: 6_final ss, 0 failures
    Verdict: EQUIVALENT (exit 0): ...
    read_handoff: layout, 0 failures
    slack func  ss  setup    0.933 ns  hold    0.469 ns
    slack func  ff  setup    4.971 ns  hold    0.087 ns

The proof of the final netlist against the RTL (``make equiv-final``)
took about one minute.

The bench figure runs passed beside the command:

::

    margin        245.5 s  exit   0  BENCH PASS
    relock_phases  129.8 s  exit   0  BENCH PASS
    latency margin: 44.29 symbol periods (310 core cycles), least of 2507
      codewords, at packet 264 of field 6 ..., tx phase 10.94 ns
    FIGURE relock_sync_shift 0

5 Figures
============================================================

The main figures of the run are listed below. Power, IR drop and the
timing of paths through the SRAMs rest on their typical-only views and
are estimates.

.. list-table:: Figures of release_3
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func at ss, tt, ff
     - +0.934, +4.607, +4.971 ns
   * - Setup slack, shift at ss, tt, ff
     - +11.928, +16.106, +17.155 ns
   * - Hold slack, func at ss, tt, ff (sign-off / hand-off views)
     - +0.468 / +0.469, +0.184 / +0.184, +0.087 / +0.087 ns
   * - Hold slack, shift at ss, tt, ff (sign-off / hand-off views)
     - +0.378 / +0.378, +0.180 / +0.179, +0.087 / +0.087 ns
   * - Core and cfg insertion, skew at ss
     - 3.686 ns, 0.391 ns
   * - rx and tx insertion at ss
     - 2.803 ns, 2.682 ns
   * - Hold buffers
     - 288 cells, 1,874 um2, 0.28% of the standard-cell area
   * - Utilization
     - 46.46%, with 41 spare groups of 5,489 um2
   * - Core reset tree
     - 11 stages, 2.28 to 3.36 ns at ss, recovery +7.724 ns, removal +1.972 ns
   * - Received to regenerated delay, workload
     - 44,927.634 symbol periods
   * - Sync shift across relock
     - 0 symbol periods at four tx phases
   * - Latency margin
     - 44.29 symbol periods
   * - Static IR drop
     - 0.841 mV (0.047%)
   * - Power, workload
     - 149.9 mW
   * - Coverage, mutants
     - 98.2% lines, 98.0% branches; 90% and 85%

6 Not run
============================================================

CI is not part of ``make signoff``. Its dry run on a clean clone of
commit 107d85e, whose flow and checks equal the release's, passed 8
steps and failed none in 13.8 minutes. The SRAMs are black boxes in DRC
and LVS, as the kit provides them. No faster clock and no test
patterns were tried.
