============================================================
make signoff of release 1.0
============================================================

1 Run
============================================================

``make signoff`` ran once in a fresh clone of commit f6ae0d7, with an
empty build folder, from 23:30 UTC on 2026-12-20 to 00:43 UTC on
2026-12-21 (72.2 minutes). It rebuilt the block from synthesis to GDS,
ran the whole sign-off command in both modes at every corner with ten
jobs, built the testbench with the codeword buffer probe beside it and
ran the two bench figure runs, then ran the project's own checks and
built and read back the hand-off views. The routed DEF was byte for
byte the one of run ``release_1``, and the GDS differed from it only in
its header's time stamp. The run is ``release_2`` in the run table.

2 Sign-off command
============================================================

Every check passed. The last lines of its report were:

::

    PASS  mutants      2 of 2 items passed, 2357 s
    PASS  drc          3 of 3 items passed, 3282 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... die_area_um2=6.7827e+06 core_area_um2=6.5227e+06
      cell_area_um2=6.6258e+05 wire_length_um=2.6215e+06 power_mw=150.03
      setup_slack_ns=1.209 hold_slack_ns=0.085451 ...
    SIGNOFF PASS ceanothus_ecr: 30 passed; not applicable: frozen,
    rebuilt, levels, faults

The mutation check drew the same mutants as in ``release_1`` and left
the six survivors of the verification document, section 6, each of
which a unit test or a module proof now catches.

3 Own checks and bench figures
============================================================

Every own check passed on the same layout:

::

    PASS core_cfg ss: insertion 3.657 ns, at most 4.0
    PASS core_cfg ss: skew 0.335 ns, at most 0.6
    PASS canceller leaves ff: worst local skew 0.008 ns ..., at most 0.100
    PASS hold buffers take 0.29 % of standard-cell area, at most 8.0 %
    PASS utilization 46.37 %, target 46.0 +/- 0.5 %
    PASS core aspect 1.402:1, target 1.40:1 +/- 0.01
    PASS  check_scan: build/flow/6_final.odb
    scan_shift_tb: PASS, 2824 cycles
    RESET X PASS
    read_handoff: layout, 0 failures
    slack func  ff  setup    4.928 ns  hold    0.088 ns
    slack shift ff  setup   16.969 ns  hold    0.088 ns

The bench figure runs passed beside the command:

::

    margin        226.4 s  exit   0  BENCH PASS
    relock_phases  109.7 s  exit   0  BENCH PASS
    latency margin: 44.29 symbol periods (310 core cycles), least of 2507
      codewords, at packet 264 of field 6 ..., tx phase 10.94 ns
    FIGURE relock_sync_shift 0

The relock run measured no shift of any regenerated sync at tx phases
54.50, 76.38, 10.75 and 32.62 ns, with RETIME_COUNT 0 at each.

4 Figures
============================================================

The figures equal those of ``release_1``, as the identical layout
leads one to expect. The main ones are listed below. Power, IR drop and
the timing of paths through the SRAMs rest on their typical-only views
and are estimates.

.. list-table:: Figures of release_2
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func and shift at ss
     - +1.209 and +11.729 ns
   * - Hold slack, func at ss, tt, ff (sign-off / hand-off views)
     - +0.321 / +0.337, +0.169 / +0.177, +0.085 / +0.088 ns
   * - Hold slack, shift at ss, tt, ff (sign-off / hand-off views)
     - +0.208 / +0.208, +0.150 / +0.148, +0.085 / +0.088 ns
   * - Core and cfg insertion, skew at ss
     - 3.657 ns, 0.335 ns
   * - Hold buffers
     - 279 cells, 1,902 um2, 0.29% of the standard-cell area
   * - Received to regenerated delay, workload
     - 44,927.634 symbol periods
   * - Sync shift across relock
     - 0 symbol periods at four tx phases
   * - Latency margin
     - 44.29 symbol periods
   * - Static IR drop
     - 0.841 mV (0.047%)
   * - Power, workload
     - 150.0 mW
   * - Coverage, mutants
     - 98.2% lines, 98.0% branches; 90.0% and 85.0%

5 Not run
============================================================

The run did not use ``signoff run --release``, which was not tried on
this block. CI is not part of ``make signoff``. Its last dry run is in
the run record of the CI time.
