============================================================
Hand-off timing against sign-off
============================================================

1 Run
============================================================

The layout is that of release 1.0 (run ``release_2`` in the run
table). Run ``record_final`` ran the sign-off command with ``--only``
on the same routed DEF, byte for byte, and its figures equal those of
``release_2`` (setup +1.209 ns in func at ss, hold +0.085 ns at ff).
Its func reports at ss and ff are the reference of this record.

Each session of this record read the hand-off netlist, linked as
``ceanothus_ecr``, with the corner's cell Liberty, the SRAM views, one
SPEF and the hand-off func SDC, as the read-back in
``scripts/read_handoff.tcl`` does. It listed the worst slack of every
endpoint with less than 3 ns of setup slack or 0.5 ns of hold slack.
The sessions are listed below. Each ran with four threads,
and at most three ran side by side.

.. list-table:: Sessions
   :header-rows: 1

   * - Session
     - Timer
     - Parasitics
   * - ``router_a``
     - the router's timer
     - the router's extractor, ``build/v1_0/6_final_<corner>.spef``, identical to the hand-off SPEF
   * - ``router_b``
     - the router's timer
     - OpenROAD, ``scripts/extract_spef.tcl`` on ``build/v1_0/6_final.def``
   * - ``sta_default``
     - OpenSTA, analysis type left as it starts
     - as ``router_b``
   * - ``sta_ocv``
     - OpenSTA, ``set_operating_conditions -analysis_type on_chip_variation``
     - as ``router_b``
   * - ``sta_single``
     - OpenSTA, ``-analysis_type single``
     - as ``router_b``
   * - ``record_final``
     - the sign-off command (OpenROAD, on-chip variation set)
     - its own OpenROAD extraction of the same layout

The OpenSTA sessions read the kit's SRAM Liberty, as a chip team and
the sign-off command do. The router's sessions read the project's
copies, which differ from them only in the pin slew limit and the gate
areas. The min and nominal SPEF of ``router_b`` took about 3 minutes
each to extract.

2 Cause
============================================================

The difference comes from extraction. Both extractors use the kit's
calibre rules of the corner, but the router's extractor grounds every
capacitance and finds more of it. Over the 58,583 nets that both SPEF
files hold, the router's ss file sums to 473.2 pF against 434.9 pF in
OpenROAD's (8.8% more), and the ff file to 379.5 pF against 362.3 pF
(4.8% more). OpenROAD's ss file has 500,572 coupling capacitances and
grounds those under 0.1 fF, while the router's has none. The net
``_07752_``, driven by ``_39732_/X`` (a31o_2) on the worst path, reads
19% more capacitance in the router's file, with resistances within 5%
of OpenROAD's. Its total and first resistor read as follows in the two
ss files:

::

    router's extractor   *D_NET *7373 0.00461836
                         1 *65008:X *7373:1 19.8068
    OpenROAD             *D_NET *7565 0.00387956
                         1 *577730:X *7565:6 20.2536

Clock reconvergence pessimism is not the cause. The router's timer
removes it on the worst path as the sign-off command does, and
``router_a`` with on-chip variation set read +0.9457 / +0.3371 ns at
ss, the same as without. The lines of the two reports are:

::

    router_a        0.1833   15.5808   clock reconvergence pessimism
                    0.9457   slack (MET)
    record_final    0.1839   15.6112   clock reconvergence pessimism
                    1.2090   slack (MET)

3 Worst path
============================================================

The worst func setup path at ss runs from ``u_canceller.sum_first`` to
``lane_sum_i[22]`` of canceller lane 3, through 32 cells after the
launching flop. Its parts are compared below in ns.

.. list-table:: Worst setup path at ss (ns)
   :header-rows: 1

   * - Part
     - ``router_a``
     - ``router_b``
     - ``record_final``
     - Effect of ``router_a`` on slack
   * - Launch clock arrival
     - 3.6855
     - 3.6975
     - 3.6976
     - +0.0121
   * - Clock-to-output and data path
     - 10.4780
     - 10.2334
     - 10.2328
     - -0.2452
   * - Data arrival, the sum of the two above
     - 14.1635
     - 13.9309
     - 13.9304
     - -0.2331
   * - Capture clock arrival
     - 15.7975
     - 15.8276
     - 15.8273
     - -0.0298
   * - Reconvergence pessimism removed
     - 0.1833
     - 0.1839
     - 0.1839
     - -0.0006
   * - Library setup time
     - 0.4716
     - 0.4718
     - 0.4719
     - +0.0003
   * - Slack (uncertainty 0.4000)
     - +0.9457
     - +1.2087
     - +1.2090
     - -0.2632

