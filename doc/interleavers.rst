============================================================
ceanothus-ecr byte interleavers
============================================================

1 Design
============================================================

The receive side holds a 52-branch convolutional byte deinterleaver
(``ecr_deinterleave``) and the transmit side the matching interleaver
(``ecr_interleave``), both with M = 4 bytes as in ATSC A/53 Part 2:2011,
section 5.2.3. The interleaved byte index k counts the data bytes of a
field (0 to 64,583). Byte k passes branch ``j = k mod 52``. Because
64,584 = 52 x 1242, the commutator is at branch 0 at every field start.
Transmit branch j delays its bytes by 4j rounds of 52 bytes
and receive branch j by 4(51 - j) rounds, which gives the constant
10,608-byte delay of the pair.

Each branch is a circular buffer of 4L bytes in SRAM, where L is the
branch length in words (L = 51 - j in the deinterleaver and L = j in
the interleaver). The branch with L = 0 holds nothing and passes its
byte straight through. For every byte the unit reads the oldest byte
of the branch and writes the new byte in its place, then advances the
branch pointer. The byte read is the one that leaves the branch.

Both units use ``ecr_interleave_commutator``, which keeps the branch
counter, the 52 branch pointers and the branch table, and turns each
step into a RAM select, word address and byte lane.

Registers that load on a single event are clocked through
``ecr_clock_gate`` with ``scan_en`` as test enable. These are the
deinterleaver's input capture, the interleaver's request, division and
codeword word registers, and in each commutator the 52 branch pointers
with their wrap flags, one gate a branch, opened in the step that
writes the branch. The branch counter runs on the free clock.

2 Ports
============================================================

Both units have ``clk``, ``rst_n`` and ``scan_en``. The bus signals
follow ceanothus-ecr unit interfaces, sections 4 to 6. The deinterleaver
has the following ports.

.. list-table:: ``ecr_deinterleave`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``seg_lock``
     - in
     - 1
     - segment sync locked, RAM enables are off while 0
   * - ``tdb_valid``, ``tdb_index``, ``tdb_field``, ``tdb_byte``, ``tdb_good``
     - in
     - 1, 16, 1, 8, 1
     - decoded byte bus
   * - ``cwb_valid``, ``cwb_packet``, ``cwb_pos``, ``cwb_byte``, ``cwb_good``, ``cwb_field``
     - out
     - 1, 9, 8, 8, 1, 1
     - codeword byte bus, all registered

The interleaver has the following ports.

.. list-table:: ``ecr_interleave`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rib_req``, ``rib_index``, ``rib_field``
     - in
     - 1, 16, 1
     - interleaved byte request, held until ``rib_valid``
   * - ``rib_valid``, ``rib_byte``
     - out
     - 1, 8
     - answer, registered, ``rib_valid`` is one cycle long
   * - ``cwr_req``, ``cwr_addr``
     - out
     - 1, 8
     - codeword word read, held until ``cwr_ack``
   * - ``cwr_ack``, ``cwr_rvalid``, ``cwr_rdata``
     - in
     - 1, 1, 32
     - read accepted and read data
   * - ``cwr_release``, ``cwr_release_slot``
     - out
     - 1, 2
     - slot release pulse after the last byte of a valid packet
   * - ``cw_ready``, ``cw_packet``, ``cw_field``
     - in
     - 4, 36, 4
     - codeword buffer slot status

3 Memory layout
============================================================

Each unit has three ``ecr_sram_32x512`` instances (``u_di_ram0`` to
``u_di_ram2`` and ``u_ri_ram0`` to ``u_ri_ram2``). The branches are
placed by length, so both units share one layout. A RAM holds a run of
lengths from ``Ltop`` down to ``Lbottom``, the longest at word 0. The
base word of a branch of length L is ``T(Ltop) - T(L)`` with
``T(n) = n(n + 1)/2``.

The layout below is used by both units.

.. list-table:: Branch placement
   :header-rows: 1

   * - RAM
     - Lengths L (words)
     - Deinterleaver branches
     - Interleaver branches
     - Words used
   * - 0
     - 51 to 41
     - 0 to 10
     - 51 to 41
     - 506
   * - 1
     - 40 to 26
     - 11 to 25
     - 40 to 26
     - 495
   * - 2
     - 25 to 1
     - 26 to 50
     - 25 to 1
     - 325
   * - none
     - 0
     - 51
     - 0
     - 0

The three RAMs hold 1,326 words (5,304 bytes) of their 1,536 words
(6,144 bytes). As examples, length 41 starts at word 465 of RAM 0,
length 26 at word 469 of RAM 1 and length 1 at word 324 of RAM 2.

A branch pointer q (0 to 4L - 1) addresses the byte at word
``base + q div 4``, lane ``q mod 4``. Lane 0 is bits 7:0. The new byte
is written with a one-hot byte mask and the same byte on all four
lanes of ``wdata``.

4 Branch pointers
============================================================

