============================================================
ceanothus-ecr floorplan
============================================================

1 Outline
============================================================

The block is one flat level in sky130hd with nine kit SRAMs in two
rows along the north and south core edges and a logic band between
them. The outline follows from 46% utilization in a 1.4:1 east-west
rectangle. Utilization counts standard cells (with taps, clock, repair
and hold buffers, without fill and decap) and macros over the core
area, on the final layout.

The macro area is the sum of the nine SRAMs listed in the table below.

.. list-table:: Macro area
   :header-rows: 1

   * - Master
     - Size (um)
     - Count
     - Area (um2)
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 683.10 x 416.54
     - 6
     - 1,707,229
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 479.78 x 397.50
     - 2
     - 381,425
   * - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - 455.30 x 446.46
     - 1
     - 203,273
   * - Total
     -
     - 9
     - 2,291,927

With the specification's 0.44 mm2 of standard cells and 0.06 mm2 of
taps, 46% utilization would need (2.292 + 0.50) / 0.46 = 6.07 mm2 of
core, 2,914 x 2,081 um at 1.4:1. The first full placement (LANES 12,
40,359 cells from synthesis) came out larger: scan twins, port buffers
and repair buffers bring the placed standard cells with their taps to
0.631 mm2. With about 8% more for the clock tree and hold buffers
(0.68 mm2), 46% needs (2.292 + 0.68) / 0.46 = 6.46 mm2, which at 1.4:1
is 3,007 x 2,148 um. The core is then set on the row and site grid
(rows 2.72 um, sites 0.46 um) at the nearest height that keeps the
north SRAM edges on the routing grid offset (section 2).

The first routed layouts came out with more standard-cell area than
that allowance, because the clock tree, its slew repairs and the
repair of the ``scan_en`` tree took more than 8%. The whole sign-off
run of the first full pass (RTL freeze) measured 0.708 mm2 of standard
cells with taps, clock, repair and hold buffers, and 2.292 mm2 of
macros. At 46% these need (0.708 + 2.292) / 0.46 = 6.522 mm2 of core.
The height of 2,156.96 um (793 rows) is kept, because it holds both
macro rows with the north row's grid offset, so 1.4 : 1 and 46% give a
width of 3,024.04 um (6,574 sites) and an aspect ratio of 1.402 : 1.
With the margins below, the die is 3,074.64 x 2,206.00 um
(6,782,656 um2), within the specification's outline limit of
6,785,000 um2.

The utilization check (``make util-check``) holds the final layout to
46% within 0.5 percentage points, and the core to 1.40 : 1 within 0.01,
because the core is a whole number of sites and rows.

The resulting outline is given in the table below.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 3,074.64 x 2,206.00 um (6,782,656 um2)
   * - Core
     - (25.30, 24.48) to (3,049.34, 2,181.44) um
   * - Core size
     - 3,024.04 x 2,156.96 um (6,574 sites x 793 rows)
   * - Core area
     - 6.523 mm2
   * - Aspect ratio
     - 1.402 : 1
   * - Core to die margin
     - 25.30 west, 25.30 east, 24.48 south, 24.56 north
   * - Utilization of the routed layout
     - 46.23% with the spare groups in release 1.6 (target 46% +/- 0.5,
       run ``release_10``); 46.33% in release 1.5 (run ``release_9``); 46.20% in
       release 1.4 (run ``release_7``);
       45.94% in release 1.3 (run ``release_6``); 46.46% in releases
       1.1 and 1.2 (run ``release_3``); 46.37% in release 1.0 (run
       ``latency_tree_3``)

The margin of about 25 um leaves room to reach the port-1 tie-off pins
of the SRAMs, which face the core edge in both rows.

2 Macro rows
============================================================

Each SRAM is flush with its core edge and has a 60 um channel on its
west side, where its port-0 control pins (``clk0``, ``csb0``,
``web0``) are. Port-0 data, address and mask pins face the logic band.
The flow finds every SRAM by its master and names it by its wrapper
instance (``unit.wrapper.u_macro``).

