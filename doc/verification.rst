============================================================
ceanothus-ecr verification
============================================================

1 Testbench
============================================================

The top-level testbench ``ceanothus_ecr_tb`` drives ``ceanothus_ecr``
only at its pins and judges it against a reference model written from
the specification. The design is instantiated once as ``dut`` with its
default parameters. Runs are selected with ``+test=NAME`` and
``+seed=N``, and every run is deterministic for its seed, because all
random values come from the model's own generator and not from
``$urandom``. A run ends with ``BENCH PASS``, or with ``BENCH FAIL``
and the first error. Every mismatch is also reported with ``$error``.

The latency margin of the codeword buffer cannot be seen at the pins.
For the ``margin`` run a probe is bound into the re-interleaver, and it
is compiled only when ``BENCH_PROBES`` is defined, because a netlist has
none of the names it reads. The bench script defines it. A netlist
build therefore has no probe, and its ``margin`` run fails for lack of
a measurement.

The bench is made of four files.

.. list-table:: Testbench files
   :header-rows: 1

   * - File
     - Content
   * - ``model/ecr_model_pkg.sv``
     - A/53 transmitter, RS(207,187) encoder and bounded-distance decoder, interleave maps, trellis encoders, bit-exact canceller model
   * - ``tb/ecr_tb_pkg.sv``
     - received-stream record and the scoreboard of the regenerated stream
   * - ``tb/ceanothus_ecr_tb.sv``
     - clocks and resets, pin drivers and monitors, AXI4-Lite master, canceller candidates, runs
   * - ``tb/ecr_margin_probe.sv``
     - codeword buffer probe, bound into ``ecr_interleave`` in the RTL build only

The transmitter follows the A/53 facts document. It was checked
against the reference vectors of that document (randomizer, RS parity,
PN511, PN63 and every entry of the trellis interleave table) and the RS
decoder against 2,000 random words with 0 to 12 byte errors.

1.1 Stimulus
------------------------------------------------------------

The stimulus joins a running transmitter ten segments before a field
sync, at a random symbol of the segment, so the first field lock is
expected at that field sync. Each ``rx_clk`` period carries one symbol.
The pins change 42 ns after the rising edge, as the interface section
states. The soft symbol is 16 LSB per level with Gaussian noise of
2 LSB. The sample I is 24 (level + 1.25) and the sample Q is 12 times
an independent random level, each with noise of 2 LSB, plus the echo.

The echo is built from the symbols seen at the east pins (level plus
the 1.25 pilot, 0 while ``tx_valid`` is 0). Its four taps are placed at
canceller taps 10, 11, 37 and 70 of the reference alignment found at
the start, with the complex gains below. They keep their delay in time
when the bulk delay changes later.

.. list-table:: Echo path
   :header-rows: 1

   * - Tap at start
     - Gain I
     - Gain Q
   * - 10
     - 0.30
     - -0.12
   * - 11
     - -0.10
     - 0.08
   * - 37
     - 0.07
     - 0.05
   * - 70
     - -0.05
     - -0.04

1.2 Regenerated stream
------------------------------------------------------------

The east pins are anchored at the first segment start after
``tx_valid`` rises: the received segment start 44,928 periods earlier,
within one period, gives the transmit position, and the field
position then advances one symbol per ``tx_clk`` period. Every segment
start after that is timed against its received counterpart. Sync flags,
segment syncs and the field sync segment (PN511, the three PN63 with
the field parity, mode and reserved symbols, precode) are compared
symbol for symbol.

The regenerator keeps its own trellis encoder states, so the coded bits
Z2 and Z0 of the regenerated symbols differ from the received ones even
when every byte is the same. The data is therefore judged on the
decoded bytes: X1 is Z1, X2 is Z2 of the symbol xor Z2 of the same
encoder's previous symbol, and each encoder's byte is compared when its
four dibits are complete. Z0 is checked against the convolutional code
from the third symbol of each encoder on. The share of symbols equal to
the received stream is printed but not judged.

Each byte belongs to a codeword packet through the interleave map, and
the packet has one of three rules.

.. list-table:: Packet rules
   :header-rows: 1

   * - Rule
     - Packets
     - Accepted bytes
   * - decoded
     - all bytes received while locked, clear of any disturbance
     - the bounded-distance decoding of the packet as received
   * - invalid
     - packets of fields before the first field lock
     - the invalid-packet pattern; at the first start after a core reset every byte, and the first byte of each trellis encoder on the bits its sent symbols carry
   * - either
     - packets whose bytes or whose 10,608-byte run fall within three segments before to sixteen segments after a disturbance, between an rx reset and the first data segment of the field after it, or within the field sync segment and first data segment of a field lock that retimes the position bus
     - decoded or invalid, the same for the whole packet

The trellis decoder restarts its good count at every retime of the
position bus and flags no byte good from a retime to the next field
start (Trellis decoder, section 9). A field lock that retimes (the first
after a core reset or after a real timing move) may therefore lose
packet 0 of its field and packet 311 of the field before it. After an rx
reset, segment lock returns at moved counters, and every packet up to
the next field start may be sent as the invalid-packet pattern. A field
lock that leaves the timing unchanged, as after a loss of segment lock,
must not lose a packet.

Bytes within 10,608 + 414 air bytes after a restart of the east pins
that is not the first after a core reset are not judged, because the
re-interleaver's branches then hold bytes of the earlier stream.

1.3 Cleaned samples and canceller
------------------------------------------------------------

The cleaned sample of the symbol captured at ``rx_clk`` edge n must
appear after edge n + 7 in every run. A missing cleaned sample outside a
reset is an error, and so is one after an rx reset from the tenth rx
edge after the pin rises (two edges to release the domain, one to
capture and seven of latency). Each cleaned sample is compared exactly
with the canceller model, fed with the sample as driven and with
reference words taken from the east pins.

The slot in which a control change takes effect, and the alignment of
the reference, cannot be seen at the pins. The bench therefore keeps a
set of candidate models. At the start the candidates cover every
alignment that D0 (0.38 to 1.52 periods at 10.762 MHz, 0.29 to 1.43 at
80/7 MHz) allows, and a register write adds one candidate per slot that
its timing allows. Candidates that disagree with the design are
dropped, and the run fails when none is left. After such a failure a
run may freeze adaptation, read every coefficient back and start the
model again from them, so that the rest of the run is still judged. The
alignment found gives D0, which must lie in its range and add up with
the measured transmit delay to 44,929 periods.

