============================================================
ceanothus-ecr integration notes
============================================================

1 Block
============================================================

``ceanothus_ecr`` is the echo canceller of the translator: one flat
sky130hd block of 3,074.64 x 2,206.00 um with nine kit SRAMs, clocked
at 80 MHz. Its supplies are ``VPWR`` and ``VGND`` (1.8 V), brought out
as met5 straps across the whole core. Signals use met1 to met4 only.
The layout carries 41 spare cell groups for metal-only changes, as the
floorplan document, section 8, describes. The figures in this document
come from run ``release_5`` (``make signoff`` from a clean checkout of
commit 4250beb, release 1.2, which builds the hand-off views from the
changed layout as well). The runs are listed in the run table.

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

The abstract has 190 signal pins: 54 on the west edge, 8 on the east,
3 on the north and 125 on the south.

3 Clocks
============================================================

The block is timed in two modes, ``func`` and ``shift``, with the
clocks below.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - func period (ns)
     - shift period (ns)
     - Setup / hold uncertainty in func (ns)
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
     - ``core_clk`` / 2, edges aligned at the pins, timed both ways with ``core_clk``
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
clocks are aligned at the pins and timed as one group, and ``scan_en``
and ``scan_mode`` are held at 1. In func both are held at 0.

Every path between ``rx_clk`` or ``tx_clk`` and ``core_clk`` runs
through a Gray-pointer FIFO or a two-flop synchronizer and is bounded
by ``set_max_delay -ignore_clock_latency`` of 12.5 ns with no hold
check. The reset pins are asynchronous and bounded the same way. All
timing uses a 5% on-chip variation derate on cells and nets, and 10% on
the SRAMs.

3.1 Insertion delay and skew
------------------------------------------------------------

The chip's clock tree balances its neighbours against the insertion
delay from each clock pin to the block's registers. The table gives the
latest and earliest arrival and their difference at each corner, with
the parasitics extracted at that corner's RC corner. ``core_clk`` and
``cfg_clk`` are measured as one group, because their registers exchange
data.

