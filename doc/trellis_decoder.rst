============================================================
ceanothus-ecr trellis decoder
============================================================

1 Design
============================================================

``ecr_trellis_dec`` decodes the twelve interleaved trellis codes of
ATSC A/53 Part 2, section 5.2.4. Each code is decoded by its own
8-state soft-decision Viterbi decoder, whose trellis joins the precoder
on X2 and the 4-state encoder on X1, so X2 and X1 come out directly.
The twelve decoders share one add-compare-select (ACS) unit. The
decoder of the current data symbol advances by one step in each slot,
and the ACS is pipelined over the seven cycles of the slot.

Path metrics are held in flops. Survivor decisions go to the traceback
RAM ``u_tb_ram`` (``ecr_sram_32x256``). Every eight steps of a decoder,
a block traceback of 32 steps starts from the best state and releases
the oldest eight decisions, which are two bytes of that encoder. A
reorder buffer sorts the bytes into increasing interleaved byte index
k, and an output timeline that runs a fixed number of slots behind the
input sends one byte for every byte position of the field.

The unit contains the following modules.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Function
   * - ``ecr_trellis_dec``
     - top level, traceback, reorder buffer and output timeline
   * - ``ecr_trellis_acs``
     - branch metrics, ACS pipeline, path metric banks, best state
   * - ``ecr_trellis_position``
     - place, encoder and block of a symbol position, used for the
       input and for the output timeline

2 Ports
============================================================

All ports are on ``core_clk``. The position bus and the decoded byte
bus follow the unit interface contract, sections 3 and 4.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - ``core_clk``
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset
   * - ``scan_en``
     - in
     - 1
     - forces every clock gate on
   * - ``pos_strobe``
     - in
     - 1
     - one pulse per slot
   * - ``pos_soft``
     - in
     - 8
     - soft symbol, 16 LSB per level unit
   * - ``pos_erasure``
     - in
     - 1
     - symbol erased
   * - ``pos_seg_lock``
     - in
     - 1
     - segment sync locked
   * - ``pos_field_lock``
     - in
     - 1
     - field sync locked
   * - ``pos_sym``
     - in
     - 10
     - symbol within segment, 0 to 831
   * - ``pos_seg``
     - in
     - 9
     - segment within field, 0 is the field sync segment
   * - ``pos_field``
     - in
     - 1
     - field parity
   * - ``tdb_valid``
     - out
     - 1
     - one byte in this cycle
   * - ``tdb_index``
     - out
     - 16
     - interleaved byte index k, 0 to 64,583
   * - ``tdb_field``
     - out
     - 1
     - field parity of the byte
   * - ``tdb_byte``
     - out
     - 8
     - decoded byte
   * - ``tdb_good``
     - out
     - 1
     - byte decoded while locked, see section 9

3 Symbol positions
============================================================

A symbol is a data symbol when ``pos_seg`` is 1 to 312 and ``pos_sym``
is 4 to 831. With data segment g = ``pos_seg`` - 1 and data symbol
s = ``pos_sym`` - 4, every data symbol has a place i = s mod 12, a
block b = 69 g + s div 12 (0 to 21,527) and an encoder
e = (i + 4 (g mod 3)) mod 12, as in ATSC A/53 Part 2, section 5.2.4.
Each block holds one symbol of every encoder, so block b is step b of
every decoder in the field. Byte k = 12 r + i has its dibit d in block
4 r + d of encoder e, and its dibit 0 at place i of block 4 r.

``ecr_trellis_position`` keeps i, e and b mod 16 as counters that
restart at every ``pos_sym`` = 4 (from g mod 3 and 69 g mod 16). Field sync segments and segment
syncs are no steps, and the decoders keep their metrics across them.
Blocks run on across a field boundary because a field holds an even
number of blocks (21,528).

4 Trellis
============================================================

