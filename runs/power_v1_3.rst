============================================================
Power analysis and recovery of release 1.3
============================================================

1 Where the power goes in release 1.2
============================================================

Release 1.2's layout was rebuilt at its commit and the sign-off
command's power check was run on it alone (``signoff run
signoff/ceanothus_ecr_eco.toml --only power``, run ``power_r12``). It
gave 149.93 mW, equal to run ``release_5``. The figure of this job is
the logic power P_logic = ``power_mw`` - ``macro_power_mw``, the
workload run on the final netlist at tt with extracted parasitics.
``make power-report`` (``scripts/power_report.py``) splits it by unit,
class, clock gate and register from the check's ``instances.tsv``,
activity and netlist, and its class totals equal the check's to
0.001 mW.

The totals are given below.

.. list-table:: Release 1.2, run ``power_r12``
   :header-rows: 1

   * - Figure
     - mW
   * - ``power_mw``
     - 149.93
   * - ``macro_power_mw``
     - 69.79
   * - of which the configured 4 mW and 2 mW per macro
     - 34.00
   * - of which the SRAMs' typical Liberty view
     - 35.79
   * - P_logic
     - 80.14
   * - clock network, sequential, combinational
     - 29.85, 36.56, 13.73
   * - internal, switching, leakage
     - 54.42, 25.72, 0.0003

The SRAM figure is an estimate, since the macros have a typical view
only. The configured 34 mW is the specification's figure for IR drop,
and it is not moved by any logic measure.

P_logic by unit of the specification is given below. A combinational
cell without a register name is counted with the first register or
macro that its output reaches, and the clock tree row holds every
clock buffer, leaf and gate outside the canceller lanes.

.. list-table:: Release 1.2, P_logic by unit (mW)
   :header-rows: 1

   * - Unit
     - Clock network
     - Sequential
     - Combinational
     - Total
     - Share
   * - canceller lanes
     - 2.40
     - 20.73
     - 9.70
     - 32.83
     - 41.0%
   * - clock tree
     - 27.12
     - 0
     - 0
     - 27.12
     - 33.8%
   * - re-interleaver and regenerator
     - 0.01
     - 4.76
     - 0.22
     - 4.99
     - 6.2%
   * - trellis decoder
     - 0.25
     - 3.57
     - 1.10
     - 4.92
     - 6.1%
   * - canceller control
     - 0
     - 1.06
     - 1.59
     - 2.64
     - 3.3%
   * - deinterleaver
     - 0.00
     - 2.40
     - 0.09
     - 2.49
     - 3.1%
   * - FIFOs and synchronizers
     - 0
     - 1.14
     - 0.10
     - 1.24
     - 1.5%
   * - input and sync detection
     - 0
     - 0.87
     - 0.28
     - 1.15
     - 1.4%
   * - RS decoder
     - 0.06
     - 0.93
     - 0.05
     - 1.05
     - 1.3%
   * - registers
     - 0
     - 0.77
     - 0.03
     - 0.79
     - 1.0%
   * - reference delay
     - 0
     - 0.32
     - 0.35
     - 0.68
     - 0.8%
   * - port buffers, scan and spares, other
     - 0
     - 0.01
     - 0.22
     - 0.24
     - 0.3%

Clock gating covered 6,828 of 11,375 flop clock pins (60%). The
canceller lanes' 36 gates held 4,848 of them, and each was open in
94.1% of cycles, since a slot's seven ring cycles fill 94% of the core
cycles, so they saved almost nothing. The RS decoder's and the trellis
decoder's bank gates were open in 0 to 3% of cycles.

Of the 4,005 flops on core_clk clocked in every cycle, 3,928 changed
in fewer than one cycle in eight, at 14.14 mW (17.6% of P_logic), and
3,126 of them hold through a feedback multiplexer. The largest of
these registers were the two commutators' branch pointers (832 flops,
3.14 mW), the trellis decoder's reorder entries (432, 1.63 mW), the
clean FIFO's storage (184, 0.59 mW) and the regenerator's byte queue
(224, 0.77 mW).

The largest causes, each register with the logic that feeds it, are
listed below.

