# ceanothus-ecr

ceanothus-ecr is the decode-and-regenerate echo canceller of an ATSC 1.0
on-channel translator: one flat sky130hd block (`ceanothus_ecr`) with
nine SRAM macros, clocked at 80 MHz. It decodes the received 8-VSB
stream to corrected Reed-Solomon codewords, regenerates the transmitted
stream from them for the modulator exactly 54 segments (44,928 symbol
periods) later, and cancels that stream's echo from the received
samples with 84 complex sign-error LMS taps (12 lanes of seven).

![Routed layout](doc/layout.png)

Release 1.2 is commit 4250beb. It was a metal-only change on release
1.1's layout: a slot whose error sample was an erasure (`rx_valid` low)
no longer adapts the canceller, and CONTROL bit 2, ERASURE_ADAPT,
restores the old rule (review finding R3-1, specification section 10).
At that commit the RTL and testbench of release 1.1 stay as they are, so
the flow rebuilds release 1.1's layout; the change is a patch that make
applies to a copy of the sources, and a scripted ECO stage that wires it
onto 23 spare cells of 11 groups and routes the 46 changed nets on met1
to met3 alone (floorplan section 8.5). `make signoff` at that commit
rebuilds release 1.1's layout and the change on it. Release 1.2's
verdict rests on run `release_5` (run record *make signoff of release
1.2, a metal-only ECO*), which ended SIGNOFF PASS with 31 checks,
`frozen` among them, with every own check passing. The bench and model
of release 1.2 were locked after that run, so a sign-off of commit
4250beb now fails the lock check alone: its `tb/` and `model/` are
release 1.1's, with the change applied only to a copy. The changed nets
and used spares are marked in `runs/layout_v1_2_eco.png`.

Release 1.3 is an all-layer respin in progress, which takes release
1.2's change into the sources and recovers logic power at the same
clock, function and outline. The erasure change stands in `rtl/`,
`model/`, `tb/` and `tests/`, the flow builds the layout from those
sources with all 41 spare groups whole, and `make signoff` signs off
that layout with `signoff/ceanothus_ecr.toml`. The patch, its
configuration and the ECO targets stay at commit 4250beb. The power
work (run record *Power analysis and recovery of release 1.3*)
measured where release 1.2's 80.1 mW of logic power goes and changed:

- placement with timing weights but none of the placer's own buffers,
  and setup repair of failing paths only, where release 1.2's flow had
  upsized and buffered paths that met;
- a clock gate on each commutator branch pointer and each trellis
  reorder entry, opened by its write, in place of enable multiplexers
  on registers clocked every cycle (specification section 10, review
  finding R13-7);
- clock leaves on clkbuf_8 of at most 20 registers (14 on the
  canceller rings) in place of clkbuf_16 of 28;
- setup repair and slow clock leaves mended on the extracted layout in
  the ECO stage, and the reset pins' nets built as trees.

A coefficient store held in place was built and measured as well: it
cut about 10 mW more, but its layouts reached 46.59% utilization
against the 46.5% bound, so the canceller keeps its rotating register
(review finding R13-6). The best layout so far that meets every
checked target (run `gates_6`) draws 75.21 mW of logic power, 6.2% below
release 1.2's 80.14 mW, against the job's 10%: the gates cut the
sequential power by 5.6 mW, but the clock network grew back to
30.1 mW with the leaves and clones that closing slew and timing took
(run record, section 7). Three different attempts missed the 10%, so
the release goes on with that figure. `make signoff
SIGNOFF_RELEASE=--record` on a clean clone of commit 234081e (run
`record_1_3`) rebuilt that layout and ended SIGNOFF PASS with 29
checks, DRC, LVS and mutants among them; every own check, the proof of
the final netlist against the RTL, the hand-off read-back and the bench
figures (latency margin 44.29 symbol periods) passed with it, and its
figures stand in `runs/signoff.csv`. Release 1.3 is not named yet: its clean-checkout
`make signoff` under `--release` has not been run. Until it is named
here, every figure in the table below comes from `release_5`; `runs/table.csv` gives every layout run.

RTL freeze was declared at commit 65794f3: after it, an RTL change needs
a reason from a report, a review or a failing test. Release 1.2's
change has the review finding R3-1 as its reason, and the change record
in specification section 10 says so. Release 1.3's gates on the
commutator pointers and reorder entries have the power analysis of
release 1.2 as their reason (run record *Power analysis and recovery of
release 1.3*, section 1).

