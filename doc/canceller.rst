============================================================
ceanothus-ecr echo canceller
============================================================

1 Design
============================================================

``ecr_canceller`` removes the echo of the translator's own transmit
signal from the received complex samples. It holds N = 7 x ``LANES``
complex taps (``LANES`` is 12 to 20, 16 planned, so N = 112) and
regenerates the echo from the reference words of the bulk delay. In
every symbol slot of seven ``core_clk`` cycles it produces one cleaned
sample, subtracts the estimate from the received sample, and adapts
every tap once by sign-error LMS.

Each lane holds seven complex coefficients in seven entries that stay
in place. In each of the seven cycles of a slot the lane reads one
entry, passes it through its multiplier and update adder, and writes
the result back to the same entry, so every coefficient is used and
updated once per slot. Each entry is clocked only in its own cycle.
The reference symbols are held in a second rotating register, the
window, which runs through all lanes. Lane sums are added in a
pipelined tree after the last cycle of the slot.

The canceller runs on ``core_clk`` with the core reset ``rst_n``. All
control inputs are in the core domain.

2 Ports
============================================================

The ports are listed in the following table. The slot bus and the
reference word are described in the unit interfaces (sections 2 and 6).

.. list-table:: Canceller ports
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
     - forces every clock gate on
   * - ``slot_start``, ``slot_phase``
     - in
     - 1, 3
     - slot schedule
   * - ``slot_sample_i``, ``slot_sample_q``
     - in
     - 10, 10
     - received sample s(m), two's complement
   * - ``slot_valid``
     - in
     - 1
     - sample carries a received symbol
   * - ``ref_strobe``, ``ref_word``
     - in
     - 1, 8
     - reference word w, one per slot (bits 7:4 are not used)
   * - ``cancel_enable``
     - in
     - 1
     - canceller on
   * - ``adapt_enable``
     - in
     - 1
     - adaptation on
   * - ``erasure_adapt``
     - in
     - 1
     - slots whose error sample was an erasure adapt as well
   * - ``step``
     - in
     - 4
     - update step, 0 to 2 (larger values act as 2)
   * - ``coef_clear``
     - in
     - 1
     - pulse, clears every coefficient
   * - ``coef_read_req``
     - in
     - 1
     - readback request, held until ``coef_read_ack``
   * - ``coef_read_index``
     - in
     - 8
     - tap k, 0 to N - 1
   * - ``coef_read_q``
     - in
     - 1
     - 0 reads the I coefficient, 1 the Q coefficient
   * - ``coef_read_ack``
     - out
     - 1
     - one-cycle pulse, ``coef_read_data`` valid
   * - ``coef_read_data``
     - out
     - 20
     - coefficient, two's complement, held until the next read
   * - ``cln_strobe``
     - out
     - 1
     - one pulse per slot, in phase 6
   * - ``cln_i``, ``cln_q``
     - out
     - 11, 11
     - cleaned sample y(m), two's complement, held until the next slot
   * - ``cln_valid``
     - out
     - 1
     - ``slot_valid`` of the slot of ``cln_i`` and ``cln_q``

3 Arithmetic
============================================================

3.1 Notation
------------------------------------------------------------

Slots are numbered m in the order of ``slot_start``. The reference word
of slot m, w(m), is the word taken by the last ``ref_strobe`` before the
phase 6 cycle of slot m. A word therefore must arrive after phase 6 of
slot m - 1 and no later than phase 5 of slot m. The unit interfaces
deliver it before phase 3. For a word with symbol z (bits 2:0) and
valid bit v (bit 3) two regressors are defined:

.. list-table:: Regressors
   :header-rows: 1

   * - Name
     - v = 1
     - v = 0
     - Use
   * - r(w)
     - 8z - 23
     - 0
     - estimate, level plus pilot in quarter levels
   * - x0(w)
     - 2z - 7
     - 0
     - update, level only

Each tap k (0 to N - 1) has a 20-bit I coefficient and a 20-bit Q
coefficient. c16 is the coefficient shifted right arithmetically by 4
(its upper 16 bits). A tap gain of 1.0 is c16 = 12288. sat_b(x) limits x
to the range of a b-bit two's complement number. floor is the floor
function, so division by a power of two is an arithmetic right shift.