.. list-table:: Clock arrival at the registers (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Latest
     - Earliest
     - Skew
     - Limit (insertion / skew)
   * - ``core_clk``, ``cfg_clk``
     - ss_100C_1v60
     - 3.686
     - 3.295
     - 0.391
     - 4.0 / 0.6
   * - ``core_clk``, ``cfg_clk``
     - tt_025C_1v80
     - 2.115
     - 1.866
     - 0.248
     - 4.0 / 0.6
   * - ``core_clk``, ``cfg_clk``
     - ff_n40C_1v95
     - 1.407
     - 1.226
     - 0.181
     - 4.0 / 0.6
   * - ``rx_clk``
     - ss_100C_1v60
     - 2.803
     - 2.734
     - 0.069
     - 3.0 / 0.5
   * - ``rx_clk``
     - tt_025C_1v80
     - 1.592
     - 1.549
     - 0.043
     - 3.0 / 0.5
   * - ``rx_clk``
     - ff_n40C_1v95
     - 1.083
     - 1.050
     - 0.033
     - 3.0 / 0.5
   * - ``tx_clk``
     - ss_100C_1v60
     - 2.682
     - 2.668
     - 0.014
     - 3.0 / 0.5
   * - ``tx_clk``
     - tt_025C_1v80
     - 1.529
     - 1.519
     - 0.010
     - 3.0 / 0.5
   * - ``tx_clk``
     - ff_n40C_1v95
     - 1.049
     - 1.043
     - 0.006
     - 3.0 / 0.5

The clocking document derives the core/cfg figure stage by stage.

4 Port timing
============================================================

Port delays count from the mean clock arrival at the block's
registers, so a budget below holds at the pin once the chip balances
the clock to that arrival. Every input is driven by
``sky130_fd_sc_hd__buf_4`` and every output drives 20 fF. The
functional budgets are listed below.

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

Every budget is met at every corner. The worst port path of each
interface, read from the hand-off netlist, SPEF and SDC by the timer,
is given below in ns (setup / hold).

.. list-table:: Worst port slack in func (ns, setup / hold)
   :header-rows: 1

   * - Interface
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``rx_*`` inputs
     - 46.211 / 1.939
     - 47.470 / 1.702
     - 47.975 / 1.609
   * - ``rx_clean_*`` outputs
     - 44.804 / 3.641
     - 47.744 / 1.384
     - 48.813 / 0.546
   * - ``tx_*`` outputs
     - 39.059 / 3.712
     - 41.930 / 1.425
     - 42.955 / 0.591
   * - ``cfg_*`` inputs
     - 5.427 / 0.469
     - 8.766 / 0.184
     - 10.160 / 0.087
   * - ``cfg_*`` outputs
     - 10.668 / 0.954
     - 11.886 / 0.466
     - 12.366 / 0.278
   * - ``scan_in``, ``scan_en``
     - 2.569 / 0.881
     - 4.651 / 0.408
     - 5.500 / 0.212
   * - ``scan_out``
     - 5.043 / 1.148
     - 6.217 / 0.580
     - 6.682 / 0.384

In shift the worst port slack is 16.177 / 0.439 ns at ss, 19.516 /
0.184 ns at tt and 20.893 / 0.087 ns at ff, on the ``cfg_*`` and
``rx_*`` inputs except for setup at ff, which is worst on the
``rx_clean_*`` outputs.

Release 1.2's logic lies behind the ``cfg_*`` inputs, and their setup
slack in func fell from 5.743 to 5.427 ns at ss (release 1.1, run
``release_3``). Every other port figure is within 1 ps of release 1.1's.

5 Resets
============================================================

Each clock domain has its own active-low reset pin, asserted
asynchronously and released through a two-stage synchronizer, so a
domain leaves reset two edges of its clock after the pin rises. Each
may be asserted alone at any time. The table gives what is seen at the
ports, and the interface document, section 4, gives the full
behaviour.

.. list-table:: One reset alone, at the ports
   :header-rows: 1

   * - Reset
     - During
     - After release
   * - ``core_rst_n``
     - ``tx_valid`` and ``rx_clean_valid`` fall at the next ``tx_clk`` and ``rx_clk`` edge; core register and coefficient accesses return SLVERR
     - east pins restart at the first field lock; control registers at their reset values
   * - ``rx_rst_n``
     - ``rx_clean_valid`` = 0; the east pins keep sending, with packets that are not refreshed sent as the invalid-packet pattern
     - regenerated timing unchanged; invalid-packet pattern for up to one field
   * - ``tx_rst_n``
     - ``tx_valid`` = 0
     - the east pins restart at a segment start with the delay and the echo position unchanged
   * - ``cfg_rst_n``
     - every AXI ready and valid output low
     - registers read the core's copies, which kept their values

No port accepts a transfer while the logic behind it is in reset, and a
transfer offered in the first cycle after a reset ends is handled
normally.

Each synchronized reset reaches its pins through a buffer tree built
from their locations, as the clocking document, section 9, describes.
At ss the core reset arrives at its 3,350 pins 2.28 to 3.36 ns after
the synchronizer's scan bypass multiplexer, through 11 stages. Two of
the pins are release 1.2's: the spare flops that hold the slot copy of
ERASURE_ADAPT and the error sample's valid flag, joined to the nearest
leaf of the tree.

6 Scan
============================================================

Every flop except the 36 first stages of the synchronizers and the
spare flops is a mux-D scan flop on one of eight chains, as the table
shows. Shift runs at 25 MHz (40 ns) on all four clock pins together,
aligned at the pins, with ``scan_en`` = 1 and ``scan_mode`` = 1 and
every reset pin released. ``scan_en`` selects the scan input of every
flop and opens every clock gate, and ``scan_mode`` lets the reset pins
reach the flops directly, around the reset synchronizers. Chain *i*
runs from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Flops each
     - Domains
     - Lock-up latches
   * - 0 to 6
     - 1,407
     - ``core_clk``
     - none
   * - 7
     - 1,408
     - ``core_clk``, then ``cfg_clk``, ``rx_clk``, ``tx_clk``
     - ``scan_lockup_7_0`` to ``scan_lockup_7_2``, one at each change of domain

A lock-up latch (``sky130_fd_sc_hd__dlxtn_1``) holds the launched bit
for half a period, which covers the skew between the domains' trees.
The scan document gives the order within each chain and the chain list
that the layout writes. The shift simulation on the routed netlist
passes every chain. No test patterns are delivered with the block.

Release 1.2 uses three spare flops (``spare_regs1_dfrtp_0``, the core
copy of CONTROL bit 2; ``spare_c02r2_dfrtp_0``, its slot copy;
``spare_c02r2_dfrtp_1``, the error sample's valid flag). They are plain
reset flops, as every spare flop is, and lie on no chain, so the chains
and their lengths are release 1.1's.

7 Power
============================================================

The block is fed through its met5 straps (3.2 um wide at a 40.8 um
pitch, ``VPWR`` and ``VGND`` alternating), which reach met4 straps
(1.6 um at 55.2 um) over the logic, the met1 rails of the cell rows and
the met4 rings of the SRAMs. The chip's grid lands on the met5 straps.

The static IR drop of the block, from its met5 straps to the cells, is
0.841 mV (0.047%) on ``VGND`` and 0.817 mV on ``VPWR``. The
specification allows 3% of the supply per rail (54 mV) from the chip's
supply pins to the cells, and the drops of the levels add, so the block
uses 1.6% of that budget and leaves the rest to the chip's grid. The
power in the workload run is 149.9 mW, of which the SRAMs take 69.8 mW
and the clock 29.8 mW. For IR drop each 32-bit SRAM counts 4 mW and the
1024 x 8 SRAM 2 mW. Both figures are estimates (section 8).

``make power-report``, which ``make signoff`` runs after the sign-off
command, splits the logic power (``power_mw`` less the SRAMs) of the
workload run by unit, by class (clock network, sequential,
combinational) and by component, gives each clock gate with its
registers and enable duty, and lists the registers clocked every cycle
that hold most cycles. For release 1.2 the logic power is 80.1 mW, of
which the clock tree takes 27.1 mW and the canceller lanes 32.8 mW
(run record *Power analysis and recovery of release 1.3*).

8 SRAM models and estimates
============================================================

The kit's SRAMs have a typical Liberty view only (tt, 1.8 V, 25 C), and
every corner uses it, with 10% derate on their arcs. Figures that rest
on them are estimates: the timing of paths into and out of the SRAMs at
every corner, the power, and the IR drop. The timing models of the
block carry the same views. The SRAMs' address and mask pins carry a
0.04 ns transition limit in those views, which no cell meets, so the
0.5 ns limit of the same views is applied to every net instead.

9 Registers
============================================================

The AXI4-Lite slave on ``cfg_clk`` has 32-bit registers at byte
addresses, with a 12-bit address. The register map, the access types,
the reset values and the order of accesses that meet on one register
are given in the interface document, sections 2 and 3.

9.1 Release 1.2
------------------------------------------------------------

Release 1.2 adds CONTROL bit 2, ERASURE_ADAPT (reset 0). With it at 0,
a slot whose error sample was an erasure (``rx_valid`` low) leaves the
coefficients unchanged, where release 1.1 adapted on the sign of that
sample. Setting it to 1 restores release 1.1's rule. The canceller
samples it once a slot, like the other CONTROL bits, and it reads back
at bit 2. Software that writes CONTROL with bit 2 at 0, as release 1.1
required, gets the new rule. Estimate, cleaned samples, latency and
every pin are unchanged.

The change is made in metal on release 1.1's layout. The masks li1,
mcon, met1, via, met2, via2 and met3 change, and every other mask,
the fill included, is release 1.1's. The placement, the pins and the
outline are unchanged, so a chip that holds release 1.1 takes release
1.2 by the new views alone. The floorplan document, section 8.5, lists
the spare cells used.

10 Hand-off views
============================================================

``make handoff`` builds the views below into ``build/handoff`` from the
final layout, and ``make signoff`` runs it after the sign-off command.
The timing models are written one corner a session, because with
several corners loaded a model takes the slow corner's clock-to-output
at the fast corner too.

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
     - abstract with the signal pins on their sides, met1 to met4 closed over the die, met5 only as the ``VPWR`` and ``VGND`` pins
   * - Liberty
     - ``ceanothus_ecr_{ss,tt,ff}.lib``
     - timing model in func at each corner, from the extracted parasitics, without driving cells on the ports
   * - Netlist
     - ``ceanothus_ecr.v``
     - final netlist with scan chains, tree and repair buffers, fill and tap cells
   * - SPEF
     - ``ceanothus_ecr_{ss,tt,ff}.spef``
     - parasitics by RC corner (max, nominal, min), extracted by OpenROAD with the kit's rules, as the sign-off command extracts
   * - SDC
     - ``ceanothus_ecr_func.sdc``, ``ceanothus_ecr_shift.sdc``
     - constraints of the two modes, written by the timer after the tree

The committed SDC computes each port budget against the tree's mean
arrival through a procedure file of the sign-off command, so it cannot be read
without that file. The hand-off SDC is written out by the timer from
the final layout with the ss parasitics loaded. It sources nothing, and
differs from the committed one as follows.

* Every port delay names its reference register clock pin
  (``-reference_pin``), chosen where the committed SDC's procedure chose
  it, so the netlist must be linked for it to read.
* Clocks are propagated, and every command is expanded to single ports
  and pins.
* The timing models are written from the func SDC without its
  ``set_driving_cell`` lines, because a driving cell on a port would be
  counted into every arc of the model.

The model writer leaves out exceptions given with ``-through`` or
``-to``. In func these are the bounds of the clock-domain crossings
and of the lock-up latches, which lie inside the block and on no port
arc, so the models are not made tighter by it at the pins.

Each view is read back by ``make handoff``, and a view that fails to
read fails the target. The abstract and netlist are read by the placer,
which compares their 190 signal pins. Each Liberty model is linked by
the timer into a one-instance top (190 pins, 328 timing arcs). The
netlist with each SPEF and each SDC is timed by the timer at every
corner, which gives the port table of section 4 and the hold table of
section 11. The hand-off run record gives the lines of each read.

11 Closure figures
============================================================

The worst slack of each mode and corner is listed below. The hold
column comes from the hand-off netlist, SPEF and SDC read back by the
timer, one corner a session. The sign-off command's own figures in the
same run are given beside it. Paths through the SRAMs use their typical
views at every corner and are estimates.

.. list-table:: Worst slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Hold, hand-off views
     - Hold, sign-off
     - Setup, sign-off
   * - func
     - ss_100C_1v60
     - +0.459
     - +0.457
     - +0.934
   * - func
     - tt_025C_1v80
     - +0.184
     - +0.184
     - +4.607
   * - func
     - ff_n40C_1v95
     - +0.087
     - +0.087
     - +4.971
   * - shift
     - ss_100C_1v60
     - +0.378
     - +0.378
     - +11.927
   * - shift
     - tt_025C_1v80
     - +0.179
     - +0.180
     - +16.106
   * - shift
     - ff_n40C_1v95
     - +0.087
     - +0.087
     - +17.155

The block's figures are reproduced from the hand-off views by linking
``ceanothus_ecr.v`` against the kit's sky130_fd_sc_hd Liberty of the
corner and the SRAMs' typical views, then reading the SPEF of the same
corner and the SDC of the mode. The SDC propagates the clocks and sets
the uncertainties and derates, so nothing is added to it. The timer
must run on-chip-variation analysis with clock reconvergence pessimism
removed, which is the default of OpenSTA and OpenROAD. A timer left at
single analysis read 0.106 ns more setup slack at ss and 0.018 ns more
hold slack at ff on the release 1.0 layout. Parasitics extracted again
by another tool can differ. The router's own extractor read 8.8% more
capacitance with the same rules and 0.26 ns less setup slack at ss,
which is why the hand-off SPEF now comes from the sign-off extractor
(run record *Hand-off timing against sign-off*). At tt the hand-off
views read +4.459 ns of setup slack in func, 0.148 ns below the
sign-off figure. On the release 1.0 layout the gap was at most 0.03 ns
and came from the SDC counting each port budget from one reference
register at every corner. The path behind the gap on this layout has
not been identified, and its cause was not checked.

Hold repair over all modes and corners together left 288 hold buffers
of 1,874 um2, 0.28% of the 668,056 um2 of standard cells (limit 8%),
as the project's hold-buffer script counts them on the final layout.

12 Not run or not checked
============================================================

The following were not run on this block, or are covered only as
stated.

* The SRAMs have no slow or fast view, so no corner is timed with the
  SRAMs' own slow or fast delays (section 8).
* No test patterns were generated and no fault coverage was measured.
  The 36 first synchronizer stages and the three flops that release 1.2
  adds are not on any chain.
* The timing models hold func only. Shift is timed on the netlist with
  the shift SDC.
* The block was not timed in the chip's context. Its drop adds to the
  chip grid's, and no dynamic IR drop or electromigration analysis was
  run.
* The DRC and LVS of the GDS treat the SRAMs as black boxes, as the kit
  provides them.
