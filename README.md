# ceanothus-ecr

ceanothus-ecr is the decode-and-regenerate echo canceller of an ATSC 1.0
on-channel translator: one flat sky130hd block (`ceanothus_ecr`) with
nine SRAM macros, clocked at 80 MHz. It decodes the received 8-VSB
stream to corrected Reed-Solomon codewords, regenerates the transmitted
stream from them for the modulator exactly 54 segments (44,928 symbol
periods) later, and cancels that stream's echo from the received
samples with 84 complex sign-error LMS taps (12 lanes of seven).

![Routed layout](doc/layout.png)

Release 1.5 is commit 8332cb5, a layout built again from the
sources with four faults at the ports mended in the RTL and nothing
else changed in function (review table, section 6, and run record
*Release 1.5: four faults at the ports*):

- a load that a tx reset or an underflow requests waits for a slot with
  segment and field lock, so a tx reset during a relock no longer
  restarts the east stream from timing that lags the input (P15-1);
- a cfg reset that cuts a coefficient readback short leaves the request
  and its index to the core, and the next coefficient read waits for
  the cut one, so it returns its own tap (P15-2);
- at the first start after a core reset, a byte from a re-interleaver
  branch that has not wrapped is the invalid-packet pattern byte of its
  codeword position, not 0x00 (P15-3);
- each crossing FIFO side sees the other domain's reset through a
  synchronizer of its own, asserted and released at its own clock
  edges, and its pointers are never reset under a running side, so a
  reset of one domain changes what another samples only at that
  domain's edges; `tx_valid` and `rx_clean_valid` fall at the third or
  fourth edge after a core reset (P15-4).

`make signoff` from a clean checkout of commit 8332cb5 (run
`release_9`) ended SIGNOFF PASS under `--release` with 30 checks, and
every own check, the proof of the final netlist against the RTL, the
hand-off read-back and the bench figures passed with it. The table
below gives its figures; `runs/table.csv` gives every layout run. The
first release run of the same layout, `release_8` on commit 23a873e,
failed the record check alone, because its excepted-endpoint count was
recorded on an earlier layout (run record, section 2).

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
section 8.5). Its verdict rests on run `release_5` (run record *make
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

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 7 core cycles per symbol | 7.00 | `release_9`, bench `throughput` |
| Received to regenerated delay | 44,928 symbol periods, within one | 44,927.6 | `release_9`, bench `workload` |
| Sample to cleaned latency | at most 8 rx periods | 7 in every run | `release_9`, every bench run |
| Regenerated sync timing across relock | unchanged | 0 symbol periods at 4 tx phases, RETIME_COUNT 0 | `release_9`, bench `relock_phases` |
| Codeword ready to its first read | more than 0 | 44.29 symbol periods at least | `release_9`, bench `margin` |
| Erased error samples (release 1.2) | no adaptation with ERASURE_ADAPT 0; release 1.1's rule with it at 1 | largest coefficient change over an 832-symbol burst at step 2: 0 raw units, against 11,060 under release 1.1's rule | `release_9`, bench `erasure` |
| Canceller lanes | 12 to 20, nearest 37,000 cells | 12 (41,665 cells at the first synthesis) | run record *Canceller lanes from the first synthesis* |
| Setup at ss, func | met, 12.5 ns | +0.103 ns (paths through SRAMs are estimates) | `release_9` |
| Setup at ss, shift | met, 40 ns | +12.49 ns | `release_9` |
| Hold at ss, tt, ff, func | met | +0.466, +0.188, +0.084 ns (hand-off views: +0.466, +0.189, +0.085) | `release_9` |
| Hold at ss, tt, ff, shift | met | +0.387, +0.188, +0.084 ns (hand-off views: +0.387, +0.189, +0.085) | `release_9` |
| Insertion delay core/cfg at ss | 4.0 ns | 3.970 ns | `release_9` |
| Insertion delay rx, tx at ss | 3.0 ns | 2.677, 2.691 ns | `release_9` |
| Skew core/cfg, rx, tx at ss | 0.6, 0.5, 0.5 ns | 0.386, 0.041, 0.008 ns | `release_9` |
| Hold buffers | at most 8% of cell area, all modes and corners | 0.32% (326 cells, 2,142 um2) | `release_9` |
| Utilization | 46%, 1.4:1 outline | 46.33% with the spares, 3,024 x 2,157 um core (1.402:1) | `release_9` |
| Die area | at most 6,785,000 um2 | 6,782,656 um2 (3,074.64 x 2,206.00 um) | `release_9` |
| Routing | met1 to met4 signals, met5 power | 0 router DRC, 0 antenna; sign-off routing and antenna pass | `release_9` |
| Slew, capacitance, fanout | 0.5 ns, SDC limits | met; clock-pin slew 0.134 ns at tt | `release_9` |
| Static IR drop | 3% per rail | 0.84 mV, 0.047% (estimate) | `release_9` |
| Power, workload | no target in the specification | 127.1 mW, SRAMs 69.8 mW, clock network 22.4 mW, logic 57.35 mW (estimate) | `release_9` |
| DRC and LVS of the GDS | clean | 0 DRC violations, LVS clean, SRAMs as black boxes | `release_9` |
| Flat timing across a hierarchy | met | does not apply: the block is one flat level | |
| Scan | 8 chains within 5% | 8 chains of 1,424 or 1,425 flops; shift simulation passes on the routed netlist | `release_9` |
| Equivalence, final netlist to synthesis | proved | proved, gate clones as enables | `release_9` |
| Final netlist to the RTL | proved | proved by the project's own check at every compare point (see below) | `release_9` |
| Coverage | 90% of lines and branches | 98.1% lines, 97.6% branches | `release_9` |
| Mutants | both bars | 90% of all, 85% of control mutants caught; 6 survivors, all listed before; each survivor caught by a unit test or proved equivalent in its module; the mutants of release 1.2's logic each caught by a unit test (`make erasure-mutants`, in CI) | `release_9`, verification sections 6, 6.5 and 6.8 |
| Hand-off views | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of both modes | built from the final layout, each read back; func setup at ss +0.103 ns, as sign-off's | `release_9`, run record *Hand-off timing against sign-off* |

The hold figures in parentheses are the project's own read-back of the
hand-off netlist, SPEF and SDC, one corner a session. The integration
notes give hold slack by mode and corner, port timing, insertion delay
by corner and what was not checked.

The layout carries 41 spare cell groups (two reset flops, two NAND2,
two NOR2, an AOI21, an OAI21, two 2:1 multiplexers, two inverters and a
buffer each, inputs tied low), 5,489 um2 in all, 35 of them on a grid
of 274.9 x 431.4 um over the logic band and 6 at the control units, so
that every point of the logic band lies within 265 um of a group in
release 1.5 (floorplan document, section 8). Release 1.2 used 23 of
their cells from 11 groups on release 1.1's layout (floorplan section
8.5), and releases 1.3 to 1.5 carry all 41 whole again. Each synchronized
reset reaches its pins through a tree built from their locations: the
core reset passes 15 stages and at most 5.17 ns at ss, against 24
stages and 7.95 ns in release 1.0, and each reset pin reaches its own
synchronizer through a tree of its own (clocking document, section 9,
and the run record of the reset trees).

