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
come from run ``release_10`` (``make signoff`` from a clean checkout of
commit 542218b, release 1.6, which builds the hand-off views as well). The runs are listed in the run table.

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
     - 3.924
     - 3.495
     - 0.429
     - 4.0 / 0.6
   * - ``core_clk``, ``cfg_clk``
     - tt_025C_1v80
     - 2.211
     - 1.963
     - 0.248
     - 4.0 / 0.6
   * - ``core_clk``, ``cfg_clk``
     - ff_n40C_1v95
     - 1.467
     - 1.291
     - 0.176
     - 4.0 / 0.6
   * - ``rx_clk``
     - ss_100C_1v60
     - 2.781
     - 2.741
     - 0.040
     - 3.0 / 0.5
   * - ``rx_clk``
     - tt_025C_1v80
     - 1.582
     - 1.552
     - 0.030
     - 3.0 / 0.5
   * - ``rx_clk``
     - ff_n40C_1v95
     - 1.075
     - 1.053
     - 0.022
     - 3.0 / 0.5
   * - ``tx_clk``
     - ss_100C_1v60
     - 2.699
     - 2.696
     - 0.003
     - 3.0 / 0.5
   * - ``tx_clk``
     - tt_025C_1v80
     - 1.537
     - 1.533
     - 0.003
     - 3.0 / 0.5
   * - ``tx_clk``
     - ff_n40C_1v95
     - 1.054
     - 1.050
     - 0.004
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
     - 45.872 / 1.847
     - 47.316 / 1.650
     - 47.899 / 1.570
   * - ``rx_clean_*`` outputs
     - 44.581 / 3.732
     - 47.691 / 1.409
     - 48.769 / 0.567
   * - ``tx_*`` outputs
     - 38.835 / 3.863
     - 41.893 / 1.488
     - 42.901 / 0.595
   * - ``cfg_*`` inputs
     - 3.573 / 0.462
     - 8.077 / 0.186
     - 9.672 / 0.082
   * - ``cfg_*`` outputs
     - 10.800 / 0.932
     - 11.995 / 0.449
     - 12.444 / 0.271
   * - ``scan_in``, ``scan_en``
     - 2.168 / 0.909
     - 4.409 / 0.437
     - 5.322 / 0.260
   * - ``scan_out``
     - 1.916 / 1.310
     - 4.377 / 0.605
     - 5.394 / 0.350

In shift the worst port setup slack is on the ``cfg_*`` inputs at
every corner, with 14.323 ns, 18.827 ns and 20.422 ns at ss, tt and ff.
The worst port hold slack in shift is on the ``rx_*`` inputs, with
0.347 ns, 0.150 ns and 0.070 ns.

The setup slack of the ``cfg_*`` inputs in func is 3.573 ns at ss,
against 5.019 ns in release 1.5, 3.582 ns in release 1.4, 3.510 ns in
release 1.3 and 5.427 ns in release 1.2. In release 1.4 the worst of these paths ran from
``cfg_araddr[11]`` through the address decode to ``u_regs.rdata[27]``
in about 7.9 ns of logic, of which an ``or4b_2`` took 1.86 ns and an
``or4bb_1`` 1.61 ns. In release 1.5 the four worst ``cfg_clk`` paths
of the flow's final timing report at ss run from
``u_regs.coef_ack_toggle`` to ``u_regs.rdata``, the worst with
4.613 ns. The fifth is the worst path from a ``cfg_*`` input, from
``cfg_araddr[10]`` to ``u_regs.rdata[15]``.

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
     - ``tx_valid`` and ``rx_clean_valid`` fall at the third or fourth ``tx_clk`` and ``rx_clk`` edge; core register accesses and coefficient reads return SLVERR
     - east pins restart at the first field lock; control registers at their reset values
   * - ``rx_rst_n``
     - ``rx_clean_valid`` = 0; the east pins keep sending, with packets that are not refreshed sent as the invalid-packet pattern
     - regenerated timing unchanged; invalid-packet pattern for up to one field
   * - ``tx_rst_n``
     - ``tx_valid`` = 0
     - the east pins restart at a segment start, once the receive side holds field lock, with the delay and the echo position unchanged
   * - ``cfg_rst_n``
     - every AXI ready and valid output low
     - registers read the core's copies, which kept their values; a coefficient read cut short by the reset is completed before the next one

No port accepts a transfer while the logic behind it is in reset, and a
transfer offered in the first cycle after a reset ends is handled
normally, with the exception for short ``rx_rst_n`` pulses that the
interface document, section 4, gives.

