============================================================
ceanothus-ecr interface
============================================================

1 Ports
============================================================

The ports are grouped by side and clock. Every input is driven by a
``sky130_fd_sc_hd__buf_4`` and every output drives 20 fF. Budgets are
from the clock edge at the pin. In shift mode every port is held to 40%
of the 40 ns period.

.. list-table:: West, rx_clk
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rx_clk``
     - in
     - 1
     - recovered symbol clock, 10.762 MHz. Once the rx domain has left
       reset, ``rx_clk`` runs without a pause. A front end that stops or
       slips its recovered clock holds ``rx_rst_n`` low across the stop,
       which realigns the reference.
   * - ``rx_rst_n``
     - in
     - 1
     - rx domain reset, active low
   * - ``rx_valid``
     - in
     - 1
     - symbol present; 0 marks an erasure
   * - ``rx_sample_i``, ``rx_sample_q``
     - in
     - 10, 10
     - received complex baseband, two's complement, 24 LSB per level unit
   * - ``rx_soft``
     - in
     - 8
     - equalizer soft symbol, two's complement, 16 LSB per level unit, pilot removed
   * - ``rx_clean_valid``
     - out
     - 1
     - ``rx_valid`` of the sample, so 0 marks the cleaned sample of an
       erasure, whose value is on the data pins
   * - ``rx_clean_i``, ``rx_clean_q``
     - out
     - 11, 11
     - cleaned sample, two's complement, saturated

West inputs are valid 42 ns after the rising ``rx_clk`` edge and held
1.5 ns after the next one, and are captured at that next edge. West
outputs change at most 40 ns after the rising edge and are held 1.0 ns
after it.

The main signal's I component is 24 x (level + 1.25) LSB, where 1.25 is
the pilot. The cleaned sample of the symbol captured at ``rx_clk`` edge n
is launched at edge n + 7, exactly.

.. list-table:: East, tx_clk
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``tx_clk``
     - in
     - 1
     - modulator symbol clock, frequency-locked to ``rx_clk``
   * - ``tx_rst_n``
     - in
     - 1
     - tx domain reset, active low
   * - ``tx_valid``
     - out
     - 1
     - symbol present
   * - ``tx_symbol``
     - out
     - 3
     - symbol z, level 2z - 7
   * - ``tx_seg_sync``
     - out
     - 1
     - first symbol of a segment
   * - ``tx_field_sync``
     - out
     - 1
     - first symbol of a field sync segment

East outputs change at most 46 ns after the rising ``tx_clk`` edge and
are held 1.0 ns after it.

.. list-table:: South, cfg_clk (AXI4-Lite)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cfg_rst_n``
     - in
     - 1
     - cfg domain reset, active low
   * - ``cfg_awvalid``, ``cfg_awready``, ``cfg_awaddr``
     - in, out, in
     - 1, 1, 12
     - write address channel
   * - ``cfg_wvalid``, ``cfg_wready``, ``cfg_wdata``, ``cfg_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - write data channel
   * - ``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp``
     - out, in, out
     - 1, 1, 2
     - write response channel
   * - ``cfg_arvalid``, ``cfg_arready``, ``cfg_araddr``
     - in, out, in
     - 1, 1, 12
     - read address channel
   * - ``cfg_rvalid``, ``cfg_rready``, ``cfg_rdata``, ``cfg_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - read data channel

AXI inputs are valid 12 ns after the rising ``cfg_clk`` edge and
outputs change at most 11 ns after it.

.. list-table:: North and test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 80 MHz main clock
   * - ``cfg_clk``
     - in
     - 1
     - 40 MHz, ``core_clk`` divided by 2, rising edges aligned
   * - ``core_rst_n``
     - in
     - 1
     - core domain reset, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; forces every clock gate on
   * - ``scan_mode``
     - in
     - 1
     - test mode; reset pins reach the flops directly
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

2 Registers
============================================================

The registers are 32 bits wide at byte addresses on the AXI4-Lite port.
Control values and the counters live in the core domain, reset by
``core_rst_n`` only, so a cfg reset alone leaves the canceller running.
Reads of control registers return the core's copies.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x45435231
     - block identifier
   * - 0x004
     - CONTROL
     - RW
     - 0x00000000
     - bit 0 CANCEL_EN, bit 1 ADAPT_EN, bit 2 ERASURE_ADAPT, bits 7:4 STEP
   * - 0x008
     - BULK_DELAY
     - RW
     - 0
     - bits 9:0 bulk delay of the reference, in symbols
   * - 0x00C
     - STATUS
     - RO
     - 0
     - bit 0 SEG_LOCK, bit 1 FIELD_LOCK, bit 2 TX_RUNNING, bit 3 REGEN_ALIGNED, bit 4 CORE_READY.
       REGEN_ALIGNED is set by each load and then gives the last
       comparison. CORE_READY is 1 once the register block sees the core
       out of reset. STATUS reads OKAY at any time, with bits 4:0 at 0 in
       a core reset.
   * - 0x010
     - RS_CORRECTED
     - RO, write clears
     - 0
     - bytes corrected by the RS decoder, saturating
   * - 0x014
     - RS_FAILED
     - RO, write clears
     - 0
     - packets found uncorrectable, saturating
   * - 0x018
     - RETIME_COUNT
     - RO, write clears
     - 0
     - re-timings of the regenerator, saturating
   * - 0x01C
     - LOCK_LOSS_COUNT
     - RO, write clears
     - 0
     - losses of segment lock, the drop at an rx reset included, saturating
   * - 0x024
     - LANES
     - RO
     - ``LANES``
     - canceller lanes; the block has ``LANES`` x 7 taps
   * - 0x400 + 4k
     - COEF_I[k]
     - RO
     - 0
     - I coefficient of tap k, 20 bits sign-extended
   * - 0x800 + 4k
     - COEF_Q[k]
     - RO
     - 0
     - Q coefficient of tap k, 20 bits sign-extended