The macro positions are listed in the table below (lower left corner of
the placed outline, in um).

.. list-table:: Macro placement
   :header-rows: 1

   * - Instance
     - Unit
     - Position
     - Orientation
   * - ``u_bd_ram``
     - ``u_ref_delay``
     - (85.56, 1,734.98)
     - R0
   * - ``u_di_ram0``
     - ``u_deinterleave``
     - (601.22, 1,764.90)
     - R0
   * - ``u_di_ram1``
     - ``u_deinterleave``
     - (1,344.58, 1,764.90)
     - R0
   * - ``u_di_ram2``
     - ``u_deinterleave``
     - (2,087.94, 1,764.90)
     - R0
   * - ``u_ri_ram0``
     - ``u_interleave``
     - (85.56, 25.86)
     - MX
   * - ``u_ri_ram1``
     - ``u_interleave``
     - (828.92, 25.86)
     - MX
   * - ``u_ri_ram2``
     - ``u_interleave``
     - (1,572.28, 25.86)
     - MX
   * - ``u_tb_ram``
     - ``u_trellis_dec``
     - (745.66, 907.40)
     - R0
   * - ``u_cw_ram``
     - ``u_rs_dec``
     - (1,575.50, 907.40)
     - R0

The north row spans 455.30 + 3 x 683.10 + 4 x 60 = 2,744.6 um and ends
306.4 um short of the east core edge, which leaves more than the 100 um
needed for the clock entry at the northeast corner. The south row spans
3 x 683.10 + 3 x 60 = 2,229.3 um and ends 822.0 um short of the east
core edge, against at least 200 um for the register and scan pins.

