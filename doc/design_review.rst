============================================================
ceanothus-ecr design review
============================================================

1 Findings
============================================================

The plan was reviewed against the requirements by readers who took no
part in it, and the plan was then corrected. A finding is closed only
when the test or run named in its row exists and passes. The state
column gives the result of the run named in section 3.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 30 7 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-01
     - The estimate uses x(n+1-k) for tap k but the update with e(n-1) needs x(n-1-k). A window of exactly LANES x 7 symbols leaves taps 110 and 111 without a symbol and pairs each tap with a symbol two places off, which diverges.
     - serious
     - Window of LANES x 7 + 3 symbols; the update reads a second point that pairs each tap with the symbol that multiplied it in the estimate.
     - bench ``canceller`` (coefficient readback against the echo path); canceller unit test (bit-exact)
     - closed
   * - DR-02
     - A regressor of level plus pilot gives every tap a common offset that removes the main signal's pilot (cleaned SNR near 21 dB).
     - serious
     - The estimate uses level plus pilot, the update the zero-mean level only.
     - bench ``canceller`` (pilot level and SNR of the cleaned samples); fixed-point study
     - closed
   * - DR-03
     - Gating the canceller clock stops the rings, so each lane multiplies one coefficient by all seven symbols; gating only the update keeps adding a stale increment.
     - serious
     - Adaptation off forces the increment to zero; rings are clock-enabled from the slot schedule and rotate exactly seven times a slot.
     - bench ``canceller`` (freeze mid-traffic: coefficients unchanged, output still cancelled)
     - closed
   * - DR-04
     - 16-bit coefficients at 24 LSB per level step by at least 1 LSB and reach only 18.6 dB cleaned SNR.
     - serious
     - 20-bit I and Q coefficients, upper 16 bits in the estimate; width and step from the fixed-point study.
     - fixed-point study; bench ``canceller`` SNR check
     - closed
   * - DR-05
     - With slots following rx arrivals, an rx reset or a fade stops the tx side, the syncs move and the delay becomes 44,941; a real timing move is never re-aligned.
     - serious
     - Every rx_clk period is a slot; the regenerator is paced by tx at a fixed fill; each field lock compares timings, and a real move re-times at the next field boundary and is counted.
     - bench ``relock`` (unchanged and moved), bench ``reset_rx``
     - closed
   * - DR-06
     - Gating the decode chain on unlock stops codeword writes; the read spacing changes by 621 bytes and the output runs 832 periods late.
     - serious
     - Position counters stay on the free clock; the codeword buffer is addressed by packet index; only arithmetic and RAM enables are gated.
     - bench ``unlock`` (data equal to the input delayed by the constant afterwards)
     - closed
   * - DR-07
     - A FIFO reset from one side lets the other side fill it with stale entries, so latency grows to 14 symbols.
     - serious
     - Each FIFO side is reset by both domains' resets through its own synchronizer: empty until both are released, writes dropped and empty shown while either is in reset, flushed on release.
     - bench ``reset_rx``, ``reset_core``, ``reset_tx`` at 80/7 MHz
     - closed
   * - DR-08
     - The tx side reads whenever not empty, so start-up phase or a tx reset leaves the fill one off and moves the echo by one tap.
     - serious
     - The tx side starts only at a segment marker with a fixed fill; the reference is written at a fixed offset from the tx read.
     - bench ``reset_tx`` (delay and echo position unchanged)
     - closed
   * - DR-09
     - The south row is wider than the core (2,884.6 um against 2,880 um) and u_bd_ram's control pins face the core edge.
     - serious
     - u_bd_ram moves to the north row; every macro has a 60 um channel on its port-0 side; the core width is derived from the rows as well.
     - floorplan check in CI (macro fit, orientation, channels)
     - closed
   * - DR-10
     - An outline set from synthesis area lands near 48% once taps and buffers are added.
     - serious
     - Utilization counts cells with taps, clock, repair and hold buffers and macros, on the final layout; the outline is fixed from the first full pass.
     - utilization script
     - closed
   * - DR-11
     - One clock leaf per lane breaks the 150 ps clock slew limit, and ring hops across leaves need about 34,000 um2 of hold buffers.
     - serious
     - Leaves sliced by bit so every ring hop stays on one leaf; scan stitched in ring order within a leaf.
     - hold-buffer area and skew scripts
     - closed
   * - DR-12
     - Functional port budgets do not fit the 40 ns shift period, and scan ports are unconstrained in func.
     - serious
     - Functional budgets in func only; shift has its own (40% of the period); scan ports have a budget in every mode.
     - ``signoff run --early`` in CI
     - closed
   * - DR-13
     - The sample-to-cleaned latency varies unless the output FIFO is released at a fixed fill.
     - minor
     - Constant seven symbol periods: each symbol carries its capture count and its cleaned sample is released at age 6 (P16-2).
     - latency asserted in every bench run
     - closed
   * - DR-14
     - The pilot offset is added in two units.
     - minor
     - The reference word's value carries the pilot once; the canceller's update uses the level alone.
     - bench ``canceller`` (pilot level)
     - closed
   * - DR-15
     - The latency table misses byte assembly and the traceback wait across a field sync.
     - minor
     - Table restated (specification, section 6); the worst-case codeword is a bench case.
     - bench ``workload`` (codeword ending in the tenth data segment after a field sync) and ``margin`` (latency margin of every codeword, 44.3 symbol periods at least)
     - closed
   * - DR-16
     - Coefficient readback has no bound when no slots run.
     - minor
     - Bounded wait; SLVERR while the core is in reset or after 64 cfg cycles; the canceller rotates its rings when no slots run.
     - bench ``axi`` (read during core reset and with rx stopped)
     - closed
   * - DR-17
     - A bulk-delay write or a cfg reset mid-traffic misaligns the canceller.
     - minor
     - The core keeps its own control copies, reset by core_rst_n only; a bulk-delay write clears the coefficients and holds adaptation for one window.
     - bench ``canceller`` (bulk-delay write), bench ``reset_cfg``
     - closed
   * - DR-18
     - SRAM address and mask pins carry a 0.04 ns transition limit that no cell meets.
     - minor
     - Listed with their reason; the SDC sets the limit that applies; the flow repairs against a run-time copy of the views.
     - ``signoff run --early``; electrical check at sign-off
     - closed
   * - DR-19
     - Port-1 tie-off pins face the core boundary.
     - minor
     - A core-to-die margin for those routes.
     - routing check at sign-off
     - closed
   * - DR-20
     - The farthest sink is 4.4 mm from the clock pins, not 3.4 mm, which leaves little of the 4.0 ns insertion budget.
     - minor
     - Canceller and u_bd_ram in the northwest (about 3.7 mm); a spine from the pin straight to the canceller's hub, budgeted stage by stage to the farthest leaf; three buffer levels in the canceller above its gates and leaves.
     - insertion-delay script at ss (run record of the latency budget)
     - closed

