============================================================
Release 1.6: short core resets
============================================================

1 Faults and mends
============================================================

A ``core_rst_n`` pulse shorter than two ``rx_clk`` periods moved the
launch edge of the cleaned samples of release 1.5 (n + 6 for good after
one pulse, n + 9 and n + 10 after others), and a sample written into
the rx FIFO while the core domain was in reset reached the core. Both
causes were in the RTL (review table, section 7).

The crossing FIFO's write side saw the read domain's reset through a
three-flop catch, so it went on accepting writes for up to two of its
edges after the assertion, and the read side read normally from the
first cycle after its own release. A write taken in that window, or
still in the pointer synchronizer at the release, stayed in the FIFO.
The read side now opens only after a token, toggled once its open flag
has fallen, has gone through the write side and back, and it flushes to
the synchronized write pointer until then. The unit test written for
the FIFO found a second fault of the same kind: a write side whose reset
ends just after the read side has opened clears its pointer in its last
reset cycle, while the read side, which saw the release of the reset
itself, already runs. The read side's catch is now set from the write
side's own reset flop and releases one stage later.

The cleaned-sample release waited for a fill of two and then read in
every cycle, so its launch edge followed the arrival of the entries
after each restart. Each symbol now carries a 4-bit capture count
through the rx FIFO, the slot bus and the cleaned-sample FIFO, and the
head is taken when its count is six behind the current one.

.. list-table:: Faults, their tests and the results
   :header-rows: 1

   * - Fault
     - Test
     - Release 1.5 RTL
     - Release 1.6 RTL
   * - P16-1, FIFO writes in a reset
     - unit test ``run_fifo_reset.sh``, eight seeds of 200 pulses on
       each of two FIFOs (80 MHz to 10.762 MHz and back)
     - fails at every seed, first at seed 1: ``read word 69 written at
       6420119.5 ps with rd_domain_rst_n low 6350179.2 to 6374261.0
       ps`` (rx FIFO), and words read again after the write pointer was
       cleared under a running reader (seeds 1 and 4)
     - passes at every seed; 19 to 25 words (clean-sample FIFO) and 110
       to 143 words (rx FIFO) written in a reset window in each run, none
       read
   * - P16-1 and P16-2 at the pins
     - bench ``reset_core_pulse``
     - fails at seeds 1, 2 and 3 with 28, 30 and 29 errors, with LANES
       12 and 20; first at seed 1: pulse 1 (43.4 ns from 14.40 ns after
       rx edge 9397), the cleaned sample at rx edge 9406 is the sample
       captured at edge 9400 (latency 6); the four cases of the fault
       report appear as reported (latency 6; E1 at E1 + 9; latency 10
       and a slot with a sample written in the reset; a slot with a
       sample written in the reset)
     - passes at seeds 1 to 3 with LANES 12 and 20, and at 80/7 MHz, 32
       pulses each: every cleaned sample at n + 7, none lost once
       settled, no slot with a sample written in a reset

2 Layout
============================================================

The layout was built again by the flow from the sources, on release
1.5's outline, clock and floorplan. Synthesis gave 44,407 cells against
release 1.5's 47,074, with 98 more registers (the capture counts and the
opening synchronizers) and a different mapping of the logic around
them (1,651 fewer inv_1, 280 more a21oi_1 among others), which the
sign-off proofs of the final netlist against the RTL cover.

.. list-table:: Layout of release 1.6 (run ``pulse_1``) against release 1.5 (``release_9``)
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - setup at ss, func
     - +0.103 ns
     - +0.323 ns
   * - hold at ss, tt, ff, func
     - +0.466, +0.188, +0.084 ns
     - +0.459, +0.185, +0.081 ns
   * - hold at ss, tt, ff, shift
     - +0.387, +0.188, +0.084 ns
     - +0.197, +0.122, +0.069 ns
   * - core and cfg insertion at ss, skew
     - 3.970 ns, 0.386 ns
     - 3.924 ns, 0.429 ns
   * - hold buffers
     - 326 cells, 0.32%
     - 296 cells, 0.32%
   * - utilization
     - 46.33%
     - 46.23%
   * - scan chains, plain first stages
     - 8 x 1,424 or 1,425, 42
     - 8 x 1,436 or 1,437, 45
   * - spare groups, reach
     - 41 whole, 265 um
     - 41 whole, 268 um
   * - ``power_mw``
     - 127.14 mW
     - 125.34 mW (``record_1_6``)

Every own check passed on ``pulse_1``: clock, clock split, hold
buffers, utilization, scan, scan shift simulation, spares, reset trees
and the four-state reset check. The sign-off crossing check passed 11
of 11 items on its final netlist with the configuration of this
release, which lists the opening flags, the tokens and the write side's
reset flop as synchronized crossings and names only the read sides'
catches in the reset entry. Run ``record_1_6`` (``--only size,
placement, routing, power, slack, constrained, exceptions --record``)
passed all seven checks and wrote the figures of ``runs/signoff.csv``.

3 Sign-off
============================================================

Run ``signoff_1_6`` is the whole sign-off command on ``pulse_1``, and
run ``bench_1_6`` the fifteen runs of ``tests/run_bench.sh`` on release
1.6's RTL, all of which pass with the figures of release 1.5 (latency
margin 44.29 symbol periods, relock shift 0, erasure change 0 against
11,060, 7.00 cycles per symbol, delay 44,927.634). A few lines of the
sign-off report follow.

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 232 s
   PASS  mutants      2 of 2 items passed, 2062 s
           note: survivor 30 (all): rtl/ecr_rx_if.sv:53: u_rx_if.in_soft[1] inverted
   PASS  rtl          7 of 7 items passed, 1388 s
           note: not a full proof: 12 of 35177 compare points rest on 20000 random cycles
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ceanothus_ecr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutation check drew its mutants again over the changed modules and
caught 26 of 30 over all modules and 18 of 20 in control logic. Its
one new survivor, bit 1 of the captured soft symbol, is caught by the
front-end unit test (verification section 6.9), whose run script now
takes a mutated copy of the RTL as the other unit tests do.

The hand-off views read back with func setup +0.323 ns at ss against
sign-off's +0.324 ns, and +4.377 ns at tt against +4.443 ns, where the
sign-off command's worst path starts at ``scan_in[6]``.

Run ``release_10`` is ``make signoff`` from a clean checkout of
commit 542218b. Its routed DEF equals ``pulse_1``'s (SHA-256), it ended
SIGNOFF PASS under ``--release`` with 30 checks and the record check
18 of 18, and every own check, ``make equiv-final`` (EQUIVALENT), the
hand-off read-back and the bench figure runs passed, in 41.3 minutes.
A CI dry run on a clean clone of the same commit with an empty HOME,
beside it, gave 10 passed, 0 failed in 24.3 minutes.

4 Not checked
============================================================

Zero-delay simulation cannot place a reset in another domain's setup
window, so the ordering of the opening handshake against the pointer
synchronizers (one more stage on each return path than on the pointer
path) rests on the structure and its reasoning in units section 1.2.
The bench run and the unit test drive pulses at random phases, which
covers the order of edges but not metastable settling.

The capture count wraps every 16 edges, so an entry that reached the
receive interface 16 periods late or more would be taken for a younger
one. With the FIFOs flushed at every reset no entry is older than 6 at
the head in any run, and no test drives one. The run
``reset_core_pulse`` tells samples apart by value, with 40 LSB of noise
on them, so a collision could mislabel one sample; it charges an output
launched in the first two rx edges after a pulse to the pulse before,
and it does not judge the east stream after the first pulse, which
stays off until field lock returns.
