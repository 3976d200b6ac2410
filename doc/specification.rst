============================================================
ceanothus-ecr specification
============================================================

1 Design
============================================================

ceanothus-ecr is the digital core of an ATSC 1.0 on-channel translator.
It decodes the received 8-VSB stream to corrected Reed-Solomon
codewords, regenerates a clean 8-VSB symbol stream from them for the
modulator, and removes the echo of that transmitted stream from the
received samples before they go back to the front end. It is one flat
block, ``ceanothus_ecr``, in sky130hd with nine SRAM macros. It runs at
80 MHz at the slow corner (ss, 1.60 V, 100 C) and closes hold at the
slow, typical (tt, 1.80 V, 25 C) and fast (ff, 1.95 V, -40 C) corners in
both timing modes.

Data flows from west to east. Soft symbols from the front end's
equalizer enter on the west edge and are framed, trellis decoded,
deinterleaved and corrected. The corrected codewords are re-interleaved,
trellis encoded and framed again, and leave on the east edge for the
modulator. The regenerated symbols also return west through a
programmable bulk delay to the canceller, which subtracts their echo
from the received samples. The cleaned samples leave on the west edge.

Corrected codewords keep their parity and their randomization. The
regenerated stream carries the original transmitter's bytes, so no
byte-level re-encoding is needed. Its trellis encoders start from their
own state, so its symbols can differ from the original's.

The size is set by the canceller, which has ``LANES`` lanes of seven
complex taps. ``LANES`` may be 12 to 20 and is chosen at the first
synthesis to come nearest the planned 37,000 cells (section 9). No
logic is added or removed to reach a size.

The units are specified in their own sections:

.. list-table:: Unit sections
   :header-rows: 1

   * - Document
     - Content
   * - Unit interfaces
     - wrappers, slot bus, position bus, byte streams, codeword buffer, transmit side
   * - A/53 facts
     - the figures of ATSC A/53 Part 2 that the design and testbench use
   * - Receive
     - input capture, slot timer, sync detection, sample-to-cleaned latency
   * - Trellis decoder
     - ACS schedule, traceback, byte assembly
   * - Interleavers
     - deinterleaver and re-interleaver memory layout
   * - RS decoder
     - decoding schedule, codeword buffer, status
   * - Transmit
     - regenerator pacing and alignment, field sync, tx side, bulk delay
   * - Canceller
     - arithmetic, pipeline, coefficient width and step
   * - Interface
     - ports, registers, reset behaviour
   * - Floorplan
     - outline, macro rows, pins, power grid, clock trees

2 Clocks, resets and modes
============================================================

The block has four clock pins. Their names are the SDC clock names in
every mode.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Relation
   * - ``core_clk``
     - 80 MHz (12.5 ns)
     - clock generator, northeast corner
     - main clock
   * - ``cfg_clk``
     - 40 MHz (25 ns)
     - ``core_clk`` divided by 2 in the generator, edges aligned at the pins
     - synchronous with ``core_clk``, timed both ways
   * - ``rx_clk``
     - 10.762 MHz (92.92 ns)
     - front end's recovered symbol clock
     - asynchronous. Once the rx domain has left reset, ``rx_clk`` runs
       without a pause. A front end that stops or slips its recovered
       clock holds ``rx_rst_n`` low across the stop, which realigns the
       reference.
   * - ``tx_clk``
     - 10.762 MHz (92.92 ns)
     - modulator, frequency-locked to ``rx_clk``, unknown phase
     - asynchronous

Each domain has its own active-low reset pin (``core_rst_n``,
``cfg_rst_n``, ``rx_rst_n``, ``tx_rst_n``). A reset is asserted
asynchronously and released through a two-stage synchronizer in its own
domain. What each reset does alone is given in the interface section. No
port accepts a transfer while the logic behind it is in reset.

