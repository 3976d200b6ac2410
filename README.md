# ceanothus-ecr

ceanothus-ecr is the decode-and-regenerate echo canceller of an ATSC 1.0
on-channel translator: one flat sky130hd block (`ceanothus_ecr`) with
nine SRAM macros, clocked at 80 MHz. It decodes the received 8-VSB
stream to corrected Reed-Solomon codewords, regenerates the transmitted
stream from them for the modulator exactly 54 segments (44,928 symbol
periods) later, and cancels that stream's echo from the received
samples with 84 complex sign-error LMS taps (12 lanes of seven).

![Routed layout](doc/layout.png)

Release 1.6 is commit 542218b, a layout built again from the
sources with two faults of release 1.5 around short core resets mended
in the RTL and nothing else changed in function (review table, section
7, and run record *Release 1.6: short core resets*):

- a crossing FIFO's read side that leaves reset opens only after a
  token has gone through the write side and back, so nothing written
  while either domain is in reset is read, and the read side sees the
  write domain's reset released only after a pointer that the write
  side cleared has settled (P16-1);
- each symbol carries a 4-bit capture count through the core, and its
  cleaned sample is released when the count is due, so every cleaned
  sample that leaves does so at edge n + 7 (P16-2).

`make signoff` from a clean checkout of commit 542218b (run
`release_10`) ended SIGNOFF PASS under `--release` with 30 checks, and
every own check, the proof of the final netlist against the RTL, the
hand-off read-back and the bench figures passed with it. Its routed DEF
equals that of the development layout `pulse_1`, on which the whole
sign-off command had passed as well (`signoff_1_6`). The tables below
give its figures; `runs/table.csv` gives every layout run.

Release 1.5 (commit 8332cb5, run `release_9`) was a layout built again
with four faults at the ports mended: loads wait for lock, cut
coefficient readbacks stay paired, first-start pattern bytes, and FIFO
sides that see other domains' resets through synchronizers (run record
*Release 1.5: four faults at the ports*).

Release 1.4 (commit 6b8d152, run `release_7`) was a second all-layer
respin that cut the logic power from 75.21 to 55.72 mW by holding the
canceller's coefficients in place, quiet readback outputs, gates on
registers that hold most cycles and untimed placement (run record
*Power recovery of release 1.4*).

Release 1.3 (commit 192b145, run `release_6`) was the first all-layer
respin: it took release 1.2's change into the sources and cut the logic
power from 80.14 to 75.21 mW with gates on the commutator pointers and
trellis reorder entries, clkbuf_8 leaves and repair of failing paths
only (run record *Power analysis and recovery of release 1.3*).

Release 1.2 (commit 4250beb) was a metal-only change on release 1.1's
layout: a slot whose error sample was an erasure (`rx_valid` low) no
longer adapts the canceller, and CONTROL bit 2, ERASURE_ADAPT, restores
the old rule (review finding R3-1, specification section 10). At that
commit the change is a patch that make applies to a copy of the
sources, and a scripted ECO stage wires it onto 23 spare cells of 11
groups and routes the 46 changed nets on met1 to met3 alone (floorplan
section 8.5). Those scripts, the patch and the ECO stage's configuration
stay in `eco/release_1_2`, outside the build and CI, and run at commit
4250beb. Its verdict rests on run `release_5` (run record *make
signoff of release 1.2, a metal-only ECO*), which ended SIGNOFF PASS
with 31 checks, `frozen` among them. The bench and model of release
1.2 were locked after that run, so a sign-off of commit 4250beb now
fails the lock check alone: its `tb/` and `model/` are release 1.1's,
with the change applied only to a copy. The changed nets and used
spares are marked in `runs/layout_v1_2_eco.png`.

RTL freeze was declared at commit 65794f3: after it, an RTL change needs
a reason from a report, a review or a failing test. Release 1.2's
change has the review finding R3-1 as its reason, and the change record
in specification section 10 says so. Release 1.3's gates on the
commutator pointers and reorder entries have the power analysis of
release 1.2 as their reason (run record *Power analysis and recovery of
release 1.3*, section 1), and release 1.4's changes have release 1.3's
power record as theirs (run record *Power recovery of release 1.4*,
section 1), each written into the specification with a row in the
review table first.

The releases are listed below.