.. list-table:: Release 1.2, largest causes
   :header-rows: 1

   * - Cause
     - mW
     - Share of P_logic
   * - clock tree buffers and gates (outside the lanes)
     - 27.12
     - 33.8%
   * - canceller coefficient rings (``coef_i``, ``coef_q``, 3,360 flops)
     - 16.73
     - 20.9%
   * - flops with enables that hold most cycles
     - 14.14
     - 17.6%
   * - canceller products (``product_i``, ``product_q``)
     - 6.80
     - 8.5%
   * - canceller lane sums
     - 4.99
     - 6.2%
   * - canceller window rings
     - 1.45
     - 1.8%

The suspects of the job were checked against these figures. The
coefficient rings were confirmed as the largest register cause. Enable
registers built as feedback multiplexers were confirmed (17.6%). The
clock tree's 1,001 leaves, clkbuf_16 cells of up to 28 registers
each, drew 19.42 mW with the switching of their nets, 72% of the tree's
27.12 mW, and the 179 clkbuf_4 leaf drivers 2.02 mW. A clkbuf_16 draws
about 0.17 pJ of internal energy a cycle, twice a clkbuf_8. Repair
sizing was confirmed as an area cause more than a power cause, since
all combinational logic is 13.7 mW: in the first layout of release 1.3
(section 2) repair upsized 5,494 cells at placement on paths that met,
and timed global placement added 6,135 buffers. Products and sums are formed only in ring cycles of enabled
slots already, so no slot without a symbol computes them.

2 Layouts of the respin
============================================================

Every layout below is built by the flow from the respin's sources, on
release 1.2's outline (3,024 x 2,157 um core), with all 41 spare groups
whole. Utilization is the project's own check, setup is at ss and hold
at ff in the functional mode on the sign-off extractor's parasitics,
and P_logic is the sign-off command's power check on that layout
(``--only power``). The first layout, ``base_1_3``, took release 1.2's
change into the sources and nothing else.

.. list-table:: Layouts
   :header-rows: 1

   * - Run
     - Change
     - Utilization
     - Setup, hold
     - P_logic mW
   * - ``power_r12``
     - release 1.2 (commit 4250beb), rebuilt
     - 46.46%
     - +0.934, +0.087
     - 80.14
   * - ``base_1_3``
     - release 1.2's change in the sources
     - 46.63%
     - +1.577, +0.091
     - 82.62
   * - ``repair_1``
     - untimed global placement, setup repair of failing paths only,
       reset pin trees
     - 46.06%
     - +0.172, +0.079
     - 79.67
   * - ``store_1``
     - repair_1 and the coefficients held in place, selected by a
       decode of the pass phase, readback through the lane selection
     - 46.67%
     - -0.220, +0.088
     - 69.53
   * - ``store_2``
     - store_1 with 5% slew and load margins in place of 10%
     - 47.05%
     - -0.120, +0.083
     - not run
   * - ``store_3``
     - store_1 with a one-hot turn register and the readback's update
       formed in the next cycle
     - 46.66%
     - +0.168, +0.079
     - 69.33
   * - ``store_4``
     - store_3 and clkbuf_8 leaves of 20 registers
     - 46.69%
     - +0.261, +0.082
     - 66.05
   * - ``store_5``
     - store_4 and gates on the commutators' pointers and the reorder
       entries
     - 46.59%
     - +0.265, +0.083
     - 60.96
   * - ``store_6``
     - store_5 without the slew repair of the tree stage
     - 46.60%
     - +0.293, +0.080
     - not run
   * - ``gates_1``
     - repair_1, clkbuf_8 leaves, gates on the pointers and entries,
       the rotating coefficient register
     - 45.77%
     - -0.279, +0.080
     - 70.22
   * - ``gates_2``
     - gates_1 and setup repair on the extracted layout in the ECO stage
     - 45.81%
     - -0.024, +0.093
     - not run
   * - ``gates_3``
     - gates_2 with every leaf on clkbuf_8, ring leaves of two bits
     - 45.78%
     - -0.036, +0.089
     - not run
   * - ``gates_4``
     - gates_3 with a 0.15 ns setup margin on global routes
     - not measured
     - -0.055, +0.090
     - not run
   * - ``gates_5``
     - gates_4 with timing weights in placement, none of the placer's
       buffers kept
     - 45.87%
     - +0.248, +0.085
     - 73.75
   * - ``gates_6``
     - gates_5 with far-spread ring bits split by location and slow
       leaves made clkbuf_16 in the ECO stage
     - 45.94%
     - +0.285, +0.075
     - 75.21
   * - ``gates_7``
     - gates_6 with the ring leaves back on clkbuf_16 of four bits
     - 46.01%
     - +0.294, +0.094
     - 78.83
   * - ``gates_8``
     - gates_7 splitting a ring bit only over twice a leaf's span
     - 45.94%
     - +0.259, +0.088
     - 76.61