Every SRAM top edge lies about 0.8 um above a multiple of 6.9 um (the
global router's grid), because edges at 2.5 and 3.6 um above it
overflowed in routing. For the south row this lifts the macros 1.38 um
off the bottom core edge, which is less than one row, so no row is left
under them. For the north row, which is flush with the top core edge,
the core height is chosen so that the edge (2,181.44 um) lies 1.04 um
above the grid, the nearest that the row grid allows. The two middle
macros have their top edges at 1,304.90 um.

The logic band between the rows is 1,322 um high under the
deinterleaver SRAMs and 1,292 um under ``u_bd_ram``. The middle macros
sit halfway up it, with about 460 um of logic above and below.

3 Logic placement
============================================================

The logic follows the data flow from west to east, as the table below
shows. Placement is timing-driven. Most units find their place from the
macro and pin positions alone, but the canceller and the regenerator,
which have only narrow buses to their edges, drift into the middle of
the band. They are therefore held in two inclusive regions, inside
which other cells may also be placed.

A region holds a unit's registers and the logic whose loads all lie in
the region's units, traced backwards from the register and macro
inputs. Global placement keeps every other cell out of a region, so a
region of registers alone pushed the canceller's logic against its
edges and overflowed global routing there. With its logic the
canceller fills 35% of the ``west`` region.

.. list-table:: Logic areas
   :header-rows: 1

   * - Unit
     - Area
   * - rx interface, canceller
     - west edge, northwest, under ``u_bd_ram``
   * - sync detector, trellis decoder
     - west of centre, around ``u_tb_ram``
   * - deinterleaver
     - under the ``u_di_ram`` row
   * - RS decoder
     - centre, around ``u_cw_ram``
   * - re-interleaver
     - above the ``u_ri_ram`` row
   * - regenerator, tx interface
     - east edge
   * - registers
     - southeast corner, by the AXI pins

The guide regions are listed in the table below (die coordinates, um).

.. list-table:: Guide regions
   :header-rows: 1

   * - Region
     - Box
     - Units held
   * - ``west``
     - (25.3, 700.0) to (680.0, 1,734.0)
     - ``u_canceller``
   * - ``east``
     - (2,500.0, 600.0) to (3,049.34, 1,700.0)
     - ``u_regen``, ``u_tx_fifo``, ``u_tx_if``

Rows are cut under each macro with a 2 um halo. A soft placement
blockage covers each 60 um west channel, so that global placement leaves
the channel mouths free for the wires into the control pins, while
repair buffers may still be placed there.

4 Pins
============================================================

Pins are found by name pattern and kept to a stretch of their edge next
to the logic that uses them. Pins on the west and east edges are on
met3, pins on the north and south edges on met2.

.. list-table:: Pin placement
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch (um)
   * - ``rx_*``
     - west
     - y 1,250 to 1,700
   * - ``tx_*``
     - east
     - y 980 to 1,300
   * - ``core_clk``, ``cfg_clk``, ``core_rst_n``
     - north
     - x 2,950 to 3,040
   * - ``cfg_*`` (AXI4-Lite and reset), ``scan_*``
     - south
     - x 2,350 to 3,040

5 Power grid
============================================================

The supplies are ``VPWR`` and ``VGND``. Standard cells connect through
met1 rails on every row. met4 straps run over the logic and stop at the
macro halos, and met5 straps run over the whole core, macros included.
Where a met5 strap crosses an SRAM's met4 ring (``vccd1``, ``vssd1``)
it is joined to it by vias. met5 carries power only, and signals use
met1 to met4.

.. list-table:: Grid straps
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a pair (um)
     - Offset (um)
   * - met1
     - horizontal
     - 0.48
     - rows
     - rows
   * - met4
     - vertical
     - 1.60
     - 55.20
     - 13.80
   * - met5
     - horizontal
     - 3.20
     - 40.80
     - 10.20

For IR drop each 32-bit SRAM counts 4 mW and the 1024 x 8 SRAM 2 mW.
Those figures rest on the typical-only SRAM views and are estimates.

6 Taps
============================================================

Tap cells (``sky130_fd_sc_hd__tapvpwrvgnd_1``) are placed every 14 um
along each row, which keeps every cell within the kit's 15 um of a tap.
They take about 0.07 mm2 (57,021 taps).

7 Checks
============================================================

``scripts/check_floorplan.tcl`` holds each placed design to this
floorplan, with the tolerances given in the table below. Two cases
that must fail are run beside it: ``tests/cases/floorplan_bad.tcl`` (a
macro turned, one lifted off its edge, a pin moved to the wrong side
and a broken chain) and ``tests/cases/floorplan_no_spares.tcl`` (every
spare cell removed), which must fail on its spare groups.

.. list-table:: Floorplan checks
   :header-rows: 1

   * - Item
     - Rule
   * - Utilization
     - 46% within 2 points
   * - Core aspect ratio
     - 1.40 within 0.02
   * - North row
     - top edges on the core edge within 0.01 um, orientation R0
   * - South row
     - bottom edges at most 1.39 um above the core edge, orientation MX
   * - West channels
     - at least 60 um west of every row macro
   * - East keep-outs
     - at least 100 um (north row) and 200 um (south row)
   * - Middle macros
     - orientation R0, top edges at 1,304.90 um
   * - Pins
     - every pin on the edge of its name pattern (section 4)
   * - Layers
     - signals on met1 to met4, no signal pin or wire on met5, met5 only
       on the supplies
   * - Scan
     - eight chains from ``scan_in`` to ``scan_out``, lengths within 5%
   * - Spare groups
     - 41 groups, each with the whole mix and every input on its tie
       cell (section 8)
   * - Spare reach
     - every point of the logic band within 300 um of a group centre,
       sampled every 10 um (section 8)

8 Spare cells
============================================================

The layout carries 41 groups of spare cells, so that a logic change
after masks needs new metal and via masks only. This section derives
their mix, count and placement.

8.1 Changes provided for
------------------------------------------------------------

The mix follows from the changes that this block is likely to need,
listed in the table below.

.. list-table:: Likely changes after masks
   :header-rows: 1

   * - Change
     - Where
     - Cells it takes
   * - control or status bit
     - ``u_regs``
     - one flop, a write-enable gate, a read multiplexer
   * - gate or multiplexer in a control path
     - ``u_sync_detect`` (sync detection, lock state), ``u_regen``
       (sync insertion), ``u_canceller`` outside its lanes (step and
       adaptation controls)
     - one or two gates, an AOI or OAI, a multiplexer, an inverter
   * - flop added to a pipeline
     - any unit
     - one flop, a buffer for its load

8.2 Group
------------------------------------------------------------

Each group holds the cells listed in the table below, in one row. Every
master is in the kit's cell LEF and outside the flow's dont_use list,
which includes the kit's DRC exclusion list; the placement script stops
if either is not so. Drive 2 and the 4x buffer are chosen because a
spare drives a new wire of up to a few hundred um to its change.

.. list-table:: Spare group mix
   :header-rows: 1

   * - Master
     - Count
     - Width (um)
     - Use
   * - ``sky130_fd_sc_hd__dfrtp_1``
     - 2
     - 9.20
     - flop with reset: register bit or pipeline stage
   * - ``sky130_fd_sc_hd__nand2_2``
     - 2
     - 2.30
     - gate, write enable
   * - ``sky130_fd_sc_hd__nor2_2``
     - 2
     - 2.30
     - gate
   * - ``sky130_fd_sc_hd__a21oi_2``
     - 1
     - 3.22
     - AND-OR term, read path
   * - ``sky130_fd_sc_hd__o21ai_2``
     - 1
     - 3.22
     - OR-AND term
   * - ``sky130_fd_sc_hd__mux2_2``
     - 2
     - 4.14
     - multiplexer, read data or select
   * - ``sky130_fd_sc_hd__inv_2``
     - 2
     - 1.38
     - inversion
   * - ``sky130_fd_sc_hd__buf_4``
     - 1
     - 2.76
     - load of a new flop or gate
   * - ``sky130_fd_sc_hd__conb_1``
     - 1
     - 1.38
     - tie cell of the group
   * - Group
     - 14
     - 49.22
     - 133.88 um2 (one 2.72 um row)

There is no clock gate. A new gated branch would need its own leaf
buffer and balancing against the tree, which a metal-only change
cannot give.

Every input is held low by the group's tie cell (its ``LO`` output, on
one net a group, ``spare_<group>_lo``): data, select, the flops'
``CLK`` and ``RESET_B``. Low on ``RESET_B`` holds ``Q`` at 0, so each
spare flop is in a defined state. Outputs are left open. Every spare
cell, tie cell and tie net is dont_touch, so that repair neither
buffers, resizes nor removes them. The spare flops are non-scan
``dfrtp`` cells added after scan stitching, so they are on no chain.