| Release | Commit | Run | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | f6ae0d7 | `release_2` | SIGNOFF PASS, 30 checks, without `--release` | first signed-off layout |
| 1.1 | 9e31357 | `release_3` | SIGNOFF PASS under `--release` | 41 spare cell groups; reset trees built by location; final parasitics from the sign-off extractor, so the hand-off timing agrees with sign-off; the final netlist proved against the RTL; release bars in `make signoff` |
| 1.2 | 4250beb | `release_5` | SIGNOFF PASS under `--release`, `frozen` applied | metal-only change on 1.1: a slot whose error sample was erased no longer adapts, CONTROL bit 2 ERASURE_ADAPT restores the old rule; masks li1, mcon, met1, via, met2, via2 and met3 changed, via3, met4, via4, met5 and the base layers kept; 23 spare cells of 11 groups used (7 of them gave a buffer only), 30 of 41 groups left whole |
| 1.3 | 192b145 | `release_6` | SIGNOFF PASS under `--release`, 30 checks | all-layer respin: release 1.2's change in the RTL, all 41 spare groups whole; logic power 75.21 mW against 80.14 mW in 1.2 (`power_mw` 145.01 mW against 149.93 mW, run `power_r12` of 1.2's layout, equal to `release_5`), by placement without the placer's buffers, repair of failing paths only, clock gates on the commutator pointers and trellis reorder entries and clkbuf_8 leaves; reset pin nets built as trees |
| 1.4 | 6b8d152 | `release_7` | SIGNOFF PASS under `--release`, 30 checks | all-layer respin: coefficients held in place, quiet readback outputs, gates on registers that hold most cycles, untimed placement; logic power 55.72 mW against 75.21 mW in 1.3 (`release_6`) and 80.14 mW in 1.2 (`power_r12`); `power_mw` 125.51 against 145.01 and 149.93 mW |
| 1.5 | 8332cb5 | `release_9` | SIGNOFF PASS under `--release`, 30 checks | layout built again with four port faults mended: loads wait for lock, cut coefficient readbacks stay paired, first-start pattern bytes, FIFO sides see other domains' resets through synchronizers; each reset pin reaches only its own synchronizer; logic power 57.35 mW (`power_mw` 127.14 mW); synchronizer first stages kept off the scan chains |
| 1.6 | 542218b | `release_10` | SIGNOFF PASS under `--release`, 30 checks | layout built again with two faults of short core resets mended: crossing FIFOs open by token exchange, cleaned samples released by capture count; a new synthesis (44,407 cells against 47,074); `power_mw` 125.34 mW, logic power 55.55 mW |

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 7 core cycles per symbol | 7.00 | `bench_1_6`, bench `throughput` |
| Received to regenerated delay | 44,928 symbol periods, within one | 44,927.6 | `bench_1_6`, bench `workload` |
| Sample to cleaned latency | at most 8 rx periods | 7 in every run; every cleaned sample at n + 7 after 32 core reset pulses of 10 to 200 ns at each of seeds 1 to 3 | `release_10`, every bench run; bench `reset_core_pulse` in `bench_1_6` |
| Regenerated sync timing across relock | unchanged | 0 symbol periods at 4 tx phases, RETIME_COUNT 0 | `bench_1_6`, bench `relock_phases` |
| Codeword ready to its first read | more than 0 | 44.29 symbol periods at least | `bench_1_6`, bench `margin` |
| Erased error samples (release 1.2) | no adaptation with ERASURE_ADAPT 0; release 1.1's rule with it at 1 | largest coefficient change over an 832-symbol burst at step 2: 0 raw units, against 11,060 under release 1.1's rule | `bench_1_6`, bench `erasure` |
| Canceller lanes | 12 to 20, nearest 37,000 cells | 12 (41,665 cells at the first synthesis) | run record *Canceller lanes from the first synthesis* |
| Setup at ss, func | met, 12.5 ns | +0.324 ns (paths through SRAMs are estimates) | `release_10` |
| Setup at ss, shift | met, 40 ns | +14.199 ns | `release_10` |
| Hold at ss, tt, ff, func | met | +0.463, +0.189, +0.084 ns (hand-off views: +0.462, +0.186, +0.082) | `release_10` |
| Hold at ss, tt, ff, shift | met | +0.198, +0.123, +0.070 ns, removal of `tx_rst_n` into its synchronizer the worst (hand-off views: +0.198, +0.123, +0.070) | `release_10` |
| Insertion delay core/cfg at ss | 4.0 ns | 3.924 ns | `release_10` |
| Insertion delay rx, tx at ss | 3.0 ns | 2.781, 2.699 ns | `release_10` |
| Skew core/cfg, rx, tx at ss | 0.6, 0.5, 0.5 ns | 0.429, 0.040, 0.003 ns | `release_10` |
| Hold buffers | at most 8% of cell area, all modes and corners | 0.32% (296 cells, 2,102 um2) | `release_10` |
| Utilization | 46%, 1.4:1 outline | 46.23% with the spares, 3,024 x 2,157 um core (1.402:1) | `release_10` |
| Die area | at most 6,785,000 um2 | 6,782,656 um2 (3,074.64 x 2,206.00 um) | `release_10` |
| Routing | met1 to met4 signals, met5 power | 0 router DRC, 0 antenna; sign-off routing and antenna pass | `release_10` |
| Slew, capacitance, fanout | 0.5 ns, SDC limits | met; clock-pin slew 0.139 ns at tt | `release_10` |
| Static IR drop | 3% per rail | 0.84 mV, 0.047% (estimate) | `release_10` |
| Power, workload | no target in the specification | 125.3 mW, SRAMs 69.8 mW, clock network 21.3 mW, logic 55.55 mW (estimate) | `release_10` |
| DRC and LVS of the GDS | clean | 0 DRC violations, LVS clean, SRAMs as black boxes | `release_10` |
| Flat timing across a hierarchy | met | does not apply: the block is one flat level | |
| Scan | 8 chains within 5% | 8 chains of 1,436 or 1,437 flops; shift simulation passes on the routed netlist | `release_10` |
| Equivalence, final netlist to synthesis | proved | proved, gate clones as enables | `release_10` |
| Final netlist to the RTL | proved | proved by the project's own check at every compare point (see below) | `release_10` |
| Coverage | 90% of lines and branches | 98.1% lines, 97.6% branches | `release_10` |
| Mutants | both bars | 90% of all, 85% of control mutants caught; 6 survivors, all listed before; each survivor caught by a unit test or proved equivalent in its module; the mutants of release 1.2's logic each caught by a unit test (`make erasure-mutants`, in CI) | `release_10`, verification sections 6, 6.5 and 6.8 |
| Hand-off views | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of both modes | built from the final layout, each read back; func setup at ss +0.323 ns against sign-off's +0.324 ns | `release_10`, run record *Hand-off timing against sign-off* |