3 Measures
============================================================

Each measure is given below with its own figure, from the pair of
layouts that differ by it alone, and its cost in area and slack.

.. list-table:: Measures
   :header-rows: 1

   * - Measure
     - Layouts
     - P_logic
     - Utilization
     - Kept
   * - untimed placement, repair of failing paths only
     - base_1_3 to repair_1
     - -2.95 mW
     - -0.57 points
     - yes, with timing weights (gates_5)
   * - coefficients held in place
     - repair_1 to store_1
     - -10.14 mW
     - +0.61 points
     - no: utilization over the bound
   * - clkbuf_8 leaves of 20 registers
     - store_3 to store_4
     - -3.28 mW
     - +0.03 points (clock cells -12,000 um2, repair after it the rest)
     - yes
   * - gates on the commutators' pointers and the reorder entries
     - store_4 to store_5
     - -5.09 mW
     - -0.10 points
     - yes
   * - 5% slew and load margins
     - store_1 to store_2
     - not run
     - +0.38 points, no fewer slew buffers
     - no
   * - no slew repair at the tree stage
     - store_5 to store_6
     - not run
     - +0.01 points, the route stage added the same buffers
     - no

The coefficient store held each lane's seven coefficients in place,
each entry behind its own gate and read through a seven-way AND-OR
selection. It removed 10.1 mW, the largest single cut, but the
selection of 480 bits took about 14,000 um2 and synthesis built a
faster multiplier behind it, 25,200 um2 in all before layout. With the
clock leaves and the gates it still ended at 46.59%, over the
project's 46.5% bound and far over the 46.32% that the job allows for
repair's spread between runs, while the layouts without it landed near
45.8%. The sign-off command's mutation check also could not model a
first version, whose entries were one array written under seven gated
clocks (a memory cell in its proof); the entries were then written as
registers of their own.

The canceller's slot timer paths into the coefficient rings were the
critical paths of every layout with clkbuf_8 leaves. With the ring
leaves alone on clkbuf_16 (gates_1) setup missed by 0.279 ns. With
every leaf alike (gates_3) the ring leaf of the worst path was still
clocked 0.43 ns before the slot timer's, and repair on the extracted
layout left misses of 0.036 to 0.055 ns. Placement with timing weights
then met it with +0.248 ns (gates_5).

4 Reset pins
============================================================

Each reset pin's port buffer now drives a tree built by location
(``flow/reset_tree.tcl``) with a buf_12 repeater every 600 um, in place
of repair's buffers. ``make reset-report`` gives the figures below, at
ss, with the worst slack of each pin's bound of one core period.

.. list-table:: Reset pins at ss
   :header-rows: 1

   * - Pin
     - Buffers, depth before (base_1_3)
     - Slack before
     - Buffers, depth after (release_6)
     - Slack after
   * - ``core_rst_n``
     - 14, 11
     - +5.379 ns
     - 12, 8
     - +5.538 ns
   * - ``cfg_rst_n``
     - 6, 6
     - +6.517 ns
     - 4, 4
     - +7.429 ns
   * - ``rx_rst_n``
     - 15, 15
     - +5.813 ns
     - 13, 13
     - +6.275 ns
   * - ``tx_rst_n``
     - 13, 13
     - +6.320 ns
     - 6, 6
     - +6.004 ns

The counts include the port buffer. A first tree with buf_8 repeaters
every 300 um (repair_1) passed 17 buffers from ``core_rst_n`` and kept
only +3.406 ns.

5 Spares and other checks
============================================================

``make spare-check`` on the release layout (``release_6``) finds all 41 groups whole, every input
tied, and every point of the logic band within 268 um of a group
(bound 300 um). The canceller and interleaver unit tests, the trellis
unit test and the locked bench pass on the release RTL, and the
sign-off command's mutation check (``--only
lock,design,bench,coverage,mutants``) passed both bars with the six
survivors of release 1.2, each covered below the top level
(verification section 6).