An rx reset flushes the cleaned samples of the last slots that ran
before it, so each candidate is stepped through every count of such
hidden slots that the time of the reset allows, with the samples as
driven. The reference must then keep its alignment within one symbol.
The first one or two slots after the break may still read on from the
word after the last one read before it, and these cases get candidates
as well.

2 Runs
============================================================

Sixteen runs make up the bench, listed in the order in which they are
run. Release 1.1's bench lacks ``erasure``. Release 1.2 carried its
bench and model as a patch on release 1.1's, and from release 1.3 on
they stand in ``tb/`` and ``model/``. The short runs come first, so that they report a fault early, and
``relock_phases`` follows the ``relock`` run. The table gives what each
drives and checks, its clocks and its simulated length.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - rx and tx period
     - Drives
     - Checks
     - Simulated
   * - ``axi``
     - 92.92 ns
     - register traffic
     - reset values, byte strobes, DECERR, read-only writes, counter clear, read and write in one cycle with both responses taken, coefficient read with rx stopped, SLVERR during core reset, OKAY in the first cycle after the register block sees the core out of reset
     - 0.007 ms
   * - ``reset_cfg``
     - 87.5 ns
     - cfg reset mid-traffic with a write offered through it
     - no AXI handshake and outputs low during it, write taken after it, control values kept, canceller model unbroken
     - 1.1 ms
   * - ``reset_cfg_read``
     - 87.5 ns
     - coefficients adapted and held; a coefficient read cut by a cfg reset 0 to 2 cfg cycles after its acceptance and 1 to 3 cycles long, then a read of another tap 0 to 6 cycles after the reset ends, with slots running and with the rx clock stopped
     - OKAY and the value of the tap read, in every combination
     - 1.2 ms
   * - ``reset_tx``
     - 87.5 ns
     - tx reset of 30 periods mid-traffic with adaptation frozen
     - restart at a segment start at the delay, reference alignment unchanged
     - 1.3 ms
   * - ``reset_core``
     - 87.5 ns
     - core reset mid-traffic, then a stream with new timing
     - east and west valid outputs low from the fourth edge of their clocks after the core reset and from the first in their own reset, SLVERR for core registers and coefficients, reset values in the first cycle after the register block sees the core out of reset, new lock and delay, no stale packets
     - 2.1 ms
   * - ``reset_core_pulse``
     - 92.92 ns
     - 32 core resets of 10 to 200 ns mid-traffic at random ``rx_clk`` and ``core_clk`` phases, among them pulses of 43.4, 79.5, 172.6 and 45.6 ns at set phases, the canceller off after each
     - every cleaned sample equal to the sample captured seven edges before its launch, none missing from 20 edges after a pulse; no slot carries a sample written into the rx FIFO while the core domain was in reset (slot bus probe, RTL only)
     - 1.8 ms
   * - ``first_start``
     - 87.5 ns
     - power-up with every reset released on a clean stream, first start at the first field lock
     - every byte sent until each packet of the field before the lock has left, exactly: the invalid-packet pattern for those packets, the byte from a branch that has not wrapped included
     - 9.1 ms
   * - ``fade``
     - 92.92 ns
     - segment syncs erased in exactly seven consecutive segments, then in eight, then in seven from the first segment after STATUS shows segment lock again
     - LOCK_LOSS_COUNT 0 and STATUS 0x1F after the first seven, LOCK_LOSS_COUNT 1 and STATUS 0x1D (segment lock kept, field lock lost) after the last seven
     - 3.4 ms
   * - ``throughput``
     - 87.5 ns
     - canceller on with echo
     - no lost slot or cleaned sample, regenerated bytes, prints ``FIGURE cycles_per_symbol``
     - 5.2 ms
   * - ``reset_rx``
     - 87.5 ns
     - rx reset of 100 symbols mid-traffic
     - no cleaned samples during it, latency after it, reference alignment within one symbol, east pins continue at the same delay, segment lock again, packets decoded around it regenerated as decoded or invalid
     - 6.0 ms
   * - ``relock``
     - 92.92 ns
     - stream moved by 241,297 symbols three segments after the first lock
     - re-time at the regenerator's field boundary, new delay 44,928, RETIME_COUNT 1, regenerated bytes after the re-time
     - 7.6 ms
   * - ``relock_phases``
     - 87.5 ns
     - at each of four tx phases a quarter of a period apart, 12 segments of erased segment syncs and relock at the next field sync, then a tx reset that moves the phase
     - regenerated field and segment syncs after each relock on the timing before it, every sync of the window seen, LOCK_LOSS_COUNT up by one and STATUS 0x1D before the field sync, field lock after it, RETIME_COUNT 0, STATUS 0x1F, prints ``FIGURE relock_sync_shift``
     - 96.6 ms
   * - ``erasure``
     - 92.92 ns
     - CONTROL bit 2 from reset, written and read back, and written with byte 0's strobe low; canceller on with echo; erasure bursts of 1, 7, 64 and 832 symbols at step 2 while converging and after it, then at steps 1 and 0, with ERASURE_ADAPT 0; a window in which only slots with an erased error sample could adapt, under each rule; release 1.1's rule with adaptation running; back to the new rule mid-traffic
     - canceller model bit for bit with the valid flags, coefficients read back after each group against the model, no coefficient moved in the window with the bit at 0 and some moved with it at 1, prints ``FIGURE erasure``
     - 16.0 ms
   * - ``reset_tx_relock``
     - 92.92 ns
     - an rx reset of 3 to 30 periods, then about 300 ns after it, while segment sync is searched for, a tx reset of 2 to 40 periods
     - one restart of the east stream, its first segment sync within (-48.3 ns, +57.1 ns] of 44,928 T after the input, field lock at the next field sync, RETIME_COUNT unchanged, STATUS 0x1F
     - 30.0 ms
   * - ``workload``
     - 92.92 ns
     - canceller on with echo, 12 packets with 1 to 12 byte errors, freeze, bulk delay 24 to 20, 12 segments of erased segment syncs, relock at the next field sync
     - regenerated bytes, delay, latency, canceller model, SNR and pilot, coefficient readback against model and echo, RS_CORRECTED 0 before the placed errors and their sum after them, RS_FAILED, RETIME_COUNT 0, LOCK_LOSS_COUNT 1, the codewords ending in the tenth data segment after the field sync
     - 30.1 ms
   * - ``margin``
     - 87.5 ns
     - ten byte errors in packets 1 to 311 of eight fields, a tx reset after each field that moves the tx phase by an eighth of a period
     - latency margin above zero over all codewords and measured for packets 260 to 271 at every phase, packets 269 and 270 regenerated as decoded at every phase, a restart after every tx reset, RS_CORRECTED, RS_FAILED 0, RETIME_COUNT 0, LOCK_LOSS_COUNT 0, prints the margin
     - 187.8 ms

