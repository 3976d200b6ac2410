============================================================
make signoff of release 1.0
============================================================

1 Run
============================================================

``make signoff`` ran once in a fresh clone of commit f6ae0d7, with an
empty build folder, from 23:30 UTC on 2026-12-20 to 00:43 UTC on
2026-12-21 (72.2 minutes). It rebuilt the block from synthesis to GDS,
ran the whole sign-off command in both modes at every corner with ten
jobs, built the testbench with the codeword buffer probe beside it and
ran the two bench figure runs, then ran the project's own checks and
built and read back the hand-off views. The routed DEF was byte for
byte the one of run ``release_1``, and the GDS differed from it only in
its header's time stamp. The run is ``release_2`` in the run table.

2 Sign-off command
============================================================

Every check passed. The last lines of its report were:

::

    PASS  mutants      2 of 2 items passed, 2357 s
    PASS  drc          3 of 3 items passed, 3282 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... die_area_um2=6.7827e+06 core_area_um2=6.5227e+06
      cell_area_um2=6.6258e+05 wire_length_um=2.6215e+06 power_mw=150.03
      setup_slack_ns=1.209 hold_slack_ns=0.085451 ...
    SIGNOFF PASS ceanothus_ecr: 30 passed; not applicable: frozen,
    rebuilt, levels, faults

The mutation check drew the same mutants as in ``release_1`` and left
the six survivors of the verification document, section 6, each of
which a unit test or a module proof now catches.

3 Own checks and bench figures
============================================================

Every own check passed on the same layout:

::

    PASS core_cfg ss: insertion 3.657 ns, at most 4.0
    PASS core_cfg ss: skew 0.335 ns, at most 0.6
    PASS canceller leaves ff: worst local skew 0.008 ns ..., at most 0.100
    PASS hold buffers take 0.29 % of standard-cell area, at most 8.0 %
    PASS utilization 46.37 %, target 46.0 +/- 0.5 %
    PASS core aspect 1.402:1, target 1.40:1 +/- 0.01
    PASS  check_scan: build/flow/6_final.odb
    scan_shift_tb: PASS, 2824 cycles
    RESET X PASS
    read_handoff: layout, 0 failures
    slack func  ff  setup    4.928 ns  hold    0.088 ns
    slack shift ff  setup   16.969 ns  hold    0.088 ns

The bench figure runs passed beside the command:

::

    margin        226.4 s  exit   0  BENCH PASS
    relock_phases  109.7 s  exit   0  BENCH PASS
    latency margin: 44.29 symbol periods (310 core cycles), least of 2507
      codewords, at packet 264 of field 6 ..., tx phase 10.94 ns
    FIGURE relock_sync_shift 0

The relock run measured no shift of any regenerated sync at tx phases
54.50, 76.38, 10.75 and 32.62 ns, with RETIME_COUNT 0 at each.

4 Figures
============================================================

The figures equal those of ``release_1``, as the identical layout
leads one to expect. The main ones are listed below. Power, IR drop and
the timing of paths through the SRAMs rest on their typical-only views
and are estimates.

.. list-table:: Figures of release_2
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func and shift at ss
     - +1.209 and +11.729 ns
   * - Hold slack, func at ss, tt, ff (sign-off / hand-off views)
     - +0.321 / +0.337, +0.169 / +0.177, +0.085 / +0.088 ns
   * - Hold slack, shift at ss, tt, ff (sign-off / hand-off views)
     - +0.208 / +0.208, +0.150 / +0.148, +0.085 / +0.088 ns
   * - Core and cfg insertion, skew at ss
     - 3.657 ns, 0.335 ns
   * - Hold buffers
     - 279 cells, 1,902 um2, 0.29% of the standard-cell area
   * - Received to regenerated delay, workload
     - 44,927.634 symbol periods
   * - Sync shift across relock
     - 0 symbol periods at four tx phases
   * - Latency margin
     - 44.29 symbol periods
   * - Static IR drop
     - 0.841 mV (0.047%)
   * - Power, workload
     - 150.0 mW
   * - Coverage, mutants
     - 98.2% lines, 98.0% branches; 90.0% and 85.0%

5 Worst paths
============================================================

The three worst paths of each path group in the functional mode follow,
setup at ss and hold at ff, as the sign-off command reported them. They
come from its run ``record_final`` (``--only``, without the decks), whose
DEF is byte for byte the one of ``release_1`` and ``release_2``. Each
line gives the group, the slack in ns, the startpoint and the endpoint.

Setup at ss (``timing/func/ss_100C_1v60/setup.rpt``):

