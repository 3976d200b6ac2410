============================================================
ceanothus-ecr receive front end
============================================================

The receive front end takes one symbol per ``rx_clk`` period from the
west pins, carries it into the ``core_clk`` domain, runs one slot of
seven core cycles for it and frames the soft symbols into segments and
fields. On the way back it releases the cleaned samples onto the west
pins at a fixed delay. Three units make up the front end:
``ecr_rx_if`` on ``rx_clk``, and ``ecr_slot_timer`` and
``ecr_sync_detect`` on ``core_clk``. The slot bus and the position bus
are defined in the unit interface document, sections 2 and 3.

1 Input capture
============================================================

``ecr_rx_if`` captures the pins at every rising ``rx_clk`` edge. The
pins change 42 ns after the edge and are held 1.5 ns after the next
one. From the first capture after reset, the input register writes the
rx FIFO in every cycle in which the FIFO's write side is ready
(``rxf_wr_ready``). A symbol with
``rx_valid`` low is written as well and becomes an erasure, so the core
sees exactly one entry per ``rx_clk`` period while the clock runs.

A 4-bit capture count, cleared by the rx reset, steps at every
``rx_clk`` edge. Each entry carries the count of its capture edge as a
tag, which the slot timer holds for the slot and which comes back with
the cleaned sample. The rx FIFO entry has the layout in the table
below.

