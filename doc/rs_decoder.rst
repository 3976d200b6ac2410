============================================================
ceanothus-ecr Reed-Solomon decoder
============================================================

1 Design
============================================================

``ecr_rs_dec`` corrects the deinterleaved codewords of the received
stream in place, in the codeword buffer from which the transmit side
reads them. Each codeword is written into the buffer as its bytes
arrive, its syndromes are accumulated on the fly, and after its last
byte an inversionless Berlekamp-Massey step, a Chien search and Forney's
formula find the error positions and values. Corrections are applied to
the buffer by read-modify-write. Corrected codewords keep their parity
bytes and their randomization, so nothing is re-encoded.

The code is the RS(207,187) code with t = 10 of the A/53 facts,
section 3 (ATSC A/53 Part 2:2011, section 5.2.2): GF(256) with field
polynomial 0x11D, alpha = 0x02, generator roots alpha^0 to alpha^19.
Byte b of a codeword is the coefficient of x^(206 - b), so the parity
bytes are bytes 187 to 206. Syndrome S_j is the received polynomial at
alpha^j for j = 0 to 19.

2 Ports
============================================================

All ports are on ``core_clk`` (port ``clk``). The unit's ports are
listed below.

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
     - synchronized core reset, active low
   * - ``scan_en``
     - in
     - 1
     - test enable of every clock gate
   * - ``seg_lock``
     - in
     - 1
     - segment sync locked
   * - ``cwb_valid``
     - in
     - 1
     - codeword byte in this cycle
   * - ``cwb_packet``
     - in
     - 9
     - packet index within its field
   * - ``cwb_pos``
     - in
     - 8
     - byte position within the codeword, 0 to 206
   * - ``cwb_byte``
     - in
     - 8
     - byte
   * - ``cwb_good``
     - in
     - 1
     - byte decoded while locked
   * - ``cwb_field``
     - in
     - 1
     - field parity of the packet's field
   * - ``cwr_req``
     - in
     - 1
     - transmit read request, held until ``cwr_ack``
   * - ``cwr_addr``
     - in
     - 8
     - word address of the read
   * - ``cwr_ack``
     - out
     - 1
     - read accepted in this cycle
   * - ``cwr_rvalid``
     - out
     - 1
     - ``cwr_rdata`` holds the word of the read accepted three cycles before
   * - ``cwr_rdata``
     - out
     - 32
     - read word
   * - ``cwr_release``
     - in
     - 1
     - release slot ``cwr_release_slot``
   * - ``cwr_release_slot``
     - in
     - 2
     - slot to release
   * - ``cw_ready``
     - out
     - 4
     - per slot, packet ready
   * - ``cw_packet``
     - out
     - 36
     - per slot, packet index (slot s at bits 9s+8 to 9s)
   * - ``cw_field``
     - out
     - 4
     - per slot, field parity
   * - ``rs_done``
     - out
     - 1
     - one-cycle pulse at the end of each packet
   * - ``rs_corrected``
     - out
     - 4
     - bytes corrected in that packet, 0 to 10
   * - ``rs_failed``
     - out
     - 1
     - that packet was uncorrectable

``cwr_ack`` depends combinationally on ``cwr_req``. All other outputs
are driven from registers.

3 Codeword buffer
============================================================

The buffer is ``u_cw_ram``, one ``ecr_sram_32x256``. Packet p is held
in slot s = p mod 4, and byte b of the packet is stored at word
64 s + b div 4 in lane b mod 4 (lane 0 is bits 7:0). Words 52 to 63 of
each slot are unused.

Each slot has a status entry of three registers. The entry is written by
every incoming byte, cleared by a release and set by the decoder as
shown below.

.. list-table:: Slot status entry
   :header-rows: 1

   * - Register
     - Reset
     - Written by an incoming byte
     - Other updates
   * - ``cw_ready[s]``
     - 0
     - cleared
     - set when the packet's decode ends, cleared by ``cwr_release``
   * - ``cw_packet[9s+8:9s]``
     - 0
     - ``cwb_packet``
     - none
   * - ``cw_field[s]``
     - 0
     - ``cwb_field``
     - none

In normal operation the first byte written to a slot after it became
ready is byte 0 of packet p + 4. Clearing the flag on any byte also
covers a stream that enters the slot at another position. When a
release and a set fall in the same cycle for one slot, the release
wins. A ready slot is never written by the decoder.

An incoming byte changes the entry at the end of the cycle after its
``cwb_valid``, so the new values read from the second cycle on. A
release clears ``cw_ready`` from the cycle after ``cwr_release``.

4 Decoding
============================================================

4.1 Syndromes
------------------------------------------------------------

The twenty syndromes are accumulated in Horner form, one step per byte
(S_j becomes S_j alpha^j + r_b, and byte 0 restarts the sum). Byte 206
completes them and copies them into a hold register, so the next packet
can start accumulating at once while the decoder works on the copy.

