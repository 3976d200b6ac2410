============================================================
Power recovery of release 1.4
============================================================

1 Start
============================================================

Release 1.3 (commit 192b145, run ``release_6``) drew 75.21 mW of logic
power P_logic = ``power_mw`` - ``macro_power_mw`` on the workload: clock
network 30.14 mW, sequential 30.95 mW and combinational 14.12 mW. Its
setup slack was +0.286 ns at ss, its hold slack +0.076 ns at ff, its
insertion delay 3.876 ns and its utilization 45.94%. The aim of release
1.4 is P_logic at most 72.13 mW, 10% below release 1.2's 80.14 mW (run
``power_r12``), at the same clock, function, pins and outline, with
every layout kept at 46.32% utilization or less (review finding R14-2).
The power configuration (corner, workload window, macro figures) is
that of releases 1.2 and 1.3, so the three releases compare.

Every layout below is built by the flow from its sources on release
1.3's outline (3,024 x 2,157 um core), with all 41 spare groups whole.
Utilization is the project's own check, setup is at ss and hold at ff
in the functional mode on the sign-off extractor's parasitics, and
P_logic is the sign-off command's power check on that layout (``--only
power``) unless the row names another run. The latest core register's
clock arrival and the skew of ``core_clk`` are at ss, from ``make
clock-split`` (ns).

2 Insertion delay by stage
============================================================

Before any clock measure the latest core register's clock path was
split by stage on release 1.3's and release 1.2's layouts (``make
clock-split``, clocking section 8.1). Release 1.3's rise of 0.19 ns
lies in the canceller's distribution: its 546 ring leaves and 326 gate
clones raised the gates and drivers under the canceller hub from 200 to
324, over the 224 that two branch levels take, and a third buf_16 level
below the hub added 0.269 ns. Its gate stage was 0.118 ns faster than
release 1.2's.

3 Layouts
============================================================

The layouts of the respin are listed below in the order they were
built. ``store_7`` takes release 1.3's sources with the coefficients
held in place (canceller section 4.2), built as in release 1.3's first
store, with the product c16 x r formed from a triple of the
coefficient.

.. list-table:: Layouts
   :header-rows: 1

   * - Run
     - Change
     - Utilization
     - Setup, hold
     - Latest, skew
     - P_logic mW
   * - ``release_6``
     - release 1.3
     - 45.94%
     - +0.286, +0.076
     - 3.876, 0.400
     - 75.21
   * - ``store_7``
     - coefficients held in place, placement with timing weights
     - 46.35%
     - +0.304, +0.079
     - 3.941, 0.393
     - 59.90
   * - ``store_8``
     - store_7 with quiet readback outputs
     - 46.40%
     - +0.348, +0.077
     - 3.846, 0.346
     - 60.99
   * - ``store_9``
     - store_8 placed without timing
     - 46.31%
     - +0.250, +0.078
     - 3.896, 0.375
     - not run
   * - ``store_10``
     - store_8 with gates on the registers that hold most cycles
     - 46.67%
     - +0.422, +0.084
     - 3.947, 0.444
     - not run
   * - ``store_11``
     - store_10 with the product as a sum of three shifted copies
     - 46.49%
     - +0.438, +0.082
     - 3.921, 0.388
     - not run
   * - ``store_12``
     - store_11 placed without timing
     - 46.22%
     - +0.315, +0.090
     - 3.929, 0.393
     - 56.93
   * - ``store_13``
     - store_12 with each entry a register of its own block
     - 46.46%
     - +0.236, +0.085
     - 3.881, 0.417
     - not run
   * - ``store_14``
     - store_13 without the repair's finishing step on global routes
     - 46.20%
     - +0.254, +0.085
     - 3.887, 0.421
     - not run
   * - ``store_15``
     - store_13 with a 0.10 ns setup margin on global routes
     - 46.20%
     - +0.278, +0.085
     - 3.898, 0.437
     - 55.72 (``record_1_4``)

``store_15`` is the layout of the release. Its record run
``record_1_4`` and release run ``release_7`` rebuilt it from their
commits (sections 9 and 10).

4 Measures
============================================================