The releases are listed below.

| Release | Commit | Run | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | f6ae0d7 | `release_2` | SIGNOFF PASS, 30 checks, without `--release` | first signed-off layout |
| 1.1 | 9e31357 | `release_3` | SIGNOFF PASS under `--release` | 41 spare cell groups; reset trees built by location; final parasitics from the sign-off extractor, so the hand-off timing agrees with sign-off; the final netlist proved against the RTL; release bars in `make signoff` |
| 1.2 | 4250beb | `release_5` | SIGNOFF PASS under `--release`, `frozen` applied | metal-only change on 1.1: a slot whose error sample was erased no longer adapts, CONTROL bit 2 ERASURE_ADAPT restores the old rule; masks li1, mcon, met1, via, met2, via2 and met3 changed, via3, met4, via4, met5 and the base layers kept; 23 spare cells of 11 groups used (7 of them gave a buffer only), 30 of 41 groups left whole |

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 7 core cycles per symbol | 7.00 | `release_5`, bench `throughput` |
| Received to regenerated delay | 44,928 symbol periods, within one | 44,927.6 | `release_5`, bench `workload` |
| Sample to cleaned latency | at most 8 rx periods | 7 in every run | `release_5`, every bench run |
| Regenerated sync timing across relock | unchanged | 0 symbol periods at 4 tx phases, RETIME_COUNT 0 | `release_5`, bench `relock_phases` |
| Codeword ready to its first read | more than 0 | 44.3 symbol periods at least | `release_5`, bench `margin` |
| Erased error samples (release 1.2) | no adaptation with ERASURE_ADAPT 0; release 1.1's rule with it at 1 | largest coefficient change over an 832-symbol burst at step 2: 0 raw units, against 11,012 under release 1.1's rule | `release_5`, bench `erasure` |
| Canceller lanes | 12 to 20, nearest 37,000 cells | 12 (41,665 cells) | run record *Canceller lanes from the first synthesis* |
| Setup at ss, func | met, 12.5 ns | +0.93 ns (paths through SRAMs are estimates) | `release_5` |
| Setup at ss, shift | met, 40 ns | +11.93 ns | `release_5` |
| Hold at ss, tt, ff, func | met | +0.46, +0.18, +0.087 ns (hand-off views: +0.459, +0.184, +0.087) | `release_5` |
| Hold at ss, tt, ff, shift | met | +0.38, +0.18, +0.087 ns (hand-off views: +0.378, +0.179, +0.087) | `release_5` |
| Insertion delay core/cfg at ss | 4.0 ns | 3.69 ns | `release_5`, run record of the latency budget |
| Insertion delay rx, tx at ss | 3.0 ns | 2.80, 2.68 ns | `release_5` |
| Skew core/cfg, rx, tx at ss | 0.6, 0.5, 0.5 ns | 0.39, 0.07, 0.014 ns | `release_5` |
| Hold buffers | at most 8% of cell area, all modes and corners | 0.28% (288 cells, 1,874 um2) | `release_5` |
| Utilization | 46%, 1.4:1 outline | 46.46% with the spares, 3,024 x 2,157 um core (1.402:1) | `release_5` |
| Die area | at most 6,785,000 um2 | 6,782,656 um2 (3,074.64 x 2,206.00 um) | `release_5` |
| Routing | met1 to met4 signals, met5 power | 0 router DRC, 0 antenna; sign-off routing and antenna pass; the change's 46 nets on met1 to met3 only | `release_5` |
| Slew, capacitance, fanout | 0.5 ns, SDC limits | met | `release_5` |
| Static IR drop | 3% per rail | 0.84 mV, 0.047% (estimate) | `release_5` |
| Power, workload | no target | 149.9 mW, SRAMs 69.8 mW, clock 29.8 mW (estimate) | `release_5` |
| DRC and LVS of the GDS | clean | 0 DRC violations, LVS clean, SRAMs as black boxes | `release_5` |
| Metal-only change (release 1.2) | placement, pins, outline, base layers and met4, met5, via3, via4 kept | 0 cells added, removed, moved or resized; 46 nets rerouted; the clock tree kept but for the 3 new sinks; sign-off `frozen` passes (12 items) | `release_5` |
| Flat timing across a hierarchy | met | does not apply: the block is one flat level | |
| Scan | 8 chains within 5% | 8 chains of 1,407 or 1,408 flops; shift simulation passes on the routed netlist | `release_5` |
| Equivalence, final netlist to synthesis | proved | proved against release 1.2's RTL synthesized, gate clones as enables | `release_5` |
| Final netlist to the RTL | proved | proved by the project's own check at every compare point (see below) | `release_5` |
| Coverage | 90% of lines and branches | 98.2% lines, 98.1% branches | `release_5` |
| Mutants | both bars | 90% of all, 85% of control mutants caught; each of the 6 survivors caught by a unit test or proved equivalent in its module; the 7 mutants of release 1.2's logic each caught by a unit test (`make eco-mutants`, run `eco_mutants_2` on the commit after the release; in CI) | `release_5`, verification sections 6 and 6.5 |
| Hand-off views | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of both modes | built from the changed layout, each read back; func setup at ss +0.933 ns against sign-off's +0.934 ns | `release_5`, run record *Hand-off timing against sign-off* |

