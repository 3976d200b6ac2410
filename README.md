# ceanothus-ecr

ceanothus-ecr is the decode-and-regenerate echo canceller of an ATSC 1.0
on-channel translator: one flat sky130hd block (`ceanothus_ecr`) with
nine SRAM macros, clocked at 80 MHz. It decodes the received 8-VSB
stream to corrected Reed-Solomon codewords, regenerates the transmitted
stream from them for the modulator exactly 54 segments (44,928 symbol
periods) later, and cancels that stream's echo from the received
samples with 84 complex sign-error LMS taps (12 lanes of seven).

![Routed layout](doc/layout.png)

The design is **signed off**. `make signoff`, run once from a clean
checkout of commit 84cda42, rebuilt the block to GDS, and the whole
sign-off run in both modes at every corner ended SIGNOFF PASS (30
checks: DRC, LVS, antennas, IR drop, timing, electrical limits,
equivalence, the register comparison with the RTL, the gate-level bench,
coverage and mutants among them). The project's own checks that it runs
after the command (clock insertion and skew, hold-buffer area,
utilization and outline, scan chains and their shift simulation, the
four-state reset run) all pass, and nothing stands in
`signoff/pending`. RTL freeze is declared at commit 65794f3: after it,
an RTL change needs a reason from a report, a review or a failing test.
Every layout and sign-off figure below comes from that one run
(`release_1`, run record *make signoff from a clean checkout*); the
function rows come from its bench check, the margin from the bench's
`margin` run in the same clone. `runs/table.csv` gives every layout
run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 7 core cycles per symbol | 7.00 | `release_1`, bench `throughput` |
| Received to regenerated delay | 44,928 symbol periods, within one | 44,927.6 | `release_1`, bench `workload` |
| Sample to cleaned latency | at most 8 rx periods | 7 in every run | `release_1`, every bench run |
| Codeword ready to its first read | more than 0 | 44.3 symbol periods at least | bench `margin` in the clone of `release_1` |
| Canceller lanes | 12 to 20, nearest 37,000 cells | 12 (41,665 cells) | run record *Canceller lanes from the first synthesis* |
| Setup at ss, func | met, 12.5 ns | +1.21 ns (paths through SRAMs are estimates) | `release_1` |
| Setup at ss, shift | met, 40 ns | +11.73 ns | `release_1` |
| Hold at ss, tt, ff, func | met | +0.32, +0.17, +0.085 ns | `release_1` |
| Hold at ss, tt, ff, shift | met | +0.21, +0.15, +0.085 ns | `release_1` |
| Insertion delay core/cfg at ss | 4.0 ns | 3.66 ns | `release_1`, run record of the latency budget |
| Insertion delay rx, tx at ss | 3.0 ns | 2.66, 2.68 ns | `release_1` |
| Skew core/cfg, rx, tx at ss | 0.6, 0.5, 0.5 ns | 0.34, 0.07, 0.004 ns | `release_1` |
| Hold buffers | at most 8% of cell area, all modes and corners | 0.29% (279 cells) | `release_1` |
| Utilization | 46%, 1.4:1 outline | 46.37%, 3,024 x 2,157 um core (1.402:1) | `release_1` |
| Die area | at most 6,785,000 um2 | 6,782,656 um2 (3,074.64 x 2,206.00 um) | `release_1` |
| Routing | met1 to met4 signals, met5 power | 0 router DRC, 0 antenna; sign-off routing and antenna pass | `release_1` |
| Slew, capacitance, fanout | 0.5 ns, SDC limits | met | `release_1` |
| Static IR drop | 3% per rail | 0.84 mV, 0.047% (estimate) | `release_1` |
| Power, workload | no target | 150.0 mW, SRAMs 69.8 mW, clock 30.0 mW (estimate) | `release_1` |
| DRC and LVS of the GDS | clean | 0 DRC violations, LVS clean, SRAMs as black boxes | `release_1` |
| Flat timing across a hierarchy | met | does not apply: the block is one flat level | |
| Scan | 8 chains within 5% | 8 chains of 1,407 or 1,408 flops; shift simulation passes on the routed netlist | `release_1` |
| Equivalence, final netlist to synthesis | proved | proved, gate clones as enables | `release_1` |
| Coverage | 90% of lines and branches | 98.2% lines, 98.0% branches | `release_1` |
| Mutants | both bars | 90.0% of all, 85.0% of control mutants caught; 6 survivors explained | `release_1`, verification section 6 |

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