CANCEL_EN turns the canceller on. ADAPT_EN turns coefficient adaptation
on; with it off the coefficients hold and the estimate is still
subtracted. A slot whose error sample was an erasure (``rx_valid`` low)
does not adapt unless ERASURE_ADAPT is 1, which restores the rule of
release 1.1. STEP sets the adaptation step (canceller section). The
canceller samples CANCEL_EN, ADAPT_EN, ERASURE_ADAPT and STEP once a
slot, so a write takes effect at the next slot boundary. Writing
BULK_DELAY, even with its present value, clears every coefficient and
holds adaptation for one window. Write strobes are honoured per byte for
CONTROL and BULK_DELAY. Reads return the fields as written. Bits not
listed read 0 and ignore writes. A write of any value to a counter
clears it.

Responses are OKAY (0), SLVERR (2) and DECERR (3). An unmapped address,
or a coefficient index k at or above ``LANES`` x 7, returns DECERR.
Writes to read-only registers other than the counters are ignored with
OKAY, in a core reset too.

3 Transfers
============================================================

The write address and write data channels are accepted independently,
one transfer at a time. The write takes effect in the core two to four
``core_clk`` cycles after both have been accepted, and the response is
sent once the core has taken it. Reads of ID, LANES and STATUS return
the next ``cfg_clk`` cycle. Reads of the other core registers return the
core's value of the cycle in which the read address was accepted.

A coefficient read waits for the coefficient to pass the canceller's
readback point. With slots running this takes at most one slot plus a
few cycles. With no slots, or with the canceller disabled, the canceller
rotates its rings seven times with zero increment to bring the
coefficient round and returns home. The wait is bounded: a read that has
not finished after 64 ``cfg_clk`` cycles returns SLVERR. A coefficient
read is one of a consistent set only while adaptation is off.

Where requests meet on one register the outcome is fixed as follows.

.. list-table:: Requests on one register or resource
   :header-rows: 1

   * - Case
     - Outcome
   * - read and write of one register accepted in the same cycle
     - the read returns the value before the write
   * - read accepted after the write response
     - the read returns the written value
   * - coefficient read while adaptation runs
     - the value of the coefficient as it passed the readback point, after that slot's update
   * - write to a counter in the cycle its event occurs
     - the counter is cleared and the event is not counted
   * - BULK_DELAY write mid-traffic
     - coefficients cleared, adaptation held for one window, the reference read point reloaded
   * - CONTROL write of CANCEL_EN mid-slot
     - takes effect at the next slot boundary

4 Resets of one domain
============================================================

Each reset may be asserted alone at any time. The table gives what each
does and what is seen at the ports during and right after it.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - During
     - After release
   * - ``core_rst_n``
     - all decoding, regeneration and cancelling stop and clear; the crossing FIFOs show empty on both sides; ``tx_valid`` and ``rx_clean_valid`` fall at the third ``tx_clk`` and ``rx_clk`` edge after the assertion, or the fourth when it comes within a setup time of an edge, because those domains see the core reset through the FIFOs' synchronizers; register reads of core registers and coefficient reads return SLVERR, writes to core registers return SLVERR and are dropped
     - lock is acquired again; the first field lock loads the regenerator's timing; control values are at their reset values
   * - ``rx_rst_n``
     - no symbols reach the core, so no slots run; the cleaned outputs show ``rx_clean_valid`` = 0; the regenerator keeps sending, paced by tx, and packets that are not refreshed are sent as the invalid-packet pattern
     - slots restart and lock is dropped at once and acquired again; the input timing is compared with the regenerator's and, being unchanged, leaves the regenerated timing as it was; decoded bytes stay not good until the next field start, so packets up to one field after the reset are sent as the invalid-packet pattern; the canceller's reference keeps its alignment within one symbol
   * - ``tx_rst_n``
     - the east pins show ``tx_valid`` = 0; the regenerator steps once per received slot so its counters keep following the input timing; reference words are invalid
     - the regenerator aligns its counters to the input timing plus 54 segments before the first symbol is sent, at the first slot with field lock; the tx side starts at a segment start with the fixed fill, so the delay and the echo's tap position are unchanged
   * - ``cfg_rst_n``
     - the AXI port accepts nothing (every ready and valid output low)
     - registers read back the core's copies, which kept their values; the canceller ran on; a coefficient read that the reset cut short is completed in the core, and a coefficient read accepted before that waits for it