3.2 Slot controls
------------------------------------------------------------

``cancel_enable``, ``adapt_enable``, ``erasure_adapt`` and ``step`` are
sampled in the phase 6 cycle of each slot and govern the next slot. After reset, until
the first phase 6 cycle, the sampled values are all 0. The table lists the values that apply to
slot m.

.. list-table:: Slot controls of slot m
   :header-rows: 1

   * - Name
     - Definition
   * - en(m)
     - ``cancel_enable`` sampled in slot m - 1, and no sweep (section 6.3) runs in the phase 0 cycle of slot m
   * - adapt(m)
     - ``adapt_enable`` sampled in slot m - 1
   * - ea(m)
     - ``erasure_adapt`` sampled in slot m - 1
   * - v(m)
     - ``slot_valid`` of slot m, 0 for an erasure (not a slot control, listed for section 3.4)
   * - step(m)
     - ``step`` sampled in slot m - 1, limited to 2
   * - f(m)
     - fill count of slot m (section 3.5)

3.3 Estimate and cleaned sample
------------------------------------------------------------

The estimate for slot m is computed in slot m - 1 from the coefficients
as they are at the start of slot m - 1, before that slot's update.
Writing c(k, m - 1) for that value of tap k:

.. code-block:: text

   acc_I(m) = sum over k = 0..N-1 of c16_I(k, m-1) * r(w(m-1-k))
   est_I(m) = floor(acc_I(m) / 2048)

and the same for Q with the Q coefficients and the same r. The sum fits
30 bits for every ``LANES``. The cleaned sample of slot m is

.. code-block:: text

   y_I(m) = sat_11(s_I(m) - est_I(m))   if en(m) = 1 and f(m) >= N
   y_I(m) = s_I(m)                      otherwise

and the same for Q. The received sample is always in range, so a slot
without the estimate passes it unchanged.

3.4 Update
------------------------------------------------------------

In every enabled slot n each coefficient is read, updated and written
back once. The update of slot n uses the error of slot n - 1,
e(n - 1) = y(n - 1), and the reference word that multiplied the same
tap in est(n - 1):

.. code-block:: text

   u(n)      = 1 if adapt(n) = 1 and f(n) >= N + 3 and (v(n - 1) = 1 or ea(n) = 1), else 0
   sgn(e)    = +1 if e >= 0, else -1
   c_I(k, n+1) = sat_20(c_I(k, n) + u(n) * sgn(y_I(n-1)) * x0(w(n-2-k)) * 2^step(n))

and the same for Q with sgn(y_Q(n - 1)) and the same x0. A slot that is
a clearing pass (section 6.2) writes 0 instead. Coefficients change in
no other way, so they keep their values through disabled slots.

An erased sample carries no symbol, so its sign says nothing about the
echo. A slot whose error comes from an erasure therefore does not adapt,
and its coefficients are written back unchanged. With ``erasure_adapt``
at 1 the rule of release 1.1 applies, in which such a slot adapts as
well. The estimate and the cleaned sample of an erased slot are formed
as for any other slot.

An error therefore first affects the coefficients two slots later
(update in slot m + 1 gives c(k, m + 2)) and the estimate three slots
later (est(m + 3)).

3.5 Fill count
------------------------------------------------------------

The fill count f counts enabled slots since the last break, up to
N + 3. It is 0 after reset. In the phase 6 cycle of slot m it is set for
slot m + 1:

.. code-block:: text

   f(m+1) = 0                    if en(m) = 0, or coef_clear was asserted in any
                                 cycle after the phase 6 cycle of slot m-1 up to
                                 and including the phase 6 cycle of slot m
   f(m+1) = min(f(m) + 1, N + 3) otherwise

The window only moves in enabled slots, so f(m) >= N guarantees that
est(m) was formed from the words of slots m - 1 to m - N. The estimate
is not used for the first N enabled slots after a break, and
adaptation is held for the first N + 3.

4 Structure
============================================================

4.1 Tap order
------------------------------------------------------------

Lane L (0 to ``LANES`` - 1) holds taps L + ``LANES`` x q for rows q = 0
to 6. In the slot cycle with phase p, lane L multiplies and updates the
tap of row 6 - p:

.. code-block:: text

   k(L, p) = L + LANES * (6 - p)

So tap 0 (lane 0, row 0) passes in phase 6, when the newest word w(m)
is available.

4.2 Coefficient entries
------------------------------------------------------------

Each lane holds its coefficients in seven 40-bit entries E0 to E6 (I
and Q), where E(p) holds row 6 - p. A pass is seven consecutive cycles
with pass phases 0 to 6: the cycles of an enabled slot, with the slot
phase, or a sweep (section 6.3), with the sweep phase. In the pass
cycle with phase p the lane reads E(p) into the arithmetic point (C0
below), and E(p) takes the updated value at the end of that cycle. The
read is a selection by pass phase that gives 0 in phase 7, when no pass
runs. Every entry is read and written exactly once per pass, and an
entry that is not in its cycle keeps its value.

Releases 1.3 and earlier kept the coefficients in a rotating register,
which shifted all seven positions in every pass cycle. Each pass cycle
then clocked 40 x 7 coefficient flops in every lane, where the entries
clock 40. In release 1.3's workload the rotating register and its
leaves drew about 20 mW of 75.2 mW of logic power (run record *Power
recovery of release 1.4*). The values read, written and used in the
estimate are the same in both structures.

The readback (section 6.4) takes the entry in turn of one lane. Each
lane gives its entry, I or Q, on its readback outputs only while a
readback of that lane waits, and 0 otherwise, so the wires from the
twelve lanes to the readback stay quiet in normal operation.

4.3 Window
------------------------------------------------------------

The window holds N + 3 symbol registers of 4 bits (valid and z):

.. list-table:: Window registers
   :header-rows: 1

   * - Register
     - Count
     - Function
   * - X(L, 0..6)
     - 7 per lane
     - lane ring, X(L, 0) is the symbol at the arithmetic point
   * - word
     - 1
     - last ``ref_word`` taken with ``ref_strobe``
   * - tail 0, tail 1
     - 2
     - the two symbols that fall out of the last lane

In a pass cycle of an enabled slot X(L, i) takes X(L, i + 1). X(L, 6) takes the symbol at
the arithmetic point of lane L - 1, and X(0, 6) takes
X(``LANES`` - 1, 1). The symbol at the arithmetic point is X(L, 0),
except in lane 0 during phase 6, where it is the word register. In this
way every symbol moves one tap per slot. In the phase 0 pass cycle,
tail 0 takes X(``LANES`` - 1, 0) and tail 1 takes tail 0.

The update of tap k needs the word that is two taps older than the one
in the estimate. Lane L reads it from X(L + 2, 0). Lanes ``LANES`` - 2
and ``LANES`` - 1 read the symbol that lanes 0 and 1 used one cycle
earlier, or in phase 0 tail 0 and tail 1. The increment
x0 x 2^step is formed one pass cycle ahead in a register of each lane,
so that the path from an entry back to an entry holds only the
selection, the 20-bit addition and saturation.

4.4 Clock gates
------------------------------------------------------------

Each lane has nine ``ecr_clock_gate`` cells with ``test_enable`` tied
to ``scan_en``. Their enables are listed in the following table.

.. list-table:: Clock gates of a lane
   :header-rows: 1

   * - Gate
     - Registers
     - Enabled in
   * - entry p (seven gates)
     - E(p)
     - pass cycles with pass phase p, in enabled slots and sweeps
   * - window
     - X(L, 0..6), increment, products
     - pass cycles of enabled slots
   * - sum
     - lane sum
     - the cycle after each pass cycle of an enabled slot

The coefficient entries and window registers have no reset. A clearing sweep
runs right after reset (section 6.2), and the fill count keeps the
estimate and the update off until every symbol in use is real.

5 Slot schedule
============================================================

The schedule of one enabled slot n is given in the following table.
T is the phase 6 cycle of slot n. With slots back to back, T + 1 to
T + 3 are phases 0 to 2 of slot n + 1. With a gap, the pipeline runs on
through the idle cycles.