The commutator keeps one 8-bit pointer per branch and a 52-bit record
of which branches have wrapped since reset. A pointer advances by one,
modulo 4L, at every step of its branch, including steps at which the
RAM is not enabled. The pointers, the branch counter and the wrap
record are reset only by ``rst_n`` and never gated by the lock state. A
branch's gate opens at every step of that branch, so both units keep
their place through a loss of lock. Up to release 1.2 the pointers ran
on the free clock with enables, which clocked 832 flops in every core
cycle for one write in 52 bytes (3.1 mW of release 1.2's workload power,
run record *Power analysis and recovery of release 1.3*).

The branch counter steps once per byte, from 51 back to 0. It is
loaded with 0 at byte k = 0. The interleaver also loads it at a
discontinuous request (section 6.4).

5 Deinterleaver
============================================================

5.1 Schedule
------------------------------------------------------------

A byte on the decoded byte bus is taken in the cycle of ``tdb_valid``
(cycle 0). The table gives the fixed schedule of one byte.

.. list-table:: Deinterleaver schedule
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - byte, field and good state captured, commutator step
   * - 1
     - branch pointer and branch table read
   * - 2
     - word address formed, pointer advanced
   * - 3
     - RAM read of the branch word
   * - 4
     - RAM write of the new byte
   * - 5
     - read data on ``rdata``, output registers loaded
   * - 6
     - ``cwb_valid``

The latency from ``tdb_valid`` to ``cwb_valid`` is 6 cycles. Bytes may
overlap in the schedule at the bus limit of one byte per four cycles.
Each byte makes one read and one write, both in the RAM of its branch.
The read is presented before the write, so the byte that leaves is
never the one that enters. At most three accesses fall in any seven
cycles while bytes are at least six cycles apart, which the line rate
of one byte per 28 cycles meets.

5.2 Codeword labels
------------------------------------------------------------

The byte that leaves at index k belongs to codeword byte
``(k - 51) mod 207`` of packet ``((k - 10608) mod 64584) div 207``.
These are kept as counters in the output registers. At k = 0 they are
loaded with byte 156 of packet 260 of the previous field, and they
then count up to byte 206 and packet 311. The packet counter passes
311 to 0 at k = 10,608, where the bytes start to belong to the current
field. ``cwb_field`` is ``tdb_field`` from then on and its inverse
before. After reset the counters start at the label of k = -1, so a
stream that starts at k = 0 is labelled correctly from its first byte.

5.3 Good flag
------------------------------------------------------------

A run counter holds the number of consecutive bytes, saturating at
10,608, that entered with ``tdb_good`` = 1 while ``seg_lock`` = 1. Reset
clears it. The rule is

``cwb_good = tdb_good and seg_lock and (run = 10608)``

where the run is counted before the current byte. A branch delays by at
most 10,608 bytes, so a good output byte was written by a good byte.
One counter serves all branches. ``cwb_byte`` is 0x00 whenever
``cwb_good`` is 0, so RAM contents from before the first write never
reach the RS decoder.

5.4 Loss of lock
------------------------------------------------------------

``seg_lock`` is sampled with each byte and governs that byte's read
and write. While it is 0 the RAM enables stay off, so the branch
position is neither read nor written. The pointers still advance.
The byte is sent with ``cwb_good`` = 0 and the run counter is cleared,
because the skipped positions leave older bytes in the branches that
are read out within the next 10,608 bytes.

6 Interleaver
============================================================

6.1 Request handling
------------------------------------------------------------

A request is taken when ``rib_req`` is 1 and no request is in progress.
It is answered with one ``rib_valid`` pulse, and a new request can be
taken in the following cycle. The unit keeps the packet index p
(0 to 311) and byte index b (0 to 206) of the expected request as
counters, and ``p mod 4`` is the codeword buffer slot s. After every
answer b advances, and p advances after b = 206. The expected index
advances modulo 64,584 with them.

A request with ``rib_index`` = 0 sets p, b and the branch counter to 0.
A request whose index is neither 0 nor the expected one starts a
reload (section 6.4). The first request after reset always starts
one unless its index is 0.

6.2 Codeword fetch
------------------------------------------------------------

Codeword byte b of packet p is in word ``64s + b div 4``, lane
``b mod 4`` of the codeword buffer. The unit reads whole words through
the codeword read port and keeps the last one, so a read is made at
bytes with ``b mod 4`` = 0 and at the first byte after a reload. The
byte is taken from ``cwr_rdata`` in the cycle of ``cwr_rvalid``.

6.3 Invalid packets
------------------------------------------------------------

At byte 0 of a packet, and at the first byte after a reload, the
packet is found valid when ``cw_ready[s]`` = 1, ``cw_packet[9s+8:9s]``
= p and ``cw_field[s]`` = ``rib_field``. The decision holds for the
rest of the packet. An invalid packet makes no read and is sent as the
invalid-packet pattern, bytes 0 to 10 equal to 0xFF and bytes 11 to 206
equal to 0x00. After byte 206 of a valid packet ``cwr_release`` is
pulsed with ``cwr_release_slot`` = s, in the same cycle as
``rib_valid``, so each packet is sent once.