Each synchronized reset reaches its pins through a buffer tree built
from their locations, as the clocking document, section 9, describes.
At ss the core reset arrives at its 3,446 pins 2.86 to 4.62 ns after
the synchronizer's scan bypass multiplexer, through 13 stages, with
+6.393 ns of recovery and +2.384 ns of removal slack. Each reset pin
drives only its own synchronizer and bypass multiplexer, through a
buffer tree of its own as well (clocking document, section 9). The
crossing FIFOs see another domain's reset through synchronizers of
their own, so a reset of one domain reaches another domain's registers
only at that domain's clock edges. Nothing written into a crossing FIFO
while either of its domains is in reset is delivered, and a cleaned
sample that leaves the block leaves at ``rx_clk`` edge n + 7 of its
capture, so symbols around a core or rx reset are dropped, never
delayed. The interface document, section 4, gives the first symbol
sure of its cleaned sample after each kind of reset.

6 Scan
============================================================

Every flop except the 45 first stages of the synchronizers and the
spare flops is a mux-D scan flop on one of eight chains, as the table
shows. The first stages are those of the reset and single-bit
synchronizers, of the crossing FIFOs' pointer and opening synchronizers,
and the first two flops of each FIFO read side's catch of the write
domain's reset (scan document, section 2.1). Shift runs at 25 MHz (40 ns) on all four
clock pins together, aligned at the pins, with ``scan_en`` = 1 and
``scan_mode`` = 1 and every reset pin released. ``scan_en`` selects the
scan input of every flop and opens every clock gate, and ``scan_mode``
lets the reset pins reach the flops directly, around the reset
synchronizers. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Flops each
     - Domains
     - Lock-up latches
   * - 0, 1, 2, 4, 5, 6
     - 1,436
     - ``core_clk``
     - none
   * - 3
     - 1,437
     - ``core_clk``
     - none
   * - 7
     - 1,437
     - ``core_clk``, then ``cfg_clk``, ``rx_clk``, ``tx_clk``
     - ``scan_lockup_7_0`` to ``scan_lockup_7_2``, one at each change of domain

A lock-up latch (``sky130_fd_sc_hd__dlxtn_1``) holds the launched bit
for half a period, which covers the skew between the domains' trees.
The scan document gives the order within each chain and the chain list
that the layout writes. The shift simulation on the routed netlist
passes every chain. No test patterns are delivered with the block.

Release 1.2 held the two copies of CONTROL bit 2 and the error
sample's valid flag in spare flops on no chain. Since release 1.3 they
are flops of the RTL and lie on the chains. In release 1.6 the chains
hold 11,490 flops in all, against 11,395 in release 1.5, 11,373 in
release 1.4 and 11,260 in release 1.3.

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
power in the workload run at tt is 125.3 mW, of which the SRAMs take
69.8 mW (34.0 mW from the 4 mW and 2 mW per macro counted for IR drop,
35.8 mW from their typical view). Both figures are estimates
(section 8). Release 1.5 drew 127.1 mW, release 1.4 125.5 mW and
release 1.3 145.0 mW.

``make power-report``, which ``make signoff`` runs after the sign-off
command, splits the logic power (``power_mw`` less the SRAMs) of the
workload run by unit, by class and by component, gives each clock gate
with its registers and enable duty, and lists the registers clocked
every cycle that hold most cycles. The logic power of release 1.6 is
55.5 mW, against 57.4 mW in release 1.5, 55.7 mW in release 1.4 and
75.2 mW in release 1.3, and is split by unit and class below (mW).

.. list-table:: Logic power by unit and class, release 1.6
   :header-rows: 1

   * - Unit
     - Clock network
     - Sequential
     - Combinational
     - Total
   * - canceller lanes
     - 1.55
     - 9.11
     - 12.67
     - 23.32
   * - clock tree
     - 18.92
     - 0
     - 0
     - 18.92
   * - trellis decoder
     - 0.35
     - 1.85
     - 1.04
     - 3.23
   * - canceller control
     - 0
     - 1.15
     - 1.65
     - 2.80
   * - re-interleaver and regenerator
     - 0.21
     - 1.95
     - 0.20
     - 2.35
   * - input and sync detection
     - 0
     - 0.88
     - 0.31
     - 1.20
   * - registers
     - 0
     - 0.79
     - 0.02
     - 0.82
   * - deinterleaver
     - 0.14
     - 0.53
     - 0.07
     - 0.73
   * - reference delay
     - 0
     - 0.32
     - 0.38
     - 0.70
   * - RS decoder
     - 0.08
     - 0.58
     - 0.04
     - 0.70
   * - FIFOs and synchronizers
     - 0.05
     - 0.45
     - 0.10
     - 0.60
   * - port buffers, scan and spares, other
     - 0
     - 0.00
     - 0.18
     - 0.18
   * - all
     - 21.29
     - 17.61
     - 16.65
     - 55.55