The sign-off command proves the final netlist equal to the synthesized
one. Its comparison of the final netlist with the RTL proves every
output, clock and reset but rests 15 of its 34,907 compare points, all
in the RS decoder's locator, on 64 random runs of 20,000 cycles, as its
note says. The project's
own equivalence check, `make equiv-final`, proves the final netlist
against the RTL at every compare point, those included (verification
section 7).

## Closed and open

Every target of the specification is met in `release_9`, and each of
the four port faults has a test that fails on release 1.4's RTL and
passes on release 1.5's. The following stay open, none of them a
target of the specification:

- After a tx reset or an underflow while the receive side is unlocked,
  the east stream stays silent until field lock returns, about 22.7 ms
  after a tx reset in a relock (bench `reset_tx_relock`). No document
  bounds how soon a restart must come.
- A core reset now reaches the rx and tx sides through the FIFOs'
  synchronizers, so `tx_valid` and `rx_clean_valid` fall at the third
  or fourth edge of their clocks, where the interface document of
  release 1.4 gave the first. The bench holds them to the fourth; the
  third was not measured on its own.
- A FIFO read side that flushes may move its pointer by more than one
  entry at once, so the write side can see a wrong fill for one cycle
  before it sees the read domain's reset (units section 1.2). Zero-delay
  simulation cannot show a reset landing in another domain's setup
  window, so the FIFO mend rests on the crossing check's structure and
  that reasoning.
- The bench run `reset_cfg` keeps `cfg_awvalid` high through its cfg
  reset, which the AXI4-Lite rule for a master in reset forbids; the
  new run `reset_cfg_read` drops every valid in its resets.
- The hand-off read-back gives `scan_out` 0.116 to 0.186 ns less setup
  slack than sign-off's output check on the same path (port table of
  the integration notes), which was not traced.
- The three runs of the port faults take 21 to 72 s each and stand
  outside the sign-off bench, which repeats its runs at gate level and
  for every mutant; `make ci-port-faults` runs them in CI.
- Utilization stands at 46.33%, 0.01 points over the 46.32% that
  release 1.4's job kept for repair's spread and inside the 46.5% of the
  floorplan check. The logic power rose from 55.72 mW to 57.35 mW with
  the new synthesis (47,074 cells against 43,901) and layout.
- The clock network draws 22.4 mW of the 57.4 mW. The canceller keeps
  the third buf_16 level below its hub, and the insertion delay is
  3.970 ns against the 4.0 ns limit (clocking section 8.1). The 645
  trim buffers were not reduced (run record of release 1.4's power,
  section 4).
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
with a line `N passed, N failed`, in about 35 minutes on 15 cores (run
record *CI time with the function checks in the background*); a dry run
on a clean clone of commit 88189af with an empty HOME, beside the
release run, gave 10 passed, 0 failed in 34.1 minutes, the bench runs
of the port faults the longest step (34 minutes with their build). `make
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
| `signoff/` | sign-off configuration, locked limits and pending list |
| `doc/` | specification, interface, unit sections, floorplan, clocking, integration notes, review table |
| `runs/` | run table and records of the runs that decided something |
| `tests/` | unit tests, bench script, own test inputs in `cases/` |
