============================================================
ceanothus-ecr transmit side
============================================================

1 Design
============================================================

The transmit side rebuilds the 8-VSB symbol stream from the
re-interleaved bytes and hands it to the modulator at the east pins.
Three units make it up. ``ecr_regen`` keeps the transmit position,
runs the twelve precoded trellis encoders, inserts the segment and
field syncs and writes one entry per symbol into the tx FIFO and one
reference word per symbol to ``ecr_ref_delay``. ``ecr_tx_if`` reads the
tx FIFO in the ``tx_clk`` domain and drives the east pins from
registers. ``ecr_ref_delay`` delays the reference words in ``u_bd_ram``
and delivers one word per received slot to the canceller.

The regenerator is paced by the tx side. While the tx side runs, a
symbol is produced whenever the tx FIFO holds fewer than four entries,
so the transmit position follows ``tx_clk``. While the tx side does
not run, the regenerator steps once per received slot instead, so its
position keeps following the input timing.

The delay from a received symbol at the west pins to the regenerated
symbol with the same position at the east pins is 44,928 symbol
periods (54 segments). It is set once, when the tx side starts, and it
is then held by the tx side reading exactly one entry per ``tx_clk``
period. The units use the bus definitions of the unit interfaces,
sections 3 and 6, and the A/53 facts.

In this section T is the symbol period (92.92 ns) and c the
``core_clk`` period (12.5 ns). A received symbol is timed by the
``rx_clk`` edge that captures it (E), a regenerated symbol by the
``tx_clk`` edge that launches it onto the east pins.

2 Ports
============================================================

The regenerator's ports are listed in the following table.
``pos_seg_lock`` and ``pos_retimed`` are connected but not used,
because every timing decision waits for a field sync confirmation or a
load.

.. list-table:: ``ecr_regen`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - ``core_clk`` and core reset
   * - ``scan_en``
     - in
     - 1
     - test enable of the byte queue and held byte gates
   * - ``pos_strobe``, ``pos_seg_lock``, ``pos_field_lock``
     - in
     - 1, 1, 1
     - position bus
   * - ``pos_sym``, ``pos_seg``, ``pos_field``
     - in
     - 10, 9, 1
     - position bus
   * - ``pos_field_sync``, ``pos_retimed``
     - in
     - 1, 1
     - position bus
   * - ``txf_wr_en``, ``txf_wr_data``
     - out
     - 1, 7
     - tx FIFO write
   * - ``txf_wr_level``, ``txf_wr_ready``
     - in
     - 4, 1
     - tx FIFO write level and write side out of reset
   * - ``tx_running``
     - in
     - 1
     - tx side started, synchronized to ``core_clk``
   * - ``rib_req``, ``rib_index``, ``rib_field``
     - out
     - 1, 16, 1
     - interleaved byte request
   * - ``rib_valid``, ``rib_byte``
     - in
     - 1, 8
     - interleaved byte
   * - ``ref_wr_en``, ``ref_wr_word``, ``ref_wr_index``
     - out
     - 1, 8, 10
     - reference word of every produced symbol and its running index
   * - ``regen_running``
     - out
     - 1
     - transmit position loaded, 0 for seven cycles during each load
   * - ``regen_aligned``
     - out
     - 1
     - the last timing comparison found the timing unchanged
   * - ``retime``
     - out
     - 1
     - one-cycle pulse at every re-time

The tx interface runs on ``tx_clk`` with the tx domain's synchronized
reset. Every pin output is a register. Its parameter ``DEPTH_LOG2``
(3) must match the tx FIFO.

.. list-table:: ``ecr_tx_if`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``tx_clk``, ``rst_n``
     - in
     - 1, 1
     - modulator symbol clock and tx reset
   * - ``txf_rd_data``, ``txf_rd_empty``, ``txf_rd_level``
     - in
     - 7, 1, 4
     - tx FIFO head and read-side state
   * - ``txf_rd_en``
     - out
     - 1
     - tx FIFO read
   * - ``tx_valid``, ``tx_symbol``
     - out
     - 1, 3
     - east pins
   * - ``tx_seg_sync``, ``tx_field_sync``
     - out
     - 1, 1
     - east pins
   * - ``tx_running``
     - out
     - 1
     - tx side started, in the ``tx_clk`` domain