Each measure is given below with its figure from the pair of layouts
that differ by it, and its cost in area and slack. Where the pair also
differs by the clock tree that placement left, the unit rows of the
power report give the measure's own share.

.. list-table:: Measures
   :header-rows: 1

   * - Measure
     - Layouts
     - P_logic
     - Area
     - Kept
   * - coefficients held in place
     - release_6 to store_7
     - -15.31 mW
     - +0.41 points; synthesis +28,300 um2
     - yes
   * - quiet readback outputs
     - store_7 to store_8
     - +1.09 mW in all; combinational -0.32 mW, clock network +1.42 mW
       from 40 more leaf drivers
     - synthesis -1,800 um2
     - yes
   * - gates on the registers that hold most cycles, and the product as
       a sum of three shifted copies
     - store_8 to store_12
     - -4.06 mW; the gated units -2.4 mW, sequential 19.95 to 17.41 mW
     - synthesis -8,470 um2
     - yes
   * - untimed placement
     - store_11 to store_12
     - not run
     - -0.27 points, and 605 cells resized on global routes against
       5,390
     - yes
   * - setup margin of 0.10 ns on global routes
     - store_13 to store_15
     - not run
     - -0.26 points, 746 cells resized against 5,547
     - yes

The store holds each lane's seven coefficients in entries that are read
through a seven-way AND-OR selection by a one-hot turn register and
written back through their own clock gates. The rotating register
clocked 3,360 flops and 546 ring leaves in 94% of core cycles. Its
13.6 mW of flop power fell to 2.1 mW of entry flops (``store_12``), and
its 6.9 mW of ring leaves went, with the entries' gates and leaves now
counted in the clock network (section 6). The selection and its wires
raised the lanes' combinational power from 9.45 to about 12.5 mW.

Release 1.3's first store reached 46.59%, and its area was paid here by
four parts. The product c16 x (8s - 23) is c16 + 8a c16 + 16b c16 with
a in -1, 0, 1 and b in -1, 0, 1, 2, a sum of three shifted copies in
place of a general multiplier behind the selection (-8,400 um2 at
synthesis). The gates on the holding registers removed their enable
multiplexers (-4,350 um2 at synthesis on release 1.3's sources).
Placement without timing weights avoided about 4,800 resized cells, and
so did the lower setup margin on global routes: with timing weights, or
with 0.15 ns, the paths from the slot timer through the update into the
entries came out 0.9 to 1.7 ns short on global routes, and the repair's
finishing step resized thousands of cells on ends that already met by
0.08 ns (store_10, store_11, store_13).

The gates on holding registers follow R13-7: each opens on its
register's write condition and on ``scan_en``, never on lock. The
largest groups are the clean FIFO's words (8 gates, 184 flops), the
regenerator's queue entries (16 gates, 128 flops) and held bytes (12
gates, 96 flops), and the read data of the eight 32-bit SRAMs (8 gates,
256 flops). Ungated core flops that hold in most cycles fell from 2,612
(9.16 mW) to 1,873 (6.72 mW).

The trims were not changed: the release layout carries 645 trims
(2.09 mW) where release 1.3 carried 632 (2.07 mW) and ``store_12`` 980
(3.20 mW), since their number follows the gates and drivers that end
early in each layout (review finding R14-3). The ring leaves of release
1.3 went with the rotating register, and only the window ring keeps
them (59 leaves), so no leaf split was needed.

5 Canceller control in release 1.3
============================================================

The canceller control's combinational power rose from 1.59 mW in
release 1.2 to 2.29 mW in release 1.3, with its toggle rates unchanged
and its logic changed only by the erasure term of ``update_on`` (under
0.01 mW). The rise was on the readback's fan-in: the twelve
40-bit buses from each lane's coefficient ring output to the readback
register toggle at 29.5 MHz, and release 1.3's slew repair placed 349
small buffers on them against 113 in release 1.2 (0.21 to 0.78 mW),
with 11.7 pF of wire behind them against 3.1 pF. About 0.24 mW of the
rise is only power that the report moved from the lanes to the control,
since a buffer is counted with the first register it reaches. The
store's lanes now drive their readback outputs only while a readback of
that lane waits (review finding R14-6), and the canceller control's
combinational power is 1.80 mW in release 1.4 (run ``record_1_4``).