The rx to core, core to rx and core to tx crossings use flop-based FIFOs
with Gray pointers. Each side of a FIFO takes its own domain's reset at
once and the other domain's reset through a synchronizer in its own
clock, so the FIFO drops writes and shows empty while either side is in
reset, and is flushed when both are released. A read side that leaves
reset opens only after a token has gone to the write side and back, so
nothing written while either domain is in reset is read. A reset of one domain
changes what another domain samples only at that domain's clock edges. ``core_clk``
and ``cfg_clk`` share no synchronizer, because their paths are timed as
one synchronous pair. The flops on either side of that pair that the
other side reads are reset synchronously, so a reset of one side alone
changes the crossing only at a timed edge. Every crossing of an
asynchronous pair is bounded by a maximum delay of at most one core
period.

There are two timing modes.

.. list-table:: Timing modes
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - as in the clock table
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - all four pins at 25 MHz (40 ns), aligned at the pins, one synchronous group
     - ``scan_en`` = 1, ``scan_mode`` = 1

Clock gates are ``sky130_fd_sc_hd__sdlclkp_4`` cells behind a wrapper.
Their functional enables follow the lock state. The arithmetic of the
trellis decoder and the RS decoder, and the deinterleaver's RAM enables,
are gated off while segment sync is unlocked. Position counters
(trellis phase, commutators, codeword and byte index) are never gated
by the lock state, so the chain keeps its place through an unlock. The
commutators' branch pointers and the trellis decoder's reorder entries
are clocked only in the cycles that write them. The canceller's window
ring is clock-enabled from the slot schedule, so it rotates exactly
seven times a slot, and each coefficient entry is clocked only in the
pass cycle of its own phase. Both are gated off while the canceller is
disabled. Turning adaptation off forces the coefficient increment to
zero and never stops the passes. The FIFO words written on
``core_clk``, the regenerator's byte queue and held bytes, and the read
data registers of the 32-bit SRAMs are clocked only when written, on
the write alone and never on lock. ``scan_en`` forces every gate on during
shift. ``scan_mode`` bypasses the reset synchronizers, so the reset pins
reach the flops directly during test.

3 Symbol slot
============================================================

The receive side runs a fixed schedule of seven ``core_clk`` cycles per
symbol (a slot), started by each entry from the rx FIFO. Every
``rx_clk`` period delivers one entry. A symbol with ``rx_valid`` low is
carried as an erasure, so slots never stop while ``rx_clk`` runs. At
10.762 MHz an entry arrives every 7.43 core cycles on average, which
leaves 6% headroom. The design sustains one symbol per seven cycles with
no loss when ``rx_clk`` and ``tx_clk`` run at 80/7 MHz.

The transmit side is paced by the tx FIFO. The regenerator produces a
symbol whenever the FIFO fill, seen through the synchronized read
pointer, is below a fixed target, so its segment and field counters
follow tx time and keep running while ``tx_clk`` runs. The two sides
meet in the codeword buffer, which holds corrected packets by their
index within the field.

4 Units
============================================================

Each unit is one module in one file. The table lists them in data-flow
order.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Memory
   * - rx interface
     - ``ecr_rx_if``
     - capture at ``rx_clk``, rx FIFO write side, cleaned-sample FIFO read side, output registers
     - flops
   * - slot timer
     - ``ecr_slot_timer``
     - rx FIFO read side, slot schedule
     - flops
   * - sync detector
     - ``ecr_sync_detect``
     - segment sync correlation and flywheel, field sync (PN511) detection, field parity, lock state
     - flops
   * - trellis decoder
     - ``ecr_trellis_dec``
     - twelve interleaved 8-state soft-decision decoders sharing one ACS unit, block traceback
     - ``u_tb_ram``
   * - deinterleaver
     - ``ecr_deinterleave``
     - 52-branch, M = 4 convolutional byte deinterleaver
     - ``u_di_ram0`` to ``u_di_ram2``
   * - RS decoder
     - ``ecr_rs_dec``
     - RS(207,187), t = 10, codeword buffer
     - ``u_cw_ram``
   * - re-interleaver
     - ``ecr_interleave``
     - 52-branch, M = 4 convolutional byte interleaver
     - ``u_ri_ram0`` to ``u_ri_ram2``
   * - regenerator
     - ``ecr_regen``
     - twelve precoded trellis encoders, segment syncs, local field syncs, reference words, tx FIFO write side
     - flops
   * - tx interface
     - ``ecr_tx_if``
     - tx FIFO read side, start rule, output registers
     - flops
   * - bulk delay
     - ``ecr_ref_delay``
     - programmable delay of the regenerated reference
     - ``u_bd_ram``
   * - canceller
     - ``ecr_canceller``
     - ``LANES`` x 7 complex sign-error LMS taps, estimate, cleaned sample
     - flops
   * - registers
     - ``ecr_regs``
     - AXI4-Lite slave, control copies, status, error counters, coefficient readback
     - flops