The workload, ``relock_phases`` and margin runs set the length of the
bench. The codewords ending in the tenth data segment after a field
sync (DR-15) must be received while locked, so the workload simulates
the first locked field and 64 segments of the next one, 379 segments
after the lock. The margin run simulates one more field for each tx
phase after the first, and ``relock_phases`` one field for each tx
phase, because field lock returns only at a field sync.

2.1 Latency margin
------------------------------------------------------------

The re-interleaver decides at byte 0 of each packet whether it sends
the codeword or the invalid-packet pattern. It sends the codeword when
the ready bit of the packet's buffer slot (``cw_ready``) is set and the
slot holds that packet of that field. The decision holds for the whole
packet, and the edge that takes it also raises the first read of the
codeword (``cwr_req``). The margin of a codeword is therefore counted
in core cycles from the edge that sets its ready bit to the edge of the
decision, and one cycle is the least that works. It is reported in
symbol periods of the run's rx period as well. A decision that finds
the slot not ready raises no read. It is paired with the ready bit set
within four segments after it and gives a negative margin.

The run places ten byte errors in packets 1 to 311 of every field, so
every codeword but packet 0 needs ten corrections, the RS decoder's
longest case. Packet 0 is left clean, because a field lock that retimes
may lose it. The codewords of packets 260 to 271 end in the first
twelve data segments after the next field sync, the DR-15 codeword
(packet 269) among them. The run uses 80/7 MHz, where a symbol period
is exactly seven core cycles and the RS decoder's fixed cycle count
costs the most symbol periods. The tx phase starts at 0, with the tx
edges on the rx edges, and a tx reset after each field moves it by an
eighth of a period (10.94 ns), so the eight fields cover the whole
period. The run fails when the least margin is zero or negative, when
no codeword is measured, or when a phase has no margin for one of
packets 260 to 271. It prints the least margin of each phase, of each
of these packets and of the whole run, for example:

.. code-block:: text

   latency margin: 44.29 symbol periods (310 core cycles), least of 2507 codewords, at packet 264 of field 6 (last byte in segment 5 after the field sync), tx phase 10.94 ns

The results for seed 1 are given in the table below.

.. list-table:: Latency margin, seed 1
   :header-rows: 1

   * - rx and tx period
     - Least margin
     - Codeword
     - tx phase
   * - 87.5 ns
     - 44.29 symbol periods (310 core cycles)
     - packet 264, last byte in data segment 5 after the field sync
     - 10.94 ns
   * - 92.92 ns (``+rx_period_ns=92.92``)
     - 48.03 symbol periods (357 core cycles)
     - packet 268, last byte in data segment 9 after the field sync
     - 58.08 ns

Three plusargs change the run. ``+rx_period_ns=T`` sets the rx and tx
period, ``+margin_phases=N`` the number of phases, and
``+margin_floor=M`` the margin in symbol periods that must be exceeded
(0 by default).

2.2 Sync timing across relock
------------------------------------------------------------

A loss of segment lock with the input timing unchanged must leave the
regenerated sync timing where it was. At the next field lock the
regenerator compares its position with the input timing and counts a
difference of at most one symbol as unchanged (Transmit, section 6).
Where the regenerator's lead falls within that tolerance depends on the
tx phase, so the ``relock_phases`` run repeats the relock at several
phases.

The run records the ``tx_clk`` edge of every ``tx_seg_sync`` and
``tx_field_sync`` at the east pins, so all times are counted in symbol
periods. At each phase the segment syncs of 12 segments are erased late
in a locked field, which loses segment lock, and field lock returns at
the next field sync. The segment syncs from the start of the east pins
at this phase to half a segment before that field sync give the timing
before the relock, a grid of 832 periods. Its field syncs lie a whole
number of segments after the last field sync seen. After a tx reset
that field sync belongs to the phase before, which is safe because a tx
reset moves the syncs by far less than a segment. The syncs after the
relock are taken over the next 66 segments, which hold the regenerated
field sync of that field, 54 segments after the received one, and the
restart that a re-time would cause there. The shift of a phase is the
largest distance, in symbol periods, of one of these syncs from the
timing before, on the field grid for field syncs and on the segment
grid for segment syncs.

The first phase is the seed's tx phase, and a tx reset after each
relock moves it by a quarter of a period (21.88 ns), so the four fields
cover the period. The run prints one line per phase and
``FIGURE relock_sync_shift`` with the largest shift of all phases, for
example:

.. code-block:: text

   relock at tx phase 54.50 ns: field sync 0, segment syncs up to 0 symbol periods from the timing before (1 field and 66 segment syncs after the relock, 311 segment syncs before)
   FIGURE relock_sync_shift 0

The run fails when a shift is not zero, or when a phase is not fully
measured. A phase is fully measured when its window after the relock
holds all 66 segment syncs and the field sync, and when at least 200
segment syncs on one grid give the timing before. A phase that is not
fully measured gives no shift, and the run then prints no figure. The
run also fails when LOCK_LOSS_COUNT does not rise by one at a phase,
when STATUS does not read 0x1D (segment lock found again, field lock
lost) before the field sync, when field lock is not back four segments
after it, and when RETIME_COUNT leaves 0 or STATUS does not read 0x1F
at the end of the window. ``+relock_phases=N`` sets the number of
phases.

Seeds 1 and 11 start 9.65 ns apart within the step, so together they
cover the period in steps of about an eighth. The results are given in
the table below, with the received to regenerated delay that the
scoreboard measured at each phase.

.. list-table:: Sync shift across relock
   :header-rows: 1

   * - tx phase
     - Seed
     - Delay (symbol periods)
     - Field sync shift
     - Segment sync shift
   * - 10.75 ns
     - 1
     - 44,928.123
     - 0
     - 0
   * - 20.40 ns
     - 11
     - 44,928.233
     - 0
     - 0
   * - 32.62 ns
     - 1
     - 44,928.373
     - 0
     - 0
   * - 42.27 ns
     - 11
     - 44,928.483
     - 0
     - 0
   * - 54.50 ns
     - 1
     - 44,928.623
     - 0
     - 0
   * - 64.15 ns
     - 11
     - 44,927.733
     - 0
     - 0
   * - 76.38 ns
     - 1
     - 44,927.873
     - 0
     - 0
   * - 86.03 ns
     - 11
     - 44,927.983
     - 0
     - 0

