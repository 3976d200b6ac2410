============================================================
Core clock rebuilt to a latency budget
============================================================

1 Cause
============================================================

At the locked outline the first-pass clock tree gave 4.477 ns of core
and cfg insertion delay at the slow corner (run ``outline_locked``,
extracted), against the specification's 4.0 ns. Its three earlier
attempts had changed only how the canceller's tap fed its gates. The
time went to the number of stages: a symmetric H-tree through the band
centre (root, repeater, centre, launch, half and tap buffers, then up
to 53 tap pads), and below the canceller's tap three levels of the
tree builder, the gate, a gate driver and a leaf.

The new tree was built from a budget of the stages from the
``core_clk`` pin to the farthest canceller leaf, with the stage delays
of ``make clock-stages`` (clocking document, section 3). Each idea was
judged first at ``3_cts`` with the kit's slow RC rules, and the three
that reached a full layout were then extracted.

2 Judged at 3_cts
============================================================

The ideas below were timed on the same placement (estimate, ss, latest
canceller register unless noted).

.. list-table:: Ideas judged at 3_cts
   :header-rows: 1

   * - Idea
     - Result (ns)
     - Finding
   * - spine straight to a hub at the canceller's centre, hub driving 18 branch buffers
     - 4.2
     - the hub took 1.04 ns with 1.03 ns of slew
   * - branch buffers grouped from the gates up, eight gates a branch, four branches a level
     - 4.09 to 4.19
     - the hub still drove eight loads over the whole canceller, 0.75 ns
   * - quarters from the hub down, ten gates a branch, clkbuf_16
     - 4.02
     - hub 0.58 ns, each lower level 0.45 ns
   * - the same with buf_16 trunk and branches
     - 3.83
     - 0.05 to 0.07 ns off each stage
   * - gates cloned to at most three leaves within 200 um, twelve gates a branch
     - 3.76
     - gate stage 0.54 ns
   * - other registers under 6, 10, 14 and 20 taps of the tree builder
     - latest tap 4.32, 4.09, 4.17, 4.28
     - two to seven levels a tap, later than the canceller's hub at every count
   * - other registers in six regions built like the canceller, with leaf drivers
     - 3.92, skew of the canceller alone 0.67
     - light leaves under ``clkbuf_8`` drivers ended 0.45 ns early
   * - ``clkbuf_4`` drivers and tip trims
     - 3.82, skew 0.31
     - trims bring early branches up to the latest
   * - branch size 8, 14 or 20 gates, gate size 2 leaves
     - 3.81, 3.65, 3.66, 3.74
     - 14 gates a branch and three leaves a gate kept

3 Full layouts
============================================================

Three trees were taken through routing, ECO and extraction. Each row
of the table below gives the change over the row before and the
extracted figures at the slow corner.

.. list-table:: Extracted results (ss)
   :header-rows: 1

   * - Run
     - Change
     - Estimate at 3_cts (ns)
     - Insertion (ns)
     - Skew (ns)
     - Setup, hold WNS (ns)
   * - ``outline_locked``
     - first-pass tree at the locked outline
     - ``-``
     - 4.477
     - 0.472
     - +1.100, +0.085
   * - ``latency_tree_1``
     - spine to the canceller's hub, quarter trees, clones, six regions fed by launch buffers on the spine's outputs, trims to the latest register
     - 3.823
     - 4.057
     - 0.446
     - +0.794, +0.083
   * - ``latency_tree_2``
     - regions fed by their own buffers beside the spine buffers, so the spine carries no stub; trims 0.15 ns under the latest
     - about 3.70
     - 3.951
     - 0.523
     - +0.981, +0.088
   * - ``latency_tree_3``
     - one feed buffer per spine buffer; trims 0.10 ns under the latest; trunk rule of twice the spacing at normal width
     - 3.654
     - 3.657
     - 0.335
     - +0.946, +0.088

The stages on the path to the latest register of each layout are
compared with the budget in the table below (extracted, ss, ns). The
latest register of ``latency_tree_1`` sat behind a trim buffer.

.. list-table:: Stage budget against the extracted stages
   :header-rows: 1

   * - Stage
     - Budget
     - ``latency_tree_1``
     - ``latency_tree_2``
     - ``latency_tree_3``
   * - pin and root
     - 0.52
     - 0.44
     - 0.47
     - 0.43
   * - repeater 1
     - 0.45
     - 0.52
     - 0.54
     - 0.44
   * - repeater 2
     - 0.45
     - 0.61
     - 0.55
     - 0.46
   * - hub
     - 0.45
     - 0.60
     - 0.58
     - 0.52
   * - quarter buffer
     - 0.40
     - 0.45
     - 0.46
     - 0.45
   * - branch buffer
     - 0.45
     - 0.39
     - 0.45
     - 0.45
   * - trim buffer
     - ``-``
     - 0.26
     - ``-``
     - ``-``
   * - gate
     - 0.48
     - 0.45
     - 0.57
     - 0.56
   * - leaf
     - 0.40
     - 0.33
     - 0.34
     - 0.35
   * - total
     - 3.60
     - 4.06
     - 3.95
     - 3.66

In the first two layouts the extracted spine was 0.22 ns slower than
its estimate. The routed spine showed why: at twice the width the
router had run each horizontal line as a zigzag between two met3
tracks, with a met4 jog at every met4 power strap:

::

    NEW met3 ( 2360260 1520140 ) ( 2388780 * )
    NEW met4 ( 2388780 1518780 ) ( * 1520140 )
    NEW met3 ( 2388780 1518780 ) ( 2435470 * )

One spine net of 1.25 mm had 540 ohm. Routed without the rule, or
with twice the spacing only, the same tree gave 3.663 and 3.657 ns at
``4_route``, against 3.906 ns with the width rule, so the rule now
widens the spacing only. In ``latency_tree_1`` the latest register sat
behind a trim buffer, because the trims had aimed at the latest
register itself; the trim target now lies below it.

4 Result
============================================================

``latency_tree_3`` meets every clock limit at every corner: insertion
3.657 / 2.012 / 1.359 ns and skew 0.335 / 0.183 / 0.160 ns at ss / tt
/ ff, clock-pin slew 0.121 ns at tt, canceller leaf skew 0.008 ns at
ff, hold buffers 0.29% of the standard-cell area. It is 0.06 ns over
the budget's 3.6 ns aim. The spine (1.33 ns for 3.55 mm) and the gate
with its leaf (0.92 ns) set that figure, and the ideas of section 2
that shortened one level lengthened another. The run did not check the
clock trees at corners other than the three of the specification.
