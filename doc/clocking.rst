============================================================
ceanothus-ecr clock trees
============================================================

1 Clock trees
============================================================

``core_clk`` and ``cfg_clk`` enter at the northeast corner and reach
registers across the whole logic band, so they are carried by a placed
trunk and an H-tree to nine taps, and the tree builder only works below
the taps. ``rx_clk`` (west edge) and ``tx_clk`` (east edge) serve a few
hundred registers near their own pins and are built by the tree builder
from the port. Every clock gate drives leaf buffers that are built
before the tree, and in the canceller those leaves are sliced by bit so
that each hop of a rotating register stays on one leaf.

The trunk is built by ``flow/clock_trunk.tcl``, and the leaves, the
tree, the tap balance and the repair after the tree by
``flow/cts.tcl`` (stage ``3_cts``).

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
one canceller leaf is at most 0.1 ns at the fast corner.

The latency of a register is taken as the middle of its early and late
rising arrival, so the 5% derates are not counted twice. Insertion
delay is the latest latency of the population and skew is the latest
less the earliest. ``scripts/report_clocks.tcl`` measures them in one
session per corner from propagated clocks and prints a FAIL line for
each missed limit.

3 Trunk
============================================================

The core trunk runs from a root buffer under the ``core_clk`` pin south
to a feed line between the middle macros and the north row,
west along it to the centre of the band, and down to the band's centre
line. From there an H-tree spreads over the band: the centre buffer
drives four half buffers, one in each quarter of the band, and each
half buffer drives two taps. The legs are laid out so that no leg
crosses a macro, and a point that falls on a macro moves to its nearest
free edge.

Every trunk stage is a ``sky130_fd_sc_hd__clkbuf_16``. At the slow
corner a stage costs about 0.25 ns of cell delay and a millimetre of
trunk wire about 0.3 ns more, with the kit's slow RC rules, so the
trunk carries as few stages as the slew limit allows. A repeater is
placed at most every 1.5 mm, because the root alone on the 2.5 mm feed
gave 0.58 ns of slew against the 0.5 ns limit. Each H-tree leg starts
at its own launch buffer beside the centre buffer: the centre buffer
driving all four legs (0.57 pF) took 1.06 ns with a 0.85 ns output
slew. Trunk nets are routed with a non-default rule of twice the width
and twice the spacing. The stages of the present floorplan are given
in the table below, with arrivals from the routed layout.

.. list-table:: Trunk stages of core_clk
   :header-rows: 1

   * - Stage
     - Position (um)
     - Drives
     - Wire to next stage (um)
     - Arrival at its output, ss (ns)
   * - root
     - (2951, 2171)
     - repeater
     - 1,240
     - 0.44
   * - repeater
     - (2308, 1575)
     - centre
     - 1,245
     - 0.96
   * - centre
     - (1550, 1088)
     - four launch buffers
     - ``-``
     - 1.35
   * - launch
     - beside the centre
     - one half buffer
     - 1,087
     - 1.74 to 1.80
   * - half
     - (788 or 2314, 764 or 1412)
     - two taps
     - 382 each
     - 2.21 to 2.35
   * - tap
     - eight points at x = 405, 1168, 1932, 2696 and y = 764, 1412
     - tree builder below it
     - ``-``
     - 2.49 to 2.66

``cfg_clk`` has its own trunk on parallel tracks, 12 um to the south
and west of the core trunk, through the same root, repeater, centre,
launch, half and tap stages to the tap nearest its registers (the southeast region).
Both trees therefore count the same cells and wire at every corner,
which keeps their offset small across corners. The cfg path is
slightly faster because its stages drive one leg each, and the tap
balance of section 5 takes up the difference.

4 Gated branches and canceller leaves
============================================================

Every clock gate (``sky130_fd_sc_hd__sdlclkp_4``) drives
``sky130_fd_sc_hd__clkbuf_16`` leaves of at most 28 registers and at
most 150 um of half perimeter. A gate drives at most four leaves
within 150 um itself. A gate with more leaves drives them through a
``sky130_fd_sc_hd__clkbuf_16`` driver at their centre, and where they
need several drivers of at most twelve leaves and 300 um each, one more
``sky130_fd_sc_hd__clkbuf_16`` at the centre drives the drivers. A
gated branch is therefore at most four levels below the tap tree.
Lock-up latches on a gated clock join the leaves like registers.

These sizes follow from the slew limits. With ``clkbuf_8`` leaves the
clock-pin slew at the typical corner reached 0.19 ns (limit 0.15), and
gates or drivers with up to 16 leaves, or a gate driving six drivers,
reached 0.6 to 0.94 ns at the slow corner (limit 0.5).