The clock pin of a spare flop is tied low now, and the change itself
connects it to the nearest clock leaf net. A clocked spare would load
the leaves and join skew balancing, scan and hold repair. A leaf
(``clkbuf_16``, at most 28 registers over 150 um, clocking document
section 6) takes one more pin of 1.7 fF, and the change's own timing
run checks it.

8.3 Count and placement
------------------------------------------------------------

The spare area, tie cells included, must keep the routed layout within
46.5% utilization (section 1). Release 1.0 stood at 46.37%, and the
reset trees of the clocking document, section 9, add about 5,000 um2.
With 44 groups (5,891 um2) the routed development layout reached
46.47% (run ``reset_spares_2``), too close to the bound to absorb the
spread of repair between runs, so the set was cut to 41 groups
(5,489 um2) by taking one group off ``u_regs``, ``u_regen`` and the
canceller. They are placed right after global placement and scan
stitching, as the table below lists.

.. list-table:: Group placement
   :header-rows: 1

   * - Groups
     - Where
     - Rule
   * - 35
     - logic band
     - 11 x 5 grid over the core, pitch 274.9 x 431.4 um; a point whose
       row would touch a macro or its halo is skipped, and one in a
       west channel moves out of it by the shortest way
   * - 2
     - ``u_regs``
     - the unit's cells cut into equal slices along the longer side of
       their box, a group at the median of each slice
   * - 2
     - ``u_sync_detect``
     - as above
   * - 1
     - ``u_regen``
     - as above
   * - 1
     - ``u_canceller``, lanes (``g_lane``) left out
     - as above

