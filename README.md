# ceanothus-ecr

ceanothus-ecr is the decode-and-regenerate echo canceller of an ATSC 1.0
on-channel translator: one flat sky130hd block (`ceanothus_ecr`) with
nine SRAM macros, clocked at 80 MHz. It decodes the received 8-VSB
stream to corrected Reed-Solomon codewords, regenerates the transmitted
stream from them for the modulator exactly 54 segments (44,928 symbol
periods) later, and cancels that stream's echo from the received
samples with 84 complex sign-error LMS taps (12 lanes of seven).

![Routed layout](doc/layout.png)

Release 1.4 is commit 6b8d152, a second all-layer respin with release
1.3's function, pins, clock and outline, which cuts the logic power
(`power_mw` less the SRAMs) of the workload run from 75.21 mW to
55.72 mW, 30.5% below release 1.2's 80.14 mW against the 10% that the
job aimed at (run record *Power recovery of release 1.4*). It changed:

- the canceller's coefficients held in place: each lane reads, updates
  and writes back one entry per pass cycle, each entry behind its own
  clock gate, in place of the rotating register that clocked 3,360
  flops in 94% of core cycles (canceller section 4.2, review findings
  R13-6 and R14-1);
- each lane's readback outputs held at 0 unless that lane is read, and
  the product formed as a sum of three shifted copies of the
  coefficient (R14-6);
- clock gates on the FIFO words, the regenerator's byte queue and held
  bytes, the RS decoder's write data and packet numbers and the read
  data of the eight 32-bit SRAMs, opened by their writes (R14-8);
- untimed global placement and a 0.10 ns setup margin on global
  routes, which kept setup repair from resizing about 5,000 cells and
  brought utilization to 46.20%, inside the 46.32% that the job allows.

`make signoff` from a clean checkout of commit 6b8d152 (run `release_7`)
ended SIGNOFF PASS under `--release` with 30 checks, and every own
check, the proof of the final netlist against the RTL, the hand-off
read-back and the bench figures passed with it. The table below gives
its figures; `runs/table.csv` gives every layout run.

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

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 7 core cycles per symbol | 7.00 | `release_7`, bench `throughput` |
| Received to regenerated delay | 44,928 symbol periods, within one | 44,927.6 | `release_7`, bench `workload` |
| Sample to cleaned latency | at most 8 rx periods | 7 in every run | `release_7`, every bench run |
| Regenerated sync timing across relock | unchanged | 0 symbol periods at 4 tx phases, RETIME_COUNT 0 | `release_7`, bench `relock_phases` |
| Codeword ready to its first read | more than 0 | 44.29 symbol periods at least | `release_7`, bench `margin` |
| Erased error samples (release 1.2) | no adaptation with ERASURE_ADAPT 0; release 1.1's rule with it at 1 | largest coefficient change over an 832-symbol burst at step 2: 0 raw units, against 11,012 under release 1.1's rule | `release_7`, bench `erasure` |
| Canceller lanes | 12 to 20, nearest 37,000 cells | 12 (41,665 cells at the first synthesis) | run record *Canceller lanes from the first synthesis* |
| Setup at ss, func | met, 12.5 ns | +0.278 ns (paths through SRAMs are estimates) | `release_7` |
| Setup at ss, shift | met, 40 ns | +13.35 ns | `release_7` |
| Hold at ss, tt, ff, func | met | +0.409, +0.183, +0.086 ns (hand-off views: +0.404, +0.177, +0.085) | `release_7` |
| Hold at ss, tt, ff, shift | met | +0.329, +0.143, +0.071 ns (hand-off views: +0.329, +0.145, +0.074) | `release_7` |
| Insertion delay core/cfg at ss | 4.0 ns | 3.898 ns | `release_7` |
| Insertion delay rx, tx at ss | 3.0 ns | 2.846, 2.654 ns | `release_7` |
| Skew core/cfg, rx, tx at ss | 0.6, 0.5, 0.5 ns | 0.437, 0.128, 0.015 ns | `release_7` |
| Hold buffers | at most 8% of cell area, all modes and corners | 0.36% (356 cells, 2,313 um2) | `release_7` |
| Utilization | 46%, 1.4:1 outline | 46.20% with the spares, 3,024 x 2,157 um core (1.402:1) | `release_7` |
| Die area | at most 6,785,000 um2 | 6,782,656 um2 (3,074.64 x 2,206.00 um) | `release_7` |
| Routing | met1 to met4 signals, met5 power | 0 router DRC, 0 antenna; sign-off routing and antenna pass | `release_7` |
| Slew, capacitance, fanout | 0.5 ns, SDC limits | met; clock-pin slew 0.135 ns at tt | `release_7` |
| Static IR drop | 3% per rail | 0.84 mV, 0.047% (estimate) | `release_7` |
| Power, workload | no target in the specification | 125.5 mW, SRAMs 69.8 mW, clock network 21.6 mW, logic 55.72 mW (estimate) | `release_7` |
| DRC and LVS of the GDS | clean | 0 DRC violations, LVS clean, SRAMs as black boxes | `release_7` |
| Flat timing across a hierarchy | met | does not apply: the block is one flat level | |
| Scan | 8 chains within 5% | 8 chains of 1,421 or 1,422 flops; shift simulation passes on the routed netlist | `release_7` |
| Equivalence, final netlist to synthesis | proved | proved, gate clones as enables | `release_7` |
| Final netlist to the RTL | proved | proved by the project's own check at every compare point (see below) | `release_7` |
| Coverage | 90% of lines and branches | 98.2% lines, 97.9% branches | `release_7` |
| Mutants | both bars | 86.7% of all, 85% of control mutants caught; each of the 7 survivors caught by a unit test or proved equivalent in its module; the mutants of release 1.2's logic each caught by a unit test (`make erasure-mutants`, in CI) | `release_7`, verification sections 6, 6.5 and 6.7 |
| Hand-off views | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of both modes | built from the final layout, each read back; func setup at ss +0.278 ns, as sign-off's | `release_7`, run record *Hand-off timing against sign-off* |