Almost all of the difference lies in the data path, which is 0.245 ns
slower with the router's parasitics, about 8 ps a cell. The long
clock nets read slightly less capacitance in the router's extraction,
so both clock arrivals come earlier, by 12 ps at launch and 30 ps at
capture. The removed pessimism and the setup time differ by less than
1 ps. With
OpenROAD's parasitics the router's timer comes within 0.3 ps of
sign-off on this path.

4 Worst 20 paths
============================================================

The 20 worst func setup endpoints of the sign-off report at ss are
listed below with their slack in each session (ns). All are
``core_clk`` endpoints. The sign-off report lists the asynchronous
group first, so the paths are matched by endpoint.

.. list-table:: Setup at ss_100C_1v60, 20 worst endpoints of record_final (ns)
   :header-rows: 1

   * - #
     - Endpoint
     - ``router_a``
     - ``router_b``
     - ``record_final``
     - a - sign-off
     - b - sign-off
   * - 1
     - ``u_canceller.g_lane[3].u_lane.lane_sum_i[22]$_DFF_P_/D``
     - +0.9457
     - +1.2087
     - +1.2090
     - -0.2632
     - -0.0002
   * - 2
     - ``u_sync_detect.pn63_acc[12]$_DFFE_PP0P_/D``
     - +1.0832
     - +1.2270
     - +1.2276
     - -0.1443
     - -0.0006
   * - 3
     - ``u_canceller.group_i[0][23]$_DFFE_PP_/D``
     - +1.0487
     - +1.2357
     - +1.2362
     - -0.1875
     - -0.0005
   * - 4
     - ``u_canceller.g_lane[11].u_lane.lane_sum_i[23]$_DFF_P_/D``
     - +1.0685
     - +1.2523
     - +1.2530
     - -0.1844
     - -0.0007
   * - 5
     - ``u_canceller.g_lane[10].u_lane.lane_sum_q[23]$_DFF_P_/D``
     - +1.0553
     - +1.2544
     - +1.2548
     - -0.1995
     - -0.0004
   * - 6
     - ``u_canceller.g_lane[0].u_lane.product_q[19]$_DFF_P_/D``
     - +1.0262
     - +1.2552
     - +1.2592
     - -0.2330
     - -0.0040
   * - 7
     - ``u_canceller.g_lane[11].u_lane.product_i[21]$_DFF_P_/D``
     - +1.1255
     - +1.2789
     - +1.2795
     - -0.1540
     - -0.0006
   * - 8
     - ``u_canceller.g_lane[6].u_lane.lane_sum_q[23]$_DFF_P_/D``
     - +1.1197
     - +1.2802
     - +1.2815
     - -0.1617
     - -0.0012
   * - 9
     - ``u_canceller.g_lane[5].u_lane.product_i[21]$_DFF_P_/D``
     - +1.0261
     - +1.2822
     - +1.2829
     - -0.2568
     - -0.0008
   * - 10
     - ``u_canceller.g_lane[1].u_lane.lane_sum_q[22]$_DFF_P_/D``
     - +1.0705
     - +1.2875
     - +1.2880
     - -0.2176
     - -0.0005
   * - 11
     - ``u_canceller.g_lane[10].u_lane.lane_sum_i[23]$_DFF_P_/D``
     - +1.0756
     - +1.2882
     - +1.2889
     - -0.2134
     - -0.0007
   * - 12
     - ``u_canceller.g_lane[0].u_lane.product_q[18]$_DFF_P_/D``
     - +1.1016
     - +1.3047
     - +1.3090
     - -0.2074
     - -0.0043
   * - 13
     - ``u_canceller.g_lane[9].u_lane.lane_sum_q[23]$_DFF_P_/D``
     - +1.0909
     - +1.3121
     - +1.3127
     - -0.2218
     - -0.0006
   * - 14
     - ``u_canceller.g_lane[8].u_lane.lane_sum_q[23]$_DFF_P_/D``
     - +1.1501
     - +1.3123
     - +1.3134
     - -0.1633
     - -0.0011
   * - 15
     - ``u_canceller.g_lane[6].u_lane.coef_q[6][17]$_DFF_P_/D``
     - +1.1582
     - +1.3129
     - +1.3146
     - -0.1564
     - -0.0017
   * - 16
     - ``u_canceller.g_lane[9].u_lane.coef_i[6][17]$_DFF_P_/D``
     - +1.1794
     - +1.3198
     - +1.3209
     - -0.1414
     - -0.0011
   * - 17
     - ``u_sync_detect.pn511_acc[16]$_DFFE_PP0P_/D``
     - +1.1541
     - +1.3246
     - +1.3254
     - -0.1713
     - -0.0008
   * - 18
     - ``u_sync_detect.corr[8]$_DFFE_PP0P_/D``
     - +1.2162
     - +1.3253
     - +1.3258
     - -0.1096
     - -0.0006
   * - 19
     - ``u_canceller.g_lane[4].u_lane.product_i[20]$_DFF_P_/D``
     - +1.2112
     - +1.3259
     - +1.3271
     - -0.1159
     - -0.0012
   * - 20
     - ``u_canceller.g_lane[2].u_lane.coef_i[6][16]$_DFF_P_/D``
     - +1.1659
     - +1.3002
     - +1.3298
     - -0.1639
     - -0.0296