Both seeds print ``FIGURE relock_sync_shift 0`` after 96.6 ms of
simulated time, and seed 2 (first phase 53.40 ns) passes as well. The
delay wraps between 54.50 and 64.15 ns, so the phase of 54.50 ns lies
less than 9.65 ns before the wrap, in the range where the lead sampled
by the comparison can be 5 or 7 instead of 6 (Transmit, section 6). The
lead itself cannot be seen at the pins.

The run was built against two faulty copies of the RTL. In the first
(``tests/cases/relock_retime_always.sed``) the comparison never finds
the timing unchanged, so every relock re-times the regenerator. The
east pins then stop at the regenerator's next field boundary and
start again two segments later at the same delay, so the syncs that
remain still lie on the timing before, and the run fails because the
field sync and two segment syncs are missing:

.. code-block:: text

   BENCH FAIL: relock at tx phase 54.50 ns: 0 field and 64 segment syncs after it, expected 1 and 66

All four phases fail in the same way, RETIME_COUNT reads 1 to 4, and
the run ends with ``sync timing across relock measured at 0 of 4 tx
phases`` and no figure.

In the second copy (``tests/cases/relock_skip_symbol.sed``) every
comparison that finds the timing unchanged makes the regenerator skip
one symbol position, so the syncs after it come one period early. The
scoreboard of the regenerated stream fails first, at the first early
segment sync (``sync flags 10 at field 5 segment 259 symbol 831,
expected 00``). Every phase of the run then fails with a shift of -1,
RETIME_COUNT stays 0, and the figure reads 1:

.. code-block:: text

   relock at tx phase 54.50 ns: field sync -1, segment syncs up to -1 symbol periods from the timing before (1 field and 66 segment syncs after the relock, 311 segment syncs before)
   FIGURE relock_sync_shift 1

2.3 Resets at the crossings
------------------------------------------------------------

The crossing FIFO is judged alone by the unit test
``tests/unit/run_fifo_reset.sh``. It runs two copies side by side, one
written at 80 MHz and read at 10.762 MHz with gated words, as the
cleaned-sample and tx FIFOs, and one written every cycle at 10.762 MHz
and read at 80 MHz, as the rx FIFO. Each domain's reset comes from a
pin through ``ecr_reset_sync``, and 200 pulses per copy fall on one pin
or both, 1 to 300 ns wide with some of 1 to 5 us, some close together.
Every word is unique and the test checks that words are read in order
and at most once, that no word written while either synchronized reset
was low since the previous write edge is ever read, that each side
shows its own reset at once and the other's within three of its edges,
that writes are taken again within twelve periods of the slower clock
after both resets are out, and that the levels bound the words held.
The script runs seeds 1 to 8. On release 1.5's FIFO every seed fails,
the first with ``read word 69 written at 6420119.5 ps with
rd_domain_rst_n low 6350179.2 to 6374261.0 ps``, and at seeds 1 and 4
words are read again after the write pointer was cleared under a
running reader. On release 1.6's every seed passes.

The bench run ``reset_core_pulse`` judges the same at the pins of the
whole block, as the run table gives.

Neither checks edge by edge the first symbol sure of its cleaned sample
after each kind of reset (interface document, section 4). The unit test
allows twelve periods of the slower clock after both resets are out,
the bench run excuses a missing sample up to 20 edges after each core
reset pulse and drives no rx reset pulses, and zero-delay simulation
cannot place a reset in a setup window. Those figures rest on the
opening steps of the units document, section 1.2.

3 Review findings covered
============================================================

Every finding of the design review that a simulation can show has a
run, as listed below.

.. list-table:: Findings and runs
   :header-rows: 1

   * - Finding
     - Run
     - Evidence
   * - DR-01 canceller pairing
     - ``workload``
     - exact model match and coefficient readback against the echo taps
   * - DR-02 pilot
     - ``workload``
     - pilot of the cleaned samples within 2.5% of the value that the main signal and the residual echo give
   * - DR-03 freeze
     - ``workload``, ``reset_tx``
     - coefficients read twice while frozen, cleaned samples still exact
   * - DR-04 coefficient width
     - ``workload``
     - cleaned SNR at least 15 dB with 20-bit coefficients
   * - DR-05 relock and rx reset
     - ``workload``, ``relock``, ``relock_phases``, ``reset_rx``
     - unchanged timing keeps the delay and RETIME_COUNT 0 and moves no regenerated sync at four tx phases, moved timing gives one re-time, an rx reset keeps the east pins running at the same delay and the reference alignment within one symbol
   * - DR-06 unlock
     - ``workload``
     - packets after the erased syncs are regenerated as decoded again
   * - DR-07 reset-alone FIFOs
     - ``reset_rx``, ``reset_core``, ``reset_tx``, ``reset_cfg``
     - latency seven after each reset, no stale packets, outputs 0 in reset
   * - DR-08 tx reset fill
     - ``reset_tx``
     - delay and reference alignment unchanged after the restart
   * - DR-13 latency
     - every run
     - sample to cleaned latency seven, transmit delay 44,928 within one, D0 plus transmit delay 44,929
   * - DR-15 worst-case codeword
     - ``workload``, ``margin``
     - packets 269 and 270 of the first locked field regenerated as decoded, latency margin of every codeword at eight tx phases
   * - DR-16 readback bound
     - ``axi``, ``reset_core``
     - coefficient read with rx stopped, SLVERR during core reset
   * - DR-17 bulk-delay write and cfg reset
     - ``workload``, ``reset_cfg``
     - coefficients cleared and reconverged four taps later, control values kept through a cfg reset
   * - R3-1 erasure adaptation
     - ``erasure`` (release 1.2)
     - no coefficient moved by slots with an erased error sample with ERASURE_ADAPT 0, release 1.1's rule with it at 1, exact model match throughout; the run fails on release 1.1's RTL

4 Limits
============================================================

The figures that the checks use are collected below.

.. list-table:: Check limits
   :header-rows: 1

   * - Quantity
     - Limit
   * - received to regenerated delay
     - 44,928 periods within one
   * - D0 plus transmit delay
     - 44,929 periods within 0.01
   * - sample to cleaned latency
     - 7 ``rx_clk`` periods
   * - cleaned SNR after convergence (54 segments at step 2, then step 0)
     - 15 dB
   * - pilot of the cleaned samples
     - 1.25 + (sum of echo gains - mean sum of c16 / 12,288) x mean reference + 0.5 / 24 levels, within 0.031
   * - converged tap against the echo gain
     - 0.05 of unity gain, and every other tap below 0.03
   * - consecutive missed segment syncs
     - 7 keep segment lock, 8 lose it
   * - AXI transfer
     - 200 ``cfg_clk`` cycles
   * - latency margin, codeword ready to first read
     - more than 0 symbol periods

