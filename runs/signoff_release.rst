============================================================
make signoff from a clean checkout
============================================================

1 Run
============================================================

``make signoff`` ran once in a fresh clone of commit 84cda42, with an
empty build folder, from 20:03 to 21:06 UTC on 2026-12-20 (62.6
minutes). It rebuilt the block from synthesis to GDS (about seven
minutes), ran the whole sign-off command in both modes at every corner
with ten jobs, and then the project's own checks. The routed DEF was
byte for byte the one of the working build (run ``record_final``).
The run is ``release_1`` in the run table.

2 Sign-off command
============================================================

Every check passed. The last lines of its report were:

::

    PASS  mutants      2 of 2 items passed, 2131 s
    PASS  drc          3 of 3 items passed, 3029 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... die_area_um2=6.7827e+06 core_area_um2=6.5227e+06
      cell_area_um2=6.6258e+05 wire_length_um=2.6215e+06 power_mw=150.03
      setup_slack_ns=1.209 hold_slack_ns=0.085451 ...
    SIGNOFF PASS ceanothus_ecr: 30 passed; not applicable: frozen,
    rebuilt, levels, faults

The goal on the die area (at most 6,785,000 um2) holds at
6,782,656 um2. The mutant survivors are the six of the verification
document, section 6.

3 Own checks
============================================================

The project's checks that ``make signoff`` runs after the command all
passed on the same layout:

::

    PASS core_cfg ss: insertion 3.657 ns, at most 4.0
    PASS core_cfg ss: skew 0.335 ns, at most 0.6
    PASS clock pin slew tt: 0.121 ns ..., at most 0.150
    PASS canceller leaves ff: worst local skew 0.008 ns ..., at most 0.100
    PASS hold buffers take 0.29 % of standard-cell area, at most 8.0 %
    PASS utilization 46.37 %, target 46.0 +/- 0.5 %
    PASS core aspect 1.402:1, target 1.40:1 +/- 0.01
    PASS  check_scan: build/flow/6_final.odb
    RESET X PASS

The scan shift simulation on the routed netlist found no error in any
of the eight chains (1,407 or 1,408 flops each).

4 Figures
============================================================

The main figures of the run are listed below. Power, IR drop and the
timing of paths through the SRAMs rest on their typical-only views and
are estimates.

.. list-table:: Figures of release_1
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func and shift at ss
     - +1.209 and +11.729 ns
   * - Hold slack, func at ss, tt, ff
     - +0.321, +0.169, +0.085 ns
   * - Hold slack, shift at ss, tt, ff
     - +0.208, +0.150, +0.085 ns
   * - Core and cfg insertion, skew at ss
     - 3.657 ns, 0.335 ns
   * - Hold buffers
     - 279 cells, 1,902 um2, 0.29% of the standard-cell area
   * - Utilization
     - 46.37%, core 3,024.04 x 2,156.96 um
   * - Power, workload at tt
     - 150.0 mW, of which SRAMs 69.8 mW and clock 30.0 mW
   * - Static IR drop
     - 0.841 mV (0.047%) on VGND, 0.817 mV on VPWR
   * - DRC, LVS
     - 0 violations, LVS clean with the SRAMs as black boxes
   * - Coverage
     - 98.2% of lines, 98.0% of branches
   * - Mutants
     - 90% of all, 85% of control mutants caught

The ``margin`` run of the bench, which is not part of ``make signoff``,
ran in the same clone during the sign-off and gave 44.29 symbol
periods.
