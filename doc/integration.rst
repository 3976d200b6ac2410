============================================================
ceanothus-ecr integration notes
============================================================

1 Block
============================================================

``ceanothus_ecr`` is one flat sky130hd block of 3,074.64 x 2,206 um with
nine kit SRAMs. Its supplies are ``VPWR`` and ``VGND`` (1.8 V), brought
out as met5 straps across the whole core. Signals use met1 to met4
only, so the top level may route over the block on met5 between the
straps. The floorplan document gives the macro and pin positions.

2 Pins
============================================================

Every pin lies on the edge of its interface, next to the logic that
uses it, as the table below shows. Pins on the west and east edges are
on met3, pins on the north and south edges on met2.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Clock
     - Pins
   * - West, y 1,250 to 1,700 um
     - ``rx_clk``
     - ``rx_clk``, ``rx_rst_n``, ``rx_valid``, ``rx_sample_i[9:0]``,
       ``rx_sample_q[9:0]``, ``rx_soft[7:0]`` in; ``rx_clean_valid``,
       ``rx_clean_i[10:0]``, ``rx_clean_q[10:0]`` out
   * - East, y 980 to 1,300 um
     - ``tx_clk``
     - ``tx_clk``, ``tx_rst_n`` in; ``tx_valid``, ``tx_symbol[2:0]``,
       ``tx_seg_sync``, ``tx_field_sync`` out
   * - North, x 2,950 to 3,040 um
     - (clock generator)
     - ``core_clk``, ``cfg_clk``, ``core_rst_n``
   * - South, x 2,350 to 3,040 um
     - ``cfg_clk``
     - ``cfg_rst_n`` and the AXI4-Lite slave ``cfg_aw*``, ``cfg_w*``,
       ``cfg_b*``, ``cfg_ar*``, ``cfg_r*``
   * - South, x 2,350 to 3,040 um
     - every mode
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``

3 Clocks and modes
============================================================

The block is timed in two modes. The SDC files are
``constraints/ceanothus_ecr_func.sdc`` and
``constraints/ceanothus_ecr_shift.sdc``.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - func period (ns)
     - shift period (ns)
     - Setup / hold uncertainty (ns)
     - Relation in func
   * - ``core_clk``
     - 12.5
     - 40.0
     - 0.40 / 0.05
     - main clock
   * - ``cfg_clk``
     - 25.0
     - 40.0
     - 0.75 / 0.05
     - ``core_clk`` / 2, same origin, timed both ways with ``core_clk``
   * - ``rx_clk``
     - 92.92
     - 40.0
     - 2.00 / 0.05
     - asynchronous
   * - ``tx_clk``
     - 92.92
     - 40.0
     - 2.00 / 0.05
     - asynchronous

In shift the uncertainty is 1.00 / 0.05 ns on every clock, all four
clocks are aligned at the pins and are timed as one group, and
``scan_en`` and ``scan_mode`` are held at 1. In func both are held
at 0.

Every path between ``rx_clk`` or ``tx_clk`` and ``core_clk`` runs
through a Gray-pointer FIFO or a two-flop synchronizer, and is bounded
by ``set_max_delay -ignore_clock_latency`` of 12.5 ns with no hold
check. The reset pins are asynchronous and bounded the same way. All
timing uses a 5% on-chip variation derate on cells and nets, and 10% on
the SRAMs, whose views are typical only.

4 Port budgets
============================================================

Port delays count from the mean clock arrival at the block's registers.
Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output
drives 20 fF. The functional budgets are listed below.

.. list-table:: Functional port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay max / min (ns)
     - Output delay max / min (ns)
   * - ``rx_*`` data
     - ``rx_clk``
     - 42.0 / 1.5
     - 40.0 / -1.0
   * - ``tx_*`` data
     - ``tx_clk``
     -
     - 46.0 / -1.0
   * - ``cfg_*`` AXI4-Lite
     - ``cfg_clk``
     - 12.0 / 0.0
     - 11.0 / 0.0
   * - ``scan_*``
     - ``core_clk``
     - 5.0 / 0.0
     - 5.0 / 0.0
   * - reset pins
     - own domain
     - bounded to 12.5, no hold
     -

In shift every port is held to 40% of the 40 ns period (16 ns, minimum
0) against the clock of its own interface, and ``core_rst_n`` and the
scan pins against ``core_clk``.

5 Power
============================================================

The block is fed through its met5 straps. Each 32-bit SRAM is counted
at 4 mW and the 1024 x 8 SRAM at 2 mW for IR drop, figures which rest
on the typical-only SRAM views. The static drop must stay within 3% of
the supply on each rail.

6 Hand-off views
============================================================

``make handoff`` builds the views below into ``build/handoff`` from the
final database. The timing models are written in one session a corner,
because with several corners loaded a model takes the slow corner's
clock-to-output at the fast corner too.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``ceanothus_ecr.gds``
     - final layout with the SRAMs merged
   * - LEF
     - ``ceanothus_ecr.lef``
     - abstract with pins, met5 supply straps and blocked layers
   * - Liberty
     - ``ceanothus_ecr_{ss,tt,ff}.lib``
     - timing model in func mode at each corner, from extracted parasitics
   * - Netlist
     - ``ceanothus_ecr.v``
     - final netlist with scan chains, tree and repair buffers
   * - SPEF
     - ``ceanothus_ecr_{ss,tt,ff}.spef``
     - parasitics by RC corner (max, nominal, min)
   * - SDC
     - ``ceanothus_ecr_func.sdc``, ``ceanothus_ecr_shift.sdc``
     - constraints of the two modes

7 Closure figures
============================================================

The figures below come from the sign-off run of the released layout
(run ``release_1``, ``make signoff`` from a clean checkout), with
parasitics extracted at each RC corner. Paths through the SRAMs use
their typical views at every corner and are estimates.

.. list-table:: Worst slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - ss_100C_1v60
     - +1.209
     - +0.321
   * - func
     - tt_025C_1v80
     - +4.401
     - +0.169
   * - func
     - ff_n40C_1v95
     - +4.923
     - +0.085
   * - shift
     - ss_100C_1v60
     - +11.729
     - +0.208
   * - shift
     - tt_025C_1v80
     - +15.812
     - +0.150
   * - shift
     - ff_n40C_1v95
     - +16.938
     - +0.085

Hold repair over all modes and corners left 279 hold buffers of
1,902 um2, 0.29% of the standard-cell area (limit 8%). The core and cfg
clocks reach their registers 3.32 to 3.66 ns after the pins at
ss_100C_1v60, 1.83 to 2.01 ns at tt_025C_1v80 and 1.20 to 1.36 ns at
ff_n40C_1v95, which the neighbouring blocks balance against.