A packet is decoded only if all of the following held for each of its
bytes: ``cwb_good`` was 1, ``seg_lock`` was 1, the bytes arrived as
positions 0, 1, 2 and so on up to 206, and ``cwb_packet`` and
``cwb_field`` did not change. Any other packet is dropped at byte 206
(section 7).

4.2 Berlekamp-Massey
------------------------------------------------------------

The error locator Lambda(x) is found with the inversionless
Berlekamp-Massey recursion. With Lambda = B = 1, L = 0 and gamma = 1, for
r = 0 to 19:

.. code-block:: text

   delta       = sum over i = 0..10 of Lambda_i S_(r-i)
   Lambda(x)  <= gamma Lambda(x) + delta x B(x)
   if delta != 0 and 2L <= r:  B(x) <= Lambda(x), L <= r + 1 - L, gamma <= delta
   else:                       B(x) <= x B(x)

Lambda keeps coefficients 0 to 10 and B coefficients 0 to 9. Higher
terms can only be non-zero when L ends above 10, and such a packet is
uncorrectable in any case.

The coefficients are processed four at a time in three groups (0 to 3,
4 to 7 and 8 to 10), so one iteration is a step of four cycles that uses
eight general GF(256) multipliers for the update and four for the
discrepancy. The syndromes reach the discrepancy through an eleven-entry
window that shifts by one syndrome each step. A first step computes
delta for r = 0, so the recursion takes 21 steps (84 cycles).

The error evaluator Omega(x) = S(x) Lambda(x) mod x^10 is then computed
with the same discrepancy datapath, one coefficient per step, ten steps
of four cycles. Omega replaces B, which is no longer needed.

4.3 Chien search and Forney
------------------------------------------------------------

If L is above 10, the packet is uncorrectable and the search is
skipped. Otherwise Lambda and Omega are evaluated at alpha^(-j) for
j = 0 to 206, one position per cycle, by multiplying coefficient i by
the constant alpha^(-i) in each cycle. A root at j marks an error in
byte 206 - j. The error value follows from Forney's formula, which for a
generator whose first root is alpha^0 reduces to

.. code-block:: text

   e = Omega(alpha^-j) / Lambda_odd(alpha^-j)

where Lambda_odd is the sum of the odd-degree terms of Lambda. The
division uses one general multiplier for seven cycles. The divisor is
raised to the power 127 by six square-and-multiply steps, and the last
cycle multiplies Omega by its square, the inverse. The search holds a
root for as long as the previous root is still in the first six of
these cycles, so k errors add at most 6 k cycles to the search.

4.4 Correction
------------------------------------------------------------

A packet is correctable when L is at most 10 and the Chien search found
exactly L roots among the 207 positions. A locator with a root outside
the shortened positions, a repeated root or no full set of roots fails
this test. Positions and values are kept in a ten-entry list. The
corrections of a correctable packet are applied one at a time, each as
a word read and, four cycles after the read is granted, a write of the
corrected lane. Two corrections in one word are therefore applied in
turn. Corrections to parity bytes are applied too. An uncorrectable
packet is left as received.

5 Schedule and latency
============================================================

The decoder handles one packet at a time. A packet takes at least
207 x 4 = 828 cycles to arrive, so the decoder is always idle when the
next packet's byte 206 arrives, and the next packet's bytes are written
and their syndromes accumulated while the previous packet is decoded. A packet
completed while the decoder is still busy, which the byte rate rules
out, would be dropped.
The schedule is counted from the cycle in which ``cwb_valid`` carries
byte 206 (cycle 0).

.. list-table:: Decoder schedule
   :header-rows: 1

   * - Cycles
     - Step
   * - 1
     - byte registered, last syndrome step, hold register loaded
   * - 2
     - Lambda, B, gamma, L and window initialized
   * - 3 to 86
     - Berlekamp-Massey, 21 steps
   * - 87 to 126
     - Omega, 10 steps
   * - 127 to 333 + s
     - Chien search, with s cycles held for Forney
   * - 334 + s to 335 + s
     - last evaluation and the correctable decision
   * - next 10 - k cycles
     - list alignment (corrected packets with k > 0 only)
   * - next 5 k cycles or more
     - k corrections
   * - next cycle
     - slot marked ready

``cw_ready`` and ``rs_done`` are 1 in the cycle after the slot is
marked. A packet with L above 10 is marked in cycle 127. The decoder
latency is the number of cycles from cycle 0 to the first cycle in
which ``cw_ready`` of the packet's slot reads 1. The specification's
limit is 560 cycles (80 symbol periods). The bound follows from s at
most 6 k, up to 7 cycles for the Forney division of a root in the last
position, the alignment and up to 9 cycles for a correction whose read
and write each wait for both other requesters. The latency is then at
most 354 + 14 k cycles, 494 for k = 10. Values measured in the unit
testbench with a byte every four cycles and random transmit reads are
listed below.