5 Memories
============================================================

All nine macros are the kit's OpenRAM parts. Only port 0 (read-write)
is used, because no unit needs more than three accesses in a slot. Port
1 is tied off in the wrapper. Read data leaves a macro after the falling
edge, so it is registered next to the macro before any logic.

.. list-table:: Memories
   :header-rows: 1

   * - Instances
     - Macro
     - Use
     - Fill
   * - ``u_tb_ram``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - trellis survivors, 12 decoders x 40 steps x 16 bits
     - 240 of 256 words
   * - ``u_di_ram0`` to ``u_di_ram2``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - deinterleaver, byte write masks
     - 5,304 of 6,144 bytes
   * - ``u_cw_ram``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - codeword buffer, four packet slots by packet index
     - 828 of 1,024 bytes
   * - ``u_ri_ram0`` to ``u_ri_ram2``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - re-interleaver
     - 5,304 of 6,144 bytes
   * - ``u_bd_ram``
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - reference bulk delay, one reference word a symbol
     - 1,024 words

The macros have a typical Liberty view only, so every figure that rests
on them is an estimate. For IR drop each 32-bit macro counts 4 mW and
the 1024 x 8 macro 2 mW.

6 Latency
============================================================

The delay from a received soft symbol at the west pins to the
regenerated symbol at the east pins is one constant, because it sets the
canceller's tap alignment. It is 54 segments, 44,928 symbol periods,
within one symbol period for the unknown tx phase. The regenerator's
counters are loaded at the first field lock after reset to the input
timing plus 54 segments, and then follow tx time. At every later field
lock the input timing is compared with the regenerator's. A difference
of at most one symbol counts as unchanged and changes nothing, so
relock leaves the regenerated sync timing unchanged. A real move
re-times the regenerator at its next field boundary and is counted in a
status register.

Most of the 54 segments are structural. A codeword byte leaves the
deinterleaver 10,608 data bytes after its position in the received
stream, and its codeword is complete 206 bytes later. That is 52.24
segments of data, or 53.24 segment periods when a field sync falls
inside, 44,297 symbol periods. The rest is shared out as follows.

.. list-table:: Latency budget
   :header-rows: 1

   * - Part
     - Symbol periods
   * - deinterleave, codeword completion and re-interleave, worst case
     - 44,297
   * - rx FIFO and sync detector
     - 5
   * - trellis decoder (traceback 24 + block 8 steps, x 12)
     - 384
   * - byte assembly (last dibit up to 45 late) and regenerator lead (first dibit up to 45 early)
     - 90
   * - RS decoder, last byte in to slot ready
     - 80
   * - regenerator and tx FIFO
     - 6
   * - margin
     - 66
   * - total
     - 44,928

The budget takes as its worst case a codeword whose last byte falls in
the tenth data segment after a field sync, because its traceback waits
across the 832-symbol field sync segment. The estimate gave it about
54 symbol periods of margin with two traceback reads a slot. The
measured margin, given below, is least for codewords a few segments
earlier, whose bytes also span a field sync.

The units as built differ from the budget as the table below shows. The
trellis decoder's round of twelve tracebacks takes 96 slots with two
reads a slot, so its latency exceeds the budget by 47 symbol periods,
and the RS decoder and the regenerator's lead give some of it back. The
worst-case codewords are regenerated correctly in the testbench's
workload run.

