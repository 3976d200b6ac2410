============================================================
ceanothus-ecr clock and reset trees
============================================================

1 Clock trees
============================================================

``core_clk`` and ``cfg_clk`` enter at the northeast corner. The
canceller, which holds most of the core registers, lies at the west
edge of the logic band, 3.55 mm from the pins along the routes. The
core clock is therefore built to a latency budget from the pin to the
farthest canceller leaf. A placed spine runs from the pin straight to
a hub at the centre of the canceller's clock gates and carries no other
load. Below the hub, buffers drive quarters of the gates, and every
gate drives its leaves directly. The other core registers fall into six
regions, each fed beside a spine buffer and built the same way, and
their hubs are padded to the canceller's arrival. ``cfg_clk`` has its
own trunk down the east side to its registers beside the AXI pins.
``rx_clk`` (west edge) and ``tx_clk`` (east edge) serve a few hundred
registers near their pins and are built by the tree builder from the
port.

Every core register, SRAM clock pins included, sits one gate or leaf
driver and one leaf below the distribution. In the canceller the
leaves are sliced by bit, so that each hop of a rotating register stays
on one leaf.

The leaves, gates and drivers are built by ``flow/cts.tcl``, the spine,
hubs and regions by ``flow/clock_trunk.tcl``, and the tap balance and
repair again by ``flow/cts.tcl`` (stage ``3_cts``). ``make
clock-stages`` runs ``scripts/characterize_clock.tcl``, which measures
the stage delays of section 3 on the placed block.

2 Targets
============================================================

The limits are the specification's and hold at every corner
(ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95), as listed below.

.. list-table:: Clock tree limits
   :header-rows: 1

   * - Clocks
     - Insertion delay
     - Skew
   * - ``core_clk`` and ``cfg_clk``, as one population
     - 4.0 ns
     - 0.6 ns
   * - ``rx_clk``
     - 3.0 ns
     - 0.5 ns
   * - ``tx_clk``
     - 3.0 ns
     - 0.5 ns

Two further limits apply. The slew at every register clock pin is at
most 150 ps at the typical corner, and the skew among the registers of
one canceller leaf is at most 0.1 ns at the fast corner. Every clock
net is also held to the 0.5 ns slew limit of the constraints.

The latency of a register is taken as the middle of its early and late
rising arrival, so the 5% derates are not counted twice. Insertion
delay is the latest latency of the population and skew is the latest
less the earliest. ``scripts/report_clocks.tcl`` measures them in one
session per corner from propagated clocks and prints a FAIL line for
each missed limit.

3 Latency budget
============================================================

The budget is set at the slow corner, where the 4.0 ns limit binds. It
aims at 3.6 ns with extracted parasitics, which leaves 0.4 ns for
routing detours and later repair. Stage delays come from
``make clock-stages``, which adds test structures to the placed block
and times them with the estimates of the kit's slow RC rules, as listed
below (buf_16 stages).

.. list-table:: Measured stage delays, ss, estimate
   :header-rows: 1

   * - Stage
     - Load
     - Delay (ns)
     - Output slew (ns)
   * - trunk buffer to the next
     - 1.00 / 1.25 / 1.50 mm of wire
     - 0.449 / 0.527 / 0.628
     - 0.290 / 0.361 / 0.450
   * - buffer with four loads
     - on a 150 / 300 um radius
     - 0.315 / 0.398
     - 0.229 / 0.344
   * - buffer with eight loads
     - on a 150 / 300 um radius
     - 0.436 / 0.579
     - 0.394 / 0.597
   * - ``sdlclkp_4`` gate with leaves
     - 1 / 3 / 6 leaves over 0 / 150 / 300 um
     - 0.323 / 0.484 / 0.659
     - 0.102 / 0.290 / 0.521
   * - ``clkbuf_4`` leaf driver
     - 3 leaves over 150 um
     - 0.398
     - 0.273
   * - ``clkbuf_16`` leaf
     - 28 registers over 150 um
     - 0.36 to 0.54, with the input slew
     - 0.10 to 0.17
   * - ``sdlclkp_4`` gate driving registers itself
     - 14 / 28 registers over 150 um
     - 0.477 / 0.658
     - 0.286 / 0.525