The bulk delay unit owns ``u_bd_ram`` (``ecr_sram_8x1024``).

.. list-table:: ``ecr_ref_delay`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - ``core_clk`` and core reset
   * - ``slot_start``, ``slot_phase``
     - in
     - 1, 3
     - slot schedule
   * - ``ref_wr_en``, ``ref_wr_word``, ``ref_wr_index``
     - in
     - 1, 8, 10
     - reference write from the regenerator
   * - ``regen_running``
     - in
     - 1
     - regenerator loaded
   * - ``bulk_delay``
     - in
     - 10
     - BULK_DELAY, core copy, in symbols
   * - ``ref_strobe``, ``ref_word``
     - out
     - 1, 8
     - one reference word per slot to the canceller

3 Symbol production
============================================================

3.1 Transmit position
------------------------------------------------------------

The regenerator holds the position of the next symbol it produces:
field parity (1 for an even field, middle PN63 inverted), segment 0 to
312 (0 is the field sync segment) and symbol 0 to 831. One production
step emits that symbol and advances the position by one. A step is at
least two cycles after the previous one, so the FIFO write of a step
is always seen in the write level before the next step is decided.

3.2 Data segments
------------------------------------------------------------

Symbols 0 to 3 are the segment sync, +5 -5 -5 +5 (z = 6, 1, 1, 6).
Data symbol s (0 to 827) of data segment g belongs to encoder
e = (s + 4 (g mod 3)) mod 12 and carries dibit d = (69 g + s div 12)
mod 4 of that encoder's current byte, as given in the A/53 facts,
section 5.4. Encoder, dibit and place in the 12-symbol block are kept
as counters. At a dibit 0 the encoder takes the next interleaved byte
in increasing k. Each encoder keeps its byte, its precoder output
Y2 and its state (S1, S2), and the coded symbol is
z = 4 Z2 + 2 Z1 + Z0 with Z2 = X2 xor Y2, Z1 = X1 and Z0 = S2. Sync
symbols do not clock the encoders.

Bytes are requested from ``ecr_interleave`` ahead of use into a queue
that is filled to 12 bytes, one row. A request is made whenever the
queue holds fewer than 12 bytes and no request is in flight, and
``rib_req`` is low for one cycle after each answer. A row of 12 bytes is
consumed within 12 symbols and the next row starts 48 symbols later, so
its 12 requests (at most 25 cycles each) end more than 80 cycles before
it is needed. The fill is held to one row because every byte fetched
earlier fetches its codeword byte four symbols earlier, which the
codeword buffer's latency margin pays for: the regenerator's lead is at
most 48 symbols. A byte that is not yet there when needed holds the step back
(section 4). ``rib_field`` is the parity of the field whose data the
byte belongs to, and ``rib_index`` wraps from 64,583 to 0 with a change
of parity.

Each of the 16 queue entries and each encoder's held byte is a
register of its own behind an ``ecr_clock_gate`` with ``scan_en`` as
test enable. An entry's gate opens when a byte arrives at the queue
tail that points to it, and a held byte's gate when its encoder
consumes a byte outside a halt or an initialization. The queue
pointers, the count and the interleave counters stay on the free clock.

3.3 Field sync segment
------------------------------------------------------------

The field sync segment is built locally. Binary symbols are sent as
z = 6 (+5) for a 1 and z = 1 (-5) for a 0. The contents are given in
the following table.

.. list-table:: Field sync segment as produced
   :header-rows: 1

   * - Symbols
     - Content
   * - 0 to 3
     - segment sync
   * - 4 to 514
     - PN511 from its preload
   * - 515 to 703
     - PN63 three times, the copy at 578 to 640 inverted when the field parity is 1
   * - 704 to 727
     - VSB mode bits 0000 1010 0101 1111 0101 1010, first bit at 704
   * - 728 to 819
     - reserved symbol j (0 to 91) equal to PN63 bit j mod 63, both parities alike
   * - 820 to 831
     - the last 12 data symbols of the preceding data segment, same order, as 8-level values

The precode symbols are taken from a 12-symbol history of produced
data symbols, so they repeat the preceding segment also right after a
load.

4 Pacing
============================================================

The step rule depends on whether the tx side runs and the regenerator
is writing. The fill target is 4 entries.

.. list-table:: Step rule
   :header-rows: 1

   * - State
     - Steps
   * - not loaded (before the first field lock)
     - none
   * - loaded, not writing, or writing while ``tx_running`` = 0
     - one per ``pos_strobe``, 5 cycles after the strobe cycle
   * - writing and ``tx_running`` = 1
     - whenever ``txf_wr_level`` is below 4

A step that cannot be made in its cycle (a byte not yet in the queue)
is kept as a debt and made as soon as possible, two cycles apart, so
the position stays one step per slot. No slots and no tx side mean no
steps.

5 Alignment
============================================================

5.1 Load
------------------------------------------------------------

A load sets the transmit position from the receive position of the
slot in which it happens. The symbol produced by the step of a slot
whose received symbol has position P is given position

.. code-block:: text

   P - 54 segments + A,   A = 8 symbols

which carries across segments and, at segment 0, into the previous
field with the other parity. A load is requested by each of the
following events. The first is carried out at its own strobe, the
others at the next ``pos_strobe`` with ``pos_seg_lock`` and
``pos_field_lock`` both 1, because the position bus gives the input
timing only while the receive side is locked:

* the first ``pos_field_sync`` with ``pos_field_lock`` after reset,
* ``txf_wr_ready`` rising (the tx side out of reset) after the first load,
* ``tx_running`` falling (tx reset or underflow) after the first load,
* a re-time, at the regenerator's next field boundary (section 6).

A load stops writing. The load slot makes no step, and the slots that
follow step once each. ``regen_running`` is 0 for the seven cycles of
the load arithmetic.

5.2 Start of writing
------------------------------------------------------------

The encoder counters and the byte index are set at the first segment
start after a load (S1) from the segment number. The byte stream
restarts at the second row that begins after S1, or at the first row
of the field when S1 is a field sync segment. Writing into the
tx FIFO starts at the next segment start after S1 (S2) at which the
tx FIFO write side is ready and the tx side is stopped
(``tx_running`` = 0). At the first start after a core reset, bytes
that leave the re-interleaver's delayed branches before each branch has
wrapped are sent as the invalid-packet pattern bytes of their codeword
positions (interleavers section 6.3). After a restart that is not the
first after a core reset, bytes that leave the re-interleaver's delayed
branches within 10,608 bytes of it come from the earlier stream. The
first entry written carries the start marker. A field sync segment may be the first
segment written, because its precode symbols come from the history.

5.3 Allowance
------------------------------------------------------------

The allowance A covers the receive pipeline and the FIFO fill up to
the start of the tx side. The events are given in the table below
for the slot of a received symbol captured at E.

.. list-table:: Timing of one slot-paced step
   :header-rows: 1

   * - Event
     - Time after E
   * - rx FIFO write
     - T
   * - slot phase 0 begins
     - T + 2c to T + 3c
   * - ``pos_strobe`` cycle begins
     - T + 4c to T + 5c
   * - step (5 cycles later)
     - T + 9c to T + 10c
   * - tx FIFO write
     - T + 11c to T + 12c

The marker (step of the slot of E) and the three entries after it are
written one slot apart. The tx side sees the fourth entry in its level
after two ``tx_clk`` edges and starts at the third, so the marker is
launched between 6T + 11c (exclusive) and 7T + 12c (inclusive) after
E. The marker's own symbol was received (44,928 - A) T before E. The
delay is therefore

.. code-block:: text

   D = 44,928 T + (6 - A) T + (11c, T + 12c]
     = 44,928 T + (-48.3 ns, +57.1 ns]      for A = 8

so it lies within 0.52 T before and 0.62 T after 44,928 T at every tx
phase. A metastable synchronizer on either side can move the launch
by one period only at the end of the window that it bounds, so the
delay stays within one period. The delay is then held, because the
tx side reads one entry per ``tx_clk`` period.

6 Relock
============================================================

At every ``pos_field_sync`` with ``pos_field_lock`` after the first
load the receive position (segment 0, symbol 641, parity f) is
compared with the regenerator's position two cycles after the strobe
cycle. The expected regenerator position is segment 259 of parity not
f, symbol 641 + 8 while the regenerator is slot paced and symbol
641 + 6 while it is paced by the tx side, where the FIFO fill stands
two symbols lower than at the start. A difference of at most one
symbol counts as unchanged and sets ``regen_aligned``. Nothing else
changes, so the regenerated sync timing stays where it is.

The two-cycle offset places the sampling point so that, paced by the
tx side, the position steps at the same tx phase at which the start
rounds the delay. The sampled lead is then 6 at every tx phase except
within about 10 ns of the phase where the delay of section 5.3 wraps,
where it is 5 or 7.

Any other difference clears ``regen_aligned`` and marks a re-time. At
the regenerator's next field boundary the step that would produce
symbol 0 of segment 0 writes nothing, ``retime`` is pulsed and a load
is carried out at the next ``pos_strobe``. The tx side then runs empty
and starts again at the new marker. The comparison is skipped for 15
slots after a change of the pacing mode, while the fill settles.

7 Operation outside normal running
============================================================

The following table gives what is produced and sent in each case.

.. list-table:: Special cases
   :header-rows: 1

   * - Case
     - Regenerator
     - East pins
   * - before the first field lock after reset
     - no steps, nothing written
     - ``tx_valid`` = 0
   * - ``tx_rst_n`` asserted
     - load, slot-paced steps, nothing written
     - ``tx_valid`` = 0
   * - ``tx_rst_n`` released
     - load at the first slot with field lock, write start at S2
     - ``tx_valid`` = 0 until the start, then the stream at the delay D
   * - tx FIFO underflow
     - load at the first slot with field lock, write start at S2
     - ``tx_valid`` = 0 until the restart
   * - ``rx_rst_n`` asserted
     - paced by the tx side as before
     - stream continues, missing packets as the invalid-packet pattern
   * - re-time
     - load at the next field boundary
     - stream stops at the old field boundary and restarts with the new timing

8 Transmit FIFO and tx side
============================================================

The tx FIFO is ``ecr_async_fifo`` with 7-bit entries and a depth of
8. Its entry is given in the following table.

.. list-table:: Transmit FIFO entry
   :header-rows: 1

   * - Bit
     - Meaning
   * - 2:0
     - symbol z, level 2z - 7
   * - 3
     - symbol 0 of a segment
   * - 4
     - symbol 0 of a field sync segment
   * - 5
     - symbol valid, 1 in every entry written
   * - 6
     - start marker, set on the first entry after a write start

The tx side has two states. When not started, it pops any entry at the
head that is not a start marker and leaves the pins at 0. It starts
when a start marker is at the head and ``txf_rd_level`` is at least 4:
the marker is read and registered onto the pins at that edge, and from
then on one entry is read and registered in every ``tx_clk`` cycle.
An empty FIFO while started is an underflow, and the pins show 0 and
the tx side returns to not started. ``tx_running`` is the started
state. With the fill target of 4 the FIFO holds at most 7 entries,
at the start of the tx side.

The pins carry ``tx_valid`` (bit 5), ``tx_symbol`` (bits 2:0),
``tx_seg_sync`` (bit 3) and ``tx_field_sync`` (bit 4) of the entry
read, registered on ``tx_clk``.

9 Bulk delay
============================================================

9.1 Writes
------------------------------------------------------------

Every step writes one reference word at address ``ref_wr_index``, a
running count of steps modulo 1024. The word holds z in bits 2:0 and a
valid bit in bit 3, set only for symbols written into the tx FIFO.
Steps while not writing therefore leave invalid words. A write is
registered on arrival and written in the next cycle that is not a
read cycle. Writes are at least two cycles apart and reads seven, so
the one-word buffer never overflows. After reset the unit clears the
whole RAM to 0 in the cycles without a read, before any write can
arrive.

9.2 Reads
------------------------------------------------------------

The RAM is read at phase 0 of every slot. The word is on
``ref_word`` from phase 2 until the next slot's phase 2, and
``ref_strobe`` is 1 in phase 2. The read address is a base pointer
minus the clamped bulk delay. The base pointer steps by one at phase 4
of every slot. It is loaded at the first write that follows a rise of
``regen_running``, to the index of that write minus 7, which covers the
FIFO fill of 4 and a spacing of 3 symbols. The write arrives in phase 0
or 1 of the slot after the step's own slot, so the load and the step
of the base pointer never meet in one cycle.

In a slot-paced interval the word read in slot m is the one produced
by the step of slot m - 8 - B, where B is the clamped bulk delay.
Paced by the tx side, a word is written about two slots later than it
would be when slot paced, and the spacing of three slots keeps every
read behind the last write. A change of BULK_DELAY moves the read
address from the next slot on, without a reload of the base pointer,
so the delay moves by exactly the change.

An rx reset stops the slots while the writes go on at tx pace, so the
base pointer falls behind. The lead of the newest write over the base
pointer is kept at every step while slots run, and at the first step
after the rx FIFO's read side leaves reset the base pointer is set from
the newest write minus that lead. rx and tx keep their phase through the
reset, so the reference keeps its alignment, within one symbol when a
write lands in the same core cycle as the step. The first one or two
slots after the reset may still read from the old base pointer.

9.3 Fixed delay and range
------------------------------------------------------------

The symbol stepped in the slot of a symbol captured at E is launched at
E + A T + e, where e (-0.52 T to +0.62 T) is the delay error of
section 5.3. The canceller's tap 0 for the sample of slot m uses the
word delivered in slot m - 1, which was stepped in slot m - 9 - B. It
therefore left the east pins (B + D0) T before the edge that captured
the sample, with

.. code-block:: text

   D0 = 9 - A - e / T = 1 - e / T,   0.38 <= D0 < 1.52

D0 is fixed at every load, and the sum of D0 and the transmit delay in
periods is exactly 44,929.

The read must never reach a word that a later write replaces. The
write that follows the read of slot m carries the step of slot m - 1
and replaces the word of step m - 1025, which is read in slot
m + 7 + B - 1024. B must therefore be at most 1,017, and a word paced
by the tx side is written later, never earlier. The unit clamps
BULK_DELAY to 1,012, which keeps 5 words of margin. The usable range
of BULK_DELAY is 0 to 1,012 symbols, and larger values act as 1,012.

Before the first load after reset, and for every slot whose word was
written while the regenerator was not writing, the word has valid = 0.

10 Constants
============================================================

The constants that verification needs are collected in the following
table.

.. list-table:: Transmit constants
   :header-rows: 1

   * - Constant
     - Value
   * - fill target (pacing and tx start level)
     - 4 entries
   * - allowance A
     - 8 symbols
   * - slot-paced step
     - 5 cycles after the ``pos_strobe`` cycle
   * - received to regenerated delay D
     - 44,928 T, -48.3 ns to +57.1 ns
   * - relock tolerance
     - one symbol
   * - expected regenerator symbol, two cycles after a field sync confirmation
     - 649 slot paced, 647 paced by the tx side
   * - bulk delay read offset
     - 7 words behind the first write after a load
   * - D0
     - 1 - e / T, 0.38 to 1.52 symbol periods
   * - usable BULK_DELAY
     - 0 to 1,012 symbols