The update carries no pilot term, so the sum of the coefficients
wanders with the mean level of the data and nothing pulls it back. Over
the 15 segments measured it moves by about 0.07 of unity gain, so the
pilot is judged against the window's mean coefficient sum and its mean
reference (level plus pilot), not against the final coefficients.

During the tx reset run adaptation is frozen, and cleaned samples whose
window holds the symbols flushed from the tx FIFO are not compared,
because their reference words were written but never reached the east
pins.

The bench does not cover a write to a counter in the cycle of its
event, scan, or a slow drift between ``rx_clk`` and ``tx_clk``. The
stimulus keeps the trellis decoder free of errors, so the RS decoder
sees only the byte errors that the bench places. The rx reset run ends
before the field after the reset reaches the east pins, so decoded
packets after an rx reset are not seen. Its reset falls while the
reference still carries the invalid-packet pattern, which is nearly one
level, so the alignment after it is resolved only at the next segment
sync in the reference.

5 Running
============================================================

``tests/run_bench.sh`` builds the bench with Verilator from the file
list of ``design.json`` and runs the named tests, or all of them with
``all`` in the order of the runs table. Each run has a wall-clock
watchdog as well as the bench's own watchdog in simulated time, and
reports every error rather than stopping at the first. The ``margin``
run gets twice the wall-clock watchdog of the others. Build output and
logs go to ``build/bench/``, or to ``BENCH_BUILD`` when it is set.

.. code-block:: text

   tests/run_bench.sh all
   tests/run_bench.sh workload +seed=3
   tests/run_bench.sh margin +rx_period_ns=92.92

The wall times of the runs (seed 1, one thread) are given below. The
nine runs other than ``relock_phases`` and ``margin`` take 88 s against
the 40 s that the sign-off bench allows. More than half of it is the
workload, whose length is set by the DR-15 codewords (section 2). The
sign-off bench does not run ``margin``, because a netlist has no probe,
nor ``relock_phases``, which would double its length, nor the three
runs of release 1.5's port faults (section 6.8) and the run of short
core resets, whose slot bus probe reads RTL names. The three rows of
release 1.5's runs were measured on release 1.5's RTL (run
``bench_1_5``), the ``reset_core_pulse`` row on release 1.6's (run
``bench_1_6``, beside other builds), the others before it.

.. list-table:: Wall time per run
   :header-rows: 1

   * - Run
     - Wall time
   * - ``axi``
     - 0.3 s
   * - ``reset_cfg``
     - 2.3 s
   * - ``reset_cfg_read``
     - 2.8 s
   * - ``reset_tx``
     - 2.6 s
   * - ``reset_core``
     - 3.2 s
   * - ``reset_core_pulse``
     - 3.8 s
   * - ``first_start``
     - 17.9 s
   * - ``fade``
     - 6.0 s
   * - ``throughput``
     - 8.8 s
   * - ``reset_rx``
     - 8.5 s
   * - ``relock``
     - 9.8 s
   * - ``reset_tx_relock``
     - 64.6 s
   * - ``relock_phases``
     - 91.4 s
   * - ``workload``
     - 46.1 s
   * - ``margin``
     - 196.7 s

6 Mutants
============================================================

The first mutation check of the sign-off command (run ``mutants`` of
``make ci``, 852 s on eight cores) passed both of its bars with seven
survivors. Each survivor was then applied to a copy of the RTL, and the
bench was built against the copy. The miss count survivor is now caught
by the ``fade`` run. The other six cannot be caught at the pins in a
run of practical length, for the reasons given in sections 6.2 and 6.3.
Each of them is covered below the top level instead, by a proof of
equivalence of its module or by a unit test that reaches the condition.

The check was then run again in full with the nine runs (``--only
bench,mutants``, 1,490 s on four cores). It drew the same mutants and
passed both bars, with 27 of 30 caught over all modules and 17 of 20 in
control logic. The miss count mutant was caught by ``fade`` and the
other six survived.

The mutation check judges a mutant only by the benches of the top level
and by its own proof on the whole design, which leaves a mutant
undecided after about a minute. Its proofs did not decide the mode
range or the reference strobe mutant. The unit tests and the module
proofs below are not seen by it, so it still counts all six as
survivors, and will do so for as long as the design is unchanged. The
bars allow for them.

Each survivor and what now covers it is given in the table below.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Place
     - Change
     - Covered by
     - Mutation check
   * - ``ecr_sync_detect``, miss count
     - bit 1 of the miss count inverted in the branch that confirms a sync while unlocked
     - ``fade`` run
     - caught
   * - ``ecr_regen_sync``, mode range
     - symbol bit 2 held at 1 in ``sym >= 704``
     - proof of equivalence of the module, ``make mutant-proofs``
     - survivor
   * - ``ecr_ref_delay``, reference strobe
     - ``ref_strobe`` inverted
     - transmit unit test, ``run_transmit.sh``
     - survivor
   * - ``ecr_sync`` in the cleaned-sample FIFO
     - first stage of write pointer bit 0 inverted
     - cleaned-sample FIFO unit test, ``run_clean_fifo.sh``
     - survivor
   * - ``ecr_regen``, pacing debt
     - bit 0 of the debt increment held at 1
     - regenerator pacing unit test, ``run_regen_pacing.sh``
     - survivor
   * - ``ecr_interleave``, release of a slot
     - ``finish`` held at 1 in ``finish & packet_valid``
     - interleaver unit test, ``run_interleavers.sh``
     - survivor
   * - ``ecr_regs``, RS_FAILED
     - bit 22 held at 0
     - event counter unit test, ``run_regs_counters.sh``
     - survivor
   * - ``ecr_canceller_lane``, readback increment (release 1.4)
     - bit 1 of lane 1's increment inverted on its readback outputs
     - canceller unit test, ``run_canceller.sh``
     - survivor
   * - ``ecr_rx_if``, captured soft symbol (release 1.6)
     - bit 1 of ``in_soft`` inverted
     - front-end unit test, ``run_front.sh``
     - survivor

6.1 Caught
------------------------------------------------------------