2 Second reading
============================================================

A second reading worked six cases through the plan. Each is entered
below with the rule that settles it.

.. list-table:: Second reading
   :header-rows: 1
   :widths: 6 30 7 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R2-1
     - With read address = write address - delay, a tx phase near the slot read lets a write follow the read in some slots, so the canceller gets one symbol twice and later skips one.
     - serious
     - The read address steps once per slot and is loaded from the write address only after a reset, a regenerator load or a delay change, with spacing for the phase movement.
     - bench ``canceller`` at several tx phases; transmit unit test
     - closed
   * - R2-2
     - A tx reset alone lets the regenerator run ahead of tx time (667 symbols in 1 ms), and nothing restores the delay.
     - serious
     - While tx is in reset the regenerator steps once per rx slot; on release it aligns to the input timing plus 54 segments before the first symbol.
     - bench ``reset_tx``
     - closed
   * - R2-3
     - Synchronizer variation can make an unchanged input timing differ by one symbol at relock, which would re-time the output.
     - serious
     - A difference of at most one symbol counts as unchanged.
     - bench ``relock`` with the tx phase varied, bench ``relock_phases`` (no regenerated sync moved at four tx phases)
     - closed
   * - R2-4
     - During loss of lock, old packets are sent again as error-free codewords, which a receiver delivers as good data.
     - serious
     - Each codeword slot has a ready flag cleared when its packet is sent; a missing packet is sent as a pattern that RS decoding rejects.
     - bench ``unlock``; RS unit test (pattern uncorrectable)
     - closed
   * - R2-5
     - Asynchronous assertion of core_rst_n or cfg_rst_n changes flops read across the core/cfg pair inside the other side's setup window.
     - serious
     - Flops read across the pair are reset synchronously in their own clock.
     - bench ``reset_core`` and ``reset_cfg`` with AXI traffic
     - closed
   * - R2-6
     - With the rings stopped, a coefficient readback either hangs or returns whichever tap stopped at the readback point.
     - serious
     - With no slots, a readback rotates the rings seven times with zero increment; enable and disable act at slot boundaries so rings stop at home.
     - canceller unit test; bench ``axi``
     - closed