.. list-table:: rx FIFO entry (33 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 32:29
     - tag
     - capture count
   * - 28
     - valid
     - ``rx_valid``
   * - 27:18
     - sample_i
     - ``rx_sample_i``, two's complement, 24 LSB per level
   * - 17:8
     - sample_q
     - ``rx_sample_q``, two's complement
   * - 7:0
     - soft
     - ``rx_soft``, two's complement, 16 LSB per level

1.1 Ports
------------------------------------------------------------

``ecr_rx_if`` has no parameters. Its ports are listed below.

.. list-table:: ``ecr_rx_if`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rx_clk``
     - in
     - 1
     - symbol clock
   * - ``rst_n``
     - in
     - 1
     - reset, synchronized to ``rx_clk``
   * - ``rx_valid``, ``rx_sample_i``, ``rx_sample_q``, ``rx_soft``
     - in
     - 1, 10, 10, 8
     - receive pins
   * - ``rxf_wr_ready``
     - in
     - 1
     - rx FIFO write side out of reset
   * - ``rxf_wr_en``, ``rxf_wr_data``
     - out
     - 1, 33
     - rx FIFO write
   * - ``clf_rd_data``
     - in
     - 27
     - cleaned-sample FIFO head, {tag, valid, clean_i, clean_q}
   * - ``clf_empty``
     - in
     - 1
     - cleaned-sample FIFO empty, read side
   * - ``clf_rd_en``
     - out
     - 1
     - cleaned-sample FIFO read
   * - ``rx_clean_valid``, ``rx_clean_i``, ``rx_clean_q``
     - out
     - 1, 11, 11
     - cleaned-sample pins, registered on ``rx_clk``

2 Cleaned-sample output
============================================================

The cleaned-sample FIFO is written in the core domain and read by
``ecr_rx_if``. The age of the head entry is the capture count less the
entry's tag, modulo 16. An entry of age 6 is read and registered onto
the pins, so the cleaned sample of the symbol captured at edge n leaves
at edge n + 7 whenever it arrived. An entry older than that is read and
dropped, and a younger one waits. In any cycle without an entry of age
6, ``rx_clean_valid`` and the data pins are 0. The launch edge is
therefore set by the rx domain alone, and the crossings and the slot
schedule can only drop a cleaned sample, never move it.

The core side must write the cleaned sample of a slot into the FIFO in
phase 6 of that slot (write enable asserted during phase 6), with the
slot's tag. In operation each entry reaches the read side at an age of
4, two periods before it is due (every cycle of the eight runs of the
front end's unit test, at 80/7 and 10.762 MHz). Both FIFOs use
``DEPTH_LOG2`` = 3. In operation the rx FIFO shows at most one
entry on its read side, and the cleaned-sample FIFO at most five on its
write side, which counts through the synchronized read pointer.

3 Slot timer
============================================================

``ecr_slot_timer`` reads the rx FIFO and drives the slot bus. Its phase
counter is 7 while idle. A slot starts at the edge after a cycle in
which the FIFO shows an entry and the counter is either idle or at
phase 6. The entry is popped by that same edge and held on the slot bus
for the seven cycles of the slot. Slots are therefore back to back at
most, and an entry that is present in phase 6 starts its slot without a
gap.

At 80/7 MHz a new entry becomes visible exactly every seven core
cycles, so every slot is followed directly by the next and the FIFO
level stays at one. At 10.762 MHz an entry arrives every 7.43 core
cycles on average and the timer idles for one cycle between some
slots. In neither case is an entry lost.

4 Segment sync detection
============================================================

``ecr_sync_detect`` correlates the soft symbols with the segment sync
pattern +5 -5 -5 +5 (+80 -80 -80 +80 in soft units). For the symbol of
slot n the correlation is

.. code-block:: text

   c(n) = s(n-3) - s(n-2) - s(n-1) + s(n)

where an erasure counts as 0. The ideal sync gives 320. Random data
symbols reach 448, and exceed 272 in about 3% of positions, so a single
correlation cannot tell sync from data. The detector therefore searches
for a phase that repeats every 832 symbols, and adds a shape test to
the search. The shape test passes when each of the four terms, taken
in its sync direction, is at most 104 (6.5 levels). Data symbols at
+7 or -7 fail it, which cuts the rate of data positions that start a
candidate to about 0.1%.

The thresholds and counts are given in the table below.

.. list-table:: Sync detection thresholds and counts
   :header-rows: 1

   * - Quantity
     - Value
     - Use
   * - High threshold
     - c > 272 and shape test
     - starts a candidate
   * - Low threshold
     - c > 240
     - candidate hit and tracking hit
   * - Candidates
     - 2
     - phases tried at the same time
   * - Hits to confirm
     - 3
     - consecutive segments after the start
   * - Misses to lose lock
     - 8
     - consecutive segments
   * - Flywheel split
     - 416
     - segment counter rule on retime
   * - PN511 threshold
     - 20,440 (half of 511 x 80)
     - field sync found

4.1 Search
------------------------------------------------------------

The search runs while segment sync is unlocked. A free counter of 832
slots gives each slot a search phase. A slot whose correlation passes
the high threshold and the shape test, and whose phase holds no
candidate, loads its phase into a free candidate (candidate 0 first).
When no candidate is free the slot is ignored. At each later slot with
a candidate's phase the candidate is checked against the low
threshold. A miss frees it, and a hit counts. The third consecutive hit
confirms the candidate, so the sync must be seen at the same phase in
four consecutive segments. Confirmation clears both candidates and sets
segment lock.

With data symbols, noise of sigma 10 LSB and a random start, a
statistical model of this search locks within five segments in nine
cases of ten and within seven segments in 99 of 100, and found no lock
to a wrong phase in 1,000 trials.

4.2 Tracking and loss of lock
------------------------------------------------------------

While locked, the correlation is checked once a segment, at the slot
with ``pos_sym`` = 3. A value above the low threshold clears the miss
counter. Eight consecutive misses lose segment lock. ``seg_lock_lost``
is then asserted for one cycle, field lock is cleared and the search
starts again. Nothing else changes, and the position counters keep
running as a flywheel.

4.3 Confirmation and the position counters
------------------------------------------------------------

The position counters stay at 0 until the first confirmation and then
advance every slot. A confirmation in slot n (the fourth sync symbol)
compares the flywheel with the found phase. If ``pos_sym`` of slot n is
3, the counters are already right and nothing moves. Otherwise the
counters are retimed. Slot n + 1 then carries ``pos_sym`` = 4 and
``pos_retimed`` = 1. Its ``pos_seg`` is the one of slot n, advanced by
one segment (with the field toggle on a wrap) when ``pos_sym`` of slot
n was 416 or more. This keeps the field position through a timing jump
of less than half a segment in either direction. The first
confirmation after reset also counts as a retime.

5 Field sync detection
============================================================

While segment sync is locked, the detector correlates symbols 4 to 514
of every segment with PN511 and symbols 578 to 640 with PN63. Each
sequence comes from its own shift register, which starts from the
preload at the first symbol of its range and steps once per symbol. A
1 adds the soft symbol to the accumulator and a 0 subtracts it. The
generators and preloads are those of ATSC A/53 Part 2, section 5.3.2.

A segment whose PN511 sum exceeds 20,440 is a field sync. The ideal sum
is 40,880, and data gives a spread of about 1,650, so a data segment
never reaches the threshold. The field sync is confirmed at symbol 641
of that segment. From that slot on, ``pos_seg`` is 0 for the rest of
the segment, ``pos_field`` takes the field parity, and the slot carries
``pos_field_sync`` = 1. Field lock is set. If the flywheel already
showed segment 0 with the same parity at that slot, ``pos_retimed``
stays 0. Otherwise it is 1 with the same strobe.

The segment counter runs from 0 to 312 and toggles ``pos_field`` as it
wraps to 0. Field lock is cleared when segment lock is lost and set
again by the next field sync found after relock.

5.1 Field parity
------------------------------------------------------------

The middle PN63 copy is sent inverted in data field 2. The detector
correlates it with the plain sequence. The parity of the field that
starts with the field sync is set as shown in the table below.

.. list-table:: Field parity
   :header-rows: 1

   * - Middle PN63 sum
     - Field
     - ``pos_field``
   * - 0 or positive
     - data field 1
     - 0
   * - negative
     - data field 2
     - 1

6 Position bus timing
============================================================

The detector works through each slot on a fixed schedule, which is
given in the table below. The outputs describe the symbol of the
current slot and change only at the start of phase 2.

.. list-table:: Sync detector schedule
   :header-rows: 1

   * - Phase
     - Work
   * - 0
     - soft symbol (0 for an erasure) enters the four-symbol history
   * - 1
     - correlation and shape test registered, counters advanced, position bus registered
   * - 2
     - ``pos_strobe`` asserted, threshold tests and range decodes registered
   * - 3
     - candidates, tracking and lock updated, PN accumulators updated
   * - 4
     - field sync decision at symbol 640
   * - 5, 6
     - idle

A confirmation in phase 3 of slot n reaches the bus at phase 2 of slot
n + 1. A field sync decided at symbol 640 reaches the bus with
symbol 641. ``seg_lock_lost`` is asserted in phase 4 of the slot that
lost lock. ``pos_seg_lock`` and ``pos_field_lock`` follow the internal
lock state one slot later.

7 Sample-to-cleaned latency
============================================================

A sample captured at ``rx_clk`` edge E0 is launched as a cleaned sample
at edge E7, seven ``rx_clk`` periods later. The steps are given in the
table below for period T (92.92 ns) and core cycle c (12.5 ns).

.. list-table:: Latency derivation
   :header-rows: 1

   * - Event
     - Time after E0
   * - input register captures the pins
     - 0
   * - rx FIFO write
     - T
   * - entry visible in the core after two synchronizer flops
     - T + c to T + 2c
   * - slot starts at the next core edge
     - T + 2c to T + 3c
   * - cleaned-sample FIFO written at the end of phase 6
     - T + 9c to T + 10c
   * - write pointer synchronized, entry visible at age 4
     - 4T
   * - entry read at age 6 and registered onto the pins
     - 7T

The cleaned-sample write lands 205 ns to 218 ns after E0 at 10.762 MHz
(200 ns to 212.5 ns at 80/7 MHz). This is inside the third ``rx_clk``
period, at least 19 ns after E2 and at least 50 ns before E3, so the
synchronizer always takes the new pointer at E3. An entry that arrives
up to two periods late still leaves at 7T, and a later one is
dropped. The specification's limit is eight periods. The unit
testbench measures exactly seven periods for every sample at both rates
and several clock phases.