A branch that has not wrapped since reset holds no written byte. Its
byte belongs to a packet from before the first load, so the
invalid-packet pattern byte of its codeword position is sent in place of
the RAM contents. A byte that leaves branch j at the request of codeword
byte b entered 208 j bytes earlier, so it is byte (b - j) mod 207 of its
packet, and it is 0xFF when 0 <= b - j <= 10 and 0x00 otherwise.

6.4 Reload
------------------------------------------------------------

A reload finds p, b and the branch from ``rib_index`` in 9 cycles.
A restoring division by 207 gives p and b one quotient bit per cycle.
The branch is found in parallel as ``j = 4((k div 4) mod 13) + k mod 4``.
Because 64 is congruent to -1 modulo 13, ``(k div 4) mod 13`` is formed
from the sum of the 6-bit digits of ``k div 4`` with alternating sign
and reduced by four compare-and-subtract steps. The next codeword read
is made whatever the value of b, and the packet decision is taken anew.

6.5 Schedule
------------------------------------------------------------

Cycle 0 is the cycle in which the request is taken. The codeword read
port accepts the request A cycles after ``cwr_req`` is first asserted
and returns the word N cycles after ``cwr_ack``. The table gives the
schedule of a request that continues the stream.

.. list-table:: Interleaver schedule
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - request taken, index compared with the expected one
   * - 1
     - packet decision, commutator step, codeword read requested
   * - 2
     - ``cwr_req`` asserted
   * - 2 + A
     - ``cwr_ack``
   * - 2 + A + N
     - ``cwr_rvalid``, codeword byte captured
   * - 4
     - RAM read of the branch word
   * - 6
     - read data on ``rdata``
   * - F
     - RAM write of the new byte, ``rib_byte`` loaded, release decided
   * - F + 1
     - ``rib_valid`` and ``cwr_release``

F is the first cycle from 6 on in which the codeword byte is held. The
RAM write lands after the read of the same word, and the next request
cannot read before cycle F + 6.

7 Latency
============================================================

The interleaver latency, from the cycle in which ``rib_req`` is taken
to ``rib_valid``, is given below. A reload adds the 9 division cycles
ahead of cycle 1.

.. list-table:: Interleaver latency (cycles)
   :header-rows: 1

   * - Request
     - Latency
     - A = 0, N = 2
     - A = 8, N = 3
   * - word held or invalid packet
     - 7
     - 7
     - 7
   * - word read
     - max(7, 4 + A + N)
     - 7
     - 15
   * - reload
     - max(16, 13 + A + N)
     - 16
     - 24

The specification's limit of 24 cycles holds for every request as long
as A + N is at most 11. The RS decoder's read port has A of at most 2
and N = 3 (Reed-Solomon decoder, section 6), so the interleaver answers
within 9 cycles, and within 18 after a reload. The deinterleaver
latency is a constant 6 cycles.

8 Unit test
============================================================

The testbench holds a reference interleaver with one 4j-byte FIFO per
branch. On the receive side a stream of codeword bytes passes the
reference interleaver and then ``ecr_deinterleave``, from k = 0 of one
field to k = 12,000 of the next. Every output byte is checked for
value, packet, position, field parity and good flag against the
codeword byte sent 10,608 bytes earlier and the rule of section 5.3.
The stream contains a 500-byte loss of lock and three bytes with
``tdb_good`` = 0, and bytes are spaced at the bus limit or up to 30
cycles apart.

On the transmit side a model of the codeword buffer fills each slot two
packets ahead with a valid packet or, in three of ten cases, with a
packet that is not ready, has the wrong field parity or has a stale
index. The read port model acknowledges after 0 to A cycles, and after
exactly A cycles for the first read after a jump, which lands on a
valid packet to give the worst case. Requests
start in the middle of a field, cross a field boundary, jump forward and
back in the middle of a packet and restart at k = 0. Every answer and
release is compared with the reference, and the latency is measured.

The table gives the results of the runs (seed 1 unless noted).

.. list-table:: Unit test results
   :header-rows: 1

   * - Run
     - Bytes checked (rx, tx)
     - Latency (cycles)
     - Reload latency (cycles)
     - Result
   * - A up to 8, N = 2
     - 76,584, 17,508
     - 14
     - 23
     - pass
   * - A up to 8, N = 3, seed 3
     - 76,584, 17,508
     - 15
     - 24
     - pass
   * - A = 0, N = 1, seed 5
     - 76,584, 17,508
     - 7
     - 16
     - pass
   * - A up to 2, N = 3, seed 7 (RS decoder port)
     - 76,584, 17,508
     - 9
     - 18
     - pass

The deinterleaver latency was 6 cycles in every run. The first run
also passes in the four-state simulator, with outputs compared
including unknown values.