The state of a decoder is (P, S1, S2), numbered 4 P + 2 S1 + S2. P is
the previous precoder output Y2, and S1 and S2 are the registers of
the convolutional encoder. Input (X2, X1) moves the state to
(P', S1', S2') = (X2 xor P, S2, S1 xor X1) and sends the level index
z = 4 Z2 + 2 Z1 + Z0 = 4 P' + 2 X1 + S2 (level 2 z - 7).

Every state has four predecessors, (P, S1, S1') for P and S1 in 0 and 1.
The two-bit decision of a new state is the predecessor's (P, S1), and
the branch from it sends z = 4 P' + 2 (S1 xor S2') + S1'. The
traceback recovers the input from a decision as shown below.

.. list-table:: Traceback of one step
   :header-rows: 1

   * - Quantity
     - Value
   * - Decision of state (P', S1', S2')
     - (P, S1), bits 2 n + 1 and 2 n of the survivor word, n = state
   * - Predecessor state
     - (P, S1, S1')
   * - X2
     - P' xor P
   * - X1
     - S2' xor S1

5 Branch and path metrics
============================================================

The branch metric of level index z is the absolute distance
``|pos_soft - 16 (2 z - 7)|`` divided by 4 and saturated at 31, so it
has 5 bits and a resolution of one eighth of the level spacing. All
eight branch metrics are 0 for an erased symbol (``pos_erasure`` = 1).

Path metrics are 8-bit numbers modulo 256 and are never normalized.
Metric a is taken as smaller than b when bit 7 of a - b is 1. Every
state can be reached from every other in two steps, so the spread of a
decoder's metrics is at most 2 x 31 = 62, and two candidates of one
state differ by at most 62 + 31 = 93, well inside the 127 that the
comparison allows. On equal metrics the lower decision wins. The 96
metrics reset to 0.

6 ACS schedule
============================================================

A slot starts with ``pos_strobe`` (cycle 0). The new states are taken
in four pairs (2 p, 2 p + 1), p = 0 to 3, which share the four
predecessors with S2 = p mod 2. Each pair passes a three-stage pipeline
(select, add and first compare, final compare), one stage per cycle,
as the following table shows. Slots are never shorter than seven
cycles, so the next slot's cycle 0 can coincide with cycle 7.

.. list-table:: Cycles after ``pos_strobe``
   :header-rows: 1

   * - Cycle
     - ACS
     - RAM and traceback
   * - 0
     - symbol, position and lock sampled
     -
   * - 1
     - branch metrics, select pair 0
     -
   * - 2
     - select pair 1, add and compare pair 0
     - traceback read
   * - 3
     - pair 2 selected, pair 1 added, pair 0 final
     - output byte sent
   * - 4
     - pair 3 selected, pair 2 added, pair 1 final
     - traceback read, word of cycle 2 traced
   * - 5
     - pair 3 added, pair 2 final
     -
   * - 6
     - pair 3 final
     - word of cycle 4 traced
   * - 7
     - metric bank written, best-state search stage 1
     - survivor write
   * - 8, 9
     - best-state search stages 2 and 3
     -

The best state is the state with the smallest new metric (lowest
number on a tie). It is needed only for steps that end a traceback
block.

7 Traceback
============================================================

7.1 RAM layout
------------------------------------------------------------

The traceback RAM keeps the last 40 steps of every decoder, two steps
to a word. The layout is given in the table below.

.. list-table:: ``u_tb_ram`` layout
   :header-rows: 1

   * - Words
     - Content
   * - 20 e to 20 e + 19
     - decoder e (0 to 11), a ring of 20 words
   * - bits 15:0
     - survivor word of the even block
   * - bits 31:16
     - survivor word of the odd block
   * - 240 to 255
     - unused

A ring pointer w (0 to 19) advances at the first symbol of every even
block, and all decoders write word 20 e + w with a byte mask on the
half of the block's parity. The pointer runs on the free clock, so it
follows the blocks also while decoders are stopped.

7.2 Schedule
------------------------------------------------------------

A decoder ends a block at every step with b mod 8 = 7. From that step
t, its traceback reads the 16 words that hold steps t down to t - 31,
newest first, from the decoder's best state, and sends the decisions
of steps t - 31 to t - 24, which are bytes 12 r + i of rows
r = (t - 31) / 4 and r + 1. The twelve decoders end their blocks in
the same block, in the order of their places, and are traced back in
that order. One traceback takes 16 reads at two reads a slot, eight
slots. Every slot therefore holds at most three RAM accesses, and
twelve tracebacks (96 slots) fit in the 96 data symbols of eight
blocks.

The traceback reads a word two cycles after its request and traces
both steps in one cycle. The first word read for a decoder is written
in the slot of its last step, and the last word of a ring is rewritten
nine blocks later, at least twelve slots after it was read.

8 Byte assembly and output
============================================================

8.1 Reorder buffer
------------------------------------------------------------

The traceback writes the two bytes of a block to a reorder buffer of
four rows by twelve encoders, at buffer row r' and r' + 1 (mod 4) and
column e, where r' = r + 2 f is the row number r within its field plus
twice the field parity f. A field holds 5,382 rows (2 mod 4), so r'
counts on without a jump across a field boundary. Each entry holds the
byte and its good flag.

8.2 Output timeline
------------------------------------------------------------

An output position (segment, symbol) follows the input position
``L_OUT`` = 476 slots behind. It is set to (``pos_seg``, 0) at every
slot with ``pos_sym`` = ``L_OUT`` and ``pos_seg`` > 0, advances by one
symbol in every other slot, and holds while ``pos_seg`` = 0. The
output thus pauses for the field sync segment, and the last 476 slots
of a field leave after it.

When the output position is dibit 0 of a byte (place i of a block b
with b mod 4 = 0), the unit sends byte k = 12 (b / 4) + i from buffer
row b / 4 + 2 f (mod 4) and column e, one byte in a slot at most. The byte
index counts from 0 at the first data symbol of every field. Sending
starts at the first output field that begins after the first
``pos_field_lock`` since reset and then never stops, also while the
segment sync is unlocked. ``tdb_field`` is the ``pos_field`` of the
input segment that set the output position.

8.3 Latency
------------------------------------------------------------

``tdb_valid`` for byte k is asserted in cycle 3 after the
``pos_strobe`` of the slot that comes ``L_OUT`` slots after the slot of
the byte's dibit 0. Slots of the field sync segment are not counted.
The latencies in symbol periods are given in the table below.

.. list-table:: Latency from dibit 0 to ``tdb_valid``
   :header-rows: 1

   * - Case
     - Symbol periods
   * - Typical, no field sync between
     - 476
   * - Dibit 0 in the last 476 symbols of the field (``pos_seg`` = 312)
     - 1,308
   * - Last dibit to ``tdb_valid``, typical
     - 428 to 440
   * - Last dibit to ``tdb_valid``, worst case
     - 1,272

The figure follows from the worst byte. Its decoder ends block 8 B + 31
about 376 slots after the byte's dibit 0 (31 blocks and one segment
sync), after the other eleven decoders of that block, so its traceback
is written to the buffer about 8 x 11 + 9 slots later, 473 slots after
dibit 0. In simulation the clean-channel test fails with 467 and passes
with 472. ``L_OUT`` = 476 keeps a margin of four slots over the highest
passing value. A buffer row is rewritten by the tracebacks two rounds
later, at least 38 slots after its last byte was sent.

The plan's budget for the decoder is 384 symbol periods from the last
dibit, or 429 from dibit 0. ``L_OUT`` exceeds it by 47 symbol periods,
because the single RAM port allows only two traceback reads a slot and
the twelve tracebacks of a round queue for 96 slots.

9 Good flag
============================================================

A counter of consecutive locked data symbols is kept. It restarts at
every slot with ``pos_seg_lock`` = 0 or ``pos_retimed`` = 1, because
moved counters hand the symbols to other encoders, and saturates at
480. A traceback
is good when the counter was at 480 at the decoder's last step and
``pos_seg_lock`` stayed 1 while the traceback ran. The count covers the
32 steps traced (384 symbols) and eight steps before them. The extra
steps are needed because the path metrics are stale after an unlock,
and a wrong path can keep its lead for up to 62 / 8, about eight steps.
``tdb_good`` is the good flag of the traceback that wrote the byte. All
buffer flags reset to 0.

The byte index counts from each field start. After a slot with
``pos_retimed`` = 1 it no longer matches the moved timing, so every byte
is sent with ``tdb_good`` = 0 until the next byte 0 of a field.

10 Clock gating and reset
============================================================

The unit uses ``ecr_clock_gate`` with ``test_enable`` tied to
``scan_en``. The gates are given in the table below.

.. list-table:: Clock gates
   :header-rows: 1

   * - Gate
     - Flops
     - Enable
   * - ACS pipeline
     - branch metrics, pair stages, new metrics, decisions
     - cycles 1 to 6 of a locked data slot
   * - Metric bank e (12)
     - eight metrics of decoder e
     - cycle 7 of a locked step of decoder e
   * - Best state
     - search stages
     - cycles 7 to 9 of a locked step
   * - Traceback
     - trace state, decoded bits
     - cycles 4 and 6 with a word returning, while locked
   * - Reorder entry (48)
     - byte and good flag of one reorder buffer entry
     - the cycle that loads the entry

Position counters, the ring pointer, the traceback sequencing, the RAM
addresses and the output timeline run on the free clock. The reorder
entries' gates follow the loads alone, which the traceback makes
whether locked or not. A decoder
does not step while ``pos_seg_lock`` = 0, and the traceback sequence
goes on, so its bytes are sent with ``tdb_good`` = 0.

11 Results
============================================================

The unit test drives the position bus with one slot every seven cycles
from data segment 199 of a field to data segment 58 two fields later, with
random bytes coded by a model of the transmitter of ATSC A/53 Part 2,
section 5.2.4. The segment sync is unlocked for three segments of the
middle field. The results are given in the table below.

.. list-table:: Unit test results (seed 1)
   :header-rows: 1

   * - Case
     - Bytes sent
     - Not good
     - Wrong good bytes
     - Latency (slots)
   * - No noise
     - 76,680
     - 746
     - 0
     - 476, 1,308 across the field sync
   * - Noise 12 LSB rms, 0.1 % erasures
     - 76,680
     - 746
     - 418 (0.55 %)
     - 476, 1,308 across the field sync

Without erasures, noise of 9, 12 and 14 LSB rms (SNR 18.2, 15.7 and
14.4 dB) gave byte error rates of 0, 0.30 % and 2.6 %. An erased symbol
loses its Z2, which is not protected by the code, so two X2 bits are
guessed and each erasure costs about one byte error in two.

Synthesis with the typical library gave 4,325 cells, of which 1,737
were flops and 63 clock gates (the RAM excluded), before the reorder
buffer's 48 entry gates were replaced by enables to keep the clock tree
to the gates the lock state needs. Release 1.3 gates the entries again,
because their enables clocked 432 flops in every core cycle (1.6 mW of
release 1.2's workload power, run record *Power analysis and recovery of
release 1.3*). The timing at the slow corner has not been checked
here; the block's timing is in the sign-off records.