Internal power is 33.29 mW of it, switching 22.26 mW and leakage
0.28 uW. The clock gates and their clones sit in the units that they
gate, so the lanes' clock network is their gates.

Of the 11,005 flops on ``core_clk``, 8,968 (81.5%) are clocked through
a gate, against 81.5% in release 1.5, 81.6% in release 1.4 and 75.2% in
release 1.3. Every
other clock's flops are clocked every cycle. The gates are opened by
their enables as listed below, in the workload run.

.. list-table:: Clock gates in the workload run
   :header-rows: 1

   * - Gates
     - Flops behind each
     - Open
   * - canceller lanes, coefficient entries (84)
     - 40
     - 13.4% of cycles
   * - canceller lanes, window rings (12)
     - 78
     - 94.1%
   * - canceller lanes, sums (12)
     - 48
     - 94.1%
   * - trellis decoder, ACS pipeline and best state
     - 188, 59
     - 77.0%, 38.5%
   * - trellis decoder, traceback
     - 19
     - 25.7%
   * - trellis decoder, ACS banks (12)
     - 64
     - 1.1%
   * - trellis decoder, reorder entries (48)
     - 9
     - 0.1%
   * - SRAM read data (8)
     - 32
     - 26.3% (traceback SRAM), 0.6% to 1.6% (others)
   * - RS decoder, by stage (13)
     - 16 to 160
     - 0 to 3.2%
   * - RS decoder, write data (1) and packet numbers (4)
     - 32, 10
     - 3.2%, 0.8%
   * - interleavers, capture, divider, word and request (4)
     - 12 to 55
     - 0.6% to 3.2%
   * - clean FIFO and tx FIFO words (8 each)
     - 27, 7
     - 1.7%, 1.6%
   * - regenerator, held bytes (12) and byte queue (16)
     - 8
     - 0.3%, 0.2%
   * - commutator branch pointers, deinterleaver and re-interleaver (52 each)
     - 8, 9
     - 0.1% at most

The lanes' window and sum gates close only in the core cycles that
carry no ring pass, so they save little. The other gates save most of
their flops' clock power. The 1,899 ungated ``core_clk`` flops whose
value changes in fewer than one cycle in eight draw 6.8 mW, the
canceller's ``group_q`` and ``group_i`` registers (0.267 and 0.265 mW)
the most. In release 1.5 the 1,885 such flops drew 6.7 mW, in release 1.4 the 1,873 such flops drew 6.7 mW, and in
release 1.3 the 2,612 such flops drew 9.2 mW (run record *Power
analysis and recovery of release 1.3*).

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

9.2 Release 1.3
------------------------------------------------------------

Release 1.3 is an all-layer respin with the function, registers and
pins of release 1.2. ERASURE_ADAPT and its logic now stand in the RTL,
so every mask changes, and the placement and routing are new. The
outline, the pin positions, the macro positions and the supply straps
are release 1.2's, and a chip takes release 1.3 by its new views. The
logic power falls from 80.1 to 75.2 mW (section 7), and all 41 spare
groups are whole again.

9.3 Release 1.4
------------------------------------------------------------

Release 1.4 is a second all-layer respin with the function, registers
seen at the pins, timing budgets and pins of release 1.3. The
canceller's coefficients are held in place, each lane reading and
writing one entry per pass cycle, and the FIFO words, the
regenerator's byte queue and held bytes, the RS decoder's write data
and packet numbers and the read data of the eight 32-bit SRAMs are
clocked only when written. The outline, the pin positions, the macro
positions and the supply straps are release 1.3's, and a chip takes
release 1.4 by its new views. The logic power falls from 75.2 to 55.7 mW (section 7).
The scan chains are restitched over the new registers, so a test
program of release 1.3 does not apply.

9.4 Release 1.5
------------------------------------------------------------