The hold figures in parentheses are the project's own read-back of the
hand-off netlist, SPEF and SDC, one corner a session. The integration
notes give hold slack by mode and corner, port timing, insertion delay
by corner and what was not checked.

The layout carries 41 spare cell groups (two reset flops, two NAND2,
two NOR2, an AOI21, an OAI21, two 2:1 multiplexers, two inverters and a
buffer each, inputs tied low), 5,489 um2 in all, 35 of them on a grid
of 274.9 x 431.4 um over the logic band and 6 at the control units, so
that every point of the logic band lies within 268 um of a group in
release 1.6 (floorplan document, section 8). Release 1.2 used 23 of
their cells from 11 groups on release 1.1's layout (floorplan section
8.5), and releases 1.3 to 1.6 carry all 41 whole again. Each synchronized
reset reaches its pins through a tree built from their locations: the
core reset passes 13 stages and at most 4.62 ns at ss, against 24
stages and 7.95 ns in release 1.0, and each reset pin reaches its own
synchronizer through a tree of its own (clocking document, section 9,
and the run record of the reset trees).

The sign-off command proves the final netlist equal to the synthesized
one. Its comparison of the final netlist with the RTL proves every
output, clock and reset but rests 12 of its 35,177 compare points, all
in the RS decoder's locator, on 64 random runs of 20,000 cycles, as its
note says. The project's
own equivalence check, `make equiv-final`, proves the final netlist
against the RTL at every compare point, those included (verification
section 7).

## Closed and open

Every target of the specification is met in `release_10`, and each of
the two faults of short core resets has a test that fails on release
1.5's RTL and passes on release 1.6's. The following stay open, none of
them a target of the specification:

- After a tx reset or an underflow while the receive side is unlocked,
  the east stream stays silent until field lock returns, about 22.7 ms
  after a tx reset in a relock (bench `reset_tx_relock`). No document
  bounds how soon a restart must come.
- A core reset now reaches the rx and tx sides through the FIFOs'
  synchronizers, so `tx_valid` and `rx_clean_valid` fall at the third
  or fourth edge of their clocks, where the interface document of
  release 1.4 gave the first. The bench holds them to the fourth; the
  third was not measured on its own.
- A flushing FIFO read side may move its pointer by more than one
  entry at once, so the write side can see a wrong fill for one cycle,
  just before it sees the read domain's reset or just after its own
  release (units section 1.2). Zero-delay simulation cannot show a
  reset landing in another domain's setup window, so the ordering of
  the FIFO's opening handshake against its pointer synchronizers rests
  on the crossing check's structure and the reasoning of units section
  1.2; the unit test and the bench drive resets at random phases only.
- The 4-bit capture count of the cleaned-sample release wraps every 16
  edges, so an entry 16 or more periods late would be taken for a
  younger one; the FIFO flushes keep every entry within its window in
  every run, and no test drives one that late. The run
  `reset_core_pulse` tells samples apart by value (40 LSB of noise) and
  does not judge the east stream after its first pulse.