Against ``core_clk``'s 12.5 ns period, ``router_a`` read 0.110 to
0.263 ns less setup slack than sign-off on these paths, which is 0.9%
to 2.1% of the period and 1.5% on average. Its own order differs too,
because six of its 20 worst endpoints are not among sign-off's 20.
``router_b`` came within 1.7 ps of sign-off on 17 of the paths. The
other three all start at ``u_slot_timer.slot_phase[1]`` and read 4, 4
and 30 ps less. On the last of them, ``coef_i[6][16]`` of lane 2, the
loads and slews in ``router_b`` and ``sta_default`` agree, and the
router's timer gives the carry-in arcs of three full adders (fa_1) up
to 19 ps more delay than OpenSTA (1.1253 against 1.1066 ns from CIN to
SUM on ``_47986_``). That is 0.24% of the period, on the safe side.

The 20 worst func hold endpoints of the sign-off report at ff are
listed below in the same way. Rows 1, 2, 4, 6 to 17 and 20 are
``cfg_clk`` input paths, rows 3, 5 and 18 scan hops in ``core_clk``,
and row 19 a removal check in ``rx_clk``.

.. list-table:: Hold at ff_n40C_1v95, 20 worst endpoints of record_final (ns)
   :header-rows: 1

   * - #
     - Endpoint
     - ``router_a``
     - ``router_b``
     - ``record_final``
     - a - sign-off
     - b - sign-off
   * - 1
     - ``u_regs.w_strobe[1]$_DFFE_PP0P_/D``
     - +0.0880
     - +0.0857
     - +0.0855
     - +0.0025
     - +0.0002
   * - 2
     - ``u_regs.rvalid$_DFFE_PP0P_/D``
     - +0.0949
     - +0.0920
     - +0.0914
     - +0.0035
     - +0.0005
   * - 3
     - ``u_canceller.g_lane[6].u_lane.lane_sum_i[22]$_DFF_P_/SCD``
     - +0.0987
     - +0.0932
     - +0.0932
     - +0.0055
     - 0.0000
   * - 4
     - ``u_regs.coef_index[2]$_DFFE_PP_/D``
     - +0.0974
     - +0.0940
     - +0.0936
     - +0.0038
     - +0.0004
   * - 5
     - ``u_canceller.g_lane[3].u_lane.product_q[13]$_DFF_P_/SCD``
     - +0.1154
     - +0.0941
     - +0.0941
     - +0.0213
     - 0.0000
   * - 6
     - ``u_regs.aw_address[2]$_DFFE_PP0P_/D``
     - +0.0973
     - +0.0946
     - +0.0942
     - +0.0031
     - +0.0004
   * - 7
     - ``u_regs.w_data[2]$_DFFE_PP0P_/D``
     - +0.0997
     - +0.0952
     - +0.0950
     - +0.0047
     - +0.0002
   * - 8
     - ``u_regs.coef_index[0]$_DFFE_PP_/D``
     - +0.0998
     - +0.0961
     - +0.0957
     - +0.0041
     - +0.0003
   * - 9
     - ``u_regs.w_data[8]$_DFFE_PP0P_/D``
     - +0.0997
     - +0.0960
     - +0.0958
     - +0.0039
     - +0.0002
   * - 10
     - ``u_regs.coef_index[6]$_DFFE_PP_/D``
     - +0.1002
     - +0.0976
     - +0.0972
     - +0.0030
     - +0.0004
   * - 11
     - ``u_regs.w_data[3]$_DFFE_PP0P_/D``
     - +0.0992
     - +0.0983
     - +0.0980
     - +0.0012
     - +0.0002
   * - 12
     - ``u_regs.w_data[1]$_DFFE_PP0P_/D``
     - +0.0948
     - +0.0986
     - +0.0983
     - -0.0036
     - +0.0002
   * - 13
     - ``u_regs.aw_address[7]$_DFFE_PP0P_/D``
     - +0.1032
     - +0.1003
     - +0.0999
     - +0.0032
     - +0.0004
   * - 14
     - ``u_regs.w_held$_DFFE_PP0P_/D``
     - +0.1054
     - +0.1008
     - +0.1002
     - +0.0052
     - +0.0006
   * - 15
     - ``u_regs.aw_address[1]$_DFFE_PP0P_/D``
     - +0.1044
     - +0.1012
     - +0.1007
     - +0.0037
     - +0.0005
   * - 16
     - ``u_regs.coef_index[1]$_DFFE_PP_/D``
     - +0.1042
     - +0.1011
     - +0.1008
     - +0.0034
     - +0.0003
   * - 17
     - ``u_regs.bvalid$_DFFE_PP0P_/D``
     - +0.1056
     - +0.1022
     - +0.1016
     - +0.0039
     - +0.0005
   * - 18
     - ``u_canceller.g_lane[8].u_lane.product_i[10]$_DFF_P_/SCD``
     - +0.1193
     - +0.1028
     - +0.1027
     - +0.0166
     - +0.0001
   * - 19
     - ``u_clean_fifo.g_sync[0].u_wr_to_rd.meta$_DFF_PP0_/RESET_B``
     - +0.1079
     - +0.1031
     - +0.1033
     - +0.0046
     - -0.0001
   * - 20
     - ``u_regs.coef_quadrature$_DFFE_PP_/D``
     - +0.1050
     - +0.1036
     - +0.1033
     - +0.0017
     - +0.0003