::

    asynchronous      3.337  u_core_reset.held$_DFF_PN0_  ->  u_rs_dec.cw_packet[2]$_DFFE_PP0P_
    asynchronous      3.350  u_core_reset.held$_DFF_PN0_  ->  u_rs_dec.cw_ready[0]$_DFFE_PP0P_
    asynchronous      3.350  u_core_reset.held$_DFF_PN0_  ->  u_rs_dec.cw_packet[29]$_DFFE_PP0P_
    path              2.321  core_rst_n  ->  _61566_/A0
    path              2.321  core_rst_n  ->  _34736_/A1
    path              2.675  core_rst_n  ->  _61542_/A0
    cfg_clk           5.747  cfg_araddr[11]  ->  u_regs.rdata[17]$_DFFE_PP0P_
    cfg_clk           5.848  cfg_araddr[11]  ->  u_regs.rdata[20]$_DFFE_PP0P_
    cfg_clk           5.869  cfg_araddr[11]  ->  u_regs.rdata[26]$_DFFE_PP0P_
    core_clk          1.209  u_canceller.sum_first$_DFF_PP0_  ->  u_canceller.g_lane[3].u_lane.lane_sum_i[22]$_DFF_P_
    core_clk          1.228  u_sync_detect.pn63_first$_DFFE_PP0P_  ->  u_sync_detect.pn63_acc[12]$_DFFE_PP0P_
    core_clk          1.236  u_canceller.g_lane[2].u_lane.lane_sum_i[0]$_DFF_P_  ->  u_canceller.group_i[0][23]$_DFFE_PP_
    rx_clk           43.792  u_rx_if.in_sample_i[4]$_DFF_P_  ->  scan_lockup_7_2
    rx_clk           44.802  u_rx_if.rx_clean_q[6]$_DFF_PP0_  ->  rx_clean_q[6]
    rx_clk           44.985  u_rx_if.rx_clean_q[7]$_DFF_PP0_  ->  rx_clean_q[7]
    tx_clk           39.018  u_tx_if.tx_seg_sync$_DFF_PP0_  ->  tx_seg_sync
    tx_clk           39.102  u_tx_if.tx_symbol[2]$_DFF_PP0_  ->  tx_symbol[2]
    tx_clk           39.186  u_tx_if.tx_symbol[1]$_DFF_PP0_  ->  tx_symbol[1]

Hold at ff (``timing/func/ff_n40C_1v95/hold.rpt``):

::

    asynchronous      0.103  u_clean_fifo.u_rd_reset.held$_DFF_PN0_  ->  u_clean_fifo.g_sync[0].u_wr_to_rd.meta$_DFF_PP0_
    asynchronous      0.104  u_clean_fifo.u_rd_reset.held$_DFF_PN0_  ->  u_clean_fifo.g_sync[3].u_wr_to_rd.meta$_DFF_PP0_
    asynchronous      0.104  u_clean_fifo.u_rd_reset.held$_DFF_PN0_  ->  u_clean_fifo.g_sync[2].u_wr_to_rd.meta$_DFF_PP0_
    cfg_clk           0.086  cfg_wstrb[1]  ->  u_regs.w_strobe[1]$_DFFE_PP0P_
    cfg_clk           0.091  cfg_rready  ->  u_regs.rvalid$_DFFE_PP0P_
    cfg_clk           0.094  cfg_araddr[4]  ->  u_regs.coef_index[2]$_DFFE_PP_
    core_clk          0.093  u_canceller.g_lane[6].u_lane.lane_sum_i[23]$_DFF_P_  ->  u_canceller.g_lane[6].u_lane.lane_sum_i[22]$_DFF_P_
    core_clk          0.094  u_canceller.g_lane[3].u_lane.product_q[12]$_DFF_P_  ->  u_canceller.g_lane[3].u_lane.product_q[13]$_DFF_P_
    core_clk          0.103  u_canceller.g_lane[8].u_lane.lane_sum_i[8]$_DFF_P_  ->  u_canceller.g_lane[8].u_lane.product_i[10]$_DFF_P_
    rx_clk            0.194  u_clean_fifo.u_rd_reset.meta$_DFF_PN0_  ->  u_clean_fifo.u_rd_reset.held$_DFF_PN0_
    rx_clk            0.194  u_rx_fifo.g_sync[0].u_rd_to_wr.meta$_DFF_PP0_  ->  u_rx_fifo.g_sync[0].u_rd_to_wr.q$_DFF_PP0_
    rx_clk            0.194  u_rx_fifo.mem[5][28]$_DFFE_PP_  ->  u_rx_fifo.mem[4][28]$_DFFE_PP_
    tx_clk            0.198  u_tx_fifo.u_rd_reset.meta$_DFF_PN0_  ->  u_tx_fifo.u_rd_reset.held$_DFF_PN0_
    tx_clk            0.199  u_tx_fifo.g_sync[2].u_wr_to_rd.meta$_DFF_PP0_  ->  u_tx_fifo.g_sync[2].u_wr_to_rd.q$_DFF_PP0_
    tx_clk            0.199  u_tx_fifo.g_sync[3].u_wr_to_rd.meta$_DFF_PP0_  ->  u_tx_fifo.g_sync[3].u_wr_to_rd.q$_DFF_PP0_

The routed layout of the release is shown below.

.. image:: layout_v1_0.png

6 Not run
============================================================

The run did not use ``signoff run --release``, which was not tried on
this block. CI is not part of ``make signoff``. Its last dry run is in
the run record of the CI time.