3 Reading of release 1.1
============================================================

Release 1.1 was read again from its records after masks. The finding
below was fixed in release 1.2, in metal only (specification section
10, floorplan section 8.5).

.. list-table:: Findings on release 1.1
   :header-rows: 1
   :widths: 6 30 7 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R3-1
     - The canceller adapts in every enabled slot on the sign of the previous slot's error, erased or not. ``update_on`` has no term for the slot's validity, so a burst of erased symbols (impulse noise blanked by the front end, or an overload) steps every tap by x0 x 2^step a slot on the sign of a sample that holds no symbol.
     - serious
     - A slot whose error sample was an erasure does not adapt. CONTROL bit 2, ERASURE_ADAPT, restores the old rule. Built in metal on the release 1.1 layout with 23 spare cells of 11 groups (floorplan section 8.5).
     - bench ``erasure`` (fails on release 1.1's RTL, run ``erasure_old_rtl``); proof of the changed netlist against release 1.1 with the bit at 1; release run ``release_5``
     - closed

4 Reading of the release 1.3 respin
============================================================

The job of release 1.3, an all-layer respin that takes release 1.2's
change into the sources and recovers logic power at the same clock,
function and outline, was read against the project at release 1.2 and
the sign-off documentation. The change of the canceller's coefficient
store (R13-6) was read in the same way before its RTL was written.

.. list-table:: Findings on the release 1.3 respin
   :header-rows: 1
   :widths: 6 30 7 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R13-1
     - CI and ``make signoff`` start from a copy of the sources with the erasure patch applied. On sources that already hold the change the patch fails, and the base and ECO layout steps mean nothing there.
     - serious
     - The change stands in ``rtl/``, ``model/``, ``tb/``, ``tests/`` and ``design.json`` in the same commit that points CI and ``make signoff`` at the block's own configuration. The patch, its design file, configuration and ECO targets stay at the release 1.2 commit.
     - CI on that commit; ``signoff lock``; CI dry run on the release commit (9 passed, 0 failed) and the lock check of ``release_6``
     - closed
   * - R13-2
     - Release 1.2 can no longer be signed off from its own commit, since its bench and model are release 1.1's and differ from the locked files.
     - minor
     - The README states that release 1.2's verdict rests on its release run, that its layout is rebuilt at its commit, and that only the lock check now fails there.
     - README
     - closed
   * - R13-3
     - A cut of logic power by 10% moves ``power_mw`` by more than 5%, and cell area with it, against the record check's 2%. CI cannot record.
     - serious
     - The sign-off is run with ``--record`` on the final layout and ``runs/signoff.csv`` is committed before the release run from a clean checkout.
     - record run ``record_1_3``, then the release run ``release_6``, whose record check passed 18 of 18 figures
     - closed
   * - R13-4
     - The outline has no margin: 46.46% against the 46.5% bound, a repair spread of 0.18 points, a die-area goal that allows no growth, and a respin that adds logic, whole spare groups and clock gates.
     - serious
     - Standard-cell area is a budget of the job. The first layout of release 1.3 gives the start, and each measure reports its area change, with sizing recovery paying for what others add.
     - utilization check on the first layout and on each measure's layout (power run record); 45.94% in ``release_6``
     - closed
   * - R13-5
     - The mutation bar counts the locked bench alone, with one mutant to spare, and a new enable that the bench cannot see would count as a survivor.
     - serious
     - Each new enable is seen by the locked bench or proved by the sign-off to change no output, shown by a mutation run before the measure lands. A change of the canceller's microarchitecture or clocking gets a specification change and a row here first.
     - sign-off mutation check on the release RTL (``mutants_1_3`` and ``release_6``: 27 of 30 and 17 of 20, the six known survivors); the mutants of R13-6
     - closed
   * - R13-6
     - Coefficients held in place lose the ring's C6 register, which held the value written in the read cycle of a readback. A readback that captures the selected entry in that cycle returns the value before that pass's update, one step behind the model whenever adaptation is on.
     - serious
     - The store was built with a readback that captures the entry and the terms of its update in the read cycle and forms the updated value in the next (a first version through the lane selection missed setup by 0.22 ns at ss). It cut logic power by about 10 mW, but its layouts reached 46.59% utilization against the 46.5% bound, so release 1.3 keeps the rotating register (run record *Power analysis and recovery of release 1.3*, section 3).
     - canceller unit test with a check of the entry in turn against the pass phase; 5 of 5 mutants of the readback source, clear term, entry enable and turn caught; bench passed
     - closed, not in release 1.3; taken into release 1.4 (R14-1)
   * - R13-7
     - A gate on a position register that took the lock state into its enable would stop the commutators' branch pointers or the trellis decoder's reorder entries during an unlock, and the chain would lose its place (DR-06). A gate that is not opened in shift would break the scan chains through the 1,264 flops behind the new gates.
     - serious
     - Each new gate (52 branch pointers in each commutator, 48 reorder entries) opens on the register's own write condition alone, never on lock, and ``scan_en`` opens every gate in shift.
     - interleavers and trellis unit tests (the trellis test unlocks for three segments), bench ``fade`` and ``relock``; scan shift simulation on the routed netlist, passed in ``release_6``
     - closed

5 Reading of the release 1.4 respin
============================================================

The job of release 1.4, a respin that takes logic power below release
1.3's at the same clock, function, pins and outline, was read against
release 1.3's records before any change was made.

.. list-table:: Findings on the release 1.4 respin
   :header-rows: 1
   :widths: 6 30 7 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R14-1
     - In the store held in place the selected entry feeds the product and the update in the same cycle. A register after the selection would spread read, update and write-back over two cycles, against the one-cycle update of the specification, and the slot schedule has no spare cycle for a later estimate.
     - serious
     - Each entry is read, updated and written back in the pass cycle of its phase, with no register between (canceller section 4.2). The area is paid by the product's form, the quiet readback outputs and the gates on holding registers, each with its figure (run record *Power recovery of release 1.4*).
     - canceller unit test with the check of the entry in turn against the pass phase; bench ``throughput`` (7 core cycles a symbol) and ``margin`` (44.29 symbol periods) in ``release_7``
     - closed
   * - R14-2
     - Withdrawing the utilization margin lets in a layout that a later fix pushes over the 46.5% bound, since repair moved routed area by up to 0.18 points between layouts that differ by small changes.
     - serious
     - Every layout kept for the release lands at 46.32% or less. The lower bound stays at 45.5%, with a smaller outline below it.
     - utilization check on each layout of the run record; 46.20% in ``record_1_4`` and ``release_7``
     - closed
   * - R14-3
     - The trims were judged against the wrong slack: the worst setup path of release 1.3 is captured through a gate clone and a ring leaf 0.47 ns early, and the early leaves are the trimmed ones.
     - minor
     - A change of the trims is judged by setup on the slot timer's paths into the canceller's coefficients, by hold at ff and by skew at port registers, with the trim target kept 0.10 ns below the latest register.
     - worst setup path and trims of the release layout (run record, sections 4 and 8); the trims were not changed
     - closed
   * - R14-4
     - The insertion-delay margin of release 1.3 (0.124 ns) was spent without a split by stage, and the measures act on the latest register's gate and leaf.
     - serious
     - The latest core register's delay is split by stage on release 1.3's and release 1.2's layouts before any clock measure (clocking section 7), and every layout reports its latest register's latency.
     - ``make clock-split`` on ``release_6`` and ``release_5``, then on each layout of the run record; 3.898 ns in ``release_7``
     - closed
   * - R14-5
     - Counting only layouts that meet every target as attempts would give release 1.3 one attempt, and the job no end if no layout beats release 1.3.
     - minor
     - An attempt is a different, well-founded set of measures taken to a routed layout and judged against every target, its timing closure included. A layout below 75.21 mW that meets every target is released as 1.4, and otherwise release 1.3 stays the release with the result in the README.
     - run record section 3, README; ``store_15`` met every target at 55.72 mW
     - closed
   * - R14-6
     - Each lane's entry in turn runs to the one readback register of the canceller. With the entries' values changing in every pass cycle, those twelve 40-bit buses toggle at the pass rate, and release 1.3's slew repair put 349 buffers on them (0.78 mW against 0.21 mW in release 1.2).
     - minor
     - A lane drives its readback outputs only while a readback of that lane waits (canceller section 4.2).
     - canceller unit test, which fails when the select of the Q readback is held at 0 and on the readback increment mutant (verification section 6.7); canceller control 1.80 mW of combinational power in ``record_1_4``
     - closed
   * - R14-7
     - The spare group of a control unit is placed at the median of the unit's cells. When placement moves that median beside a macro, where rows are cut, the group lies on no row and placement stops.
     - minor
     - Such a group moves to the nearest row above or below (floorplan section 8.3).
     - placement of the store's first layout, which stopped before the fix; spare check of ``release_7`` (41 groups whole, reach 264 um)
     - closed
   * - R14-8
     - A gate on a register array that is written one entry at a time (FIFO words, byte queue, held bytes, packet numbers) opens on the wrong entry when its index term is off by one, and data is lost without any timing or structural check seeing it. A gate on an SRAM read-data register that opens one cycle early takes the read data before the macro gives it.
     - serious
     - Each of the 57 new gates opens on its register's own write condition, with ``scan_en`` in shift and never on lock (R13-7). Registers stay whole under one gate only where they share a write condition.
     - unit tests clean FIFO, transmit, RS decoder, interleavers and trellis, each failing on a mutant of its gates' enables (7 of 7 caught); bench ``axi``, ``fade``, ``throughput``, ``relock`` and ``workload``; sign-off crossings and scan shift simulation in ``release_7``
     - closed

6 Faults at the ports of release 1.4
============================================================

Four faults of release 1.4 at its ports broke rules of the interface
and specification documents. Each was mended at its cause in release
1.5, and each has a test that fails on release 1.4's RTL and passes on
release 1.5's. Run ``bench_1_5`` is ``tests/run_bench.sh`` on release
1.5's RTL with the three new runs and the ten runs of the sign-off
bench, all of which pass.

.. list-table:: Faults of release 1.4
   :header-rows: 1
   :widths: 6 30 7 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - P15-1
     - A tx reset during the relock that follows an rx reset loads the regenerator from the position bus while the receive side is unlocked. The flywheel stood still through the rx reset, so the east stream restarts up to S symbols late and is re-timed at the next field.
     - serious
     - A requested load waits for a slot with segment and field lock (transmit section 5.1).
     - bench ``reset_tx_relock``, failing on release 1.4's RTL (restart at +2,331 ns, RETIME_COUNT 1) and passing in run ``bench_1_5``
     - closed
   * - P15-2
     - A cfg reset that cuts a coefficient readback short sets the request toggle to the answer toggle and the index to 0 while the core still holds the request, so the next coefficient read returns tap 0's value, the cut read's value or SLVERR.
     - serious
     - A cfg reset alone keeps the request toggle and index, which change only while no request is in the core, and a read accepted while a cut readback is in the core waits for its answer and is then issued.
     - bench ``reset_cfg_read``, failing on release 1.4's RTL (227 errors) and passing in run ``bench_1_5``
     - closed
   * - P15-3
     - At the first start after a core reset, a byte from a re-interleaver branch that has not wrapped is sent as 0x00, so undecoded packets before the first lock, and a packet whose bytes 0 to 10 came from such branches, do not carry the invalid-packet pattern.
     - serious
     - Such a byte is the pattern byte of codeword position (b - j) mod 207 (interleavers section 6.3).
     - bench ``first_start`` and the interleavers unit test, failing on release 1.4's RTL (506 and 352 errors) and passing in run ``bench_1_5`` and CI
     - closed
   * - P15-4
     - Each FIFO side is cleared through a synchronizer with asynchronous assertion by the other domain's reset, under reading logic that reset does not reach, so the slot timer, the tx pins and the cleaned outputs can sample a changing FIFO output.
     - serious
     - A FIFO side takes its own domain's reset at once and the other domain's through a three-flop catch in its own clock, and its pointers are never reset under a running side (units section 1.2). The reset waiver names only each pin's own synchronizer.
     - sign-off crossings, which fail on release 1.4's netlist with that waiver (24 unlisted crossings) and pass in ``release_9``
     - closed

7 Short core resets in release 1.5
============================================================

A core reset shorter than two ``rx_clk`` periods broke the fixed
latency of the cleaned samples, and a sample written into the rx FIFO
while the core was in reset reached it. Release 1.6 mends both causes
in the RTL and is laid out again. Each row has a test that fails on
release 1.5's RTL and passes on release 1.6's.

.. list-table:: Faults of release 1.5
   :header-rows: 1

   * - ID
     - Finding
     - Severity
     - Resolution
     - Evidence
     - Status
   * - P16-1
     - A FIFO write side sees the read domain's reset two to three of its edges late and keeps writing meanwhile, and the read side reads normally from the first cycle after its own release, so a write accepted in the read domain's reset, or still in the pointer synchronizer, is read. A write pointer cleared in the write side's last reset cycle can also reach a read side that already runs.
     - serious
     - The read side opens only after a token toggled in its reset has gone through the write side and back, and flushes to the write pointer until then; the catch of the write domain's reset is set from the writer's own reset flop and releases one stage later (units section 1.2).
     - unit test ``run_fifo_reset.sh`` (200 reset pulses per run, eight seeds, two clock ratios), failing on release 1.5's FIFO at every seed and passing on release 1.6's; bench ``reset_core_pulse``
     - closed
   * - P16-2
     - The cleaned-sample release waits for a fill of two and then reads every cycle, so after a core reset the launch edge follows the arrival of the entries: an isolated entry waits for the next (n + 9, n + 10), and entries that arrive a period early keep n + 6 until the next reset.
     - serious
     - Each symbol carries a 4-bit capture count through the core, and the cleaned sample is taken at age 6, dropped when older and held when younger (receive section 2).
     - bench ``reset_core_pulse``, failing on release 1.5's RTL and passing on release 1.6's; front-end unit test, seven periods in every run
     - closed

8 Runs
============================================================

A row is closed when its run exists and passed on the RTL of this
release: the top-level bench runs (all ten pass), the unit tests, the
fixed-point study, the floorplan check and the early sign-off in CI, and
on the routed layout (stage ``6_final``) the own utilization (46.37%),
hold-buffer (0.29%), insertion-delay and skew checks (run
``latency_tree_3``, core and cfg insertion 3.657 ns at the slow
corner) and the whole sign-off run (run record of the whole
sign-off).