- After a reset of both domains of a FIFO, a token already sent can be
  cancelled, and the write side then waits for a second round trip:
  up to about ten periods of the slower clock in the FIFO unit test,
  which allows twelve. The first symbol sure of its cleaned sample
  after a core, rx or joint reset (interface section 4) is derived from
  the FIFO's opening steps and not checked edge by edge by any run: the
  bench run `reset_core_pulse` excuses a missing sample up to 20 edges
  after each pulse and drives no rx reset pulses.
- The bench run `reset_cfg` keeps `cfg_awvalid` high through its cfg
  reset, which the AXI4-Lite rule for a master in reset forbids; the
  new run `reset_cfg_read` drops every valid in its resets.
- The hand-off read-back gives `scan_out` 0.074 to 0.327 ns less setup
  slack than sign-off's output check on the same path (port table of
  the integration notes), which was not traced.
- The four runs of the port faults and short core resets take 3 to 81 s
  each and stand outside the sign-off bench, which repeats its runs at
  gate level and for every mutant, and the run of short core resets
  reads the slot bus through a probe that is built for the RTL only;
  `make ci-port-faults` runs them in CI.
- The clock network draws 21.3 mW of the 55.5 mW of logic power. The
  canceller keeps the third buf_16 level below its hub, and the
  insertion delay is 3.924 ns against the 4.0 ns limit (clocking
  section 8.1). The trim buffers were not reduced (run record of
  release 1.4's power, section 4).
- Release 1.2's spare reach, masks and trunk spacing (run record of
  release 1.2) describe its layout at commit 4250beb.
- The sign-off mutation check counts six survivors, all listed before,
  because it judges only the top-level bench. Each is caught by a unit
  test or proved equivalent in its module (verification sections 6,
  6.7 and 6.8).
- The sign-off command's bench runs took 158 s together, against the
  40 s it advises for its gate-level and mutant runs, and the margin
  run alone about 420 s.
- The `relock_phases` run, which gives the sync timing across relock,
  runs on the RTL at an rx period of 87.5 ns (80/7 MHz) and not on a
  netlist. It sees the syncs at the pins only, so whether a phase used
  the regenerator's one-symbol tolerance cannot be seen (verification
  section 2.2).
- The trellis decoder takes 476 symbol periods against the plan's 429,
  which the measured latency margin covers.
- The SRAMs have typical views only, so timing through them, power and
  IR drop are estimates. No test patterns were generated.

## Test command

```
make ci
```

It runs the function checks of the sign-off command (lock, design,
bench, coverage, mutants) and the bench runs of the port faults in the
background, and beside them the unit tests, the mutants of the erasure
rule's logic, the mutant proof, the four-state reset check, the flow through global placement with its
checks, the equivalence check of the placed netlist against the RTL,
the early sign-off of the placed design and the floorplan check. It ends
with a line `N passed, N failed`, in about 25 to 35 minutes on 15 cores
(run record *CI time with the function checks in the background*); a
dry run on a clean clone of commit 542218b with an empty HOME, beside
the release run, gave 10 passed, 0 failed in 24.3 minutes, the bench
runs of the port faults and short core resets the longest step (24
minutes with their build). `make
signoff` builds the layout from a clean checkout to GDS, runs the whole
sign-off with `--release`, then the project's own scripts, the proof of
the final netlist against the RTL and the bench figure runs, and builds
and reads back the hand-off views (`make handoff`, into
`build/handoff`). With a row in `signoff/pending` it must be run as
`make signoff SIGNOFF_RELEASE=`, and the release is then not signed off
under the release bars. `make signoff SIGNOFF_RELEASE=--record` records
the sign-off figures of the layout in `runs/signoff.csv`, which a
release run then compares against, and `make power-report` prints the
logic power by unit, class, clock gate and cause.

## Required tools

- `signoff`, the project's sign-off command, configured in `signoff/`
- the synthesis, place-and-route, simulation and equivalence tools named
  in `tools/README.rst`, with their versions and the step each runs
- Verilator, OpenROAD and KLayout, and the sky130A PDK with its SRAM
  macros under `$PDK_ROOT`

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, reset and scan testbenches, SRAM models |
| `model/` | reference model and the canceller's fixed-point study |
| `constraints/` | SDC of the two modes, func and shift |
| `flow/` | stage scripts: floorplan, placement, scan, clock tree, routing, ECO stage, finish |
| `tools/` | tool-specific make include, synthesis script and notes |
| `eco/` | release 1.2's metal-only ECO scripts and patch, which run at commit 4250beb |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `doc/` | specification, interface, unit sections, floorplan, clocking, integration notes, review table |
| `runs/` | run table and records of the runs that decided something |
| `tests/` | unit tests, bench script, own test inputs in `cases/` |