.. list-table:: Slot schedule
   :header-rows: 1

   * - Cycle
     - Action
   * - phase 0 to 6
     - each lane multiplies C0 (c16) by r of its symbol into the product register and writes C0 plus increment back to its entry
   * - phase 3
     - y(n) = s(n) - est(n) is registered into ``cln_i``, ``cln_q``, ``cln_valid``
   * - phase 6
     - ``cln_strobe`` is 1; the word register supplies tap 0, the controls for slot n + 1 and the signs of y(n) are sampled, the fill count is updated
   * - T + 1
     - last product added, lane sums complete
   * - T + 2
     - sums of groups of four lanes registered
   * - T + 3
     - est(n + 1) = floor(sum / 2048) registered

``cln_i`` changes at the end of phase 3, and ``cln_strobe`` writes it
into the cleaned-sample FIFO in phase 6, the cycle that the receive
latency of seven rx periods is derived for. A disabled slot still
registers y = s in phase 3 and pulses ``cln_strobe`` in phase 6.

6 Control
============================================================

6.1 Enable and adaptation
------------------------------------------------------------

With en(m) = 0 no entry of slot m is written, the window does not move
and y(m) = s(m). Because en is sampled in phase 6 and applies to a
whole slot, a pass is always whole. Setting ``adapt_enable`` to 0
forces the increment to 0 from the next slot on, while the passes go
on and the estimate stays in use. The
coefficients then keep their values exactly.

6.2 Coefficient clear
------------------------------------------------------------

``coef_clear`` sets a pending clear, which is also set by reset. The
next pass that starts after the cycle in which the clear was set is a
clearing pass and writes 0 to every entry. A pass is either the cycles
of an enabled slot or a sweep. The clear
also sets the fill count to 0 (section 3.5), which holds adaptation
for N + 3 slots and keeps the estimate off for N slots.

6.3 Sweep
------------------------------------------------------------

When work waits for a pass and no slot brings one, the canceller runs
a pass itself. A sweep is seven consecutive cycles in which every
entry is read and written back with zero increment, with pass phases
0 to 6 as in a slot. A sweep runs in the seven cycles that
follow a cycle in which all of the following hold:

* a readback accepted in an earlier cycle waits for its capture, or a
  clear is pending,
* no sweep runs, and no enabled slot is in progress or starts in that
  cycle,
* ``cancel_enable`` as last sampled is 0, or ``slot_start`` was 0 in
  each of the 16 cycles before (also true after reset).

A slot that starts while a sweep runs is treated as disabled, which
also resets the fill count. The window and the increment registers do
not move in a sweep.

6.4 Coefficient readback
------------------------------------------------------------

A request is accepted in a cycle t with ``coef_read_req`` = 1, no
readback in progress and ``coef_read_ack`` = 0. Tap k passes the
arithmetic point of lane k mod ``LANES`` in pass phase
6 - floor(k / ``LANES``). In the first pass cycle u > t with that phase,
the value written back for tap k is captured, which is the value after
that pass's update or clear. ``coef_read_data`` carries it and
``coef_read_ack`` is 1 in cycle u + 2. An index of N or more is
answered with 0 in cycle t + 2.

A read is answered at most 26 cycles after the later of its acceptance
and the last ``slot_start``, so it never waits for slots.

7 Sizes
============================================================

The main widths follow from the fixed-point study (Canceller
fixed-point study, Decisions) and are listed in the following table.

.. list-table:: Widths
   :header-rows: 1

   * - Item
     - Bits
   * - coefficient (I, Q)
     - 20, upper 16 in the estimate
   * - product c16 x r
     - 22
   * - lane sum of seven products
     - 24
   * - group sum of four lanes
     - 26
   * - total
     - 30
   * - estimate
     - 19
   * - increment x0 x 2^step
     - 6
   * - cleaned sample
     - 11

The step range is 0 to 2 and the default is 0. At step 0 the canceller
converges in about 123,000 symbols to a cleaned SNR 1.8 dB below the
input SNR, with the pilot of the main signal kept within 2.5%. The pilot
figure is an average over 100,000 symbols. The update carries no pilot
term, so the sum of the coefficients wanders with the data, and over
about 12,000 symbols the pilot left in the cleaned samples can move by
some 9% of the pilot.