6 Not done or not checked
============================================================

* Registers with enables that hold most cycles beyond the pointers and
  entries (about 9 mW in release 1.2: the clean FIFO's storage, the
  regenerator's byte queue, the canceller's group sums and others) were
  not gated.
* gatesyn's own clock gating, tried on the first 1.3 netlist, gated
  260 bits and left 986 enable bits with "late or untimed" enables, so
  the gates were written in the RTL instead.
* Power is judged on the workload with the SRAMs' typical view; their
  figures are estimates.

7 Result against the target
============================================================

The target is P_logic at least 10% below release 1.2's 80.14 mW, that
is 72.13 mW or less, with every other target met. Three different
attempts were made, and none reached it with every target met:

.. list-table:: Attempts
   :header-rows: 1

   * - Attempt
     - Best layout
     - P_logic
     - What stopped it
   * - coefficients held in place, with gates and clkbuf_8 leaves
     - ``store_5``
     - 60.96 mW (-23.9%)
     - utilization 46.59%, over the 46.5% bound
   * - gates on the pointers and entries and clkbuf_8 leaves, on the
       rotating register
     - ``gates_1``
     - 70.22 mW (-12.4%)
     - setup -0.279 ns at ss and clock-pin slew over 0.15 ns at tt
   * - the same with the timing and slew closed
     - ``gates_6``
     - 75.21 mW (-6.2%)
     - the clock network grew back to 30.14 mW

The best layout that meets every target checked so far is ``gates_6``
at 75.21 mW (``power_mw`` 145.01 mW against 149.93 mW), with
sequential power down from 36.56 to 30.95 mW by the gates. Its clock
network drew 30.14 mW against release 1.2's 29.85 mW: closing the ring
leaves' slew split 546 ring leaves where gates_1 had 221, the gates'
1,424 leaves took 326 clones, and so the cut of each leaf's energy was
spent on their number. Ring leaves of four bits on clkbuf_16 with the
same split (gates_7) drew 78.83 mW, 3.6 mW more, and with a bit split
only over twice a leaf's span (gates_8, 401 ring leaves) 76.61 mW. Placement with timing
weights spread the ring
flops further than untimed placement did. The next steps are a ring
leaf split only where slew needs it, placement that keeps each ring bit
together, and gates on the remaining registers that hold most cycles
(about 9 mW in release 1.2).

The clock network of the release layout is split by kind of cell
below, each with its output net (mW, run ``release_6``).

.. list-table:: Clock network of release 1.3
   :header-rows: 1

   * - Cells
     - Count
     - mW
   * - distribution buffers (buf_16, clkbuf_16) from the pins to the
       leaf drivers and gates
     - 235
     - 7.55
   * - canceller ring leaves (clkbuf_8)
     - 546
     - 6.92
   * - leaves of ungated registers (clkbuf_8)
     - 398
     - 5.55
   * - gate clones (sdlclkp_4)
     - 326
     - 3.04
   * - leaves below gates (clkbuf_8)
     - 480
     - 2.24
   * - trim buffers (clkbuf_2)
     - 632
     - 2.07
   * - leaf drivers (clkbuf_4)
     - 183
     - 1.63
   * - clock gates of the RTL (sdlclkp_4)
     - 220
     - 0.84
   * - trees of the tree builder (cfg, rx, tx)
     - 41
     - 0.29
   * - all
     - 3,061
     - 30.14

The distribution's buf_16 stages set the insertion delay, 3.876 ns at
ss against the 4.0 ns limit, and the trim buffers hold the skew at
0.400 ns, so neither was reduced for power. Smaller distribution cells
or fewer trims were not tried, because the 0.124 ns of insertion margin
left no room for a slower tree.

8 Record run
============================================================

``make signoff SIGNOFF_RELEASE=--record`` on a clean clone of commit
234081e (run ``record_1_3``) rebuilt gates_6 from the checkout, with
the same figures as the layout above (``power_mw`` 145.01 mW), and the
sign-off command ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3546 s
   PASS  mutants      2 of 2 items passed, 3729 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ceanothus_ecr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks that ``make signoff`` runs after it all passed (clock,
hold-buffer, utilization, scan chain and shift, four-state reset, reset
trees, spare groups, hand-off views and their read-back), ``make
equiv-final`` ended EQUIVALENT, and ``make power-report`` gave P_logic
75.212 mW (clock network 30.138, sequential 30.952, combinational
14.122). Its figures are committed in ``runs/signoff.csv``. The release
run follows in section 9.