The mutant inverts bit 1 of the miss count on the unlocked side of the
lock state. The count then toggles while the search runs, and a
confirmation leaves it at 2 instead of 0, so the first misses after a
confirmation lose segment lock after six instead of eight. The first
sync found clears the count, so a fade later in a locked stream does
not show the mutant. The ``fade`` run therefore erases the syncs of
seven segments in a locked stream, then of eight, which lose lock, and
then of seven from the first segment after STATUS shows segment lock
again. With the mutant selected in the mutated netlist of the sign-off
command, built with the bench in a build folder of its own, the run
stops at its last check (3.44 ms simulated):

.. code-block:: text

   BENCH FAIL: LOCK_LOSS_COUNT after eight, then seven missed syncs reads 2, expected 1

A copy of the RTL with the same change by hand fails with the same
line, and so did the mutant in the second full mutation check. The run
passes on the RTL as written and on the mutated netlist with no mutant
selected. Each of the other checks of the run was also seen to fail on
a copy of the RTL, as listed below.

.. list-table:: Checks of the fade run on faulty copies
   :header-rows: 1

   * - Copy
     - First failing line
   * - miss count set to 2 by every sync found
     - ``LOCK_LOSS_COUNT after seven missed syncs reads 1, expected 0``
   * - segment lock never lost
     - ``LOCK_LOSS_COUNT after eight, then seven missed syncs reads 0, expected 1``
   * - segment lock never confirmed again after a loss
     - ``segment lock not found again within 12 segments``

6.2 Equivalent
------------------------------------------------------------

Holding bit 2 of ``sym`` at 1 cannot move a value across 704. The
values 700 to 703 already have bit 2 set, and every lower value stays
below 704 with 4 added. ``make mutant-proofs`` proves it. The module as
written is the reference, and a copy changed by the mutant's sed script
is synthesized and compared with it register by register. All 51
registers pair, and the three bits of ``sync_z`` agree for every state
and input, whatever value the out-of-range read of the mode word takes.
The same target then proves the module against a copy whose range
starts at 705 and requires that proof to find a difference, which it
does on ``sync_z``. A range starting at 700 cannot serve as that bad
case, because the PN63 range takes symbols 515 to 703 first, and that
change was proved equivalent as well.

The canceller uses the reference word register only in phase 6, as the
override of lane 0. The word it loads changes only at the edge that
ends phase 1. With the strobe inverted the register is loaded in every
cycle except phase 2, so it holds the previous word during phase 3 only
and the same word as the design from phase 4 on, and all nine runs
pass. ``ref_strobe`` is an output of ``ecr_ref_delay``, however, so the
transmit unit test now checks it directly. In every
core cycle after reset the strobe must be asserted exactly when the
slot phase is 2 (Transmit, section 9.2), and exactly once between two
slot starts. The full runs check it in 271,204 and 322,863 slots and
the start-only runs in 18,290. On the mutated copy all 20 runs fail,
the first with the line below, in the idle phase before the first slot.

.. code-block:: text

   - error at 231250 ps: ref_strobe 1 in slot phase 7

6.3 Not reached at the pins
------------------------------------------------------------

With the first synchronizer stage of write pointer bit 0 inverted, the
read side of the cleaned-sample FIFO sees the write pointer with bit 0
flipped, so its level is one above or one below the true level. The
receive interface reads only the head, when its capture count is due,
and at the pins each entry is visible from an age of 4, so the true
level before each read is 3 (front-end unit test, every cycle of its
eight runs). The flipped bit changes a read only when the level falls
to 1, which needs cleaned samples more than a whole period late. That
does not happen while ``rx_clk`` is no faster than 80/7 MHz.

The cleaned-sample FIFO unit test instantiates ``ecr_async_fifo`` with
the depth and word gates of ``u_clean_fifo`` (depth 8, 23-bit words). It writes one
entry per symbol period, some of them up to 1.6 periods late, with no
entry in six periods of every forty. The reader releases at a fill of
two and then reads in every cycle until the FIFO is empty, so that the
FIFO drains through a level of 1, and it is held for 12 cycles in every
1,000 so that the FIFO also fills up. Every read is compared with the entries
written. ``rd_level`` must never exceed the entries held and
``wr_level`` must never fall below them, and ``rd_empty`` must not be
seen with an entry written more than three periods earlier. The 20,000
reads include 571 at a level of 1, and the FIFO is full in 500 read
cycles. On the mutated copy the first drain fails with the lines below.

.. code-block:: text

   ERROR clean fifo at 3719791 ps: rd_level 4 above the 3 entries held
   ERROR clean fifo at 3998542 ps: read with no entry held

With bit 0 of the increment held at 1 the debt goes 1, 3, 5 instead of
1, 2, 3, which changes the pacing only once the debt exceeds one. That
takes a slot-paced step that waits for a byte for more than a whole
slot. The byte queue is refilled a row ahead, and after a load the
first byte is needed at least 48 symbols after the restart, so no step
waits that long. A probe of the nine runs saw the debt rise only from
0. A tx FIFO underflow does not reach it either, because the debt is
held at 0 while the tx side paces the steps.

The regenerator pacing unit test runs ``ecr_regen`` slot paced, with
the tx side held in reset (Transmit, section 7), a strobe every seven
cycles and bytes answered 6 to 23 cycles after each request. Three
requests are withheld until the steps lag the slots by 2, 3 and 5, and
the bytes after each are answered at once for 60 slots. At every strobe
the steps made since the load must equal the slots since the load,
except while a request is withheld and for 8 slots after its answer.
The steps must never run ahead of the slots or fall in consecutive
cycles. On the mutated copy the steps run ahead once the first withheld
byte is answered.

.. code-block:: text

   ERROR regen pacing at slot 3050: steps ahead of the slots by 1

With ``finish`` held at 1 the release of a slot is sent in every cycle
from the answer of byte 205 to that of byte 206, not only at the last.
The early release is of the same slot as the one at the finish, so it
changes nothing unless the request index jumps back while the
re-interleaver waits at byte 206. That needs a tx reset before a
re-time that lands in the one symbol after byte 205 of a packet was
answered, which the pins do not show, so no run can aim at it. A probe
counted 2,208 cycles of early release over the nine runs, none of them
for another slot or during a jump. The interleaver unit test flags a
release without an answer, and on the mutated copy it fails with 357
errors, the first of them below.

.. code-block:: text

   ERROR interleave: release without answer at cycle 1057

RS_FAILED is a 32-bit counter, and bit 22 is first set by the
4,194,304th uncorrectable packet. With 312 packets in a field of
24.2 ms, that is 325 s of air time even if every packet fails, against
30 ms for the whole workload run.