The cells of a group are set side by side from their tie cell, and the
detailed placer legalizes them. A unit's median can fall beside a
macro, where rows are cut, and such a group moves to the nearest row
above or below it. A group that lies in a guide region
(section 3) joins the region's group, since the legalizer pushes any
other cell out of a region. Instances are named
``spare_<group>_<cell>``, with grid groups named by column and row
(``c04r2``) and unit groups by unit (``regs0``, ``sync1``, ``regen0``,
``canc1``).

The reach of the set is the largest distance from a point of the logic
band to the nearest group centre. The band is the core outside the
macros with their 2 um halos and outside the placement blockages of the
west channels, which hold no logic; it is sampled every 10 um. Its
bound is 300 um, so a change anywhere in the band finds a group within
about 425 um of Manhattan route.

8.4 Figures
------------------------------------------------------------

The figures of the spare set are given in the table below for release
1.6's routed layout (run ``release_10``), with reach from the floorplan check on
its final DEF. The two rows marked release 1.1 were measured
on run ``reset_spares_5``, whose DEF files the release run
``release_3`` rebuilt byte for byte, and were not measured again.

.. list-table:: Spare cell figures
   :header-rows: 1

   * - Item
     - Value
   * - Groups
     - 41 (35 on the grid, 6 at control units)
   * - Cells
     - 574 (533 spares, 41 tie cells)
   * - Spare area
     - 5,489 um2 (0.084% of the core, 0.83% of the standard-cell area)
   * - Utilization, routed layout
     - 46.23% with the groups, 46.15% without them (target 46% +/- 0.5)
   * - Hold buffers, routed layout
     - 0.32%; spares are not hold buffers (the check counts only cells
       named ``hold<N>`` and ``hold_eco<N>``)
   * - Reach
     - 268 um, at (850, 899), over 39,840 band points (bound 300 um);
       265 um in release 1.5, 264 um in release 1.4, 268 um in release
       1.3 and 265 um in release 1.1
   * - Reach with the west channels, release 1.1
     - 659 um, at the north end of the ``u_bd_ram`` channel
   * - Group to nearest clock leaf, release 1.1
     - at most 42 um for the 6 unit groups; median 45 um, at most
       575 um (grid group ``c10r3``, east edge) for all 41
   * - Scan chains
     - eight, 1,436 to 1,437 flops

The groups are shown below, each cell marked 10 um larger than it is.

.. image:: spares.png
   :width: 100%

8.5 Release 1.2 change
------------------------------------------------------------

This section describes release 1.2's layout, which make builds at the
release 1.2 commit. From release 1.3 on the change stands in the RTL
and the layout is built from it, with every spare group whole.

Release 1.2 (specification section 10) is built on release 1.1's routed
layout with 23 spare cells from 11 groups and new wiring on met1 to
met3. No cell is added, removed, moved or resized, and the fill, met4,
met5, via3 and via4 are unchanged. The ECO script names the nets of
release 1.1's netlist that the change joins, since the register names
are kept and the gates around them are few.