9 Release run
============================================================

``make signoff`` on a clean clone of commit 192b145 (run
``release_6``, 85 minutes), with the release bars of ``--release``,
rebuilt the layout of ``record_1_3`` byte for byte (the same final
DEF) and ended as follows.

.. code-block:: text

   PASS  power        6 of 6 items passed, 2135 s
   PASS  mutants      2 of 2 items passed, 3302 s
   PASS  drc          3 of 3 items passed, 3589 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ceanothus_ecr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of the sign-off command equalled ``record_1_3``'s but the
bench's simulation time, and the record check compared the 18 recorded
figures within its 2%. Every own check that ``make signoff`` runs after
it passed (clock, hold-buffer, utilization, scan chain and shift,
four-state reset, reset trees, hand-off views and their read-back,
spare groups, power report), ``make equiv-final`` ended EQUIVALENT, and
the bench figures gave a latency margin of 44.29 symbol periods, a sync
shift of 0 across relock and the erasure figures 0 and 11,012.

The logic power before and after the respin is given below by class,
from ``make power-report`` on runs ``power_r12`` and ``release_6``
(mW).

.. list-table:: P_logic by class
   :header-rows: 1

   * - Class
     - Release 1.2 (``power_r12``)
     - Release 1.3 (``release_6``)
     - Change
   * - clock network
     - 29.85
     - 30.14
     - +0.29
   * - sequential
     - 36.56
     - 30.95
     - -5.61
   * - combinational
     - 13.73
     - 14.12
     - +0.39
   * - P_logic
     - 80.14
     - 75.21
     - -4.93 (-6.2%)
   * - ``power_mw``
     - 149.93
     - 145.01
     - -4.92

By unit, the largest moves are listed below (mW). The gates on the
commutator pointers and the reorder entries cut the deinterleaver, the
re-interleaver and the trellis decoder, while the canceller control's
combinational power rose from 1.59 to 2.29 mW, for a reason that was
not examined.

.. list-table:: P_logic by unit
   :header-rows: 1

   * - Unit
     - Release 1.2
     - Release 1.3
   * - canceller lanes
     - 32.83
     - 32.80
   * - clock tree
     - 27.12
     - 26.26
   * - re-interleaver and regenerator
     - 4.99
     - 3.34
   * - trellis decoder
     - 4.92
     - 3.27
   * - deinterleaver
     - 2.49
     - 1.04
   * - canceller control
     - 2.64
     - 3.35

The worst setup path at ss in func (+0.286 ns) runs from the slot
timer's ``slot_phase[0]`` through the lane's coefficient update, two
carry chains of full adders, into ``u_canceller.g_lane[2].u_lane.coef_q[6][17]``.
Its capture clock comes through a clone of the lane's coefficient gate
and a ring leaf, 0.47 ns earlier than the launch clock, which passes a
region feed, a clkbuf_4 leaf driver and an ungated leaf:

.. code-block:: text

   Startpoint: u_slot_timer.slot_phase[0]$_DFFE_PP1P_
   Endpoint: u_canceller.g_lane[2].u_lane.coef_q[6][17]$_DFF_P_
      3.9333 ^ u_slot_timer.slot_phase[0]$_DFFE_PP1P_/CLK (sky130_fd_sc_hd__sdfstp_4)
     14.9135   data arrival time
     15.9613 ^ u_canceller.g_lane[2].u_lane.coef_q[6][17]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
     15.1993   data required time
      0.2858   slack (MET)

The worst hold path, at ff in func (+0.076 ns), runs from the input
``cfg_araddr[5]`` (minimum input delay 0 against its reference
register) through its input buffer and one a22o_1 into
``u_regs.coef_index[3]``:

.. code-block:: text

   Startpoint: cfg_araddr[5] (input port clocked by cfg_clk)
   Endpoint: u_regs.coef_index[3]$_DFFE_PP_
      1.5434   data arrival time
      1.4676   data required time
      0.0758   slack (MET)

The routed layout of the release is shown below. The canceller's lanes
fill the west band beside the reference delay's SRAM, the decoders
lie between the SRAM rows, and the regenerator sits near the east
edge.

.. image:: ../doc/layout.png
