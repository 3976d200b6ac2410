============================================================
ceanothus-ecr unit interfaces
============================================================

1 Conventions
============================================================

Every unit is one SystemVerilog module in ``rtl/NAME.sv``. All signals
between units are active high unless the name ends in ``_n``. Unless a
section says otherwise a unit runs on ``core_clk`` (port ``clk``) with
the synchronized core reset ``rst_n`` (asserted asynchronously, released
synchronously). Every register that carries state across slots has a
reset value. Widths in the tables are bits.

The design parameter ``LANES`` (canceller lanes, 12 to 20, planned 16)
is a parameter of ``ceanothus_ecr`` and of ``ecr_canceller`` only.

Shared wrappers are used for every memory, clock gate and clock-domain
crossing. No unit instantiates a kit cell or macro directly.

.. list-table:: Shared wrappers
   :header-rows: 1

   * - Module
     - Function
   * - ``ecr_sram_32x512``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8`` behind a registered read port
   * - ``ecr_sram_32x256``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8`` behind a registered read port
   * - ``ecr_sram_8x1024``
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8`` behind a registered read port
   * - ``ecr_clock_gate``
     - ``sky130_fd_sc_hd__sdlclkp_4`` with functional enable and test enable
   * - ``ecr_sync``
     - two-stage synchronizer of one bit
   * - ``ecr_reset_sync``
     - two-stage reset synchronizer with ``scan_mode`` bypass
   * - ``ecr_async_fifo``
     - Gray-pointer FIFO with both sides' reset state

1.1 SRAM wrapper
------------------------------------------------------------

All three SRAM wrappers have the same ports, but for ``scan_en``, which
only the two 32-bit wrappers have. Port 1 of the macro is tied off
inside the wrapper.

.. list-table:: SRAM wrapper ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - ``core_clk``
   * - ``scan_en``
     - in
     - 1
     - test enable of the read data gate (32-bit wrappers only)
   * - ``en``
     - in
     - 1
     - access in this cycle
   * - ``we``
     - in
     - 1
     - write (with ``en``)
   * - ``wmask``
     - in
     - W/8
     - byte write mask (32-bit wrappers only, 4 bits)
   * - ``addr``
     - in
     - A
     - word address
   * - ``wdata``
     - in
     - W
     - write data
   * - ``rdata``
     - out
     - W
     - read data, registered

A read presented in cycle t (``en`` = 1, ``we`` = 0, inputs settled
before the edge that ends cycle t) returns its word on ``rdata`` during
cycle t + 2: the macro captures the request at the end of cycle t,
drives its output after the following falling edge, and the wrapper
registers it at the end of cycle t + 1. ``rdata`` holds its value until
the next read returns. A write presented in cycle t is visible to a read
presented in cycle t + 1 or later. A read and a write in the same cycle
are not possible (one port).

In the 32-bit wrappers the ``rdata`` register is clocked through
``ecr_clock_gate``, opened only at the end of cycle t + 1 of a read. The
8x1024 wrapper keeps its enable: the reference delay reads four of its
bits, and a gate on four flops does not pay.

1.2 Clock gate, synchronizers and FIFO
------------------------------------------------------------

``ecr_clock_gate`` has ports ``clk``, ``enable``, ``test_enable`` and
``gclk``. ``gclk`` pulses in the cycles where ``enable`` was 1 at the
rising edge's setup time; ``test_enable`` (``scan_en``) forces it on.
Flops on ``gclk`` update in exactly those cycles, so RTL behaves as a
clock enable.

``ecr_sync`` has ports ``clk``, ``rst_n``, ``d`` and ``q`` (two flops,
reset to 0). ``ecr_reset_sync`` has ports ``clk``, ``rst_n_in``,
``scan_mode`` and ``rst_n_out``.

``ecr_async_fifo`` has parameters ``WIDTH``, ``DEPTH_LOG2`` and
``GATE_STORAGE`` (default 0) and ports:

.. list-table:: Crossing FIFO ports
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``wr_clk``, ``rd_clk``
     - in
     - write and read clocks
   * - ``wr_domain_rst_n``, ``rd_domain_rst_n``
     - in
     - the two domains' synchronized resets
   * - ``scan_en``
     - in
     - test enable of the word gates
   * - ``wr_en``, ``wr_data``
     - in
     - write strobe and word
   * - ``wr_full``
     - out
     - no space (a write is dropped)
   * - ``wr_level``
     - out
     - entries held, as seen through the synchronized read pointer
   * - ``wr_ready``
     - out
     - the write side runs (both domains out of reset, as seen on ``wr_clk``)
   * - ``rd_en``
     - in
     - read strobe (ignored when empty)
   * - ``rd_data``
     - out
     - word at the head (show-ahead)
   * - ``rd_empty``
     - out
     - no entry
   * - ``rd_level``
     - out
     - entries held, as seen through the synchronized write pointer
   * - ``rd_ready``
     - out
     - the read side runs (both domains out of reset, as seen on ``rd_clk``)

Each side takes its own domain's reset at once. The read side sees the
write domain's reset through a catch of four flops on ``rd_clk``. The
first is cleared by that reset, so a reset of any width is seen, and
is set from the write side's own reset flop, which rises one write edge
after the reset is released. The read side sees the reset asserted two
to three of its cycles later and released three to four cycles later.
The extra stage lets the read side's pointer synchronizer settle on a
pointer that the write side cleared in its last reset cycle.

The write side sees the read domain's reset through the reader's open
flag, which that reset clears and which rises only after a token
exchange. Once the flag is low, the read side toggles a token, which
the write side returns through three flops on ``wr_clk``. The read side
takes it back through three flops on ``rd_clk`` and opens at the next
edge. Until then it takes the synchronized write pointer as its own.
The write side stops writing two edges after the flag falls and starts
again two edges after it rises. Every write it accepts before it sees
the flag low is therefore in its pointer when the token leaves, and in
the pointer that the read side takes when it opens. Token and arming
flag keep their values through a read-domain reset, so a token answered
before a later reset is never taken as the answer to it. A reset of
either domain thus lasts, as seen by the other side, until both sides
agree, and nothing written while either domain is in reset is read.

A side runs only while it is out of reset and the other side, as seen
on its own clock, runs too. The pointers are never reset under a
running side. A write side in reset keeps its pointer, and a read side
that is closed or sees the write side in reset takes the synchronized
write pointer as its own. The FIFO therefore drops writes and shows
empty while either domain is in reset and starts flushed when both are
out. The write pointer is cleared only while the write side is in reset
and sees the reader closed, which gives the pointers their power-up
value. The pointer synchronizers and the token flops have no reset, so
that a side in reset keeps following the other side. The steps of an
opening are listed below.

.. list-table:: Opening after a reset of the read domain
   :header-rows: 1

   * - Step
     - Clock
     - Delay
   * - open flag falls, token toggles
     - ``rd_clk``
     - at once, next edge
   * - write side stops
     - ``wr_clk``
     - 2 to 3 edges after the fall
   * - token returned
     - ``wr_clk``, then ``rd_clk``
     - 3 edges, then 3 edges
   * - read side opens
     - ``rd_clk``
     - next edge, and not before the second edge after its release
   * - write side starts
     - ``wr_clk``
     - 2 to 3 edges after the opening

A flushing read side may move its pointer by more than one entry at
once, so the write side can see a wrong fill for one cycle, either just
before it sees the read domain's reset or just after its own release.

With ``GATE_STORAGE`` = 1 each word is a register of its own behind an
``ecr_clock_gate`` on ``wr_clk``, opened only by a write to that word.
The top level sets it on the clean and tx FIFOs, which are written on
``core_clk``, and leaves the rx FIFO, written on ``rx_clk``, with its
enable.

2 Symbol slot
============================================================