The event counter unit test drives ``ecr_regs`` alone. It pulses
``rs_done`` with ``rs_failed``, ``retime`` and ``seg_lock_lost`` in
4,194,303 consecutive core cycles, with 15 corrected bytes per packet,
reads the four counters over AXI4-Lite, adds one more event and reads
them again. A write to each counter must then clear it. The values read
on the RTL are given in the table below.

.. list-table:: Counters read by the event counter test
   :header-rows: 1

   * - Events
     - RS_FIXED
     - RS_FAILED
     - RETIMES
     - LOCK_LOSS_COUNT
   * - 4,194,303
     - 0x03BFFFF1
     - 0x003FFFFF
     - 0x003FFFFF
     - 0x003FFFFF
   * - 4,194,304
     - 0x03C00000
     - 0x00400000
     - 0x00400000
     - 0x00400000

On the mutated copy the second read fails with the line below. Bits 23
to 31 of RS_FAILED, RETIMES and LOCK_LOSS_COUNT, bits 26 to 31 of
RS_FIXED and the hold at all ones are not checked. At the test's speed
(4,194,304 events in 2.2 to 3.2 s) bit 31 would take more than 20
minutes.

.. code-block:: text

   ERROR regs counters at 52429832250 ps: RS_FAILED after 2^22 events reads 0x00000000, expected 0x00400000

6.4 Running
------------------------------------------------------------

The unit tests run with the others in the CI unit step. The proofs and
the runs on mutated copies of release 1.1's RTL run by the commands
below, with the wall times given, outside CI; the mutant proof and
``make erasure-mutants`` (section 6.5) are CI steps.

.. list-table:: Mutant checks
   :header-rows: 1

   * - Command
     - Wall time
   * - ``make mutant-proofs``
     - 1.3 s
   * - ``tests/run_unit_mutants.sh``
     - 96 s
   * - ``tests/unit/run_clean_fifo.sh``
     - 11 s
   * - ``tests/unit/run_regen_pacing.sh``
     - 12 s
   * - ``tests/unit/run_regs_counters.sh``
     - 13 to 18 s
   * - ``tests/unit/run_transmit.sh``
     - 37 s (34 s before the strobe check)

``tests/run_unit_mutants.sh`` applies each mutant's sed script from
``tests/cases/mutants`` to a copy of every RTL file in its build folder,
builds the unit test against the copy through ``RTL_DIR``, and passes
only if the test fails with an error line of its testbench. A sed script
that changes no file, or a test that passes on its mutant, fails the
script. Pairing the debt mutant with the FIFO test, which does not
contain the regenerator, gave ``FAIL regen_debt: run_clean_fifo.sh
passed``. Most of the time of each run is the Verilator build.

6.5 Mutants of release 1.2's logic
------------------------------------------------------------

The sign-off command's mutation check draws its mutants from the whole
RTL. In the release 1.2 run (``release_5``) one of its 54 touched the
new logic's lines: the case match of CONTROL's read-back, caught by the
bench run ``axi``. None fell in the canceller's new terms. So
``make erasure-mutants`` runs the same script with the seven mutants of
the logic that release 1.2 added, listed in
``tests/cases/erasure_mutants/cases.txt``. Release 1.2 ran it as
``make eco-mutants`` on its patched copy of the sources.
Each must fail its unit test. CI runs it as a step of its own.

.. list-table:: Mutants of the erasure rule and CONTROL bit 2
   :header-rows: 1

   * - Mutant
     - Change
     - Unit test
   * - ``canceller_erasure_ignored``
     - ERASURE_ADAPT has no effect on the update
     - canceller
   * - ``canceller_error_valid_high``
     - the error sample's valid flag held at 1 (release 1.1's rule)
     - canceller
   * - ``canceller_error_valid_now``
     - the update reads the valid flag of the current slot's sample, not of the sample whose error it uses
     - canceller
   * - ``regs_erasure_readback``
     - CONTROL bit 2 reads back as 0
     - event counter test
   * - ``regs_erasure_reset``
     - ERASURE_ADAPT resets to 1
     - event counter test
   * - ``regs_erasure_data_bit``
     - ERASURE_ADAPT written from bit 3 of the write data
     - event counter test
   * - ``regs_erasure_strobe``
     - ERASURE_ADAPT written without byte 0's strobe
     - event counter test

The first run of the list caught five. The read-back and strobe mutants
passed the event counter test, which then checked only the core copies
of the CONTROL bits. The test now reads CONTROL back after each write
and writes it once with byte 0's strobe low, and all seven are caught
(2 min 49 s on two cores). The canceller test fails each of its three
with tens of thousands of mismatches against its model; the counter
test's first error lines read:

.. code-block:: text

   ERROR regs counters at 52431057250 ps: CONTROL reads 0x00000000 after writing 0x004, expected bits 3 to 0 0100
   ERROR regs counters at 52430782250 ps: ERASURE_ADAPT, ADAPT_EN, CANCEL_EN at the core 100 after reset, expected 000
   ERROR regs counters at 52430982250 ps: ERASURE_ADAPT, ADAPT_EN, CANCEL_EN at the core 000 after writing 0x004, expected 100
   ERROR regs counters at 52431182250 ps: ERASURE_ADAPT, ADAPT_EN, CANCEL_EN at the core 000 after writing 0x003 with byte 0's strobe low, expected 100

The top-level run ``erasure`` checks the read-back and the strobe as
well; it was not run on these mutants. The script fails without a case
list, and on release 1.1's RTL, where no sed script of the list changes
a file.

6.6 Mutation check of release 1.3
------------------------------------------------------------

Release 1.3 changes the RTL of the commutators and the trellis
decoder's reorder buffer, so the sign-off command draws its mutants
afresh. On the release RTL (run ``mutants_1_3``, ``--only
lock,design,bench,coverage,mutants``, 1,778 s for the mutants on eight
cores) it caught 27 of 30 over all modules and 17 of 20 in control
logic, and proved three others equivalent. The survivors are six of the
seven listed in section 6 (the miss count is caught), each covered
below the top level as given there.

A first draw, on an RTL that also held the canceller's coefficients in
place (review finding R13-6), caught only 25 of 30, and its note said
the check could not model the design: an array written under several
gated clocks became a memory cell in its proof, so no survivor was
tried for equivalence. That RTL did not go into the release, and the
commutator's pointers, which had the same form, were written as
registers of their own generate blocks before the run above.

6.7 Mutation check of release 1.4
------------------------------------------------------------