The hold differences are small at ff. ``router_a`` read up to
0.021 ns more than sign-off on the ``core_clk`` scan hops (0.17% of
12.5 ns), between 0.004 ns less and 0.005 ns more on the ``cfg_clk``
inputs (0.02% of 25 ns), and 0.005 ns more on the ``rx_clk`` removal
check (0.005% of 92.92 ns). ``router_b`` came within 0.6 ps on every
row.

5 Worst slack by corner
============================================================

The worst func slack of each session at each corner is given below in
ns. ``router_a`` gives the figures of the hand-off views of
``release_2`` before the change, and ``router_b`` and ``sta_default``
those after it.

.. list-table:: Worst func slack, setup / hold (ns)
   :header-rows: 1

   * - Session
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``router_a``
     - +0.9457 / +0.3371
     - +4.4680 / +0.1773
     - +4.9281 / +0.0880
   * - ``router_b``
     - +1.2087 / +0.3194
     - +4.3741 / +0.1679
     - +4.9237 / +0.0857
   * - ``sta_default``
     - +1.2090 / +0.3212
     - +4.3740 / +0.1686
     - +4.9235 / +0.0860
   * - ``sta_single``
     - +1.3154 / +0.3216
     - not run
     - +5.0257 / +0.1035
   * - ``record_final``
     - +1.2090 / +0.3212
     - +4.4005 / +0.1686
     - +4.9235 / +0.0855

