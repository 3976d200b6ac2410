# ceanothus-ecr

ceanothus-ecr is the decode-and-regenerate echo canceller of an ATSC 1.0
on-channel translator: one flat sky130hd block (`ceanothus_ecr`) with
nine SRAM macros, clocked at 80 MHz. It decodes the received 8-VSB
stream to corrected Reed-Solomon codewords, regenerates the transmitted
stream from them for the modulator exactly 54 segments (44,928 symbol
periods) later, and cancels that stream's echo from the received
samples with 84 complex sign-error LMS taps (12 lanes of seven).

![Routed layout](doc/layout.png)

Release 1.0 is commit f6ae0d7, tagged `v1.0`. `make signoff`, run once
from a clean checkout of that commit (run `release_2`, run record
*make signoff of release 1.0*), rebuilt the block to GDS, and the whole
sign-off run in both modes at every corner ended SIGNOFF PASS (30
checks: DRC, LVS, antennas, IR drop, timing, electrical limits,
equivalence, the register comparison with the RTL, the gate-level bench,
coverage and mutants among them). The project's own checks that it runs
after the command (clock insertion and skew, hold-buffer area,
utilization and outline, scan chains and their shift simulation, the
four-state reset run, the hand-off views and their read-back) and the
bench figure runs beside it all pass, and nothing stands in
`signoff/pending`. The routed layout is the one of the earlier
clean-checkout run `release_1`, byte for byte. RTL freeze is declared
at commit 65794f3: after it, an RTL change needs a reason from a
report, a review or a failing test. Every figure below comes from
`release_2`; `runs/table.csv` gives every layout run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 7 core cycles per symbol | 7.00 | `release_2`, bench `throughput` |
| Received to regenerated delay | 44,928 symbol periods, within one | 44,927.6 | `release_2`, bench `workload` |
| Sample to cleaned latency | at most 8 rx periods | 7 in every run | `release_2`, every bench run |
| Regenerated sync timing across relock | unchanged | 0 symbol periods at 4 tx phases, RETIME_COUNT 0 | `release_2`, bench `relock_phases` |
| Codeword ready to its first read | more than 0 | 44.3 symbol periods at least | `release_2`, bench `margin` |
| Canceller lanes | 12 to 20, nearest 37,000 cells | 12 (41,665 cells) | run record *Canceller lanes from the first synthesis* |
| Setup at ss, func | met, 12.5 ns | +1.21 ns (paths through SRAMs are estimates) | `release_2` |
| Setup at ss, shift | met, 40 ns | +11.73 ns | `release_2` |
| Hold at ss, tt, ff, func | met | +0.32, +0.17, +0.085 ns (hand-off views: +0.337, +0.177, +0.088) | `release_2` |
| Hold at ss, tt, ff, shift | met | +0.21, +0.15, +0.085 ns (hand-off views: +0.208, +0.148, +0.088) | `release_2` |
| Insertion delay core/cfg at ss | 4.0 ns | 3.66 ns | `release_2`, run record of the latency budget |
| Insertion delay rx, tx at ss | 3.0 ns | 2.66, 2.68 ns | `release_2` |
| Skew core/cfg, rx, tx at ss | 0.6, 0.5, 0.5 ns | 0.34, 0.07, 0.004 ns | `release_2` |
| Hold buffers | at most 8% of cell area, all modes and corners | 0.29% (279 cells, 1,902 um2) | `release_2` |
| Utilization | 46%, 1.4:1 outline | 46.37%, 3,024 x 2,157 um core (1.402:1) | `release_2` |
| Die area | at most 6,785,000 um2 | 6,782,656 um2 (3,074.64 x 2,206.00 um) | `release_2` |
| Routing | met1 to met4 signals, met5 power | 0 router DRC, 0 antenna; sign-off routing and antenna pass | `release_2` |
| Slew, capacitance, fanout | 0.5 ns, SDC limits | met | `release_2` |
| Static IR drop | 3% per rail | 0.84 mV, 0.047% (estimate) | `release_2` |
| Power, workload | no target | 150.0 mW, SRAMs 69.8 mW, clock 30.0 mW (estimate) | `release_2` |
| DRC and LVS of the GDS | clean | 0 DRC violations, LVS clean, SRAMs as black boxes | `release_2` |
| Flat timing across a hierarchy | met | does not apply: the block is one flat level | |
| Scan | 8 chains within 5% | 8 chains of 1,407 or 1,408 flops; shift simulation passes on the routed netlist | `release_2` |
| Equivalence, final netlist to synthesis | proved | proved, gate clones as enables | `release_2` |
| Coverage | 90% of lines and branches | 98.2% lines, 98.0% branches | `release_2` |
| Mutants | both bars | 90.0% of all, 85.0% of control mutants caught; each of the 6 survivors caught by a unit test or proved equivalent in its module | `release_2`, verification section 6 |
| Hand-off views | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of both modes | built from the release layout, each read back | `release_2`, run record *Hand-off views built and read back* |

The hold figures in parentheses are the project's own read-back of the
hand-off netlist, SPEF and SDC, one corner a session. The integration
notes give hold slack by mode and corner, port timing, insertion delay
by corner and what was not checked.

## Closed and open

Every target of the specification is met in `release_2`. The following
stay open, none of them a target:

- The clock latency budget aimed at 3.6 ns to the farthest canceller
  leaf and reached 3.66 ns, against the 4.0 ns limit. The spine and the
  gate with its leaf set it (run record of the latency budget).
- The sign-off mutation check still counts six survivors, because it
  judges only the top-level bench. Each is caught by a unit test or
  proved equivalent in its module (verification section 6).
- The bench runs take about 80 s together, against the 40 s that the
  sign-off command advises for its gate-level and mutant runs.
- The trellis decoder takes 476 symbol periods against the plan's 429,
  which the measured latency margin of 44.3 symbol periods covers.
- The SRAMs have typical views only, so timing through them, power and
  IR drop are estimates. No test patterns were generated.
- The timer of the hand-off views reads setup in func at ss 0.26 ns
  below the sign-off command; the difference was not traced.

## Test command

```
make ci
```

It runs the function checks of the sign-off command (lock, design,
bench, coverage, mutants) in the background, and beside them the unit
tests, the mutant proof, the four-state reset check, the flow through
global placement with its checks, the equivalence check of the placed
netlist against the RTL, the early sign-off of the placed design and the
floorplan check. It ends with a line `N passed, N failed`, in about 12
minutes on 15 cores (run record *CI time with the function checks in
the background*). `make signoff` rebuilds the block from a clean
checkout to GDS, runs the whole sign-off with the project's own scripts
and the bench figure runs, and builds and reads back the hand-off views
(`make handoff`, into `build/handoff`).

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
| `flow/` | stage scripts: floorplan, placement, scan, clock tree, routing, ECO, finish |
| `tools/` | tool-specific make include, synthesis script and notes |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `doc/` | specification, interface, unit sections, floorplan, clocking, integration notes, review table |
| `runs/` | run table and records of the runs that decided something |
| `tests/` | unit tests, bench script, own test inputs in `cases/` |