6 Clock network by kind of cell
============================================================

The clock network of releases 1.3 and 1.4 is split by kind of cell
below, each cell with its output net (mW). The trees that the tree
builder makes for ``cfg_clk``, ``rx_clk`` and ``tx_clk`` are left out.

.. list-table:: Clock network by kind of cell
   :header-rows: 1

   * - Cells
     - Release 1.3 count
     - mW
     - Release 1.4 count
     - mW
   * - distribution buffers from the pins to the leaf drivers and gates
     - 235
     - 7.55
     - 240
     - 7.60
   * - canceller ring leaves (coefficient rings)
     - 413
     - 5.76
     - 0
     - 0
   * - canceller ring leaves (window ring)
     - 133
     - 1.16
     - 59
     - 0.68
   * - leaves of ungated registers
     - 398
     - 5.55
     - 282
     - 4.17
   * - gate clones
     - 326
     - 3.04
     - 212
     - 1.23
   * - leaves below gates
     - 480
     - 2.24
     - 911
     - 3.06
   * - trim buffers
     - 632
     - 2.07
     - 645
     - 2.09
   * - leaf drivers
     - 183
     - 1.63
     - 150
     - 1.21
   * - clock gates of the RTL
     - 220
     - 0.84
     - 349
     - 1.17
   * - all of the above
     - 3,020
     - 29.85
     - 2,848
     - 21.22

The coefficient rings' 413 leaves went with the rotating register, and
the 84 entry gates and the 57 gates on holding registers brought 431
leaves below gates, with fewer registers each. The distribution
stays as it was, with its third branch level (clocking section 8.1).

7 P_logic before and after
============================================================

The logic power of releases 1.2, 1.3 and 1.4 is given below by class,
from ``make power-report`` on runs ``power_r12``, ``release_6`` and
``record_1_4`` (mW).

.. list-table:: P_logic by class
   :header-rows: 1

   * - Class
     - Release 1.2
     - Release 1.3
     - Release 1.4
   * - clock network
     - 29.85
     - 30.14
     - 21.59
   * - sequential
     - 36.56
     - 30.95
     - 17.33
   * - combinational
     - 13.73
     - 14.12
     - 16.80
   * - P_logic
     - 80.14
     - 75.21
     - 55.72 (-30.5% from 1.2, -25.9% from 1.3)
   * - ``power_mw``
     - 149.93
     - 145.01
     - 125.51

By unit the figures are listed below (mW). The clock tree row holds
every clock buffer, leaf and gate outside the canceller lanes.

.. list-table:: P_logic by unit
   :header-rows: 1

   * - Unit
     - Release 1.2
     - Release 1.3
     - Release 1.4
   * - canceller lanes
     - 32.83
     - 32.80
     - 23.29
   * - clock tree
     - 27.12
     - 26.26
     - 19.18
   * - trellis decoder
     - 4.92
     - 3.27
     - 3.20
   * - canceller control
     - 2.64
     - 3.35
     - 2.94
   * - re-interleaver and regenerator
     - 4.99
     - 3.34
     - 2.32
   * - input and sync detection
     - 1.15
     - 1.18
     - 1.20
   * - registers
     - 0.79
     - 0.80
     - 0.80
   * - deinterleaver
     - 2.49
     - 1.04
     - 0.73
   * - RS decoder
     - 1.05
     - 1.04
     - 0.71
   * - reference delay
     - 0.68
     - 0.75
     - 0.71
   * - FIFOs and synchronizers
     - 1.24
     - 1.27
     - 0.56

In release 1.4, 8,936 of 10,946 core flop clock pins sit behind a
gate (81.6%, against 75.2% in release 1.3), and the 1,873 ungated core
flops that hold in most cycles draw 6.72 mW.

8 Worst paths
============================================================

The worst setup path at ss in func (+0.278 ns) runs from a lane's turn
register ``entry_turn[6]`` through the entry selection and the
product's adders into ``product_q[20]`` of the same lane. Its capture
clock, behind the lane's window gate, arrives 0.52 ns before the launch
clock of the ungated turn register:

.. code-block:: text

   Startpoint: u_canceller.g_lane[4].u_lane.entry_turn[6]$_DFFE_PP0P_
   Endpoint: u_canceller.g_lane[4].u_lane.product_q[20]$_DFF_P_
      3.985 ^ u_canceller.g_lane[4].u_lane.entry_turn[6]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_2)
     14.892   data arrival time
     15.646 ^ u_canceller.g_lane[4].u_lane.product_q[20]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
     15.170   data required time
      0.278   slack (MET)

The next worst endpoint groups are a sync detection accumulator
(+0.290 ns) and the products of other lanes (+0.297 ns). The worst
hold path, at ff in func (+0.085 ns), runs from the input
``cfg_wdata[9]`` through its input buffer and a hold buffer into
``u_regs.w_data[9]``:

.. code-block:: text

   Startpoint: cfg_wdata[9] (input port clocked by cfg_clk)
   Endpoint: u_regs.w_data[9]$_DFFE_PP0P_
      1.543   data arrival time
      1.458   data required time
      0.085   slack (MET)


9 Record run
============================================================

``make signoff SIGNOFF_RELEASE=--record`` on a clean clone of commit
c19e908 (run ``record_1_4``) rebuilt ``store_15`` and the sign-off
command ended:

.. code-block:: text

   PASS  power        6 of 6 items passed, 2125 s
   PASS  drc          3 of 3 items passed, 3521 s
   PASS  mutants      2 of 2 items passed, 3694 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ceanothus_ecr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are committed in ``runs/signoff.csv``: ``power_mw``
125.51 mW, setup +0.278 ns, hold +0.071 ns, 651,479 um2 of cells. The
own checks that ``make signoff`` runs after it passed (clock, clock
split, hold-buffer, utilization, scan chain and shift, four-state
reset, reset trees, hand-off views and their read-back, spare groups,
power report), and ``make equiv-final`` ended EQUIVALENT. The bench
figure runs failed. Their bench, built beside the sign-off in 40
minutes, ran the margin run past its 600 s watchdog, which left an
empty log, and ``tests/run_bench.sh`` stopped on the empty log without
printing a line. Run alone on the same build, the margin run took
589 s and passed with a latency margin of 44.29 symbol periods, and
``relock_phases`` passed its 300 s watchdog no longer. With the
coefficients held in place the bench simulates about 1.4 times slower
than release 1.3's, so the watchdog is now 600 s (1,200 s for the
margin run), and a run that leaves an empty log is reported with its
exit code as failed (commit 6b8d152; a run cut off at 5 s printed
``erasure 5.2 s exit 124`` and failed).

10 Release run
============================================================

``make signoff`` on a clean clone of commit 6b8d152 (run
``release_7``), with the release bars of ``--release``, rebuilt the
layout of ``record_1_4`` byte for byte (the same final DEF) and ended
as follows.

.. code-block:: text

   PASS  power        6 of 6 items passed, 2336 s
   PASS  drc          3 of 3 items passed, 3682 s
   PASS  mutants      2 of 2 items passed, 3825 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ceanothus_ecr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of the sign-off command equalled ``record_1_4``'s, and the
record check compared the 18 recorded figures within its 2%. Every own
check that ``make signoff`` runs after it passed, ``make equiv-final``
ended EQUIVALENT, and the bench figure runs passed under their new
watchdogs: margin in 712 s with a latency margin of 44.29 symbol
periods, ``relock_phases`` in 374 s with a sync shift of 0 across
relock, and ``erasure`` in 53 s with the erasure figures 0 and 11,012.
Under the old watchdogs both of the first two runs would have been
stopped.

The routed layout of the release is shown below. The canceller's lanes
fill the west band beside the reference delay's SRAM, the decoders lie
between the SRAM rows, and the regenerator sits near the east edge.

.. image:: ../doc/layout.png

11 Not done or not checked
============================================================

* The trims were not reduced (section 4), and the canceller's
  distribution keeps its third level (clocking section 8.1). Both are
  the largest clock figures left.
* Layouts ``store_9``, ``store_10``, ``store_11``, ``store_13`` and
  ``store_14`` were judged by area and slack only; their power was not
  measured.
* Power is judged on the workload with the SRAMs' typical view; their
  figures are estimates.