Release 1.4 changes the canceller's lanes and readback and puts clock
gates on the FIFO words, the regenerator's queue and held bytes, the RS
decoder's write data and packet numbers and the SRAM read data, so the
mutants are drawn afresh. On the release RTL (run ``mutants_1_4``,
``--only lock,design,bench,coverage,mutants``, 1,980 s for the mutants
on eight cores) the check caught 26 of 30 over all modules and 17 of
20 in control logic, proved three others equivalent and set 25 aside
by its rule for RAM pins and scan mode. The survivors are the six of
section 6 and one new one: bit 1 of lane 1's increment inverted on the
lane's readback outputs. A read that lands in a pass cycle with
adaptation on then returns the coefficient updated by a wrong step.
The bench's readbacks did not land in such a cycle of lane 1, so the
mutant is covered by the canceller unit test, whose readbacks run
while the canceller adapts. ``tests/run_unit_mutants.sh`` applies it
to every lane and sees ``run_canceller.sh`` fail, and a copy with the
change in lane 1 alone fails the same test with 265 mismatches. Both
bars pass, the one over all modules with no mutant to spare.

Every entry of the coefficient store is a register of its own generate
block. Written as one array under seven gated clocks, as in the first
store of release 1.3, the store became a memory cell in the check's
proofs (section 6.6).

6.8 Mutation check of release 1.5
------------------------------------------------------------

Release 1.5 changes the crossing FIFOs, the register block's
coefficient and write requests, the regenerator's load and the
re-interleaver's unwritten bytes. On its RTL (run ``record_1_5``) the
check caught 27 of 30 over all modules, with two others proved
equivalent and one set aside, and 17 of 20 in control logic, with one
other proved equivalent. The survivors are
six mutants already listed: the readback increment of section 6.7 and
five of section 6. The mutant of the FIFO's write pointer synchronizer
(section 6) was moved to the new synchronizer, which has no reset, and
``run_clean_fifo.sh`` fails on it with a timeout after no read.
``tests/run_unit_mutants.sh`` catches all six of its mutants on the
release 1.5 RTL.

The three runs added for release 1.5 (``reset_cfg_read``,
``first_start`` and ``reset_tx_relock``) are not in the sign-off
bench, whose runs the sign-off command repeats at gate level and for
every mutant. ``make ci-port-faults`` runs them in CI. Each fails on
release 1.4's RTL, as the review table (section 6) gives.

6.9 Mutation check of release 1.6
------------------------------------------------------------

Release 1.6 changes the crossing FIFOs, the receive interface and the
slot timer. On its RTL (run ``signoff_1_6``) the check caught 26 of 30
over all modules, with two others proved equivalent and one set aside,
and 18 of 20 in control logic, with one other proved equivalent. Five
survivors are listed above. The sixth, bit 1 of the captured soft
symbol inverted in ``ecr_rx_if``, is new, because the mutants were
drawn again over the changed module. A soft symbol off by 2 LSB of 16
per level leaves decoding and sync detection unchanged over the bench's
noise, so no run sees it at the pins. The front-end unit test compares
every soft symbol on the position bus with the one driven and fails on
it (``symbol 7 soft -48``), and ``tests/run_unit_mutants.sh`` now runs
it, with ``run_front.sh`` taking the mutated copy through ``RTL_DIR``.
On release 1.6's RTL the script catches all seven of its mutants.

The run ``reset_core_pulse`` added for release 1.6 is not in the
sign-off bench either, and ``make ci-port-faults`` runs it in CI.

7 Netlist equivalence
============================================================

Three proofs tie the netlists to the RTL. The sign-off command proves
the final netlist equal to the synthesized one, register by register
with each register's clock, edge, reset and set. Its comparison of the
final netlist with the RTL is a proof for most compare points only. On
the release 1.1 layout (run ``release_3``) it proved 10,708 of 11,293
registers' next states and left 585 of 34,451 compare points, the
canceller's ``estimate_i`` and ``estimate_q`` sums among them, to 64
random runs of 20,000 cycles, as its own note says (584 on release
1.0).

The project's own equivalence check proves each netlist against the RTL
at every compare point, those 584 included. ``make equiv`` proves the
placed netlist in CI, and ``make equiv-final``, which ``make signoff``
runs, proves the final netlist. Both hold ``scan_en`` low, take the scan
outputs off both sides, bridge the lock-up latches and start from all
four resets. For the final netlist the clones of each clock gate, which
share its clock, enable and test enable, are merged back into the gate
before the proof, so that each gate pairs with its RTL gate. Without
the merge the check found 285 registers with no partner and stopped at
its 30 minute budget without an answer. With it, the release 1.0
netlist was proved equivalent in about two minutes, and the release 1.1
netlist (run ``release_3``) in about one.

On release 1.2's changed layout (run ``release_5``) the sign-off
command's comparison with the new RTL left 582 of 34,460 compare points
to random cycles, and ``make equiv-final`` proved the changed netlist
against the new RTL at every point. ``make eco-proof`` proves that
nothing else changed: it compares release 1.2's final netlist with the
rebuilt release 1.1 netlist by the same checker, with the two registers
that hold ERASURE_ADAPT (the core copy and the canceller's slot copy,
on spare flops) held at 1 by a tie cell on their output. CONTROL's
read-back register of bit 2 is cut on both sides (its output becomes a
free input, and ``cfg_rdata[2]`` is held at 0), since that bit is the
one output meant to differ. Every other output matched: the run ended
``EQUIVALENT``, so the question was settled by a proof, not by the
gate-level bench. The same proof with the read-back bit left in
(``make eco-proof-read``, run by ``make eco-bad``) fails, as it must,
since a CONTROL read then differs; a register to hold or cut that is
missing on either side stops the script. Both proofs against release
1.1 stand at the release 1.2 commit, since from release 1.3 on the
layout is built from the changed sources.

On release 1.3's layout (run ``release_6``) the sign-off command proved
10,710 of 11,296 registers' next states against the RTL and left 586 of
34,460 compare points to random cycles, and ``make equiv-final`` proved
the final netlist against the RTL at every point.

On release 1.4's layout (run ``release_7``) the sign-off command proved
11,394 of 11,409 registers' next states against the RTL and left 15 of
34,799 compare points to random cycles, all of them in the RS
decoder's locator (bits 3 to 7 of its discrepancy, partial sum and one
coefficient). The canceller's estimate sums, left to random cycles in
every earlier release, are among the proved points. ``make
equiv-final`` proved the final netlist against the RTL at every point.

On release 1.6's layout (run ``signoff_1_6``) the sign-off command left
12 of 35,177 compare points to random cycles, all in the RS decoder's
locator, and ``make equiv-final`` proved the final netlist against the
RTL at every point (EQUIVALENT).