In the canceller each leaf takes four bits of one rotating register
(``coef_i``, ``coef_q`` or ``window`` of ``rtl/ecr_canceller_lane.sv``)
across all seven positions, which is 28 registers. A slice that is
spread over more than 150 um is halved by bits, never by position, so
each shift hop ``coef_i[k+1]`` to ``coef_i[k]`` always starts and ends
on one leaf. With 12 lanes this gives 217 ring leaves.

The tree builder is given only the tap nets and the ``rx_clk`` and
``tx_clk`` ports, with ``clkbuf_8`` and ``clkbuf_16`` to choose from. A
lone ``clkbuf_4`` that it had put 220 um from an SRAM clock pin gave
0.16 ns of slew there at the typical corner. When the gated nets were
listed too, the builder did not balance them against the ungated
registers, and skew rose to 1.7 ns.

5 Tap balance
============================================================

The builder balances each tap on its own, so a tap over the canceller
or the trellis decoder ends later than one over a few registers. After
the tree, the middle of each tap's latency spread is measured at the
slow corner, and each tap that ends early gets a chain of
``sky130_fd_sc_hd__clkbuf_16`` pads after its tap buffer, about 0.2 ns
each, until it lies within one pad of the latest tap. A pad is added
only where it stays below that target. The target is
taken once, before any pad, so the pads never raise it.

``rx_clk`` and ``tx_clk`` are padded at their ports up to 2.8 ns at
the slow corner, which leaves 0.2 ns of their 3.0 ns budget for
routing. In shift mode all four clocks are one synchronous group, and
the reset pins reach registers on both sides of each FIFO. With a
0.6 ns tx tree against a 3.9 ns core tree, hold repair put about 3 ns
of delay cells on those reset paths, which then missed the 12.5 ns
maximum delay of the reset pins in the functional mode at the slow
corner. On the earlier wire estimate the padding took the hold buffers
after the tree from 292 to 214.

The floorplan's inclusive guide regions hold the canceller and the
regenerator, registers and logic, at the west and east edges during
global placement. Cells added later join no group, and both the legalizer and
the tree builder pushed them out of a region onto its edge (a tap
moved 280 um). The regions are therefore removed at the start of
``3_cts``, once the registers are placed.

6 Measured figures
============================================================

The figures below come from the routed layout of the whole sign-off
run (stage ``6_final``, 12 canceller lanes, run record of the whole
sign-off), timed in one session per corner with the parasitics
extracted by the kit's rules of that RC corner. Every path through an
SRAM uses its typical view at all corners, so figures that involve an
SRAM clock pin are estimates.

.. list-table:: Insertion delay and skew of the routed layout (ns)
   :header-rows: 1

   * - Clocks
     - Corner
     - Earliest
     - Insertion delay
     - Skew
   * - ``core_clk`` and ``cfg_clk``
     - ss
     - 4.939
     - 5.437
     - 0.497
   * - ``core_clk`` and ``cfg_clk``
     - tt
     - 2.735
     - 3.011
     - 0.277
   * - ``core_clk`` and ``cfg_clk``
     - ff
     - 1.834
     - 2.030
     - 0.196
   * - ``rx_clk``
     - ss / tt / ff
     - 2.647 / 1.472 / 0.988
     - 2.731 / 1.521 / 1.024
     - 0.084 / 0.049 / 0.036
   * - ``tx_clk``
     - ss / tt / ff
     - 2.706 / 1.502 / 1.016
     - 2.709 / 1.504 / 1.018
     - 0.003 / 0.002 / 0.002

The other clock figures of the same layout are listed below.

.. list-table:: Other clock figures of the routed layout
   :header-rows: 1

   * - Figure
     - Value
   * - worst clock-pin slew, tt
     - 0.121 ns at a canceller register (limit 0.150)
   * - worst local skew in a canceller leaf, ff
     - 0.007 ns
   * - trunk and tap buffers (core and cfg)
     - 25
   * - tap pads
     - 53
   * - gated leaves and drivers
     - 610 leaves (250 on canceller rings), 205 drivers
   * - buffers of the tree builder
     - 555

Skew, the rx and tx limits, the clock-pin slew and the local skew of
the canceller leaves are met. The ECO stage upsized the leaf drivers of
two SRAM clock pins, which had reached 0.202 and 0.237 ns at ss, to
clkbuf_16.
The insertion delay of ``core_clk`` and ``cfg_clk`` misses the 4.0 ns
limit at the slow corner by 1.4 ns. The trunk takes 2.5 to 2.7 ns from
the pin to a tap, and the canceller's gated branches take 2.5 ns more. The launch buffers of section 3 took
0.33 ns off the estimate. Two ways of feeding the gates from above the
tap trees made the skew fail and gained nothing, and the slew fixes of
sections 3 and 4 added about 0.6 ns back.