.. list-table:: Decoder latency
   :header-rows: 1

   * - Case
     - Cycles
   * - no errors
     - 337
   * - ten errors in bytes 0 to 9 or 197 to 206
     - 460 to 468
   * - L above 10
     - 128

6 Buffer access
============================================================

The buffer has one port and three requesters. Every access is
registered once before the macro pins. The arbiter serves them in the
order below.

.. list-table:: Buffer priority
   :header-rows: 1

   * - Priority
     - Requester
     - Access
   * - 1
     - incoming byte
     - write of one lane, in the cycle after ``cwb_valid``
   * - 2
     - transmit read or correction, alternating
     - read of one word, or correction write of one lane

A correction that was refused in one cycle goes before a waiting
transmit read in the next. Because incoming bytes are at least four
cycles apart, an incoming byte is never delayed or lost, and
``cwr_ack`` is asserted at most three cycles after the first cycle of
``cwr_req`` (A = 0 to 3 in the interleaver schedule). ``cwr_rvalid``
follows ``cwr_ack`` by exactly three cycles (N = 3), and ``cwr_rdata``
is valid only in that cycle.

7 Status outputs
============================================================

Every packet whose byte 206 arrives ends with one ``rs_done`` pulse.
``rs_corrected`` and ``rs_failed`` are valid with the pulse and hold
until the next one. The outcomes are listed below.

.. list-table:: Packet outcomes
   :header-rows: 1

   * - Outcome
     - ``cw_ready``
     - ``rs_corrected``
     - ``rs_failed``
     - ``rs_done``
   * - corrected, k errors (k = 0 to 10)
     - set
     - k
     - 0
     - at the end of decoding
   * - uncorrectable
     - set
     - 0
     - 1
     - at the end of decoding
   * - dropped (section 4.1)
     - stays 0
     - 0
     - 0
     - cycle 2
   * - ``seg_lock`` fell during decoding
     - stays 0
     - 0
     - 0
     - the cycle after ``seg_lock`` fell

A dropped packet is written to the buffer like any other, but its slot
is never made ready, so the transmit side sends the invalid-packet
pattern in its place. A packet whose decoding is cut short by the loss
of ``seg_lock`` is treated the same way, and any corrections already
written to it are of no consequence because the slot is not ready.

8 Clock gating
============================================================

The decoder's arithmetic runs on clocks from thirteen ``ecr_clock_gate``
cells, all with ``test_enable`` tied to ``scan_en``. Every enable
includes ``seg_lock``, and a gate is enabled only in the cycles in which
its registers change, so the gates also serve as the registers' clock
enables. The gates are listed below.

.. list-table:: Clock gates
   :header-rows: 1

   * - Gate
     - Registers
     - Enabled
   * - ``u_syndrome.u_gate_syndrome``
     - syndrome accumulators
     - on each incoming byte
   * - ``u_syndrome.u_gate_hold``
     - syndrome hold register
     - at byte 206 and at each window shift
   * - ``u_locator.u_gate_window``
     - discrepancy window
     - at initialization and at each window shift
   * - ``u_locator.g_group_gate[g].u_gate_lambda``
     - Lambda coefficients of group g
     - at initialization, at the group's update and at each Chien step
   * - ``u_locator.g_group_gate[g].u_gate_bpoly``
     - B (later Omega) coefficients of group g
     - as ``u_gate_lambda``, and at each Omega coefficient
   * - ``u_locator.u_gate_engine``
     - gamma, delta, L and the discrepancy sum
     - at initialization and in cycles with an update or a discrepancy term
   * - ``u_locator.u_gate_chien``
     - Chien evaluation stage
     - at each Chien step
   * - ``u_forney.u_gate_forney``
     - Forney registers
     - while a root is taken or divided
   * - ``u_forney.u_gate_list``
     - correction list
     - when an entry is added, aligned or applied

Three more gates hold registers that load on a single event, with
enables that leave ``seg_lock`` out: ``u_wdata_gate`` on the buffer
port's write data, opened when an incoming byte or a correction is
granted the port, and ``g_slot[s].u_packet_gate`` on the packet number
and field of slot s, opened by each byte written to that slot. The
buffer's read data register is gated inside ``ecr_sram_32x256``.

The rest of the buffer port, the input register, the slot ready flags,
the packet checks and the decoder's sequencer are on the free clock, so
the buffer keeps its place while the arithmetic is stopped.

9 Invalid-packet pattern
============================================================

The invalid-packet pattern (bytes 0 to 10 equal to 0xFF, bytes 11 to
206 equal to 0x00) is eleven bytes away from the all-zero codeword. Its
syndromes give L = 11 in the Berlekamp-Massey recursion, which means
that no error pattern of ten or fewer bytes has these syndromes and no
codeword lies within ten bytes of it. Every bounded-distance decoder
with t = 10 therefore finds it uncorrectable, and this decoder reports
it as such (``rs_failed``).