The register part joins the core copy of ADAPT_EN, its load enable and
data gates, the register of write data bit 2 and the gate that collects
bit 2 of the core registers' read data. The canceller part joins
``control_adapt``, the NAND that forms ``update_on``, the register of
``cln_valid`` and the phase 6 decode. Each part takes the group nearest
to the centroid of the cells it joins, among the groups that still hold
the cells it needs. CONTROL bit 2 then crosses from the registers to
the canceller, 2.5 mm, through a chain of repeaters. The chain is the
path through groups with a free buffer that has the fewest hops of at
most 450 um, so that every hop keeps its slew under the 0.5 ns limit at
ss. A first layout with three repeaters on hops of up to 900 um reached
0.67 ns.

Three branches leave registers or gates of low drive, so each takes a
buffer of its own or a stronger source. Write data bit 2 is buffered by
the group beside its register. The phase 6 selects of both canceller
registers are driven by a buffer from the decode ``_10801_``. The valid
flag of the error sample is taken from the clkbuf_4 copy of
``cln_valid`` (``net1482``) through a buffer of the group nearest that
copy. A first layout that took these from the registers and from
``net13523`` reached 1.07 ns of slew at ss.

``update_on`` is the inverse of a NAND of three terms: ring and fill
(``net13734``), phase (slot_phase not 7) and ``control_adapt``. The
gate (``error_valid`` OR ``control_erasure``) is joined to the ring and
fill term. ``control_adapt`` has the most slack of the three but single
drive for the 200 um branch to the nearest group, and on the phase term
the gate cost 0.21 ns of the block's worst setup slack. On the ring and
fill term the worst slack through the gate is +0.993 ns at ss, and the
block's worst stays +0.933 ns. The cells used are listed in the table
below.

.. list-table:: Spare cells used by release 1.2
   :header-rows: 1

   * - Group
     - Cells
     - Function
   * - ``regs1``
     - ``dfrtp_0``, ``mux2_0``, ``nand2_0``, ``inv_0``
     - register ``u_regs.erasure_adapt`` with its load enable and its
       write data gated by the core reset
   * - ``regs1``
     - ``inv_1``, ``a21oi_0``
     - CONTROL term of read data bit 2, joined to the RS_CORRECTED term
   * - ``regs0``
     - ``buf_0``
     - write data bit 2 to the register part
   * - ``regs1``, ``c08r1``, ``c07r1``, ``c06r1``, ``c05r1``, ``c04r1``,
       ``c03r1``, ``sync0``
     - ``buf_0`` of each
     - CONTROL bit 2 to the canceller
   * - ``c02r2``
     - ``dfrtp_0``, ``mux2_0``
     - slot copy ``u_canceller.control_erasure``, loaded in phase 6
   * - ``c02r2``
     - ``dfrtp_1``, ``mux2_1``
     - ``u_canceller.error_valid``, the valid flag of the error sample,
       loaded in phase 6
   * - ``c02r2``
     - ``buf_0``
     - phase 6 select of both canceller registers
   * - ``c02r3``
     - ``buf_0``
     - valid flag of the error sample to ``error_valid``
   * - ``c02r2``
     - ``o21ai_0``, ``inv_0``
     - ring and fill term AND (``error_valid`` OR ``control_erasure``)
       into ``update_on``

Each spare flop's clock is the nearest clock leaf whose path to
``core_clk`` passes the same clock gates as the RTL register's partner
in release 1.1 (none, for all three), with no wiring on met4. The
register bit takes ``clock_leaf_u255_net``, 12 um from its nearest sink,
and the two canceller flops take ``clock_leaf_u61_net``, 52 um away.
The canceller flops reset with the canceller's other slot registers,
from the core reset tree's leaf ``u_core_reset_tree_0_47``. The register
bit has a synchronous reset only, like the other CONTROL copies, so its
reset pin is held by the high output of its group's tie cell.

The router of the change holds every other net as special wiring, so it
keeps the LEF's spacing to the clock trunks but does not know their
wider non-default rule. ``make ndr-spacing`` measures each new wire
segment on met1 to met3 against the wires of the 29 nets with such a
rule; the nearest new segment lies 2.054 um from ``clock_trunk_cfg_net``,
whose rule asks 0.640 um.