Release 1.5 is a third all-layer respin with the registers, timing
budgets and pins of release 1.4, and mends four faults seen at the
ports. Each side of a crossing FIFO now sees another domain's reset
through a three-flop synchronizer of its own, so ``tx_valid`` and
``rx_clean_valid`` fall at the third or fourth edge of their clocks
after a core reset. A restart after a tx reset or a tx FIFO underflow
waits for field lock, a coefficient read cut short by a cfg reset is
completed before the next one, and the bytes of the first start after a
core reset carry the invalid-packet pattern. The outline, the pin
positions, the macro positions and the supply straps are release 1.4's,
and a chip takes release 1.5 by its new views, with the scan chains
restitched.

9.5 Release 1.6
------------------------------------------------------------

Release 1.6 is a fourth all-layer respin with the registers, timing
budgets and pins of release 1.5, and mends two faults of short core
resets. A crossing FIFO's read side that leaves reset opens only after
a token exchange with its write side, so nothing written while either
domain is in reset is delivered, and each symbol carries a capture
count through the core, so every cleaned sample that leaves the block
leaves at edge n + 7 of its capture. Symbols captured around a core or
rx reset are dropped and never delayed; the interface document,
section 4, gives the first symbol sure of its cleaned sample after each
kind of reset. The outline, the pin positions, the macro positions and
the supply straps are release 1.5's, and a chip takes release 1.6 by
its new views, with the scan chains restitched.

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
   * - Power report
     - ``ceanothus_ecr_power.txt``
     - logic power of the workload run at tt by unit, class and component, each clock gate with its flops and enable duty, and the flops that hold most cycles (``make power-report``, after the sign-off command's power check)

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
the timer into a one-instance top (190 pins, 324 timing arcs). The
netlist with each SPEF and each SDC is timed by the timer at every
corner, which gives the port table of section 4 and the hold table of
section 11. The hand-off run record gives the lines of each read.

11 Closure figures
============================================================

The worst slack of each mode and corner is listed below. The hold
column comes from the hand-off netlist, SPEF and SDC read back by the
timer, one corner a session. The sign-off command's own figures in the
same run are given beside it. Hold includes the removal checks of the
asynchronous resets, which are the worst in shift (``tx_rst_n`` into
its synchronizer). Paths through the SRAMs use their typical views at
every corner and are estimates.

.. list-table:: Worst slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Hold, hand-off views
     - Hold, sign-off
     - Setup, sign-off
   * - func
     - ss_100C_1v60
     - +0.462
     - +0.463
     - +0.324
   * - func
     - tt_025C_1v80
     - +0.186
     - +0.189
     - +4.443
   * - func
     - ff_n40C_1v95
     - +0.082
     - +0.084
     - +4.814
   * - shift
     - ss_100C_1v60
     - +0.198
     - +0.198
     - +14.199
   * - shift
     - tt_025C_1v80
     - +0.123
     - +0.123
     - +16.450
   * - shift
     - ff_n40C_1v95
     - +0.070
     - +0.070
     - +17.350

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
(run record *Hand-off timing against sign-off*). In release 1.6 the
setup figures of the hand-off views lie within 0.001 ns of the sign-off
figures of their mode and corner, but for func at tt, where they read
4.377 ns against 4.443 ns. The sign-off command's worst func path at
tt starts at ``scan_in[6]``, so a port budget enters it. The hand-off SDC counts each
port budget from the reference register chosen at ss at every corner,
while the sign-off command chooses one at each corner. Where the worst
path ended at a port, this gave a gap of at most 0.03 ns on the
release 1.0 layout and of 0.148 ns at tt on the release 1.1 layout. In
release 1.4 the hand-off views read the sign-off figure at tt, and on
the release 1.3 layout 0.137 ns less, from a path that was not
identified.

Hold repair over all modes and corners together left 296 hold buffers
of 2,102 um2, 0.32% of the 653,234 um2 of standard cells (limit 8%),
as the project's hold-buffer script counts them on the final layout.

12 Not run or not checked
============================================================

The following were not run on this block, or are covered only as
stated.

* The SRAMs have no slow or fast view, so no corner is timed with the
  SRAMs' own slow or fast delays (section 8).
* No test patterns were generated and no fault coverage was measured.
  The 45 first stages of the synchronizers and the spare flops are not
  on any chain.
* The timing models hold func only. Shift is timed on the netlist with
  the shift SDC.
* The block was not timed in the chip's context. Its drop adds to the
  chip grid's, and no dynamic IR drop or electromigration analysis was
  run.
* The DRC and LVS of the GDS treat the SRAMs as black boxes, as the kit
  provides them.
