# ceanothus-ecr

ceanothus-ecr is the decode-and-regenerate echo canceller of an ATSC 1.0
on-channel translator: one flat sky130hd block (`ceanothus_ecr`) with
nine SRAM macros, clocked at 80 MHz. It decodes the received 8-VSB
stream to corrected Reed-Solomon codewords, regenerates the transmitted
stream from them for the modulator exactly 54 segments (44,928 symbol
periods) later, and cancels that stream's echo from the received
samples with 84 complex sign-error LMS taps (12 lanes of seven).

![Routed layout](doc/layout.png)

The design is **not signed off**. The whole sign-off run of the routed
layout, in both modes and at every corner, ended SIGNOFF PASS: DRC,
LVS, antennas, IR drop, timing, electrical limits, equivalence, the
register comparison with the RTL and the gate-level bench all pass. The
project's own clock check still fails: the core and cfg clock insertion
delay is 5.44 ns at the slow corner against 4.0 ns, which three attempts
missed, and it stays open in `signoff/pending`. RTL freeze is declared
at commit 65794f3: after it, an RTL change needs a reason from a
report, a review or a failing test. The figures come from commit
f427e21 (RTL and flow as in this release) and from the runs named in
the table, recorded in `runs/` (`runs/table.csv` gives every layout
run, and the run record of the whole sign-off gives its report lines).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 7 core cycles per symbol | 7.00 | bench `throughput` |
| Received to regenerated delay | 44,928 symbol periods, within one | 44,927.6 | bench `workload` |
| Sample to cleaned latency | at most 8 rx periods | 7 in every run | every bench run |
| Canceller lanes | 12 to 20, nearest 37,000 cells | 12 (41,665 cells) | run record *Canceller lanes from the first synthesis* |
| Setup at ss, func | met, 12.5 ns | +0.54 ns (sign-off slack check: +0.72 ns; paths through SRAMs are estimates) | `signoff_whole_4` |
| Setup at ss, shift | met, 40 ns | +9.66 ns | `signoff_whole_4` |
| Hold at ss, tt, ff, func | met | +0.45, +0.19, +0.08 ns | `signoff_whole_4` |
| Hold at ss, tt, ff, shift | met | +0.44, +0.19, +0.08 ns | `signoff_whole_4` |
| Insertion delay core/cfg at ss | 4.0 ns | **5.44 ns (missed)** | `signoff_whole_4`, run record of the insertion attempts |
| Insertion delay rx, tx at ss | 3.0 ns | 2.73, 2.71 ns | `signoff_whole_4` |
| Skew core/cfg, rx, tx at ss | 0.6, 0.5, 0.5 ns | 0.50, 0.08, 0.003 ns | `signoff_whole_4` |
| Hold buffers | at most 8% of cell area, all modes and corners | 0.71% (666 cells) | `signoff_whole_4` |
| Utilization | 46%, 1.4:1 outline | 45.58%, 3,052 x 2,157 um core (1.415:1) | `signoff_whole_4` |
| Routing | met1 to met4 signals, met5 power | 0 router DRC, 0 antenna; sign-off routing and antenna pass | `signoff_whole_4` |
| Slew, capacitance, fanout | 0.5 ns, SDC limits | met | `signoff_whole_4` |
| Static IR drop | 3% per rail | 0.84 mV, 0.047% (estimate) | `signoff_whole_4` |
| Power, workload | no target | 148.0 mW, SRAMs 69.8 mW (estimate) | `signoff_whole_4` |
| DRC and LVS of the GDS | clean | 0 DRC violations, LVS clean, SRAMs as black boxes | `signoff_whole_4` |
| Flat timing across a hierarchy | met | does not apply: the block is one flat level | |
| Scan | 8 chains within 5% | 8 chains of 1,407 or 1,408 flops; shift simulation passes on the routed netlist | `signoff_whole_4` |
| Equivalence, placed netlist to RTL | proved | proved | run record of the placed equivalence |
| Coverage | 90% of lines and branches | 98.2% lines, 98.0% branches | `signoff_whole_4` |
| Mutants | both bars | 90.0% of all, 85.0% of control mutants caught; 6 survivors explained | `signoff_whole_4`, verification section 6 |

## Test command

```
make ci
```

It runs the function checks of the sign-off command (lock, design,
bench, coverage, mutants), the unit tests, the four-state reset check, the flow through
global placement with its checks, the equivalence check of the placed
netlist against the RTL, the early sign-off of the placed design and the
floorplan check, and ends with a line `N passed, N failed`.
`make signoff` rebuilds the block from a clean checkout to GDS and runs
the whole sign-off with the project's own scripts.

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