The hold figures in parentheses are the project's own read-back of the
hand-off netlist, SPEF and SDC, one corner a session. The integration
notes give hold slack by mode and corner, port timing, insertion delay
by corner and what was not checked.

The layout carries 41 spare cell groups (two reset flops, two NAND2,
two NOR2, an AOI21, an OAI21, two 2:1 multiplexers, two inverters and a
buffer each, inputs tied low), 5,489 um2 in all, 35 of them on a grid
of 274.9 x 431.4 um over the logic band and 6 at the control units, so
that every point of the logic band lies within 264 um of a group in
release 1.4 (floorplan document, section 8). Release 1.2 used 23 of
their cells from 11 groups on release 1.1's layout (floorplan section
8.5), and releases 1.3 and 1.4 carry all 41 whole again. Each synchronized
reset reaches its pins through a tree built from their locations: the
core reset passes 12 stages and at most 3.96 ns at ss, against 24
stages and 7.95 ns in release 1.0, and each reset pin reaches its
synchronizers through a tree of its own (clocking document, section
9, and the run record of the reset trees).

The sign-off command proves the final netlist equal to the synthesized
one. Its comparison of the final netlist with the RTL proves every
output, clock and reset but rests 15 of its 34,799 compare points, all
in the RS decoder's locator, on 64 random runs of 20,000 cycles, as its
note says, against 586 in release 1.3. The project's
own equivalence check, `make equiv-final`, proves the final netlist
against the RTL at every compare point, those included (verification
section 7).

## Closed and open

Every target of the specification is met in `release_7`, and the job's
aim of 10% less logic power than release 1.2 is met with 30.5%. The
following stay open, none of them a target of the specification:

- The clock network still draws 21.6 mW of the 55.7 mW. The canceller
  keeps 269 gates, clones and drivers under its hub, over the 224 that
  two branch levels take, so its distribution keeps the third buf_16
  level that release 1.3 added, and the insertion delay is 3.898 ns
  against the 4.0 ns limit (clocking section 8.1). The 645 trim buffers
  (2.1 mW) were not reduced (run record of release 1.4's power,
  section 4).
- Release 1.2's spare reach, masks and trunk spacing (run record of
  release 1.2) describe its layout at commit 4250beb.
- The sign-off mutation check counts seven survivors, the six of
  release 1.0 and a readback mutant of release 1.4, because it judges
  only the top-level bench. Each is caught by a unit test or proved
  equivalent in its module (verification sections 6 and 6.7). The bar
  over all modules is met with no mutant to spare.
- The bench runs take longer with the coefficient store: the sign-off
  command's 16 runs took 443 s together, against the 40 s it advises
  for its gate-level and mutant runs, and the margin run alone about
  590 s.
- The `relock_phases` run, which gives the sync timing across relock,
  runs on the RTL at an rx period of 87.5 ns (80/7 MHz) and not on a
  netlist. It sees the syncs at the pins only, so whether a phase used
  the regenerator's one-symbol tolerance cannot be seen (verification
  section 2.2).
- The trellis decoder takes 476 symbol periods against the plan's 429,
  which the measured latency margin covers.
- The SRAMs have typical views only, so timing through them, power and
  IR drop are estimates. No test patterns were generated.
- Utilization stands at 46.20%, 0.12 points under the 46.32% that the
  release allows for repair's spread. Layouts of the same sources
  differed by 0.26 points with the setup repair's margin (run
  record of release 1.4's power, section 4).

## Test command

```
make ci
```

It runs the function checks of the sign-off command (lock, design,
bench, coverage, mutants) in the background, and beside them the unit
tests, the mutants of the erasure rule's logic, the mutant proof, the
four-state reset check, the flow through global placement with its
checks, the equivalence check of the placed netlist against the RTL,
the early sign-off of the placed design and the floorplan check. It ends
with a line `N passed, N failed`, in under 30 minutes on 15 cores (run
record *CI time with the function checks in the background*); a dry run
on a clean clone of commit 6b8d152 with an empty HOME, beside the
release run, gave 9 passed, 0 failed in 27.8 minutes. `make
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