A reset ends when its synchronizer releases the domain: two edges of the
domain's clock after the pin rises. The register block sees the core out
of reset four ``core_clk`` cycles after ``core_rst_n`` rises, so a core
register access or coefficient read accepted before then still returns
SLVERR.
A transfer offered in the first cycle after a reset ends is handled
normally, save for the one cleaned sample that the end of this section
names.

Every other domain sees a reset of any width, asserted and released, at
its own clock edges. Nothing written into a crossing FIFO while either
of its domains is in reset is delivered. A FIFO whose read domain was
reset opens again only after a token has gone through three flops of
its write side and three of its read side (units document, section
1.2). Symbols captured around a core or rx reset are therefore dropped,
with no cleaned sample, and every cleaned sample that leaves the block
leaves at edge n + 7. The table gives the first symbol that is sure of
its cleaned sample after each kind of reset; every later one has its
own. The figures hold for ``rx_clk`` at 80/7 MHz or slower and count
one more edge wherever a signal changes within a setup or recovery
window.

.. list-table:: First symbol sure of its cleaned sample
   :header-rows: 1

   * - Reset
     - Every symbol captured from
   * - ``core_rst_n`` alone
     - the sixth ``rx_clk`` edge after the pin falls and the third after
       it rises, whichever is later
   * - ``rx_rst_n`` alone
     - the first cycle after the reset ends (the third ``rx_clk`` edge
       after the pin rises, or the fourth when the rise comes within a
       recovery time of an edge), except after a pulse that holds no
       ``rx_clk`` edge, below
   * - ``core_rst_n`` and ``rx_rst_n`` low together, as at power-up
     - the eleventh ``rx_clk`` edge after the later of the two rises

On a core reset the rx FIFO's read side closes when ``core_rst_n``
falls and sends its token at the next ``core_clk`` edge. The token
reaches the rx side at the first or second ``rx_clk`` edge after the
fall, comes back through three ``rx_clk`` and three ``core_clk`` flops,
and the read side opens at the next ``core_clk`` edge, and not before
the fourth after the pin rises. The rx side sees the opening through
two flops and writes again from the edge after. After a short pulse the
symbol of the sixth ``rx_clk`` edge after the fall is therefore the
first that is sure to be written; after a long one the opening comes
within five ``core_clk`` periods of the rise, and the symbol of the
third ``rx_clk`` edge after the rise is the first. The cleaned-sample
FIFO, whose read side stays open, loses only the samples written
before its read side sees the core out of reset, which come before
both of these.

After ``rx_rst_n`` every symbol captured from the first cycle after the
reset ends has its cleaned sample, except that after a pulse that holds
no ``rx_clk`` edge the symbol of that first cycle may have none. The
cleaned-sample FIFO's read side, which runs on ``rx_clk``, opens four
``rx_clk`` edges after it sends its token, and so after such a pulse at
the second ``rx_clk`` edge after the first symbol's capture. The core
writes the cleaned sample of the symbol captured at edge n 19 to 38 ns
after edge n + 2 (receive document, section 7), and its write side sees
the opening two or three ``core_clk`` edges after it, so the first
symbol's write can come before that and be dropped. A fall that
comes within the reset's propagation and setup time before an edge, a
few nanoseconds, takes effect at the next edge. A pulse that falls that
close before the only edge it holds therefore counts as one that holds
none, and one that also rises before that edge may leave the symbol of
the second cycle without its cleaned sample as well.

Where both domains of a FIFO are in reset together, its token and
arming flag are cleared, so a token already sent is cancelled. The
read side then waits for the cleared value to come back and sends the
token again, two round trips in all. The cleaned-sample FIFO, whose
read side leaves reset at the third or fourth ``rx_clk`` edge after
``rx_rst_n`` rises, then opens at most eight ``rx_clk`` edges later,
and the rx FIFO sooner, which gives the eleventh edge of the table.
These figures follow from the opening steps of the units document,
section 1.2; the verification document, section 2, says which runs
check them.

5 Invalid packets and unlocked operation
============================================================

Before the first field lock after a core reset the regenerator sends
nothing (``tx_valid`` = 0). Once running it never stops while
``tx_clk`` runs. After a tx reset or a tx FIFO underflow it is loaded
again, and so restarts, at the first slot with field lock. A packet that was not decoded while locked, or that is
not in the codeword buffer when it is due, is sent as the invalid-packet
pattern: codeword bytes 0 to 10 equal to 0xFF and bytes 11 to 206 equal
to 0x00, trellis encoded like data. A receiver's RS decoder finds it
uncorrectable, so missing packets are recognizable as bad. A packet
found uncorrectable here is sent as received. After a restart that is
not the first after a core reset, bytes that leave the re-interleaver's
delayed branches within 10,608 bytes of it come from the earlier stream.