Every session finds the worst setup at tt on the same port path, from
``scan_in[7]`` into lane 6. Its budget is counted from a reference register, and the hand-off
SDC names one register for every corner (``u_regs.count_rs_fixed[23]``)
where the sign-off command picks one for each corner
(``u_interleave.u_commutator.pointer[11][7]`` at tt). That register's
clock arrives 26.5 ps later in the hand-off session, which explains
the tt setup row. The same cause gives the ``cfg_clk`` inputs 0.5 ps
more hold at ff. Neither concerns extraction.

6 OpenSTA analysis type
============================================================

OpenSTA removes reconvergence pessimism only under on-chip-variation
analysis, but on-chip variation is the analysis type it starts with.
``sta_default`` and ``sta_ocv`` gave the same slack at every endpoint
they listed (1,131 setup and hold entries at ss, 22,255 at ff), and
both read sign-off's +1.2090 / +0.3212 ns at ss. ``sta_single`` removes
no pessimism and takes the late clock arrival for capture as well, as
its report of sign-off's worst path shows:

::

    sta_single      0.0000   15.7776   clock reconvergence pessimism
                    1.3753   slack (MET)

It reads 0.106 ns more setup slack than sign-off at ss and 0.018 ns
more hold at ff. A chip team timing the views with OpenSTA or OpenROAD
therefore needs to set nothing, while a timer whose default is single
or best-case/worst-case analysis must be set to on-chip variation.

7 Change
============================================================

The final SPEF files (``6_final_<corner>.spef``) are now written by
``scripts/extract_spef.tcl`` with OpenROAD, the three corners side by
side. The final timing report (``flow/final_timing.tcl``, ``make
final``), the own checks that read parasitics (``clock-check``,
``reset-report``) and the hand-off views all read them. The ECO stage
keeps the router's extraction for its repairs. On the paths compared
here its setup slack is up to 0.26 ns pessimistic at ss, and its hold
slack at ff up to 0.021 ns optimistic, against the extraction that
sign-off uses.

8 Release 1.1
============================================================

On the release 1.1 layout (run ``release_3``, whose routed DEF equals
that of ``reset_spares_5``) the hand-off views were built with the new
SPEF files and read back by ``make handoff``, and the sign-off command
timed the same DEF (run ``record_v1_1``, with ``--only``). Their worst
slack by mode and corner is compared below.

.. list-table:: Hand-off read-back against sign-off, release 1.1 (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, hand-off
     - Setup, sign-off
     - Hold, hand-off
     - Hold, sign-off
   * - func
     - ss
     - +0.933
     - +0.934
     - +0.469
     - +0.468
   * - func
     - tt
     - +4.459
     - +4.607
     - +0.184
     - +0.184
   * - func
     - ff
     - +4.971
     - +4.971
     - +0.087
     - +0.087
   * - shift
     - ss
     - +11.927
     - +11.928
     - +0.378
     - +0.378
   * - shift
     - tt
     - +16.106
     - +16.106
     - +0.179
     - +0.180
   * - shift
     - ff
     - +17.155
     - +17.155
     - +0.087
     - +0.087

Every figure agrees within 1 ps but func setup at tt, which reads
0.148 ns (1.2% of the 12.5 ns period) below sign-off. Its worst
endpoint is the output ``scan_out[6]`` in both: the hand-off SDC
counts the port budget from the reference register chosen at ss at
every corner, while sign-off chooses one at each corner. Every figure
is within 2% of its clock's period.

9 Not checked
============================================================

* On the release 1.0 layout, ``make final`` and ``make handoff`` were
  not rerun with the change. Its after figures come from the same
  script on the same DEF.
* Shift was not compared, and tt only by its worst figures.
* The full-adder arcs on which the two timers differ were not traced
  further, nor the 1.8 ps by which ``router_b`` reads less hold than
  sign-off at ss.
* It was not checked which reference registers a hand-off SDC written
  with OpenROAD's parasitics would name.
* Paths through the SRAMs use their typical views at every corner and
  are estimates.