``ecr_slot_timer`` reads the rx FIFO and starts one slot of seven core
cycles for each entry. A slot starts only after the previous one has
ended, so slots are back to back at most.

.. list-table:: Slot bus (from ``ecr_slot_timer``)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``slot_start``
     - 1
     - first cycle of a slot (phase 0)
   * - ``slot_phase``
     - 3
     - 0 to 6 during a slot, 7 while idle
   * - ``slot_sample_i``, ``slot_sample_q``
     - 10, 10
     - received sample, two's complement, held for the whole slot
   * - ``slot_soft``
     - 8
     - soft symbol, two's complement, held for the whole slot
   * - ``slot_valid``
     - 1
     - ``rx_valid`` of the entry, held for the whole slot
   * - ``slot_tag``
     - 4
     - capture count of the entry, held for the whole slot and written
       with the slot's cleaned sample

3 Receive position
============================================================

``ecr_sync_detect`` frames the soft symbols. Its outputs describe the
symbol of slot n and change only at phase 2 of slot n. ``pos_strobe`` is
1 for exactly one cycle per slot (phase 2).

.. list-table:: Position bus (from ``ecr_sync_detect``)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``pos_strobe``
     - 1
     - one pulse per slot
   * - ``pos_soft``
     - 8
     - soft symbol, 0 for an erasure
   * - ``pos_erasure``
     - 1
     - ``slot_valid`` was 0
   * - ``pos_seg_lock``
     - 1
     - segment sync locked
   * - ``pos_field_lock``
     - 1
     - field sync locked
   * - ``pos_sym``
     - 10
     - symbol within segment, 0 to 831 (0 to 3 are the segment sync)
   * - ``pos_seg``
     - 9
     - segment within field, 0 to 312 (0 is the field sync segment)
   * - ``pos_field``
     - 1
     - field parity: 1 for an even field (middle PN63 inverted), 0 for an odd field
   * - ``pos_field_sync``
     - 1
     - with ``pos_strobe``: a field sync was confirmed in this segment
   * - ``pos_retimed``
     - 1
     - with ``pos_strobe``: the counters were moved by this confirmation

Position counters count every slot from the first segment lock on,
through loss of lock, and are corrected only by a confirmed sync.

4 Byte streams
============================================================

A data field holds 312 data segments of 207 bytes, 64,584 bytes. The
interleaved byte index ``k`` (0 to 64,583) counts data bytes of the
received field in transmission order. Every byte position of every data
field after the first field lock is passed on exactly once, in
increasing ``k``, also while unlocked (then flagged not good). A
stream carries at most one byte per four core cycles.

.. list-table:: Decoded byte bus (from ``ecr_trellis_dec`` to ``ecr_deinterleave``)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``tdb_valid``
     - 1
     - one byte in this cycle
   * - ``tdb_index``
     - 16
     - interleaved byte index k, 0 to 64,583
   * - ``tdb_field``
     - 1
     - field parity of the byte's field
   * - ``tdb_byte``
     - 8
     - decoded byte
   * - ``tdb_good``
     - 1
     - all four dibits were decoded while locked

The deinterleaver writes each byte into its branch (j = k mod 52) and
reads the byte that left that branch, so one deinterleaved byte leaves
for each byte that enters. Codeword positions follow from the 10,608-byte
delay: the byte that leaves at interleaved index k belongs to codeword
byte ``(k - 51) mod 207`` of packet ``((k - 10608) mod 64584) div 207``,
of the current field if ``k >= 10608`` and of the previous one
otherwise.

.. list-table:: Codeword byte bus (from ``ecr_deinterleave`` to ``ecr_rs_dec``)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``cwb_valid``
     - 1
     - one byte in this cycle
   * - ``cwb_packet``
     - 9
     - packet index within its field, 0 to 311
   * - ``cwb_pos``
     - 8
     - byte within the codeword, 0 to 206
   * - ``cwb_byte``
     - 8
     - byte
   * - ``cwb_good``
     - 1
     - byte was decoded while locked and the branch holds no byte from before the lock