.. list-table:: Latency of the units as built
   :header-rows: 1

   * - Part
     - Budget (symbol periods)
     - As built (symbol periods)
   * - trellis decoder, from the first dibit of a byte
     - 429
     - 476
   * - RS decoder, last byte in to slot ready
     - 80
     - 48 to 71 (337 to 494 core cycles)
   * - regenerator lead
     - 45
     - at most 48
   * - margin, codeword ready to its first read
     - 66
     - 44.3 at 80/7 MHz (310 core cycles), 48.0 at 10.762 MHz (357 core cycles)

The margin in the last row is measured by the testbench's ``margin``
run (seed 1), from the edge that sets a codeword's ready bit in the
buffer to the re-interleaver's decision on the packet, which is the
edge of its first read. Every codeword but packet 0 carries ten byte
errors, and the tx phase is stepped through a whole symbol period. The
80/7 MHz figure is the run as listed and the 10.762 MHz figure the
same run with ``+rx_period_ns=92.92``. At 80/7 MHz the least margins
of the single tx phases fall on packets 264 to 300, whose bytes all
span a field sync, and the codeword ending in the tenth data segment
after a field sync (packet 269) keeps at least 45.6 symbol periods.

Received sample to cleaned sample takes exactly seven symbol periods,
``rx_clk`` edge to ``rx_clk`` edge, because the front end's timing loop
closes through the canceller (the limit is eight). Each symbol carries a
4-bit count of its capture edge through the core, and its cleaned
sample is released when that count is six behind the current one, so
the crossings can drop a cleaned sample but never move it.

7 Floorplan and clocking
============================================================

The outline follows from 46% utilization in a 1.4:1 east-west
rectangle. Utilization counts standard cells (with taps, clock, repair
and hold buffers, without fill and decap) and macros over the core, on
the final layout. The floorplan document derives the outline, the macro
rows and channels, the pin sides and the power grid.

A row of macros sits against the north and the south core edges and the
middle band holds the logic. Each macro is flush with the core edge, has
a 60 um channel on the side of its port-0 control pins (west), and is
turned so that its port-0 data pins face the middle band.

.. list-table:: Macro rows
   :header-rows: 1

   * - Row
     - West to east
     - Orientation
   * - North
     - ``u_bd_ram``, ``u_di_ram0``, ``u_di_ram1``, ``u_di_ram2``, at least 100 um free at the northeast corner for the clock entry
     - R0
   * - South
     - ``u_ri_ram0``, ``u_ri_ram1``, ``u_ri_ram2``, ending 200 um short of the east edge for the AXI and scan pins
     - MX
   * - Middle band
     - ``u_tb_ram`` beside the trellis decoder, ``u_cw_ram`` beside the RS decoder
     - as their pins need

The logic follows the data flow. The rx interface and the canceller sit
at the west edge in the northwest, under ``u_bd_ram``. The sync detector
and trellis decoder follow, then the deinterleaver under the
``u_di_ram`` row, the RS decoder around ``u_cw_ram``, the re-interleaver
above the ``u_ri_ram`` row, and the regenerator and tx interface at the
east edge. The registers sit in the southeast corner by their pins.

The ``core_clk`` and ``cfg_clk`` trees start together at the northeast
corner. The farthest sinks, at the west edge, are about 3.7 mm away, so
the trunk is designed (placed buffers on a double-spaced route from the
pin straight to the canceller) and budgeted stage by stage to the
farthest sink, because a stock tree would exceed the 4.0 ns insertion
budget at the slow corner. The canceller's distribution has three
buffer levels above its clock gates and leaves. The leaves of each
lane's window ring are sliced by bit, 2 bits across all seven
positions (14 flops), so that every flop-to-flop hop of the ring stays
on one leaf, with a local skew of at most 0.1 ns at the fast corner.
Each coefficient entry (40 flops) has its own gate and leaves. Hold
buffers are then expected below 3% of the standard-cell area.

.. list-table:: Clock tree targets
   :header-rows: 1

   * - Clock
     - Insertion delay
     - Skew
   * - ``core_clk``, ``cfg_clk``
     - 4.0 ns
     - 0.6 ns, including between the two
   * - ``rx_clk``, ``tx_clk``
     - 3.0 ns
     - 0.5 ns