The hold figures in parentheses are the project's own read-back of the
hand-off netlist, SPEF and SDC, one corner a session. The integration
notes give hold slack by mode and corner, port timing, insertion delay
by corner and what was not checked.

The layout carries 41 spare cell groups (two reset flops, two NAND2,
two NOR2, an AOI21, an OAI21, two 2:1 multiplexers, two inverters and a
buffer each, inputs tied low), 5,489 um2 in all, 35 of them on a grid
of 274.9 x 431.4 um over the logic band and 6 at the control units, so
that every point of the logic band lies within 265 um of a group
(floorplan document, section 8). Release 1.2 used 23 of their cells
from 11 groups, and 30 groups stay whole (floorplan section 8.5). Each synchronized reset reaches its
pins through a tree built from their locations: the core reset now
passes 11 stages and at most 3.36 ns at ss, against 24 stages and
7.95 ns in release 1.0 (clocking document, section 9, and the run
record of the reset trees).

The sign-off command proves the final netlist equal to the synthesized
one. Its comparison of the final netlist with the RTL proves every
output, clock and reset but rests 582 of its 34,460 compare points
(585 of 34,451 in release 1.1), the canceller's `estimate_i` and
`estimate_q` sums among them, on 64 random runs of 20,000 cycles, as
its note says. The project's own
equivalence check, `make equiv-final`, proves the final netlist against
the RTL at every compare point, those included (verification section 7).

## Closed and open

Every target of the specification is met in `release_5`. The following
stay open, none of them a target:

- Release 1.2's spare reach, masks and trunk spacing (run record of
  release 1.2) describe its layout at commit 4250beb. After it, the 30
  untouched spare groups reach every point of the logic band within
  610 um; the respin's layouts carry all 41 groups again (reach 268 um
  on the latest).
- Release 1.3 (see above) is recorded (run `record_1_3`) but its
  release run under `--release` is still to be made; its logic power
  misses the job's 10% cut (75.21 mW against 72.13 mW).
- The clock latency budget aimed at 3.6 ns to the farthest canceller
  leaf and reached 3.69 ns, against the 4.0 ns limit. The spine and the
  gate with its leaf set it (run record of the latency budget).
- The sign-off mutation check still counts six survivors, the same as
  in release 1.0, because it judges only the top-level bench. Each is
  caught by a unit test or proved equivalent in its module
  (verification section 6).
- The bench runs take about 90 s together, against the 40 s that the
  sign-off command advises for its gate-level and mutant runs.
- The trellis decoder takes 476 symbol periods against the plan's 429,
  which the measured latency margin covers.
- The SRAMs have typical views only, so timing through them, power and
  IR drop are estimates. No test patterns were generated.
- In release 1.2 the nets from the four reset pins to the
  synchronizers and bypass multiplexers were buffered by repair (28
  buffers from `core_rst_n` to the rx FIFO). The respin builds them as
  trees by location (run record of release 1.3's power, section 4).
- Utilization stands 0.04 points under the 46.5% bound. Repair moved
  the routed area by up to 0.18 points between layouts that differed
  only in small changes to the reset trees (runs `reset_spares_2` and
  `reset_spares_4` in the run table).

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
with a line `N passed, N failed`, in about 20 minutes on 15 cores (run
record *CI time with the function checks in the background*); a dry run
on a clean clone of commit 234081e with an empty HOME, beside two layout
runs, gave 9 passed, 0 failed in 26.6 minutes. `make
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