Three facts set the shape of the tree. A trunk costs about 0.45 ns a
millimetre whatever its spacing from 1.0 to 1.5 mm, so the spine takes
the shortest route with repeaters 1.2 mm apart, where the slew stays
near 0.35 ns. A buffer stage with few loads close by costs 0.3 to
0.45 ns, and one with many loads spread over a wide area costs much
more (eight loads over the canceller took 0.75 ns), so the canceller's
distribution divides its gates by place into quarters. A gate cannot
drive registers itself, because 14 registers already leave 0.17 ns of
slew at the typical corner against 0.15 ns, so the gate and the leaf
together cost at least 0.9 ns.

The budget and the measured stages on the path to the latest core
register (a canceller register) are listed below. The estimate is
that of ``3_cts`` and the extracted figure that of the routed layout
(stage ``6_final``, parasitics of the kit's slow RC rules).

.. list-table:: Latency budget to the farthest canceller leaf, ss (ns)
   :header-rows: 1

   * - Stage
     - Cell and load
     - Budget
     - Estimate
     - Extracted
   * - pin to root
     - port wire
     - 0.07
     - 0.070
     - 0.073
   * - root to repeater 1
     - buf_16, 1.18 mm
     - 0.45
     - 0.352
     - 0.355
   * - repeater 1 to repeater 2
     - buf_16, 1.18 mm and one feed buffer
     - 0.45
     - 0.448
     - 0.443
   * - repeater 2 to the hub
     - buf_16, 1.18 mm
     - 0.45
     - 0.467
     - 0.461
   * - hub to quarter buffer
     - buf_16, four loads over 297 x 547 um
     - 0.45
     - 0.517
     - 0.515
   * - quarter to branch buffer
     - buf_16, four loads over 207 x 299 um
     - 0.40
     - 0.457
     - 0.447
   * - branch buffer to gate
     - buf_16, 13 gates over 163 x 267 um
     - 0.45
     - 0.441
     - 0.449
   * - gate to leaf
     - ``sdlclkp_4``, three leaves within 120 um
     - 0.48
     - 0.542
     - 0.564
   * - leaf to register
     - ``clkbuf_16``, at most 28 registers
     - 0.40
     - 0.392
     - 0.351
   * - total
     -
     - 3.60
     - 3.687
     - 3.657

The routed layout misses the 3.6 ns aim by 0.06 ns and meets the limit
with 0.34 ns to spare. The spine takes 1.33 ns for its 3.55 mm and the
gate and leaf 0.92 ns, and neither can be shortened with these cells:
the route is already the shortest, and a gate with fewer leaves or a
branch with fewer gates only moves delay to the level above (run record
of the latency budget).

4 Spine and canceller distribution
============================================================

The spine starts at a root buffer under the ``core_clk`` pin, runs
south to a line between the middle macros and the north row, west
along it, and south to the hub. Its three stages are 1.18 mm apart.
The hub lies at the centre of the canceller's gates and leaf drivers.
From the hub every buffer drives four buffers, one at the centre of
each quarter of its loads (the loads are halved across the longer side
twice), until a quarter holds at most 14 gates or drivers, which its
buffer drives directly. The canceller's 200 gates and drivers take a
hub, four quarter buffers and 16 branch buffers.

Spine, hubs and region lines are placed buffers on nets routed at twice
the normal spacing. At twice the width as well, the router ran each
horizontal line as a zigzag between two met3 tracks with a met4 jog at
every met4 power strap (every 27.6 um), and the insertion delay after
routing rose from 3.66 to 3.91 ns. Trunk and branch buffers are
``sky130_fd_sc_hd__buf_16``, which took the canceller's latest register
from 4.02 to 3.83 ns against ``clkbuf_16`` on the same placement.

5 Regions, cfg_clk, rx_clk and tx_clk
============================================================

The core sinks outside the canceller (gates and leaf drivers, each
weighted by its leaves) are divided into six regions by k-means, run
twelve rounds from four starts (the sinks spread evenly by x, by y and
along both diagonals), and the regions with the least weighted distance
to their centres are kept. From one start alone the regions moved with
small changes of the placement. Adding the reset trees turned one region
into a strip from the south SRAM row to the trellis decoder, and the
latest leaf came 0.2 ns later (3.93 against 3.73 ns before routing).
Each region is fed beside the nearest spine buffer short of the hub. There
one ``clkbuf_16`` feed buffer, driven from the same net as the spine
buffer, drives a launch buffer for each region fed there, and each
launch buffer drives its region's line to the region's hub. The spine
net then carries one more buffer input and no stub. Below each region's
hub the distribution is built as in the canceller.

``cfg_clk`` runs from its pin down the east side of the core to the
centre of its 112 registers, where the tree builder builds a small
tree. ``rx_clk`` and ``tx_clk`` are built by the tree builder from
their ports, with ``clkbuf_8`` and ``clkbuf_16`` to choose from. A lone
``clkbuf_4`` that it had put 220 um from an SRAM clock pin gave 0.16 ns
of slew there at the typical corner. The core registers are not given
to the tree builder. Under six to twenty taps of the same spine it built
trees of two to seven levels, and the taps over the trellis and RS
decoders ended later than the canceller.

6 Gates, leaves and leaf drivers
============================================================

Every clock gate (``sky130_fd_sc_hd__sdlclkp_4``) drives
``sky130_fd_sc_hd__clkbuf_8`` leaves of at most 20 registers and at
most 150 um of half perimeter, and the canceller's ring leaves (below)
take 14 registers on the same cell. Up to release 1.2 every
leaf was a clkbuf_16 of up to 28 registers, and those leaves drew
19.4 mW of the clock tree's 27.1 mW in release 1.2's workload. A
clkbuf_8 draws about half the internal energy a cycle. A gate with more than three leaves, or
leaves spread over more than 200 um, is cloned, each clone driving a
part of the leaves, and every gate and clone is placed at the centre of
its leaves. Clones share the gate's enable and ``scan_en``, so the
gated registers keep their function, and the sign-off's equivalence
check proves them as enables. Release 1.2's 68 gates of the RTL took
220 clones.

In the canceller each leaf takes two bits of one rotating register
(``coef_i``, ``coef_q`` or ``window`` of ``rtl/ecr_canceller_lane.sv``)
across all seven positions, which is 14 registers. A slice that is
spread over more than 150 um is halved by bits, never by position, so
each shift hop ``coef_i[k+1]`` to ``coef_i[k]`` always starts and ends
on one leaf. Up to release 1.2 a ring leaf took four bits on a
clkbuf_16, 244 leaves with 12 lanes. Release 1.3 puts every leaf on a
clkbuf_8: with the rings' leaves alone on clkbuf_16 they were clocked
earlier than the leaves around them, and paths into the coefficient
rings missed setup by 0.28 ns at ss once extracted.

Registers and SRAM clock pins on ``core_clk`` itself get leaves in the
same way, and every group of at most three leaves within 200 um gets a
``sky130_fd_sc_hd__clkbuf_4`` leaf driver in place of a gate. With
three leaves a driver costs 0.40 ns against the gate's 0.48 ns, the
closest of the clock buffers. Leaves of 28 registers on ``clkbuf_8``
gave 0.19 ns of clock-pin slew at the typical corner, against the
0.15 ns limit, which leaves of 20 meet.

7 Balance
============================================================

Each region, the canceller and the ``cfg_clk`` tap end at their own
time, the regions nearer the pins earlier. After the trees, the middle
of each tap's latency spread is measured at the slow corner, and a tap
that ends early gets a chain of buf_16 pads after its buffer, about
0.2 ns each, until it lies within one pad of the latest tap. The target
is taken once, before any pad, so the pads never raise it.

Inside a distribution, a gate or leaf driver over light leaves ends
early, by up to 0.45 ns where a driver has one leaf of two registers.
Each gate or driver that ends 0.18 ns or more before the trim target
gets ``clkbuf_2`` trim buffers in front of its input, one for each
0.18 ns of the gap, in two rounds. The target lies 0.10 ns below the
latest core register, so that no trimmed branch becomes the latest
once the layout is routed. When the target was the latest register
itself, the latest register of the routed layout sat behind a trim
buffer, at 4.06 ns against 3.82 ns estimated.

``rx_clk`` and ``tx_clk`` are padded at their ports up to 2.8 ns at
the slow corner, which leaves 0.2 ns of their 3.0 ns budget for
routing. In shift mode all four clocks are one synchronous group, and
the reset pins reach registers on both sides of each FIFO. With a
0.6 ns tx tree against a 3.9 ns core tree, hold repair put about 3 ns
of delay cells on those reset paths, which then missed the 12.5 ns
maximum delay of the reset pins in the functional mode.

The floorplan's inclusive guide regions hold the canceller and the
regenerator at the west and east edges during global placement. Cells
added later join no group, and the legalizer pushed them out of a
region onto its edge, so the regions are removed at the start of
``3_cts``, once the registers are placed.

8 Measured figures
============================================================

The figures below come from the routed layout of the latency-budget
run (stage ``6_final``, run record of the latency budget), timed in one
session per corner with the parasitics extracted by the kit's rules of
that RC corner. Release 1.3's layout (run ``release_6``) reaches
3.876 ns of insertion delay with 0.400 ns of skew on ``core_clk`` and
``cfg_clk`` at ss, and the integration notes, section 3.1, give its
figures at every corner. Every path through an SRAM uses its typical view at all
corners, so figures that involve an SRAM clock pin are estimates.

.. list-table:: Insertion delay and skew of the routed layout (ns)
   :header-rows: 1

   * - Clocks
     - Corner
     - Earliest
     - Insertion delay
     - Skew
   * - ``core_clk`` and ``cfg_clk``
     - ss
     - 3.322
     - 3.657
     - 0.335
   * - ``core_clk`` and ``cfg_clk``
     - tt
     - 1.829
     - 2.012
     - 0.183
   * - ``core_clk`` and ``cfg_clk``
     - ff
     - 1.199
     - 1.359
     - 0.160
   * - ``rx_clk``
     - ss / tt / ff
     - 2.588 / 1.451 / 0.984
     - 2.657 / 1.501 / 1.026
     - 0.069 / 0.050 / 0.042
   * - ``tx_clk``
     - ss / tt / ff
     - 2.673 / 1.521 / 1.043
     - 2.678 / 1.523 / 1.044
     - 0.005 / 0.002 / 0.001

The other clock figures of the same layout are listed below.

.. list-table:: Other clock figures of the routed layout
   :header-rows: 1

   * - Figure
     - Value
   * - worst clock-pin slew, tt
     - 0.121 ns at a canceller register (limit 0.150)
   * - worst local skew in a canceller leaf, ff
     - 0.008 ns
   * - spine, hub, region and branch buffers (core and cfg)
     - 83
   * - tap pads and trim buffers
     - 35 and 370
   * - gate clones, leaves and leaf drivers
     - 220, 1,002 (244 on canceller rings) and 175
   * - buffers of the tree builder (cfg, rx, tx)
     - 40

Every limit of section 2 is met at every corner.

8.1 Insertion delay by stage
------------------------------------------------------------

``make clock-split`` times the final layout at ss with its extracted
parasitics and splits the clock path of the latest ``core_clk``
register by stage. In release 1.2 the latest register was an ungated
canceller control register fed through region 3 (3.686 ns), so its
column below is that of the latest register under the canceller hub
(3.677 ns). The table compares releases 1.2 (run ``release_5``), 1.3
(run ``release_6``), 1.4 (run ``release_7``) and 1.5 (run ``release_9``,
a ring window register of lane 7 behind its gate).

.. list-table:: Latest core register's insertion delay at ss by stage (ns)
   :header-rows: 1

   * - Stage
     - Release 1.2
     - Release 1.3
     - Release 1.4
     - Release 1.5
   * - pin and trunk
     - 0.396
     - 0.397
     - 0.397
     - 0.406
   * - distribution (spine, hub, branch levels)
     - 2.355
     - 2.655
     - 2.660
     - 2.678
   * - gate or clone
     - 0.569
     - 0.451
     - 0.465
     - 0.486
   * - leaf
     - 0.355
     - 0.372
     - 0.372
     - 0.398
   * - register wire
     - 0.001
     - 0.002
     - 0.003
     - 0.002
   * - latest register
     - 3.677
     - 3.876
     - 3.898
     - 3.970
   * - branch levels below the hub
     - 2
     - 3
     - 3
     - 3
   * - gates, clones and drivers under the hub
     - 200
     - 324
     - 269
     - not counted

The rise of release 1.3 lies in the distribution (+0.300 ns). Its
two-bit ring leaves and their gate clones raised the canceller's gates
and drivers from 200 to 324, and a branch level takes at most 14, so a
third buf_16 level was added below the hub (+0.269 ns, the hub itself
0.024 ns slower). The gate stage was 0.118 ns faster, since its leaves
were clkbuf_8 in place of clkbuf_16. In release 1.4 the coefficient
entries hold in place, each with its own gate, and the canceller has
269 gates, clones and drivers, still more than the 224 that two levels
take, so the third level stays and the latest register (a lane sum
behind a clone of its gate) lies within 0.022 ns of release 1.3's.

9 Reset trees
============================================================

Every reset synchronizer ends in its scan bypass multiplexer, whose
output drives the asynchronous reset and set pins of its domain, and
the first flop of each FIFO read side's catch of that reset in another
domain. There are four, ``core``, ``cfg``, ``rx`` and ``tx``. The core
reset reaches 3,446 pins across the whole die. Left to repair, it became a chain of 24 buffers, each
driving six to seventeen loads and the next, 7.95 ns deep at ss.

Each multiplexer output now gets a tree at placement, after scan
stitching, built by ``flow/reset_tree.tcl`` from the pins' locations
with the same builder as the ``scan_en`` tree. The rules are listed
below.

.. list-table:: Reset tree rules
   :header-rows: 1

   * - Level
     - Rule
   * - leaf
     - ``buf_8`` over at most 24 reset pins (3.3 fF each at ss) within a
       250 um half perimeter
   * - upper levels
     - four branches a buffer, ``buf_12``, or ``buf_16`` where the
       branches spread over 1,000 um or more
   * - branch
     - a ``buf_8`` repeater every 300 um, so that no buffer drives much
       more than 1,200 um of wire
   * - multiplexer to root
     - a ``buf_8`` repeater every 600 um, the first beside the multiplexer
   * - repair
     - buffers and nets are dont_touch, and only the ECO stage's slew
       check may resize a tree buffer

The nets are kept from repair as well. With only the buffers kept, the
tree stage saw the long branches as too slow and the leaves as open to
their neighbours' switching, and put 46 buffers on the core tree, up to
18 stages deep. The core tree holds 313 buffers in five levels of
grouping, fifteen stages from the multiplexer to the deepest pins.

The measured figures of the core reset, before and after, are listed
below. Delay runs from the multiplexer output to the reset pins, and
the slack is that of the recovery and removal checks at those pins in
func. Both layouts are timed with the sign-off extraction, one corner a
session, by ``make reset-report``.

.. list-table:: Core reset distribution (ns)
   :header-rows: 1

   * - Layout
     - Corner
     - Stages
     - Delay
     - Recovery
     - Removal
   * - release 1.0
     - ss / tt / ff
     - 24
     - 0.38-7.95 / 0.21-4.42 / 0.14-2.92
     - +3.337 / +7.262 / +8.903
     - +0.433 / +0.209 / +0.123
   * - reset trees, release 1.1
     - ss / tt / ff
     - 11
     - 2.28-3.36 / 1.26-1.88 / 0.82-1.24
     - +7.724 / +9.698 / +10.499
     - +1.972 / +1.034 / +0.670
   * - reset trees, release 1.3 (run ``release_6``)
     - ss / tt / ff
     - 12
     - 2.65-3.96 / 1.47-2.17 / 0.97-1.41
     - +7.350 / +9.494 / +10.388
     - +2.209 / +1.205 / +0.769
   * - reset trees, release 1.5 (run ``release_9``)
     - ss / tt / ff
     - 15
     - 3.22-5.17 / 1.77-2.83 / 1.16-1.85
     - +5.931 / +8.754 / +9.909
     - +2.834 / +1.519 / +0.978
   * - reset trees, release 1.6 (run ``release_10``)
     - ss / tt / ff
     - 13
     - 2.86-4.62 / 1.58-2.56 / 1.04-1.66
     - +6.393 / +8.954 / +10.017
     - +2.384 / +1.323 / +0.871

The run record of the reset trees gives every domain and the runs that
led to these rules.

Each reset pin's port buffer drives the synchronizer of its domain and
its bypass multiplexer. Up to release 1.2 repair buffered these nets,
28 buffers from ``core_rst_n`` alone. From release 1.3 each gets a tree
by the same rules, with a ``buf_12`` repeater every 600 um on its
branches. The pin nets are bounded by the 12.5 ns maximum delay of the
reset pins, and their figures at ss in run ``release_10`` are listed
below, with the port buffer counted.

.. list-table:: Reset pin nets at ss
   :header-rows: 1

   * - Pin
     - Loads
     - Buffers
     - Deepest
     - Slack
   * - ``core_rst_n``
     - 3
     - 5
     - 5
     - +6.933 ns
   * - ``cfg_rst_n``
     - 3
     - 4
     - 4
     - +7.666 ns
   * - ``rx_rst_n``
     - 3
     - 6
     - 6
     - +7.426 ns
   * - ``tx_rst_n``
     - 3
     - 4
     - 4
     - +8.722 ns