The power grid has met4 straps over the logic and met5 straps over the
whole core, with met5 reaching each macro's met4 ring. met5 carries
power only. Signals use met1 to met4. Static IR drop stays within 3% on
each rail.

8 Scan
============================================================

Every flop except the synchronizers' first stages is scanned, in eight
chains within 5% of each other in length. Chains are stitched by
location after global placement and ordered by clock domain, with a
``sky130_fd_sc_hd__dlxtn`` lock-up latch at every change of domain. In
the canceller the chain follows ring order within each clock leaf.
``scan_en`` is buffered as a tree. Shift runs at 25 MHz on all four
clock pins.

9 Sign-off targets
============================================================

The targets below are the specification's and are checked by the
sign-off command or by the project's own scripts.

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Value
   * - setup
     - met at ss with 5% OCV in both modes
   * - hold
     - met at ss, tt and ff in both modes
   * - setup uncertainty
     - 0.4 ns core, 0.75 ns cfg, 2.0 ns rx and tx, 1.0 ns shift
   * - hold uncertainty
     - 50 ps
   * - hold-buffer area
     - at most 8% of the standard-cell area, all modes and corners together
   * - utilization
     - 46%, 1.4:1 east-west outline
   * - routing
     - signals on met1 to met4, met5 power only
   * - static IR drop
     - 3% per rail
   * - throughput
     - one symbol per seven core cycles
   * - received to regenerated delay
     - 44,928 symbol periods, within one
   * - sample to cleaned latency
     - seven symbol periods (at most eight)

10 Change record
============================================================

Release 1.1 is the layout that went to masks. Release 1.2 was made
after the RTL freeze in metal only, on that layout's spare cells.
Release 1.3 is an all-layer respin that takes release 1.2's change into
the sources and recovers logic power at the same clock, function and
outline, and release 1.4 is a second such respin. Each change is listed
below with its reason.

.. list-table:: Changes after release 1.1
   :header-rows: 1

   * - Release
     - Change
     - Reason
   * - 1.2
     - A slot whose error sample was an erasure does not adapt the
       canceller (canceller sections 3.2 and 3.4). CONTROL bit 2,
       ERASURE_ADAPT, reset 0, restores the rule of release 1.1 when
       set (interface section 2).
     - ``rx_valid`` low marks a slot with no symbol, yet release 1.1
       adapted on the sign of such a sample. A burst of erasures, from
       the front end blanking impulse noise or an overload, then stepped
       every tap by x0 x 2^step in every slot on the sign of a sample
       with no symbol in it. Built on 23 spare cells of release
       1.1's layout. The masks li1, mcon, met1, via, met2, via2 and met3
       change (floorplan section 8.5).
   * - 1.3
     - The commutators' branch pointers and the trellis decoder's
       reorder entries are clocked only in the cycles that write them
       (interleavers section 1, trellis decoder section 10). Function
       and timing at the ports are unchanged.
     - Registers with enables that hold most cycles drew 14.1 mW of
       release 1.2's 80.1 mW of logic power, these 1,264 flops 4.8 mW
       of it (run record *Power analysis and recovery of release 1.3*,
       review finding R13-7).
   * - 1.4
     - The canceller's coefficients are held in seven entries per lane,
       each read, updated and written back in the pass cycle of its
       phase and clocked only then, in place of a rotating register
       (canceller sections 1, 4.2 and 4.4). A lane drives its readback
       outputs only while it is read. The storage of the clean and tx
       FIFOs, the regenerator's byte queue and held bytes, the RS
       decoder's write data and packet numbers, and the read data
       registers of the 32-bit SRAMs are clocked only in the cycles
       that write them (transmit section 2, RS decoder section 8).
       Function, schedule and readback at the ports are unchanged.
     - The rotating register and its leaves drew about 20 mW of release
       1.3's 75.2 mW of logic power, and registers with enables that
       hold most cycles 9.2 mW (run record *Power recovery of release
       1.4*, review findings R14-1, R14-6 and R14-8).