5 Codeword buffer
============================================================

``ecr_rs_dec`` owns ``u_cw_ram`` (256 x 32). Packet p is stored in slot
``p mod 4``, bytes 0 to 206 at word ``64 * slot + byte div 4``, lane
``byte mod 4`` (lane 0 is bits 7:0). Each slot has a status entry. A
slot becomes ready once its packet has been corrected or found
uncorrectable; it is cleared when byte 0 of a new packet is written to
it and when the regenerator releases it.

.. list-table:: Codeword read port (``ecr_interleave`` to ``ecr_rs_dec``)
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``cwr_req``
     - in
     - 1
     - read request, held until accepted
   * - ``cwr_addr``
     - in
     - 8
     - word address
   * - ``cwr_ack``
     - out
     - 1
     - request accepted in this cycle
   * - ``cwr_rvalid``
     - out
     - 1
     - ``cwr_rdata`` valid, a fixed number of cycles after ``cwr_ack``
   * - ``cwr_rdata``
     - out
     - 32
     - word
   * - ``cwr_release``
     - in
     - 1
     - release the slot ``cwr_release_slot`` after its last byte was read
   * - ``cwr_release_slot``
     - in
     - 2
     - slot to release
   * - ``cw_ready``
     - out
     - 4
     - per slot: packet ready
   * - ``cw_packet``
     - out
     - 4 x 9
     - per slot: packet index held
   * - ``cw_field``
     - out
     - 4
     - per slot: field parity of the packet held

A packet that is not ready, or whose index or field parity differs from
the one wanted, is sent as the invalid-packet pattern (bytes 0 to 10
equal to 0xFF, bytes 11 to 206 equal to 0x00), which a receiver's RS
decoder finds uncorrectable.

The RS decoder also reports, per packet, ``rs_done`` (pulse),
``rs_corrected`` (number of corrected bytes, 0 to 10) and
``rs_failed`` (uncorrectable).

6 Transmit side
============================================================

``ecr_regen`` keeps the transmit position (field parity, segment 0 to
312, symbol 0 to 831) of the next symbol it produces. It asks
``ecr_interleave`` for interleaved bytes in increasing k of the
transmit field, and ``ecr_interleave`` fetches codeword byte k of the
transmit field (packet k div 207, byte k mod 207) through the codeword
read port, writes it into branch k mod 52 and returns the byte that
leaves the branch.

.. list-table:: Interleaved byte port (``ecr_regen`` to ``ecr_interleave``)
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``rib_req``
     - in
     - 1
     - next interleaved byte wanted, held until ``rib_valid``
   * - ``rib_index``
     - in
     - 16
     - its index k
   * - ``rib_field``
     - in
     - 1
     - transmit field parity
   * - ``rib_valid``
     - out
     - 1
     - ``rib_byte`` valid for the request
   * - ``rib_byte``
     - out
     - 8
     - interleaved byte

``ecr_regen`` writes one entry per symbol into the tx FIFO while its
write level is below the fill target, and one reference word per symbol
to ``ecr_ref_delay``.

.. list-table:: Transmit FIFO entry (7 bits)
   :header-rows: 1

   * - Bits
     - Meaning
   * - 2:0
     - symbol z, 0 to 7, level 2z - 7
   * - 3
     - first symbol of a segment
   * - 4
     - first symbol of a field sync segment
   * - 5
     - symbol is valid (0 before the first field lock)
   * - 6
     - segment marker at which the tx side may start

.. list-table:: Reference word (8 bits, in ``u_bd_ram``)
   :header-rows: 1

   * - Bits
     - Meaning
   * - 2:0
     - symbol z
   * - 3
     - valid; an invalid word counts as level 0 without pilot
   * - 7:4
     - 0

``ecr_ref_delay`` delivers one reference word per slot to the canceller
(``ref_strobe``, ``ref_word``), in the order the symbols were sent and
with no symbol repeated or lost, delayed by the bulk delay.
